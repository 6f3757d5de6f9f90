# Lamegor-ME

Lamegor-ME is the matching engine of a backtest replay accelerator. It replays
recorded order-book deltas for up to `2 * LANES` instruments, inserts a
strategy's shadow orders into the simulated book and matches historical trades
against it under price-time priority, on ASAP7 at 1.05 GHz with 128x64 SRAM
macros of the current memory release.

The head builds the sixteen-instrument derivative: `LANES = 8`, with 16
two-port macros for the level arrays and 4 single-port macros for the pool,
in two levels. The lane block `lm_lane`, one lane with its two level macros,
is hardened once and placed eight times in the top, sign-off level
`lamegor_me_l8`. It has the function of release 1.3, whose bus-error decode
is now in the RTL, with the lane's faults behind an open insert and in the
count of large levels mended, and its single-lane rate losses behind walks
and updates mended (see the release notes). Release 1.3, the ten-instrument
block signed off as one flat level, is commit 9af8599 and is built from that
commit (section Release 1.3 below).

![routed top of the derivative](runs/lamegor_me_l8_routed.png)

Both levels are synthesized, placed, routed and streamed to GDS, the top
with the lane's GDS merged, and `signoff run` has run whole at `lm_lane` and
then at `lamegor_me_l8`. After the lane change for the count of large
levels, the guesses behind every walk step and the fill steps that leave T
to the update, and the top's port buffers and power grid, both levels were
laid out again in the same outlines. In the sixth whole run the lane gave
**SIGNOFF PASS** (27 checks) and the top **SIGNOFF OPEN**: 28 checks passed,
`electrical`, `power`, `ir`, `levels` and `goals` among them, and `mutants`
is open on the pending list at 25 of 30 caught against the bar of 26, with
five survivors argued to change no output. The derivative is **not signed
off**.

## Derivative targets

Measured by the sixth whole sign-off of both levels (`--record`, the lane
laid out on a clean clone of commit 19398dd, its run on 363a521, and the
top laid out and run on 6a4b4fb) and by the own checks on the same
databases ([runs/derivative_signoff.rst](runs/derivative_signoff.rst)).
The head builds the same final DEF files at both levels (its CI run on
commit 1c71d1a), and differs from those commits in the refined placement's
density setting, which places the lane as before, the floorplan check's
ceiling, the pending list and the documents. Placed timing comes from each
level's flow in that run.

