# Lamegor-ME

Lamegor-ME is the matching engine of a backtest replay accelerator. It replays
recorded order-book deltas for up to `2 * LANES` instruments, inserts a
strategy's shadow orders into the simulated book and matches historical trades
against it under price-time priority. It is one flat block on ASAP7 at
1.05 GHz, built at `LANES = 5` with 10 two-port and 4 single-port 128x64 SRAM
macros of the current memory release.

![placed layout](runs/lamegor_me_placed.png)

The block is **not signed off**. The RTL, the testbench and the flow through
placement are in place. Clock tree, routing, GDS and the whole sign-off run
are open.

## Targets

| Target (the specification's) | Measured | Run | Commit |
|---|---|---|---|
| multi-lane events per kcycle, at least 3000 | 3000 | bench `test=workload` | 9026177 |
| single-lane events per kcycle, at least 1000 | 1000 (replay events); 125 for back-to-back trades on one shadow level, open | bench `test=single_lane`, `make check-same-level` | 9026177 |
| event-to-fill latency, at most 12 cycles | 11 | bench `test=latency` | 9026177 |
| level read, one cycle | one cycle, structural check | `make check-level-read` | d20bfc5 |
| setup at the slow corner, 952 ps | +67.4 ps at placement, ideal clocks | runs/floorplan_five_lanes.rst | f4ef2e7 |
| starting utilization 62% | 61.8% | `make check-utilization` | f4ef2e7 |
| outline about 1.3:1 | core 185.00 x 139.32 um (1.33:1), die 187.16 x 141.48 um | runs/floorplan_five_lanes.rst | f4ef2e7 |
| SLVT at most 35% of cells | 4.5% at placement | `make check-vt-mix` | f4ef2e7 |
| about 77,000 instances | 75,111 after synthesis at five lanes | runs/synthesis_lanes.rst | f4ef2e7 |
| clock insertion at most 380 ps, IR drop at most 2%, hold, DRC, LVS | not run yet | | |

## Building and testing

The landing test command, which `.ci/run` calls:

    make test

It runs the model's unit checks, `signoff run signoff/lamegor_me.toml --only
lock,design,bench,mutants`, the flow through placement at full size, the
floorplan rules with their bad inputs, `signoff run --early` on the placed
DEF and the quick own checks. `make signoff` runs the whole sign-off and
every own check, outside CI.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. The team's synthesis, layout, simulation and
equivalence tools are named, with their versions and the steps they run, in
[tools/README.rst](tools/README.rst).

## Open items

- Clock tree, routing, GDS and the whole sign-off run in both modes are not
  done. Scripts for those stages are being written and are not part of
  `make` yet.
- Back-to-back trades on one level that holds shadow orders run at 125 per
  kcycle, because each waits for the pool's update of the one before
  (`make check-same-level`, listed in signoff/pending).
- Mutants: 28 of 30 and 19 of 20 caught. Three survivors are taken as
  redundant (a bank arbiter's access bit, the read select of a reject, a
  reset of a lane's read valid bit); each still needs a closer look.
- `rst_fabric_n` reaches `ahb_hreadyout` and `ahb_hresp` through one gate,
  by design. That path is not bounded yet, since the 1.4 ns output budget
  exceeds the longest allowed maximum delay.
- The sign-off limits set `cells = 154000`, twice the specification's
  77,000, so the size check is looser than the specification's plan.

## Documents

- [doc/specification.rst](doc/specification.rst): function, units, pipeline,
  latency and memories
- [doc/interface.rst](doc/interface.rst): ports, records, registers and the
  outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/runs.rst](runs/runs.rst): the table of runs and their records
