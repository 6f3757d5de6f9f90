Mutants: the survivors on the lane with the second H
====================================================

The second H changed the level table, the lane's issue and modify stages,
the walk search and the sequencer's fill, so the sign-off's draw moved
again. The mutant check (``signoff run --only mutants``, default seed) was
run on the 1.2 RTL with the testbench as it stood after the new mixed window
and the directed cases for DR-40 to DR-42, and again after each round of
cases written for the survivors. The drawn text names a line and a net; the
notes of the check's mutated netlist gave the exact place where the text
left it open (one position of the walk search, one table entry).

========================= =========== =========== ======================================
Testbench                 All modules Control     Survivors
                          (bar 26)    (bar 14)
========================= =========== =========== ======================================
as it stood               24 of 30    15 of 20    0, 3, 5, 13, 20, 28, 94, 98, 99, 101, 102
cases for lane faults     24 of 30    15 of 20    the same
cases in every entry      26 of 30    15 of 20    3, 5, 13, 20, 94, 98, 99, 101, 102
position 59 and entry 3   27 of 30    16 of 20    5, 13, 20, 98, 99, 101, 102
entry 7 and walk carry    27 of 30    18 of 20    5, 13, 20, 98, 102
========================= =========== =========== ======================================

Caught by the new cases
-----------------------

All of them are in the ``stalls`` run.

====== ====================================== ======================================================
Mutant Change                                 Test
====== ====================================== ======================================================
0      bit 4 of lane 1's count for entry 7    entry 7 holds a level whose T is a bound, and a trade
       inverted at the register, so that the  past it and an insert of 3,000 lots on it are timed
       count seen alternates between the      to the cycle, each at three start parities: 40 cycles
       true count and 16 more                 against 39 and 38 against 37 on a copy with the fault
3      lane 1's walk search counts the level  a trade priced at position 59 whose only shadow level
       at walk position 59 as short of P      in range is P, beside a bound level before P whose
                                              shadow bit is clear (a cancel in flight of an order
                                              that a trade has just used up), timed on both sides
                                              of both instruments at three gaps: 21 cycles against
                                              15 on the copy
28     lane 1's entry 7 takes the inverse of  for every entry of lane 1, a trade that uses up the
       the next empty flag                    head order of two and a cancel of the head of three,
                                              then, once the lane is idle, a trade that must fill
                                              the next order, which a stale head misses
94     lane 0's entry 3 never reports an      the slow second open insert cases on lane 0 with the
       unresolved second H to issue (control) level in entry 3: the trade afterwards fills 10 lots
                                              of two orders where the function fills 5 of one
99     lane 4's bound lookup matches entry 7  inserts behind seven tails hold entries 0 to 6, so the
       for every level (control)              cancel of the tail of a queue of three takes entry 7,
                                              and an insert of 3,000 lots on another level is timed
                                              to the design's 30 cycles on every lane: 37 cycles on
                                              the copy
101    lane 4's walk carry is loaded in every a cancel that returns its size and inserts behind
       modify cycle, not only by walk steps   five tails hold entries 0 to 5, so a trade over four
       (control)                              levels waits for an entry before its third step and
                                              the cancel's update passes modify there, with 15 lots
                                              in its word and 8 still carried: the copy loses the
                                              trade's last two fills
====== ====================================== ======================================================

Survivors
---------

None of these was proved unobservable by a formal tool.

====== ====================================== ==================================================
Mutant Change                                 Why no port sees it, as read from the design
====== ====================================== ==================================================
5      bank 1's macro enable stays on for     Only the macro's enable changes, as for release
       sequencer 3's bit                      1.1's mutant 4. The extra accesses are reads, of
                                              row 0 or of the row of a mark grant, which change no
                                              word, and the read data is taken only in the cycle
                                              after the sequencer's own read or mark grant.
13     bit 4 of the clear row that bank 3's   As release 1.1's mutant 13 below.
       mark clear gathers from the earlier
       sequencers, forced to 0
20     a reject in lane 2 gets a real read    As release 1.1's mutant 20 below.
       select
98     lane 4's read_valid loses its reset    As release 1.1's mutant 97 below.
       (control)
102    sequencer 3 takes the fill read's      As release 1.1's mutant 101 below.
       next empty flag in every read cycle
       (control)
====== ====================================== ==================================================

Entry 7 and the walk carry on lane 4
------------------------------------

