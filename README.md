# Lamegor-ME

Lamegor-ME is the matching engine of a backtest replay accelerator. It replays
recorded order-book deltas for up to `2 * LANES` instruments, inserts a
strategy's shadow orders into the simulated book and matches historical trades
against it under price-time priority. It is one flat block on ASAP7 at
1.05 GHz, built at `LANES = 5` with 10 two-port and 4 single-port 128x64 SRAM
macros of the current memory release.

![routed layout](runs/lamegor_me_routed.png)

The block is routed, streamed to GDS and signed off in both modes. Release
1.1 is the design and flow of commit c3fb5cf. `make signoff` on a clean
checkout of commit 5d258d1, which holds that design and flow with the 1.1
sign-off record, ended **SIGNOFF PASS** with 29 checks passing, the record
check among them, every locked goal met
(`bench_cancel_successor_events_per_kcycle` at 1000 among them) and
signoff/pending empty, and every own check passed after it
([runs/signoff_whole.rst](runs/signoff_whole.rst), the tenth whole run). The
eighth whole run (`--record`, clean checkout of c3fb5cf) and the release run
on its checkout passed with the same figures
([runs/signoff_release.rst](runs/signoff_release.rst)). In 1.1 an insert, a trade, a delta or a further cancel that follows a cancel
on its level issues at the next edge
([runs/cancel_closure.rst](runs/cancel_closure.rst)).

## Targets

Measured on the routed block of the tenth whole sign-off run, from a clean
checkout of commit 5d258d1 with the design and flow of c3fb5cf
([runs/signoff_whole.rst](runs/signoff_whole.rst)), by the sign-off or by the
own checks that `make signoff` ran after it. The eighth and ninth runs, from
clean checkouts of c3fb5cf, gave the same figures.

