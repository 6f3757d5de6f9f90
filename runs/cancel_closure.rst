Events that follow a cancel: the lane change and its closure
=============================================================

Release 1.0 held an insert on a level, and a trade whose walk could reach
it, at issue behind a cancel on that level until the cancel's open size had
been subtracted, about eight cycles. The single-lane run's figure with both
streams on one lane was 895 per kcycle, and the single-lane stations kept
every successor of a cancel out of their windows. The lane now keeps T as an
upper bound while a cancel is in flight (specification, Cancels in flight),
and this record covers the bench figures, the synthesis and the layout runs
that closed the block again in the frozen outline.

Bench
-----

The single-lane run gained a window of cancels of the head, a middle order,
the tail and the only order of shadow levels, each followed at once by an
insert at that level or by a trade priced at it, with deltas and trades on
other levels between them. Each cancel is spaced so that it is alone at its
claim. The stations of the single-lane figure now keep the successors of
their cancels, and their pad trades may end at a level whose T is a bound.

=========================================== ========= ========= ========= =========
Figure (per kcycle)                         1.0 lane, 1.0 lane, 1.1 lane, 1.1 lane,
                                            1.0 bench 1.1 bench 1.0 bench 1.1 bench
=========================================== ========= ========= ========= =========
``cancel_successor_events_per_kcycle``      no window 684       no window 1000
``single_lane_events_per_kcycle``           1000      610       1000      1000
``single_lane_mixed_events_per_kcycle``     895       895       921       921
``same_level_trades_per_kcycle``            1000      1000      1000      1000
``multi_lane_events_per_kcycle``            3000      2912      3000      3000
=========================================== ========= ========= ========= =========

The 1.1 bench fails on the 1.0 lane, because its single-lane windows now
hold successors that the 1.0 lane makes wait. The mixed figure stays at 921:
with both streams on one lane, a trade claims a table entry even where its
walk finds no level, and the lane waits for free entries, not for cancels.

The first RTL of the change failed the single-lane run at record 625 of
instrument 9: an insert of 20 lots was rejected as total full. A cancel
alone at its claim had set T to zero while the entry still held the 6 lots
of an earlier cancel, and the update then took T to 16,378. A settled cancel
that empties its level now also drops the returned sum (DR-34). A further
set of constrained random runs, on one or two instruments with two to five
levels per book and insert sizes scaled up to 16,583 lots, passed, and failed when either insert
rule or the trade rule was taken out. Those runs were not committed. In
release 1.2 the ``random`` run gained two segments of this kind with fixed
seeds, on instrument 0 and on instruments 8 and 9, with insert sizes up to
16,383 lots (``second_h_closure``).

Synthesis
---------

=================================== ========= ========= ========== =========
Netlist                             Instances Registers Area (um2) Worst (ps)
=================================== ========= ========= ========== =========
release 1.0                         90,182    22,783    16,278.5   -346.9
cancel change, first                98,137    23,023    16,927.3   -728.1
refund negated once                 95,342    23,023    16,692.9   -493.7
=================================== ========= ========= ========== =========

Worst slack is the synthesis estimate, by ideal clocks and wires by fanout.
In the first netlist each of the eight table entries took a cancelled size
and a refund through an adder and a subtractor. The refund is now negated
once and added, which saved 2,795 cells. The largest lane is 1,431 um2
against 1,357 in release 1.0.

Layout
------

Each row is the flow as committed at its point, from synthesis to the stage
named, at 8 threads. Figures are the flow's own at both corners.

================================= ========= ========= ========= ========= ========================================
Run                               Setup     TNS (ps)  Hold      DRC       What it decided
                                  (ps)                (ps)
================================= ========= ========= ========= ========= ========================================
lanes at 62%                      not timed not timed not timed not run   placement stopped (GPL-0301): the rows
                                                                          outside the lanes were 104% full
lanes at 66%, global route        -26.0     -988      +7.3      not run   one stack of pool macros, sequencer
                                                                          paths fail, the route gate stops it