Mutant 99 holds an insert of 2,048 lots or more whenever entry 7 of lane 4's
level table has a bound T, whatever its level. A trace of lane 4 through the
stalls run showed that no case put a bound level in entry 7. The occupant's
seven inserts went into empty levels, one pool write each, and the first had
completed and freed entry 0 before the cancel's claim, so the cancel took
entry 1 and entry 7 was never allocated. The case with busy deltas is built
the same way and also leaves the cancel in entry 1. The 3,000-lot insert
issued at once on the RTL and on the copy with the fault, and both gave the
span of 16 cycles (15 at a gap of one cycle).

The occupant's inserts now go behind its seven tails, which take three pool
accesses each and so hold entries 0 to 6 until the cancel's claim. The cancel
takes entry 7, and the insert takes entry 0 as the first insert completes.
It is acknowledged behind the cancel in the sequencer, 30 cycles after its
beat on every lane. With the fault the insert stays at the head of the FIFO
26 cycles longer, until entry 7's update has entered issue, and is
acknowledged after 37. The limit is now 30.

Mutant 101 reloads lane 4's carry from whatever event is in modify. The walk
case that runs out of entries has no update between its steps, because its
entries are freed by inserts behind tails, which leave nothing to write back.
The new case puts a cancel of the tail of a queue of three ahead of five such
inserts. The cancel is executed first, so its entry asks for its update just
as the trade's third step waits for a free entry. In core cycles from the
first step's issue, on the RTL and on the copy:

===== ========================================= ========= =========
Cycle Lane 4                                    Carry     Carry on
                                                          the copy
===== ========================================= ========= =========
0     step 1 (position 30) in issue
1     step 2 (position 31) in issue, and step 3
      finds no free entry
2     step 1 in modify
3     step 2 in modify                          13        13
6     the cancel's entry asks for its update    8         8
7     update of the cancel's level in issue     8         8
9     update in modify, 15 lots in the word     8         8
10    step 3 (position 32) in issue             8         0
11    step 4 (position 33) in issue             8         0
12    step 3 in modify                          8         0
13    step 4 in modify                          3         0
===== ========================================= ========= =========

The copy's trade counts as spent in cycle 10 and leaves, and its last two
steps find nothing to carry. The design fills 5, 5, 5 and 3 lots, and the
copy stops after two fills:

::

  ERROR stalls at 44771.142 ns: instrument 9 stopped at record 244 of 246, next expected type 1 ...

Both cases failed on hand-made copies of the RTL with the fault on lane 4
alone (a lane index parameter added to the copy) and on the mutant check's
own netlist with ``+signoff_mutant=99`` and ``101``, and passed on the RTL.
A copy that delays entry 7's update on lane 4 by one cycle passed the whole
stalls run. The insert behind the open level of entry 7 goes on at once with
a second H since this release and is acknowledged after 32 cycles, so the
limit of 39 kept from release 1.1 no longer sees an entry freed late. That
limit was left as it stands.

==================================== ========== ==========
Run                                  Before     After
==================================== ========== ==========
mutant check, all modules            27 of 30   27 of 30
mutant check, control                16 of 20   18 of 20
mutant check, run time               489 s      445 s
twelve bench runs in the simulator              3.3 s
sign-off design, bench and coverage             PASS, 39 s
coverage, lines                                 99.84%
coverage, branches                              99.78%
==================================== ========== ==========

Both mutant checks used the default seed. In the second, the bridge's accept
match stuck at 0 (106) was proved equivalent and replaced. The model's unit
tests pass.
Gate-level simulation of the new cases, the full sign-off and the mutants of
other seeds were not run at that point.

The bench takes no part in the flow, so the cases leave the release's
layout as it was. The release 1.2 flow, rebuilt from an empty build folder
on commit 2daaa83, which holds the new cases, wrote the final DEF
``e16b5cf50701...``, the release's own, and the release's record row was
left as it stands.

Not done: a formal proof of any survivor, and runs of the drawn mutants under
other seeds.

The derivative at eight lanes
-----------------------------

The mutant check (``signoff run --only lock,design,bench,mutants``, default
seed) on the derivative's RTL, before and after two new cases: inserts
behind tails between deltas of their own instrument, held to 1000 events per
kcycle on every lane in the ``single_lane`` run, and an insert on a bound
level beside four levels of 2,048 lots or more in every book, in the
``stalls`` run.

