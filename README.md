# Lamegor-ME

Lamegor-ME is the matching engine of a backtest replay accelerator. It replays
recorded order-book deltas for up to `2 * LANES` instruments, inserts a
strategy's shadow orders into the simulated book and matches historical trades
against it under price-time priority. It is one flat block on ASAP7 at
1.05 GHz, built at `LANES = 5` with 10 two-port and 4 single-port 128x64 SRAM
macros of the current memory release.

![routed layout](runs/lamegor_me_routed.png)

The block is routed, streamed to GDS and judged by the whole sign-off in
both modes. `make signoff` on a clean checkout gave **SIGNOFF PASS** (28
checks passed, the rest not applicable), and every own check passed
([runs/signoff_whole.rst](runs/signoff_whole.rst)). One specification target
is still missed in a case that the sign-off's bench does not measure, the
rate of back-to-back trades on one shadow level, which stands in
[signoff/pending](signoff/pending) under the project's own key; see the open
items.

## Targets

Measured on the routed block of the fifth whole sign-off run, from a clean
checkout of commit f5e90fc ([runs/signoff_whole.rst](runs/signoff_whole.rst)),
unless the row names another run.

| Target (the specification's) | Measured | Run or check |
|---|---|---|
| multi-lane events per kcycle, at least 3000 | 3000 | bench `test=workload` |
| single-lane events per kcycle, at least 1000 | 1000 (replay events); 125 for back-to-back trades on one shadow level, open | bench `test=single_lane` |
| event-to-fill latency, at most 12 cycles | 11 | bench `test=latency`, `make check-fill-latency` |
| level read, one cycle | one cycle, structural check | `make check-level-read` |
| setup and hold, both modes, slow and fast corner | setup +45.2 ps, hold +11.9 ps, extracted, 5% OCV | sign-off `slack` |
| core clock insertion at most 380 ps, SRAM clock pins included | at most 297.0 ps at the slow corner, late arrival with derate, both modes | `make check-clock-insertion` |
| port registers within 30 ps of the mean arrival | within 22.3 ps at SS, TT and FF, both modes (stream ports); 24.7 ps over all 536 port registers, scan ports included | `make check-clock-insertion`, sign-off `clocks` |
| static IR drop at most 2% per rail | VDD 1.40% (9.8 mV), VSS 1.34% (9.4 mV) | sign-off `ir` |
| starting utilization 62% | 61.83% | `make check-utilization` |
| outline about 1.3:1 | core 185.004 x 139.320 um (1.33:1, 25,775 um2), die 187.164 x 141.480 um (26,480 um2) | frozen at RTL freeze |
| SLVT at most 35% of cells | 4.7% of 99,517 cells in the final layout | `make check-vt-mix` |
| signals on M1 to M7, M8 and M9 for power | as routed, no router violation | sign-off `routing`, `make check-floorplan` |
| clock-pin slew, 60 ps at the typical corner (the sign-off's limit) | 52.6 ps | sign-off `clocks` |
| about 77,000 instances | 75,097 after synthesis | sign-off `size` |

## Building and testing

The landing test command, which `.ci/run` calls:

    make test

It runs the model's unit checks, `signoff run signoff/lamegor_me.toml --only
lock,design,bench,mutants,coverage`, the flow at full size from synthesis
through detailed routing and the route repair stage, the floorplan rules,
`signoff run --early` on the placed DEF, the quick own checks, the routed
block's gate (no unmatched constraint, unconstrained endpoint, unrouted net,
unconnected supply, misplaced macro, router violation, slew or capacitance
violation, or unlisted negative slack) and the equivalence of the final netlist with the RTL. Each own check
also runs on a bad input that it must fail. On this machine it takes about
12 minutes.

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

The RTL is frozen at commit 5c65f60, the last change to `rtl/`. The runs of
this pass called for no RTL change. The outline was fixed from the frozen
synthesis at 62% starting utilization: core 185.004 x 139.320 um, die
187.164 x 141.480 um (`flow/settings.tcl`). A later RTL change needs a
reason from a report, a review or a failing test.

## Open items

- Back-to-back trades on one level that holds shadow orders run at 125 per
  kcycle, because each waits for the pool's update of the one before
  (bench `test=single_lane`, listed in signoff/pending).
- Mutants: 28 of 30 and 19 of 20 caught. The three survivors were shown
  unobservable at the ports by lockstep simulation and argument
  ([runs/mutants_survivors.rst](runs/mutants_survivors.rst)), with no
  formal proof.
- The equivalence check's bad case changes a gate near a port. A change
  deep in the data path leaves the check without an answer at the end of its
  budget, which fails it, but with no location.
- `rst_fabric_n` reaches `ahb_hreadyout` and `ahb_hresp` through one gate,
  by design. The constrained check passes, but no maximum delay bounds that
  path, since the 1.4 ns output budget exceeds the longest one allowed.
- The sign-off clock check passes, with the worst clock pin at 52.6 ps of
  slew at the typical corner against 60. Over long leaf wires the typical
  slew is close to the slow one, and one run reached 67.5 ps before clock
  buffers were kept in their lanes, so the margin is worth watching.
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