| Target (the specification's) | Measured | Run or check |
|---|---|---|
| multi-lane events per kcycle, at least 3000, while the events make at most two records on the fill stream a cycle | 3000, windows on every lane | bench `test=workload`, at both levels |
| single-lane events per kcycle, at least 1000, with the sign-off's goals for mixed streams, same-level trades and the successors of a cancel | 1000 in each window; the mixed and same-level windows on lanes 3 and 7, the farthest from dispatch among them. The mixed window holds trades on levels that the trade before them has just emptied, and further windows hold trades spent short of their price with events of either instrument behind them, the event that the walk could affect right behind the trade among them, two such trades in one beat, cancels and inserts whose level words need updates between deltas of either instrument, on levels with and without shadow orders, trades that move a head between deltas of their own instrument, two updates wanted in consecutive cycles, six level table entries in use, trades right behind the trade that emptied a level and inserts behind tails between deltas of their own instrument, on every lane. Bursts of walks over two and three levels spent short of their price, and over a better order to a held head, take one cycle for each event and each walk step after the first, and walks from each walk position spent at the next take five cycles for four events and a step. An event that a walk could affect costs one cycle more for each step before the last that it guessed on, where that step's word was in the read register, an update or the macro ([runs/lane_step_write.rst](runs/lane_step_write.rst)) | bench `test=single_lane` |
| event-to-fill latency, at most 12 cycles | 11 on lanes 0, 3, 4 and 7 | bench `test=latency`, `make check-fill-latency` |
| level read, one cycle | one cycle, in the lane's netlist | `make check-level-read` |
| setup and hold, both modes, slow and fast corner | lane +24.6 / +14.0 ps, top +33.4 / +10.1 ps (lanes by their Liberty), flat over both levels +25.6 / +13.4 ps, and rst_core_n reaches the three stream flags with at least 87.6 ps to spare | sign-off `slack` at each level, `make check-flat-timing` |
| placed timing at SS within about 5% of the period | lane +36.6 ps, top +26.1 ps; flat not measured at placement | each level's placement stage |
| core clock insertion at most 380 ps, every macro clock pin included | at most 315.4 ps over the 36 macro clock pins and every register of both levels | `make check-clock-insertion` |
| port registers within 30 ps of the mean arrival | 17.8 ps (own check); 14.9 ps at SS against the sign-off's 47.6 | `make check-clock-insertion`, sign-off `clocks` |
| static IR drop at most 2% per rail, 0.8% for the lane and 1.2% for the top | lane VDD 0.44%, VSS 0.35%; top VDD 0.43%, VSS 0.46%, each lane block at its own run's 17.14 mW; 0.87% over both levels at worst. Estimates, since the macros' power is their Liberty's and the specification's 1.0 mW | sign-off `ir` at each level, `make check-ir-split`, `make check-top-ir` |
| starting utilization 62% | 62% at the trial netlist; the flow's netlists start at 71.47% over all levels in the fixed outline (69.99% before the guess register and the table's T for the read stage) | `scripts/outline.py`, `make check-utilization` |
| outline about 1.3:1, wider east-west | core 246.456 x 189.540 um (1.30:1), die 248.616 x 191.700 um (47,659.7 um2), fixed from the trial netlist; the lane block's die 41.904 x 74.520 um, 16 rows taller since commit d584275 | sign-off goal `die_area_um2`, `make check-floorplan` |
| SLVT at most 35% of cells | 19.0% of 236,262 cells over all levels | `make check-vt-mix` |
| signals on M1 to M7, M8 and M9 for power | lane signals M2 to M6 with its supply pins on M7, top signals M2 to M7 | sign-off `routing`, `make check-floorplan` |
| clock-pin slew, 60 ps at the typical corner (the sign-off's limit) | lane 27.8 ps, top 31.6 ps | sign-off `clocks` |
| cells, at most 22,000 for the lane and 134,000 for the top | 15,704 and 65,798 (buffers and ties aside) | sign-off `size` |

Closed at both levels: function (bench, gate simulation, coverage, and at
the lane mutants at 27 of 30 and 20 of 20), equivalence, RTL, structure,
crossings, constraints, slack, clocks, electrical, power, static drop,
routing, DRC, LVS, and the top's `levels` check and its goals, the outline
among them. Coverage reaches 100% of lines and of branches at both levels.
The lane's mutant survivors 0, 7 and 17 change no output as read from the
design, and the check's proof leaves them undecided
([runs/mutants_survivors.rst](runs/mutants_survivors.rst)).

Open, listed in `signoff/pending`: the top's `mutants` check. Its draw over
all modules caught 25 of 30 against the bar of 26 (control 20 of 20). Each
of its survivors 3, 5, 14, 21 and 28 changes no output as read from the
design: the update's write enable at edges that an event's write takes (3
and 28), a pool macro's enable in cycles whose read data is not taken (5), a
bit of a bank's gathered clear row that is zero whenever it is used (14),
and the table's T for the read stage where no entry holds it, which the read
stage never takes (21). The check's proof leaves them undecided, and no case
can reach them
([runs/mutants_survivors.rst](runs/mutants_survivors.rst)).

## Building and testing

The landing test command, which `.ci/run` calls:

    make test

It runs the model's unit checks, `signoff run --only
lock,design,bench,mutants,coverage` at `lamegor_me_l8` and at `lm_lane`, both
levels at full size through synthesis, placement, the clock tree, detailed
routing and the route and timing repair stages, each level's routed gate (no
unmatched constraint, unconstrained endpoint, unrouted net, unconnected
supply, misplaced macro, router violation, slew or capacitance violation, or
unlisted negative slack), `signoff run --early` on each placed level, the
scan shift through the lane's chains, the equivalence of each level's final
netlist with its RTL, the floorplan and scan check of both levels and the
quick own checks. Each own check also runs on a bad input that it must fail.
On this machine it took 24 minutes on a clean clone of commit 1c71d1a
with an empty HOME, beside the top's whole sign-off run. CI leaves out only what `make
signoff` adds: the GDS of both levels, the whole sign-off runs and the own
checks that read their results or take several minutes (flat timing, clock
insertion, the four-state run, the drop split and the top's drop).

Outside CI:

    make signoff      # both levels to GDS, the lane's whole sign-off, the top's whole sign-off, and every own check
    make lane-views   # the lane block's abstract LEF and Liberty at SS, TT and FF
    make top-outline  # the outline's derivation from both levels' synthesis

`make signoff` runs `signoff run signoff/lm_lane.toml` and then `signoff
run signoff/lamegor_me_l8.toml`, whose `levels` check reads the lane's
result, and then `make checks checks-bad`. The arrangement that the top did
not keep is built with `TOP_ARRANGEMENT=columns LANE_ARRANGEMENT=columns`.

Release 1.3 is built from its commit: `git checkout 9af8599 && make
signoff` builds release 1.2's database, the ECO of release 1.3 and their
hand-off views, and runs both sign-off configurations with every own check.
The head holds neither the flat flow nor the ECO, and builds no hand-off
views of the top yet; the lane's views are its abstract and timing models.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. The team's synthesis, layout, simulation and
equivalence tools are named, with their versions and the steps they run, in
[tools/README.rst](tools/README.rst).

The own checks cover what the sign-off does not measure: flat timing of the
top with the eight lane netlists and their parasitics at every corner and
mode, with the bound from `rst_core_n` to the stream flags, clock insertion and port-register skew over both levels, scan shift
through every chain of the flat netlist, a four-state run in which no
control output is unknown after reset, starting utilization and the Vt mix
over all levels, the one-cycle level read, the event-to-fill latency, the
floorplan and scan targets of both levels, the drop split between the
levels and the top's drop with the lanes as loads.

## Derivative RTL freeze

The derivative's RTL is frozen at commit 6ea73e1, whose RTL the first full
pass built: `LANES = 8`, the bus-error decode in the bridge, the register
block without its unreachable read branches, the lane's chain ports and the
fill merge that adds the base on the way into its output register. The
first full pass called for no further RTL change: placed timing met at both
levels, and every own check but the top's drop passed. Later RTL changes
need a reason from a report, a review or a failing test. Four followed. The
first was the lane of commit ee7d56f, for an insert behind an open insert that could get
the wrong H or a false total-full reject, and for three single-lane rate
losses, each shown by a case that failed on the frozen lane
([runs/derivative_lane_rate.rst](runs/derivative_lane_rate.rst)). The
second was the lane of commits 355f103 and 87f2879, for the single-lane losses with
events of one instrument behind a walk and beside an update, each shown by
a window that failed on the lane before it
([runs/lane_own_instrument.rst](runs/lane_own_instrument.rst)). The third
was the lane of commits 2077cc3 and f54fc2d, for the event right behind a
walk's first step and for updates beside deltas on levels with shadow
orders, each shown by a window that failed on the lane before it
([runs/lane_walk_guess.rst](runs/lane_walk_guess.rst)). The fourth was the
lane of commit 769c877, for an insert refused as total full where an update
and an insert changed one book's count of large levels at one edge, and
for three rate losses behind walks and updates, each shown by a case that
failed on the lane before it
([runs/lane_step_write.rst](runs/lane_step_write.rst)). The top's outline
was fixed from the trial netlist before them and does not move
([runs/derivative_synthesis.rst](runs/derivative_synthesis.rst)). The lane
block's die grew by 16 rows for the third change, and the fourth fits it.

## Release 1.3, ten instruments

Release 1.3 is one flat block built at `LANES = 5`, with 10 two-port and 4 single-port 128x64 SRAM macros. It is built and signed off from its own commit (`git checkout 9af8599 && make
signoff`). The head no longer holds its flat flow, its ECO or their sign-off
configurations, so the make targets, scripts and files that this section
names are those of commit 9af8599. Its picture is
[runs/lamegor_me_routed.png](runs/lamegor_me_routed.png).

The block was routed, streamed to GDS and signed off in both modes. Release
1.3 is commit 9af8599: the release 1.2 database with one functional ECO, in
which a transfer on the register bus to an address that holds no register,
or a write to a read-only register, ends with the AHB-Lite ERROR response
([runs/eco1_bus_error.rst](runs/eco1_bus_error.rst)). The ECO is a pair of
patches in `eco/` and a scripted stage on the routed 1.2 database, which
`make` still rebuilds byte for byte. Its own sign-off configuration,
`signoff/lamegor_me_eco1.toml`, freezes the 1.2 ports, pins, outline, clock
tree and placement. `make signoff` on a clean checkout of the release
commit ended **SIGNOFF PASS** for `lamegor_me` (29 checks, the record check
among them) and for `lamegor_me_eco1` (30 checks, `frozen`, `equiv`, `rtl`
and the record check among them, every goal met), with signoff/pending empty
and every own check passed on both databases (the thirteenth whole run and
the ECO's second, [runs/signoff_whole.rst](runs/signoff_whole.rst) and
[runs/eco1_bus_error.rst](runs/eco1_bus_error.rst)).
The new cells are drawn in [runs/lamegor_me_eco1.png](runs/lamegor_me_eco1.png).


### Release 1.3 targets

Measured on the ECO's routed block of release 1.3 by its record run, the
ECO's first whole sign-off run (`make eco-signoff
ECO_SIGNOFF_FLAGS=--record` on a clean checkout of commit 4166865,
[runs/eco1_bus_error.rst](runs/eco1_bus_error.rst)), by the sign-off or by
the own checks that ran after it. The ECO's second whole run, the second half of `make
signoff` on a clean checkout of the release commit 9af8599, wrote the same
final DEF and gave the same figures. Where a row reads the
floorplan or the synthesis, the release 1.2 figure stands beside it, from
the thirteenth whole run ([runs/signoff_whole.rst](runs/signoff_whole.rst)).
Every figure of release 1.2 stands in the releases table below.

| Target (the specification's) | Measured | Run or check |
|---|---|---|
| multi-lane events per kcycle, at least 3000, while the events make at most two records on the fill stream a cycle | 3000 | bench `test=workload` |
| single-lane events per kcycle, at least 1000 | 1000, in windows of trades, inserts and cancels that follow each other on one level, the successors of a cancel included, and in the window with both streams on one lane (next row). A trade visits one shadow level a cycle, and the windows leave out the waits that the specification lists as contention | bench `test=single_lane` |
| single-lane events per kcycle with both streams on one lane, at least 1000 (the sign-off's goal) | 1000: 400 beats on lane 4's two instruments, each with two replay records and a strategy record; inserts at levels the trades reach, cancels of the head, a middle order, the tail and the only order, amends behind trades and deltas in flight, trades that fill shadow orders partly and wholly (71 of 97 at a level whose T is a bound), deltas on levels with and without shadow orders, and rejects where no order fits the sequencer's rate (107 of the 400 strategy records). The window keeps the lane's pool work within the sequencer's rate (0.56 accesses and 0.88 sequencer cycles an event, as the model counts them, which the run prints), and leaves out the other contention that the specification lists: a trade that passes a bound level to a shadow level beyond it, an insert whose total could pass 16,383 while T is a bound, and a second amend of one level before the first insert has completed | bench `test=single_lane` |
| events that follow a cancel on its level, at least 1000 (the sign-off's goal) | 1000: cancels of the head, a middle order, the tail and the only order, each followed at once by an insert or a trade at that level | bench `test=single_lane` |
| same-level trades per kcycle, at least 1000 (the sign-off's goal) | 1000 | bench `test=single_lane` |
| event-to-fill latency, at most 12 cycles | 11 | bench `test=latency`, `make check-fill-latency` |
| level read, one cycle | one cycle, structural check | `make check-level-read` |
| setup and hold, both modes, slow and fast corner | setup +23.2 ps, hold +6.9 ps, extracted, 5% OCV | sign-off `slack` |
| core clock insertion at most 380 ps, SRAM clock pins included | at most 277.3 ps at the slow corner, late arrival with derate, both modes (277.2 ps in 1.2) | `make check-clock-insertion` |
| port registers within 30 ps of the mean arrival | within 13.3 ps (stream ports); 17.4 ps over all 537 port registers at SS against the sign-off's bar of 47.6 | `make check-clock-insertion`, sign-off `clocks` |
| static IR drop at most 2% per rail | VDD 1.42% (9.96 mV), VSS 1.40% (9.81 mV) at 114.6 mW | sign-off `ir` |
| starting utilization 62% | 62% at RTL freeze; 75.50% on the 1.2 floorplan in the frozen outline, with the level table, the cancel change and the second H. The ECO has no floorplan of its own: on its routed database the check reads 82.06%, as on the routed 1.2 database (16,789.7 against 16,788.5 um2 of cells, the 1.2 figure read with the same script on the rebuilt 1.2 DEF) | `make check-utilization` |
| outline about 1.3:1 | core 185.004 x 139.320 um (1.33:1, 25,775 um2), die 187.164 x 141.480 um (26,480 um2) | frozen at RTL freeze, sign-off goal `die_area_um2` |
| SLVT at most 35% of cells | 14.4% of 124,680 cells after routing (124,666 in 1.2) | `make check-vt-mix` |
| signals on M1 to M7, M8 and M9 for power | as routed, no router violation | sign-off `routing`, `make check-floorplan` |
| clock-pin slew, 60 ps at the typical corner (the sign-off's limit) | 52.8 ps | sign-off `clocks` |
| about 77,000 instances | 101,511 logic cells in the patched synthesis, 101,707 in 1.2 (75,097 before the level table). The ECO's layout holds the 1.2 cells with 19 added and 5 removed | sign-off `size`, `frozen` |

### Release 1.3 RTL freeze

The RTL was frozen at commit 5c65f60, and the outline was fixed from that
synthesis at 62% starting utilization: core 185.004 x 139.320 um, die
187.164 x 141.480 um (`flow/settings.tcl`). Three changes followed, each
with its reason from a failing check or a review: the level table that
replaced the pending table, from the same-level rate of 125 per kcycle
against 1000 (design review DR-24 to DR-32); the registered AHB-Lite
response flags, from the unbounded path from `rst_fabric_n` to
`ahb_hreadyout` and `ahb_hresp`; in release 1.1 the lane's handling of
events behind a cancel, from the single-lane figure of 895 per kcycle with
both streams on one lane and the goal for events that follow a cancel on its
level (DR-33 to DR-39); and in release 1.2 the second H, the inserts that
write their own tail and the updates in the cycles of trades that find no
shadow level, from the figure of 921 per kcycle with both streams on one
lane, a probe that found every lost cycle with the level table full, and the
goal for that figure (DR-40 to DR-44). The outline did not move. For 1.1 the
lane regions are sized at 68% instead of 62%, so that the pool macros stand
in two facing stacks ([runs/cancel_closure.rst](runs/cancel_closure.rst)),
and for 1.2 at 73%, since the second H added about 10% to each lane
([runs/second_h_closure.rst](runs/second_h_closure.rst)).

### Releases

Release 1.3 is commit 9af8599: the ECO of release 1.3 on the release 1.2
database, with the record that the ECO's first whole run (`--record`,
commit 4166865) wrote beside the release 1.2 record, so that a plain `make
signoff` of the release commit passes both record checks. The commits after
it change documents, and in b625c5c the make targets of the views: `make
handoff` now writes the 1.3 views too, which `make eco-handoff` writes at
9af8599, with the same files (every view of a later `make handoff` has the
sum of the ECO's second whole run but the GDS, whose library and cell headers
hold the time of writing and differ in nothing else). Release 1.2 is the design and flow of commit
cc7c4e0, released as a3e841a. Its sources are unchanged in 1.3 but for the
bench's new stalls cases, and `make` rebuilds its database byte for byte,
which the thirteenth whole run signed off again. Release 1.1 is the design
and flow of commit c3fb5cf, signed off again from 5d258d1 (a plain `make
signoff` of c3fb5cf itself fails only the record check, since that commit
holds release 1.0's record), and release 1.0 that of commit 2bf3a5e. Each
stays buildable from its commit, and its record stays as it is. `make
handoff` builds the 1.3 views from the ECO's database and the 1.2 views
beside them, and
[doc/release_notes.rst](doc/release_notes.rst) lists each release's
contents, changes and limitations.

| Item | Release 1.3 (9af8599) | Release 1.2 (a3e841a) | Release 1.1 (c3fb5cf) | Release 1.0 (2bf3a5e) |
|---|---|---|---|---|
| `make signoff`, clean checkout | SIGNOFF PASS for both at 9af8599: `lamegor_me` with 29 checks (the thirteenth whole run) and `lamegor_me_eco1` with 30, the record check among them (the ECO's second whole run), every own check passed on both databases; 29 passed in the ECO's first (`--record`) at 4166865 ([runs/eco1_bus_error.rst](runs/eco1_bus_error.rst)) | SIGNOFF PASS, 29 checks passed with the record check, every own check passed, the twelfth whole run at a3e841a, and again in the thirteenth at 9af8599; 28 passed in the eleventh (`--record`) at cc7c4e0 ([runs/signoff_whole.rst](runs/signoff_whole.rst)) | SIGNOFF PASS, 29 checks passed with the record check, every own check passed, the tenth whole run at 5d258d1; 28 passed in the eighth (`--record`) at c3fb5cf | SIGNOFF PASS, 28 checks passed, every own check passed, the seventh whole run |
| the ECO's own goals and checks | `frozen`, `equiv` and `rtl` passed; 19 cells added (at most 19), 5 removed (5), none moved (0), 71 nets rerouted (84); the final netlist proved equal to the patched RTL by the equivalence tool in CI too | none | none | none |
| function, bench, coverage, mutants, gate simulation | passed on the patched sources; mutants 27 of 30 and 18 of 20, gate simulation 24 of 24 | passed; mutants 27 of 30 and 16 of 20 (18 of 20 with the new stalls cases in the thirteenth run), gate simulation 24 of 24 | passed; mutants 27 of 30 and 18 of 20, gate simulation 24 of 24 | passed; mutants 26 of 30 and 17 of 20, gate simulation 24 of 24 |
| equivalence, RTL, structure, crossings, constraints, exceptions | passed | passed | passed | passed |
| slack, clocks, electrical, IR drop, power, routing, DRC, LVS, placement, grid, goals | passed; setup +23.2 ps, hold +6.9 ps, port skew 17.4 ps at its worst corner, as in 1.2 | passed; setup +23.2 ps, hold +6.9 ps, port skew 17.4 ps at its worst corner | passed; setup +20.6 ps, hold +4.0 ps, port skew 28.1 ps at its worst corner | passed; setup +12.0 ps, hold +2.0 ps, port skew 46.9 ps at its worst corner |
| `signoff run --release` on the release commit | SIGNOFF PASS, 30 checks passed, the record check among them ([runs/signoff_release.rst](runs/signoff_release.rst)) | SIGNOFF PASS, 29 checks passed, the record check among them ([runs/signoff_release.rst](runs/signoff_release.rst)) | SIGNOFF PASS, 29 checks passed, the record check among them ([runs/signoff_release.rst](runs/signoff_release.rst)) | SIGNOFF PASS, 29 checks passed, the record check among them |
| DRC, further `--seed` draws | passed, seeds 2 to 5 ([runs/signoff_release.rst](runs/signoff_release.rst)) | passed, seeds 2 to 5 on the database of the thirteenth whole run ([runs/signoff_release.rst](runs/signoff_release.rst)) | passed, four draws on the tenth whole run's database ([runs/signoff_release.rst](runs/signoff_release.rst)) | passed ([runs/signoff_release.rst](runs/signoff_release.rst)) |
| hand-off views read against the routed block | [runs/handoff_views.rst](runs/handoff_views.rst); the abstract is the 1.2 abstract byte for byte, the AHB-Lite arcs within 0.39 ps of the block's reports, the decode's setup arcs up to 589 ps longer at SS | [runs/handoff_views.rst](runs/handoff_views.rst); the abstract is the 1.1 abstract byte for byte, models within 0.61 ps | read; the abstract's pins moved along their edges | read, models within 0.8 ps |

### Release 1.3 open items

- Events still wait in the cases that the specification lists as
  contention: pool work beyond the sequencer's rate (a read takes the
  sequencer two cycles), an insert whose total could pass 16,383 while its
  level's T is a bound, a trade whose walk passes a bound level to a shadow
  level beyond it, and a second amend of one level before the sequencer has
  executed the first insert. The last is new in 1.2, since a second open
  insert would need a third value of H. The single-lane windows stay within
  the sequencer's rate and leave these out, and a trade visits one shadow
  level a cycle.
- Mutants: 27 of 30 and 18 of 20 caught, on the release's sources and on
  the ECO's patched copy alike. The five survivors (5, 13, 20, 98 and 102)
  are argued in [runs/mutants_survivors.rst](runs/mutants_survivors.rst),
  with no formal proof. Control mutants 99 and 101 are now caught by stalls
  cases.
- No bench run sends a refused register transfer while the core side is in
  reset. The interface gives it the same two-cycle ERROR, which rests on the
  decode standing on the fabric side (design review DR-45). The
  derivative's `reset_core` run sends them.
- The register block's read branches for the words 0x010 to 0x03C, and the
  default of its group case, can no longer be reached in 1.3. They are the
  only uncovered line and branches of the coverage run, and the derivative's
  RTL no longer has them (DR-48).
- The ECO's detailed route moved the wires of 15 signal nets beside its new
  cells, several of them `clk_core` data nets of the register read path and
  the dispatch. No clock net was routed again, and the block's worst slacks
  per mode and corner moved by 0.8 ps at most (a port path at FF that the
  ECO does not touch), but the moved nets were not timed one by one.
- The equivalence check's bad case changes a gate near a port. A change
  deep in the data path leaves the check without an answer at the end of its
  budget, which fails it, but with no location.
- Hold is +6.9 ps at the fast corner, reached through the timing repair
  stage's rounds on the routed database, with a hold goal of 8 ps in that
  stage's own extraction.
- The project's own clock check measures clock-tree slew only where the
  constraints set a clock-path slew limit, and they set none; the 60 ps at
  the typical corner is the sign-off's own check (52.8 ps in 1.2, 47.7 ps in
  1.1). The flow's tree reports give the worst clock-pin slew at the slow
  corner.
- Every timing figure through an SRAM rests on its typical-only Liberty,
  and the SRAM power is that Liberty's plus the specification's 1.0 mW per
  macro, which the sign-off adds. Both are estimates.
- The sign-off limits set `cells = 154000`, twice the specification's
  77,000, so the size check is looser than the specification's plan, which
  now stands at about 102,000 instances (specification, first section).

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
