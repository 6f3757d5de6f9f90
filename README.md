# Lamegor-ME

Lamegor-ME is the matching engine of a backtest replay accelerator. It replays
recorded order-book deltas for up to `2 * LANES` instruments, inserts a
strategy's shadow orders into the simulated book and matches historical trades
against it under price-time priority. It is one flat block on ASAP7 at
1.05 GHz, built at `LANES = 5` with 10 two-port and 4 single-port 128x64 SRAM
macros of the current memory release.

![routed layout](runs/lamegor_me_routed.png)

The block is routed, streamed to GDS and signed off in both modes: `make
signoff` on a clean checkout of commit 2bf3a5e ended **SIGNOFF PASS** with
28 checks passing, every locked goal met and signoff/pending empty, and
every own check passed after it ([runs/signoff_whole.rst](runs/signoff_whole.rst),
the seventh whole run), and the release run that followed it on the same
checkout passed too. The clock-pin slew miss of the sixth run, a register
that the clock tree builder had moved 144 um from its leaf, is closed in
the timing repair stage ([runs/clock_leaf_slew.rst](runs/clock_leaf_slew.rst)).

## Targets

Measured on the routed block of the seventh whole sign-off run, from a
clean checkout of commit 2bf3a5e ([runs/signoff_whole.rst](runs/signoff_whole.rst)),
by the sign-off or by the own checks that `make signoff` ran after it.