========================= =========== =========== ======================================
Testbench                 All modules Control     Survivors
                          (bar 26)    (bar 14)
========================= =========== =========== ======================================
as it stood               24 of 30    18 of 20    5, 13, 21, 24, 25, 29, 96, 99
with the two cases        25 of 30    18 of 20    5, 13, 24, 25, 29, 96, 99
========================= =========== =========== ======================================

Mutant 21 (lane 1's sequencer reports every completion as changed) is caught
by the ``single_lane`` run, whose window on lane 1 falls to 882 events per
kcycle. Mutant 29 survives. The check's netlist applies it to the read of
book 0's count on the update's increment branch alone. As read from the
design, an update never raises T, because it is taken only once the entry
has no command in flight, and the returned sum is then never negative, so
that branch is not reached. No formal proof of this was run. The stalls
case fails a copy of the RTL that loses bit 2 on the decrement branch, for
book 0 and for book 2 of lane 7, and passes the RTL. A copy with the fault
on the increment branch alone, as the check applies it, passes the stalls
run. The all-modules bar of 26 is not yet met, and the row
``lamegor_me_l8:mutants`` of ``signoff/pending`` says so.

====== ====================================== ==================================================
Mutant Change                                 Why no port sees it, as read from the design
====== ====================================== ==================================================
5      bank 1's macro enable stays on for     As release 1.2's mutant 5.
       sequencer 3's bit
13     bit 4 of the clear row that bank 3's   As release 1.2's mutant 13.
       mark clear gathers, forced to 0
24     lane 4's walk takes its carry as known The marks of a walk's steps are non-zero from the
       whenever no step is marked, before any cycle after the walk starts until the edge at
       carry has come back                    which its last marked step loads the carry, and the
                                              carried flag rises at that same edge. While a walk
                                              goes on, the marks are therefore never all clear
                                              with the flag clear.
25     a reject in lane 2 gets a real read    As release 1.2's mutant 20: a reject writes no
       select                                 word, passes nothing down the chain, and the
                                              sequencer reads no head or tail of it.
29     lane 7's count of large levels in      As above: the increment branch of an update is
       book 0 loses bit 2 where an update     never taken.
       raises a level to 2,048 or more
====== ====================================== ==================================================

The lane level
--------------

The lane block's configuration tests ``lm_lane`` through the top's
testbench and draws its mutants in lane 0 alone. Its mutant check
(``signoff run signoff/lm_lane.toml --only lock,design,bench,mutants``,
default seed) had caught 25 of 30 in the all-modules draw, with survivors 0,
4, 7, 8 and 27, on a testbench without the derivative's two new cases. Copies
of the RTL with these faults on lane 0 alone showed that the two cases catch
none of them. The check's mutated netlist places each fault of the level
table in one entry: 0 in entry 2, 7 in entry 4, 8 in entry 6 and 27 in
entry 7.

========================= =========== =========== ======================================
Testbench                 All modules Control     Survivors
                          (bar 26)    (bar 14)
========================= =========== =========== ======================================
before the two cases      25 of 30    not kept    0, 4, 7, 8, 27 (all modules)
adjacent walks            26 of 30    17 of 20    0, 7, 8, 27, 95, 107, 109
insert in entry 6         27 of 30    18 of 20    0, 7, 27, 107, 109
========================= =========== =========== ======================================

====== ====================================== ======================================================
Mutant Change                                 Test
====== ====================================== ======================================================
4      the head search's node 4 of its first  ``orders``: walks of exactly two and of three shadow
       tree level inverted where the second   levels at every pair of adjacent positions, on both
       level counts levels, so a walk over    sides of lane 0, each trade priced at its last level.
       positions 8 and 9 alone reports no     The copy stops after the fill at 8 and loses the one
       level left after its first step        at 9 (``record 397 of instrument 0``)
8      entry 6 counts as holding an open      ``stalls``: inserts behind six tails hold entries 0 to
       insert whenever it is valid, so its T  5, an insert on a level before P takes entry 6, and a
       is taken as a bound                    trade follows one and two cycles later, on both sides
                                              of every lane. The design fills it 29 and 28 cycles
                                              after its beat, and the copy holds it until entry 6
                                              frees, 35 and 34. The limit is 29
95     entry 6's returned-sum test stuck at 1 the same case
       in the bound, with the same effect
       (control)
====== ====================================== ======================================================

====== ====================================== ==================================================
Mutant Change                                 Why no port sees it, as read from the design
====== ====================================== ==================================================
0      entry 2's next valid bit ignores its   A free entry holds no count, returned sum, second
       own valid bit and its allocation       H, update or changed head, and no completion,
                                              settle, update or second H ever names it, so the
                                              bit stays clear until the entry is allocated.
7      entry 4's returned-sum test stuck at 1 An allocated entry with no command and no update
       in its update request                  in flight always has something to write, or it
                                              would have gone free at the edge before, so the
                                              request does not change.
27     entry 7's whole "something to write"   As mutant 7.
       term stuck at 1 in its update request
107    entry 7 never reports a command in     Not answered. It is seen only by an insert behind
       flight to the insert-open test         a cancel of its level in the issue register while
       (control)                              entry 7 holds that level with commands in flight,
                                              and no case builds that.
109    entry 4's level match stuck at 1 in    Not answered. A case built like the entry 1 case
       the lookups, so its flags apply to     above, with four inserts behind tails ahead of the
       every level (control)                  cancel, put the cancel in entry 4, but the entry
                                              had gone free before the 3,000-lot insert reached
                                              the head, and the case was not kept.
====== ====================================== ==================================================

The arguments for 0, 7 and 27 rest on two invariants of every entry, which
follow from the rule that an entry is free once it has no command in flight
and nothing to write (specification, The level table). A copy of the RTL
asserted both in each cycle on lane 0. All twelve runs passed
with no assertion failed, and with one condition negated the assertion fired
in the ``single_lane`` run. No formal proof was run.

==================================== ========== ==========
Run                                  Before     After
==================================== ========== ==========
lane mutant check, all modules       25 of 30   27 of 30
lane mutant check, control           not kept   18 of 20
top mutant check, all modules        25 of 30   25 of 30
top mutant check, control            18 of 20   19 of 20
bench runs together, as the top's    37.3 s     32.0 s
check measured them
==================================== ========== ==========

The top's survivors in the all-modules draw are still 5, 13, 24, 25 and 29,
so its bar of 26 is still not met. Its control mutant 99, lane 0's walk search with the node over
positions 18 and 19 stuck empty, is now caught by the adjacent walks of the
``orders`` run, and 96 survives.

Not done: a case for 107 and 109, and runs of the drawn mutants under other
seeds.

The lane with deferred updates
------------------------------

The early walk end, the deltas that read no word and the deferred updates
changed the lane, and two terms that no input reaches went out with them
(the carried flag in the walk's test for known carries, mutant 24 above, and
the update's increment of the count of large levels, mutant 29 above). The
draw moved to the new logic. The mutant check (``signoff run --only
lock,design,bench,mutants,coverage``, default seed) ran at both levels on
commit 355f103 with the windows of ff9dc60, at the top on a clean clone of
87f2879 with the windows of 96d1694, and at both levels on 6a53777.

========================= =========== =========== ======================================
Run                       All modules Control     Survivors
                          (bar 26)    (bar 14)
========================= =========== =========== ======================================
top, 355f103              25 of 30    19 of 20    3, 5, 13, 22, 26, 95
top, 87f2879 and the new  26 of 30    20 of 20    3, 5, 13, 26
windows
lane, 355f103             27 of 30    19 of 20    0, 7, 27, 109
top, 6a53777              26 of 30    20 of 20    3, 5, 13, 26
lane, 6a53777             27 of 30    18 of 20    0, 7, 28, 107, 109
========================= =========== =========== ======================================

The rows of 6a53777 ran on the databases of the fourth whole sign-off with
the bench of the head, its bursts of walks included. The lane's survivors 0,
7 and 28 (27 in the earlier draw) are the level table's mutants 0, 7 and 27
of the lane level section above. The control survivors are new to this
draw and have no case: 107, where the walk register's search takes a position
at or before its last step as a candidate, and 109, where entry 7's probe hit
is stuck at 0 in the test for a level with commands in flight.

====== ====================================== ======================================================
Mutant Change                                 Test
====== ====================================== ======================================================
22     lane 5's test for a deferred update in ``single_lane``: two cancels on lane 5 complete while
       flight ignores the update in read, so  every event in issue reads a word, and the first of
       a second update can reach the write    their updates is deferred beside deltas on levels
       register while the first holds there   without shadow orders. The trade that takes the
                                              orders left then fills a cancelled size
                                              (``record 536 of instrument 10``)
95     lane 2's early walk end stuck off      ``single_lane``: events of the trade's instrument
       (control)                              behind trades spent short on lane 2 fall to 666
                                              events per kcycle, below 1000
====== ====================================== ======================================================

====== ====================================== ==================================================
Mutant Change                                 Why no port sees it, as read from the design
====== ====================================== ==================================================
3      lane 5's test for a free write port    The check's netlist applies it to the update's
       stuck at free, in the update's write   write enable alone, while the hold of a deferred
       enable                                 update keeps the true test. The enable then
                                              differs only at edges at which an event writes
                                              the same macro, and the level memory gives the
                                              event's write priority, so the update still
                                              holds and writes later. The written bit that the
                                              enable also sets is already set, since every
                                              level that an update writes holds or held an
                                              order whose insert wrote it.
26     lane 0's deferred flag inverted in the As mutant 3. An update that is not deferred is
       update's write enable                  taken beside an event that writes no word of its
                                              macro three cycles later, so it never meets an
                                              event write.
5, 13  as above                               As above.
====== ====================================== ==================================================

A copy of the RTL with both enable changes made passed the twelve runs, and
in ``single_lane`` the enables differed from the design's at 152 edges on
lane 0 and 148 on lane 5, each beside an event write of the same macro. A
copy in which lane 5's hold also took the port as free lost the update, and
the trade after the cancels of one of three orders on lane 5 failed
(``record 113 of instrument 11``). No formal proof was run.

The lane with the guess and updates without a read
--------------------------------------------------

The guess behind a walk's first step, the ghost, the FIFO's seventh entry
and the updates that take T from the level table changed the lane, and the
draw moved to the new logic. The mutant check ran at the top in CI on
commit adad547 and again on 5d33143, and at the lane in the fifth whole
sign-off on adad547 and again on 1b7c931 (``derivative_signoff``).

========================= =========== =========== ======================================
Run                       All modules Control     Survivors
                          (bar 26)    (bar 14)
========================= =========== =========== ======================================
top, adad547              25 of 30    20 of 20    3, 5, 14, 22, 27
top, 5d33143              26 of 30    20 of 20    3, 5, 14, 27
lane, adad547             25 of 30    17 of 20    0, 7, 17, 18, 30, 94, 107, 110
lane, 1b7c931             26 of 30    17 of 20    0, 7, 17, 30, 94, 107, 110
========================= =========== =========== ======================================

====== ====================================== ======================================================
Mutant Change                                 Test
====== ====================================== ======================================================
22     lane 5's test for a deferred update in ``single_lane`` (commit 5d33143): on every lane two
(top)  flight ignores the update in read, so  trades take the whole head order of two ask levels of
       a second update can reach the write    the second instrument, deltas on those levels hold
       register while the first holds there   both updates until both fills have completed, and the
                                              second is wanted in the cycle after the first is taken
                                              beside deltas of its own instrument. Trades of 18 lots
                                              then take the orders left, which follow the heads that
                                              the updates wrote. The copy loses the first update
                                              (``record 559 of instrument 11``)
18     entry 5's update flag inverted in its  ``single_lane`` (commit 1b7c931): on every lane, rounds
(lane) next value, so that the flag toggles   of two deltas, the cancel of the oldest resting order
       while no update of entry 5 is in       and two inserts into empty levels keep six entries in
       flight, and entry 5 stays allocated a  use at one event a cycle, with one entry free beyond
       cycle longer at every other edge       the claim in the issue register. The window reads
                                              1000 events per kcycle, and 993 on the copy, where a
                                              claim waits a cycle for entry 5
====== ====================================== ======================================================

====== ====================================== ==================================================
Mutant Change                                 Why no port sees it, as read from the design
====== ====================================== ==================================================
3, 27  the write enable of lane 5's, and of   As mutants 3 and 26 of the section above. The
(top)  lane 0's, update with the free-port    update's hold keeps the true test, so the update
       test stuck at free and the deferred    still writes once the port is free.
       flag inverted
5, 14  as mutants 5 and 13 above              As above.
(top)
0, 7,  the level table's valid and update-    As mutants 0, 7 and 27 of the lane level section
30     request terms, as in the lane level    above. The arguments hold for every entry.
(lane) section above
17     the FIFO's data for a slot whose       When the second slot is not valid, the entry that
(lane) second write is not valid takes that   it names is either written by the third slot, whose
       write's data                           data the loop takes last, or not written at all, so
                                              no stored entry changes.
====== ====================================== ==================================================

The control survivors 94 (the head passing the walk stuck at 1 in the
cycle's choice, which turns every event beside a busy walk into a guess
that the walk then sends back), 107 and 110 have no case. No formal proof
was run for any survivor.

The lane with guesses behind every step
---------------------------------------

The guess register, the guess behind every step, the test for a first step
short of the trade, the count of large levels and the steps that leave T to
the update changed the lane, and the draw moved to the new logic. The
mutant check (``signoff run --only lock,design,bench,mutants,coverage``,
default seed) ran at both levels on commit 2a1e69b with the bench of
34c5d1d, and again on a032496, with the bursts of 01afa84 and the sweep of
a032496.

========================= =========== =========== ======================================
Run                       All modules Control     Survivors
                          (bar 26)    (bar 14)
========================= =========== =========== ======================================
lane, bench of 34c5d1d    26 of 30    19 of 20    0, 7, 17, 24, 109
top, bench of 34c5d1d     25 of 30    19 of 20    3, 5, 14, 21, 28, 103
lane, bench of a032496    27 of 30    20 of 20    0, 7, 17
top, bench of a032496     25 of 30    20 of 20    3, 5, 14, 21, 28
========================= =========== =========== ======================================

====== ====================================== ======================================================
Mutant Change                                 Test
====== ====================================== ======================================================
24     bit 5 of the trade's size inverted in  ``single_lane`` (commit 01afa84): bursts of 16,383 and
(lane) the test for a first step short of the 8,192 lots over better orders one lot smaller, so that
       trade                                  a set bit of S that falls lets an event guess and go
                                              back as a ghost. A copy with the change reads 99
                                              cycles against 95 on lanes 0 to 2
109    the walk register's search takes a     ``single_lane`` (commit a032496): on every lane, walks
(lane) position at or before its last step    from each walk position p that drain p and are spent
       (control)                              at p + 1, with the fills held to one spacing. Copies
                                              stuck for one index each fail for every p from 0 to
                                              62 but 3, 10 and 15, which the earlier bursts catch
103    the test for a first step whose word   ``single_lane``: the draw of a032496 catches it there.
(top)  is the chain's older copy inverted     The bursts of commit 363a521, with two events between
       (control)                              the insert that restores the better order and the
                                              trade, were written for it, and a copy of the RTL
                                              with the change reads 64 cycles against 59 in them
====== ====================================== ======================================================

====== ====================================== ==================================================
Mutant Change                                 Why no port sees it, as read from the design
====== ====================================== ==================================================
21     lane 0's T from the table for the read The value is the one that the table gives where
(top)  stage reads 4 where no entry holds the no entry holds the level's T. The read stage takes
       level's T                              that value only where an entry holds it, so the
                                              value is never read.
28     lane 0's deferred flag inverted in the As mutant 27 of the section above, now on lane 0:
(top)  update's write enable                  the update's hold keeps the true test, and an
                                              update that is not deferred never meets an event
                                              write of its macro.
3      lane 5's free-port test stuck at free  As mutant 3 of the section above.
(top)  in the update's write enable
5, 14  as above                               As above.
(top)
0, 7,  the level table's valid and update-    As above.
17     request terms and the FIFO's data
(lane)
====== ====================================== ==================================================

The top's all-modules draw therefore stays at 25 of 30 against its bar of
26, and each of its five survivors is argued above to change no output. The
check's proof leaves them undecided, and no case can reach them. No formal
proof was run.

Release 1.1
-----------

The lane that issues events behind a cancel at the next edge changed the
level table, the lane's issue rules and the sequencer's fill, so the sign-off
draw moved. The mutant check (``signoff run --only mutants``, default seed)
was run on that design with the testbench as it stood, and again after the
single-lane, contention, stalls and workload runs had been rewritten for the
specification's section Cancels in flight.

========================= =========== =========== ===============================
Testbench                 All modules Control     Survivors
                          (bar 26)    (bar 14)
========================= =========== =========== ===============================
as it stood               26 of 30    16 of 20    0, 4, 13, 20, 97, 98, 100, 101
rewritten                 27 of 30    18 of 20    4, 13, 20, 97, 101
========================= =========== =========== ===============================

The rewritten testbench was run twice more, after the specification renamed
the claim-time test (alone) and the lane's signals with it, and after the
table entry cases had moved from the contention run to the stalls run. Both
gave the counts and survivors of the table, the second as recorded below. In
every run the bridge's accept match stuck at 0 was proved equivalent and
replaced (104, then 105 once the renamed text had moved the draw).

Caught by the new cases
~~~~~~~~~~~~~~~~~~~~~~~

====== ====================================== ========== ======================================
Mutant Change                                 Caught by  Test
====== ====================================== ========== ======================================
0      bit 4 of lane 1's count for entry 7    stalls     an insert that waits for the open
       inverted, so that the entry can go                emptiness of the level in entry 7,
       free a cycle late                                 timed to the cycle (39) from its beat,
                                                         three times a lane so that the count
                                                         reaches zero on both parities of the
                                                         cycle count
98     lane 4's level match for entry 7       stalls     an insert of 3,000 lots on an exact
       always true in the bound lookup                   level while entry 7 holds another
       (control)                                         level whose T is a bound, with a span
                                                         of 16 cycles on its acknowledgement
100    lane 4's carry loaded by every event   stalls     a trade over four levels that runs out
       in modify, not only by walk steps                 of table entries before its third
       (control)                                         step, so that an update passes modify
                                                         between two of its steps
====== ====================================== ========== ======================================

The mutant that these notes carried as 98 before, one lane's range compare
for one table entry always true, is no longer drawn. Its case now runs in
every table entry, in the stalls run: a cancel of the head of a queue of two, whose level's T
stays a bound until the update, takes entry 0 to 7 behind inserts that hold
the entries below it, and a trade short of its level is timed from its beat
with a limit of 14 cycles plus 2 for each insert ahead of it in the sequencer
queue. With the compare forced true for any one entry on a copy of the RTL,
each of the eight cases ran 7 cycles over its limit. The cases of mutant 24
(a trade whose carry must pass a cancelled level in each entry) stay in the
contention run.

Survivors
~~~~~~~~~

None of these was proved unobservable by a formal tool.

====== ====================================== ==================================================
Mutant Change                                 Why no port sees it, as read from the design
====== ====================================== ==================================================
4      bank 1's macro enable always 1         Only the macro's enable changes. The extra
                                              accesses are reads, which change no word, and the
                                              read data is taken only in the cycle after the
                                              sequencer's own read or mark grant.
13     bit 4 of the clear row that bank 3's   The row is an OR over the sequencers of each
       mark clear gathers from the earlier    one's row when it clears through that bank. Only
       sequencers, forced to 0 before the     one sequencer holds a bank's grant in a cycle, so
       last sequencer's row is added          when the last one clears, the rows gathered from
                                              the others are zero already. The contention run's
                                              clear-row cases catch the same bit forced in a
                                              sequencer's own row.
20     a reject in lane 2 gets a real read    The macro read enable is a separate comparison,
       select                                 so no macro is read, and the reject's word reaches
                                              only its command's tail field, which the
                                              sequencer never reads for a reject.
97     lane 4's read_valid loses its reset    The lane's reset lasts at least two core edges,
       (control)                              and every use of the unreset registers is
                                              qualified by modify_valid, which rises only at an
                                              edge that reloads them.
101    sequencer 3 takes the fill read's      The cancel read's value has priority in the
       next empty flag in every read cycle    select, so only the read cycles of an insert
       (control)                              behind a tail, of a cancel that missed and of a
                                              reject's mark take it. The fill read's value
                                              differs from the held one only where it reads
                                              the tail, and then only to set the flag. In the
                                              insert's cycle the slot read is the new order,
                                              and in the missed cancel's it is the cancelled
                                              slot, which is not the tail, so the flag can only
                                              be cleared on a level that holds orders. A reject
                                              ends its command, and the command after it takes
                                              its flag from the lane or the sequencer's table.
====== ====================================== ==================================================

Cancels in the single-lane stations now carry a random value in the size
field, which a cancel does not read. A copy of the RTL in which every read
cycle took the fill read's flag, the cancel read's included, failed the
single-lane, hazards and contention runs with that field set, and passed
all of them with it at zero. The real mutant 101 leaves the cancel read's
flag alone and still survives.

Not done: a formal proof of any survivor, and runs of the drawn mutants under
other seeds.