lanes at 68%, two pool stacks     +16.5     0         +7.6      0         closes, but two leaves of 85 and 65
                                                                          registers give 120 ps of clock-pin
                                                                          slew at the slow corner
leaf cap on moved port registers  +6.1      0         +7.9      0         the release database
================================= ========= ========= ========= ========= ========================================

**Lanes at 62%.** The larger lanes widened the five lane columns, sized at
62%, by 1.35 um each, and the region outside them, which holds the
sequencers, dispatch, the port buffers and most repair cells, needed
7,515 um2 of its 7,219::

    [INFO GPL-0019] Utilization:                   104.111 %
    [ERROR GPL-0301] Utilization 104.111 % exceeds 100% in region top-level.

In the release placement the lane regions had ended near 60% and the region
outside them at 91%, so the lanes take a density of their own.

**Lanes at 66%.** Placement gave +28.9 ps with ideal clocks. After the hold
repair at global route, setup missed by 26.0 ps with a TNS of -988 ps
(release 1.0: -20.2 and -79), beyond the route stage's gate of -25 ps. The
failing paths ran inside the sequencers and from one sequencer's request
through a bank arbiter into another's write register, with up to 89 ps of
clock skew against them::

    -26.0 u_shadow.sequencers[2].u_sequencer.cache_entry[0] -> ...write_entry[12]
    -24.6 u_shadow.sequencers[0].u_sequencer.needs_record -> u_shadow.sequencers[3]...write_entry[11]

The pool column was 55.40 um, too narrow for the floorplan to stand the four
pool macros in two facing stacks, so they stood in one, and the hold repair
reported 433 fixes that wanted cells in packed rows.

**Lanes at 68%.** The pool column is 57.83 um and its macros stand in two
facing stacks across 18.39 um of sequencer logic. Global route gave -5.6 ps
and, after repair, -7.2 ps and +7.2 ps of hold. The routed database had
+2.3 and -1.6 ps, and the timing repair stage closed it at +16.5 and +7.6
ps. The tree report then showed 119.8 ps of clock-pin slew at the slow
corner on ``u_dispatch.arrival_replay[113]``. The tree stage's step that
moves port registers toward the mean arrival had moved 170 input registers
of dispatch, which sat 17 ps early, and put 85 and 65 registers on two late
leaves of dispatch's gated branch, where the tree builder makes 32 at most.

**Leaf cap.** A leaf now takes moved registers only while it drives fewer
than 32. 153 registers still move. Global route gave -22.9 ps, and -5.1 ps
with +15.2 ps of hold after repair. The routed database had +5.0 and
-1.2 ps, and the timing repair stage, after two rounds of extraction and
repair, gave +6.1 and +7.9 ps, with every register within 80 um of its clock
buffer.

============================================== ============= ===================
Routed block (flow's figures, slow corner)     Release 1.0   Release 1.1
============================================== ============= ===================
worst clock-pin slew                           59.6 ps       58.0 ps
port registers from the mean arrival           -17.1 to      -16.0 to +8.4 ps
                                               +25.3 ps
port registers, fast corner                    -15.0 to      -15.7 to +8.0 ps
                                               +12.5 ps
routed database before the repair stages       -6.6, -26.7   +5.0, -1.2 ps
utilization of the placed core                 74%           75.5%
============================================== ============= ===================

What made the repair converge
-----------------------------

The timing repair stage is unchanged. In release 1.0 it started from a
routed database 6.6 ps short of setup and 26.7 ps short of hold, and four of
five versions of it missed. Here it started within 5 ps of both, because
the global route's repair had room: with the pool macros in two stacks and
the pool column less full, its setup after the hold repair ended at -5.1 ps
where release 1.0 ended at -20.2. The spread of the port registers also
fell from 42.4 to 24.4 ps at the slow corner, because the capped leaves keep
the moved registers on leaves whose arrival is near the mean.

Not run or not checked
----------------------

The mixed single-lane figure has no target. No lane density other than 62,
66 and 68% was tried. The constrained random runs on scaled sizes are not
committed, and the figures above are the flow's own; the sign-off's are in
``signoff_whole``.
