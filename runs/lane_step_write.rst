Derivative lane: the count of large levels, guesses behind every step and steps that leave T to the update
==========================================================================================================

The lane of ``lane_walk_guess`` refused an insert that fitted, and lost
single-lane rate in three places. The cases of commits 3099783, f69745b,
d240dd0 and 34c5d1d show each of them, edge by edge after a core reset or
as windows on every lane:

* an insert of 500 lots behind the cancel of an order of 16,000 got a
  reject record, reason total full, although the level's true total was
  9 + 500 (hazards and contention).
* two trades spent short of their price in one beat took five cycles for
  four events (800 events per kcycle).
* walks over a better order of 1 lot to the held head took nine cycles a
  round of six events and one step where the delta of the other instrument
  came first, and eight where the trade came first.
* trades that move a head between deltas of their own instrument on levels
  with shadow orders read 915 events per kcycle.

Causes and fixes
----------------

The count of levels of each book whose T is 2,048 or more took two
nonblocking assignments at one edge, the event's in modify and the
update's. Where the update lowered level 20 below 2,048 and an insert
raised level 30 above it at the same edge, the update's decrement won, the
count read zero while level 30 held 16,009, and the insert of 500 behind
the cancel of level 30 was not held while T was a bound. Each book's next
count is now formed once from both changes. No other state is changed by
both modify stages at one edge: the shadow bits and written bits take a
set and a clear of separate bits, and the table entry of an update has no
event in modify.

A trade that found more than one shadow level did not guess behind a walk,
since the walk register held the walk ahead. It now keeps its walk in a
guess register, and where the walk ahead ends at the step in read, its own
walk takes the walk register over in that cycle. Its first step then found
T in a step's result in modify, which the early end did not read, so the
early end now forms T from that result too.

An event guessed only behind the first step. Behind a later step, the walk
register sent one more step that modify cancelled. An event now guesses
behind every step in issue. A guess behind the first step was wrong in the
bursts with the delta first, where the better order of 1 lot cannot take a
trade of 2, and cost a ghost. The insert that restores the better order is
two events ahead of the trade, so its result is in modify while the first
step is in issue. No event now guesses behind a first step away from P
whose word is in modify or in the chain with T below the trade's size, and
the walk issues its next step in that cycle instead.

With every event of the second instrument writing its macro (seven deltas
on levels with shadow orders, two inserts and a trade a round), the
macro's write port had no edge free for the update that the trade's fill
brings, the deferred update waited, later updates filled the table and
issue held one event a round. A fill step that changes only T, and leaves
T above zero, now writes no word. Its table entry holds T and asks for an
update, the read stage takes T from the entry over the macro and over an
update's fields, and the update that the fill's completion brings writes T
with head and tail. The step's edge is then free, and the deferred update
of the round before writes there.

The RTL is commit 769c877, with the documents of 4dbe4ac and 2a1e69b.

Bench
-----

The twelve runs of ``design.json`` in Verilator, on the cases of commit
34c5d1d:

=================================================== ============== ==============
Case                                                Lane of        Lane of
                                                    8152106        769c877
=================================================== ============== ==============
insert behind the cancel of a large order           reject, reason acknowledge
                                                    5
two trades spent short in one beat, per kcycle      800            1000
walk bursts, delta first, cycles a round            9              7
walk bursts, trade first, cycles a round            8              7
fills that move a head, own deltas, per kcycle      915 (lanes 3,  1000
                                                    7), 952
=================================================== ============== ==============

Every earlier window reads as before, cycle for cycle. contention takes 15
cycles more and hazards 17, and random 21 fewer. random and stalls
regenerated with 16 other seeds (27 runs that the generator accepted, in a
scratch folder) passed.

Mutant draws on this lane (``signoff run --only
lock,design,bench,mutants,coverage``, default seed) left survivors in the
new logic: at the lane 24, bit 5 of the trade's size inverted in the test
for a first step short of the trade, and the control mutant 109, the walk
register's search taking a position at or before its last step. Commits
01afa84 and a032496 add bursts of 16,383 and 8,192 lots over better orders
one lot smaller, and a sweep of walks from every walk position, which fail
on scratch copies with those changes.

Layout
------

The lane netlist grows from 2,342.7 to 2,427.6 um2 (15,036 to 15,783
cells), the guess register, the table's T for the read stage and the wider
early end among it. It still fits the lane's die of 41.904 x 74.520 um:
placement at 93% and routing at 95%. Flow figures at eight threads, clean
clone of commit 19398dd:

========================= ============ ============ ===========
Stage                     Setup (ps)   Hold (ps)    Cells
========================= ============ ============ ===========
placement, ideal clocks   +36.6        +28.7        17,280
route, the flow's gate    +13.6        +14.4        18,277
========================= ============ ============ ===========

The routed gate passed with no router violation, and the equivalence of
the final netlist with the RTL was proved. The port buffering change of
commit 19398dd leaves the lane's placed netlist as it was.

The sixth whole sign-off (``derivative_signoff``) judged this layout: the
lane gave SIGNOFF PASS with setup +24.6 ps, hold +14.0 ps and mutants 27 of
30 and 20 of 20, and the top SIGNOFF OPEN on its mutant draw alone.

The lane's refined placement ran at a density of 0.94, to which the placer
raised the setting of 0.90 by itself, and the floorplan check, which held
the placed lane to 0.90, read 90.8% of the free core. Commit 1c71d1a sets
the refined placement's density to 0.94, which places the lane byte for
byte as before. A trial that set the lane's one density to 0.94 placed it
more tightly from the start and failed detailed placement in the timing
repair stage (DPL-0036, 3 um2 of hold buffers with no room).