| Target (the specification's) | Measured | Run or check |
|---|---|---|
| multi-lane events per kcycle, at least 3000 | 3000 | bench `test=workload` |
| single-lane events per kcycle, at least 1000 | 1000, with trades, inserts and cancels following each other on one level | bench `test=single_lane` |
| same-level trades per kcycle, at least 1000 (the sign-off's goal) | 1000 | bench `test=single_lane` |
| event-to-fill latency, at most 12 cycles | 11 | bench `test=latency`, `make check-fill-latency` |
| level read, one cycle | one cycle, structural check | `make check-level-read` |
| setup and hold, both modes, slow and fast corner | setup +12.0 ps, hold +2.0 ps, extracted, 5% OCV | sign-off `slack` |
| core clock insertion at most 380 ps, SRAM clock pins included | at most 352.5 ps at the slow corner, late arrival with derate, both modes | `make check-clock-insertion` |
| port registers within 30 ps of the mean arrival | within 25.3 ps (stream ports); 46.9 ps over all 537 port registers at FF against the sign-off's bar of 47.6 | `make check-clock-insertion`, sign-off `clocks` |
| static IR drop at most 2% per rail | VDD 1.40% (9.82 mV), VSS 1.41% (9.86 mV) at 113.1 mW | sign-off `ir` |
| starting utilization 62% | 62% at RTL freeze; 70.54% in the frozen outline with the level table | `make check-utilization` |
| outline about 1.3:1 | core 185.004 x 139.320 um (1.33:1, 25,775 um2), die 187.164 x 141.480 um (26,480 um2) | frozen at RTL freeze, sign-off goal `die_area_um2` |
| SLVT at most 35% of cells | 9.7% of 110,962 cells after routing | `make check-vt-mix` |
| signals on M1 to M7, M8 and M9 for power | as routed, no router violation | sign-off `routing`, `make check-floorplan` |
| clock-pin slew, 60 ps at the typical corner (the sign-off's limit) | 48.3 ps | sign-off `clocks` |
| about 77,000 instances | 90,168 after synthesis (75,097 before the level table) | sign-off `size` |

## Building and testing

The landing test command, which `.ci/run` calls:

    make test

It runs the model's unit checks, `signoff run signoff/lamegor_me.toml --only
lock,design,bench,mutants,coverage`, the flow at full size from synthesis
through detailed routing and the route and timing repair stages, the floorplan rules,
`signoff run --early` on the placed DEF, the quick own checks, the routed
block's gate (no unmatched constraint, unconstrained endpoint, unrouted net,
unconnected supply, misplaced macro, router violation, slew or capacitance
violation, or unlisted negative slack) and the equivalence of the final netlist with the RTL. Each own check
also runs on a bad input that it must fail. On this machine it took 18
minutes on a clean clone with an empty HOME, beside a sign-off run.

Outside CI:

    make signoff     # the block to GDS, the hand-off views, the whole sign-off and every own check
    make handoff     # GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and both SDCs in build/handoff

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. The team's synthesis, layout, simulation and
equivalence tools are named, with their versions and the steps they run, in
[tools/README.rst](tools/README.rst).

The block is one flat level, so no flat timing across a hierarchy applies.
The own checks cover what the sign-off does not measure: scan shift through
every chain of the final netlist, a four-state run in which no control output
is unknown after reset, clock insertion and port-register skew at each corner
and mode, starting utilization, the Vt mix, the one-cycle level read and the
event-to-fill latency.

## RTL freeze

The RTL was frozen at commit 5c65f60, and the outline was fixed from that
synthesis at 62% starting utilization: core 185.004 x 139.320 um, die
187.164 x 141.480 um (`flow/settings.tcl`). Two changes followed, each with
its reason from a failing check or a review: the level table that replaced
the pending table, from the same-level rate of 125 per kcycle against 1000
(design review DR-24 to DR-32), and the registered AHB-Lite response flags,
from the unbounded path from `rst_fabric_n` to `ahb_hreadyout` and
`ahb_hresp`. The outline did not move.

## Release 1.0

Release 1.0 is the design and flow of commit 2bf3a5e, which the seventh
whole run signed off from a clean checkout; the commits after it change
documents and run records only, among them `runs/signoff.csv`, which that
run re-recorded. `make handoff` builds every hand-off view from it, and
[doc/release_notes.rst](doc/release_notes.rst) lists its contents, its
changes since the first full pass and its limitations.

| Item | State |
|---|---|
| `make signoff`, clean checkout of 2bf3a5e | SIGNOFF PASS, 28 checks passed, every own check passed ([runs/signoff_whole.rst](runs/signoff_whole.rst)) |
| function, bench, coverage, mutants (26 of 30, 17 of 20), gate simulation (24 of 24) | passed in that run |
| equivalence, RTL, structure, crossings, constraints, exceptions | passed in that run |
| slack, clocks, electrical, IR drop, power, routing, DRC, LVS, placement, grid, goals | passed in that run |
| DRC, four further `--seed` draws | passed, on the release database ([runs/signoff_release.rst](runs/signoff_release.rst)) |
| `signoff run --release`, same checkout after that run | SIGNOFF PASS, 29 checks passed, the record check among them ([runs/signoff_release.rst](runs/signoff_release.rst)) |

## Open items

- An insert, or a trade whose walk could reach a level, waits behind a
  cancel on that level until its open size has been subtracted (about eight
  cycles); the specification states the wait.
- Mutants: 26 of 30 and 17 of 20 caught. The seven survivors are argued in
  [runs/mutants_survivors.rst](runs/mutants_survivors.rst), with no formal
  proof.
- The equivalence check's bad case changes a gate near a port. A change
  deep in the data path leaves the check without an answer at the end of its
  budget, which fails it, but with no location.
- Thin margins: hold is +2.0 ps at the fast corner, and the sign-off's port
  skew is 46.9 ps against its bar of 47.6 ps.
- The timing repair stage's result is sensitive to small changes: of the
  five versions of the flow tried while closing the clock-pin slew, four
  ended with setup or hold misses or slew violations before the fifth
  passed ([runs/clock_leaf_slew.rst](runs/clock_leaf_slew.rst)).
  Where no site is free near a new hold buffer, the legalizer puts it far
  away: in the signed-off run, six cells by up to 44.0 um in the first round
  and one by 33.9 um in the second.
- The project's own clock check measures clock-tree slew only where the
  constraints set a clock-path slew limit, and they set none; the 60 ps at
  the typical corner is the sign-off's own check. The flow's tree reports
  give the worst clock-pin slew at the slow corner.
- Every timing figure through an SRAM rests on its typical-only Liberty,
  and the SRAM power is that Liberty's plus the specification's 1.0 mW per
  macro, which the sign-off adds. Both are estimates.
- The sign-off limits set `cells = 154000`, twice the specification's
  77,000, so the size check is looser than the specification's plan.

## Documents

- [doc/specification.rst](doc/specification.rst): function, units, pipeline,
  latency, memories, floorplan, power and clocking
- [doc/interface.rst](doc/interface.rst): ports, records, registers and the
  outcome where requests meet
- [doc/memory_map.rst](doc/memory_map.rst): each logical array and its macros
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): integration notes and the
  hand-off views
- [runs/runs.rst](runs/runs.rst): the table of runs and their records