| Target (the specification's) | Measured | Run or check |
|---|---|---|
| multi-lane events per kcycle, at least 3000 | 3000 | bench `test=workload` |
| single-lane events per kcycle, at least 1000 | 1000, in windows of trades, inserts and cancels that follow each other on one level, the successors of a cancel included. The windows leave out the waits that the specification lists under Cancels in flight (an insert on a level whose emptiness is open or whose total could overflow, a trade past a bound level) and the case of both streams on one lane (next row) | bench `test=single_lane` |
| single-lane events per kcycle with both streams on one lane (no goal) | 921, short of 1000: a trade claims a level table entry even where its walk finds no level, and issue waits for a free entry | bench `test=single_lane` |
| events that follow a cancel on its level, at least 1000 (the sign-off's goal) | 1000: cancels of the head, a middle order, the tail and the only order, each followed at once by an insert or a trade at that level | bench `test=single_lane` |
| same-level trades per kcycle, at least 1000 (the sign-off's goal) | 1000 | bench `test=single_lane` |
| event-to-fill latency, at most 12 cycles | 11 | bench `test=latency`, `make check-fill-latency` |
| level read, one cycle | one cycle, structural check | `make check-level-read` |
| setup and hold, both modes, slow and fast corner | setup +20.6 ps, hold +4.0 ps, extracted, 5% OCV | sign-off `slack` |
| core clock insertion at most 380 ps, SRAM clock pins included | at most 320.6 ps at the slow corner, late arrival with derate, both modes | `make check-clock-insertion` |
| port registers within 30 ps of the mean arrival | within 16.0 ps (stream ports); 28.1 ps over all 537 port registers at SS against the sign-off's bar of 47.6 | `make check-clock-insertion`, sign-off `clocks` |
| static IR drop at most 2% per rail | VDD 1.43% (10.0 mV), VSS 1.43% (10.0 mV) at 113.7 mW | sign-off `ir` |
| starting utilization 62% | 62% at RTL freeze; 72.18% in the frozen outline with the level table and the cancel change | `make check-utilization` |
| outline about 1.3:1 | core 185.004 x 139.320 um (1.33:1, 25,775 um2), die 187.164 x 141.480 um (26,480 um2) | frozen at RTL freeze, sign-off goal `die_area_um2` |
| SLVT at most 35% of cells | 11.1% of 124,245 cells after routing | `make check-vt-mix` |
| signals on M1 to M7, M8 and M9 for power | as routed, no router violation | sign-off `routing`, `make check-floorplan` |
| clock-pin slew, 60 ps at the typical corner (the sign-off's limit) | 47.7 ps | sign-off `clocks` |
| about 77,000 instances | 95,085 after synthesis (75,097 before the level table) | sign-off `size` |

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
also runs on a bad input that it must fail. On this machine it took 16.7
minutes on a clean clone of commit 9563b57 with an empty HOME.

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
187.164 x 141.480 um (`flow/settings.tcl`). Three changes followed, each
with its reason from a failing check or a review: the level table that
replaced the pending table, from the same-level rate of 125 per kcycle
against 1000 (design review DR-24 to DR-32); the registered AHB-Lite
response flags, from the unbounded path from `rst_fabric_n` to
`ahb_hreadyout` and `ahb_hresp`; and in release 1.1 the lane's handling of
events behind a cancel, from the single-lane figure of 895 per kcycle with
both streams on one lane and the goal for events that follow a cancel on its
level (DR-33 to DR-39). The outline did not move. For 1.1 the lane regions
are sized at 68% instead of 62%, so that the pool macros stand in two facing
stacks ([runs/cancel_closure.rst](runs/cancel_closure.rst)).

## Releases

Release 1.1 is the design and flow of commit c3fb5cf, which the eighth whole
run signed off from a clean checkout with `--record`; the commits after it
change documents and run records only, among them `runs/signoff.csv`, which
that run re-recorded. A plain `make signoff` of c3fb5cf itself fails only the
record check, since that commit still holds release 1.0's record (the ninth
whole run); to sign 1.1 off again, check out 5d258d1 or a later commit, as
the tenth whole run did. Release 1.0, the design and flow of commit 2bf3a5e, stays
buildable from that commit, and its records stay as they are. `make handoff`
builds every hand-off view of the checkout, and
[doc/release_notes.rst](doc/release_notes.rst) lists each release's
contents, changes and limitations.

| Item | Release 1.1 (c3fb5cf) | Release 1.0 (2bf3a5e) |
|---|---|---|
| `make signoff`, clean checkout | SIGNOFF PASS, 29 checks passed with the record check, every own check passed, the tenth whole run at 5d258d1; 28 passed in the eighth (`--record`) at c3fb5cf ([runs/signoff_whole.rst](runs/signoff_whole.rst)) | SIGNOFF PASS, 28 checks passed, every own check passed, the seventh whole run |
| function, bench, coverage, mutants, gate simulation | passed; mutants 27 of 30 and 18 of 20, gate simulation 24 of 24 | passed; mutants 26 of 30 and 17 of 20, gate simulation 24 of 24 |
| equivalence, RTL, structure, crossings, constraints, exceptions | passed | passed |
| slack, clocks, electrical, IR drop, power, routing, DRC, LVS, placement, grid, goals | passed; setup +20.6 ps, hold +4.0 ps, port skew 28.1 ps at its worst corner | passed; setup +12.0 ps, hold +2.0 ps, port skew 46.9 ps at its worst corner |
| `signoff run --release`, same checkout after that run | SIGNOFF PASS, 29 checks passed, the record check among them ([runs/signoff_release.rst](runs/signoff_release.rst)) | SIGNOFF PASS, 29 checks passed, the record check among them |
| DRC, four further `--seed` draws | passed, on the tenth whole run's database ([runs/signoff_release.rst](runs/signoff_release.rst)) | passed ([runs/signoff_release.rst](runs/signoff_release.rst)) |
| hand-off views read against the routed block | [runs/handoff_views.rst](runs/handoff_views.rst); the abstract's pins moved along their edges | read, models within 0.8 ps |

## Open items

- Events behind a cancel still wait in the cases that the specification
  lists under Cancels in flight: an insert whose level's emptiness is open
  (after a cancel that was not alone at its claim, or a fill sent while T
  was a bound), an insert that could overflow the total, and a trade whose
  walk reaches a bound level before its price. The single-lane windows keep
  their cancels alone, and the mixed single-lane figure is 921 per kcycle.
- Mutants: 27 of 30 and 18 of 20 caught. The five survivors are argued in
  [runs/mutants_survivors.rst](runs/mutants_survivors.rst), with no formal
  proof.
- The abstract's pins are placed anew on every run inside their spans, so
  669 of the 781 pins of 1.1 stand at other places along their edges than in
  1.0, and a chip built on the 1.0 abstract must take the 1.1 one
  ([runs/handoff_views.rst](runs/handoff_views.rst)). The pin positions are
  not frozen between releases.
- The equivalence check's bad case changes a gate near a port. A change
  deep in the data path leaves the check without an answer at the end of its
  budget, which fails it, but with no location.
- Hold is +4.0 ps at the fast corner, and the routed database reaches it
  only through the timing repair stage's two rounds.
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
