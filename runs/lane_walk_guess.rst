Derivative lane: the guess behind a walk's first step and updates without a read
================================================================================

Two single-lane losses were left by the change of ``lane_own_instrument``.
A walk's first step is seen to spend its trade only in the cycle after it
issues, so an event of the trade's instrument right behind the trade waited
one cycle while the walk register sent a step that modify then cancelled,
and two where a delta on the step's level just ahead of the trade made the
walk wait for its reported carry. An update of a level word read its word
on the macro's read port, which deltas on levels with shadow orders take in
every cycle, so with such deltas of the update's instrument the level table
filled and issue held one event for each update. The windows of commit
8542912 show both on every lane.

Cause and fix
-------------

The word of the first step is read at the edge that ends the cycle after
its issue, so the lane cannot know in that cycle whether the walk goes on.
It now guesses that it does not: an event that the walk could affect issues
in that cycle, unless it is a trade that would start a walk of its own.
Where the step in read does not spend the trade, the event becomes a ghost
that changes no word, sends no command, sets no shadow bit and returns its
table claims at modify, and the FIFO takes its entry back as the head. The
FIFO has seven entries against dispatch's six credits, so that entry is
still in place, and the lane keeps back the credit of the next event that
leaves. A delta at P passes the walk where P holds no shadow order, and a
step in read takes T from modify's result unless that result is a step's.

An update needs T of its level, and the read port was its only way to it.
Every event that changes T claims the level's table entry, so the entry now
keeps T as the last such event left it at modify. The update takes T less
the returned sum from there, reads no word, and writes T and the fields
that it carries under the macro's write mask. Events of its level behind it
lay those fields over the word that they read. Beside an event of its own
instrument it waits in its write register for an edge at which no event
writes the macro, which a cancel that leaves T a bound gives in each round
of the windows.

Commit 2077cc3 holds both changes and f54fc2d keeps a ghost out of the
bypass and the chain, since a ghost delta on a level without shadow orders
read no word. No run of the bench reaches that case.

Bench
-----

The twelve runs of ``design.json`` in Verilator, on the cases of commit
8542912, in events per kcycle:

=================================================== ============= ============= =========
Window                                              Lane of       Lane of       Lanes
                                                    ff83d78,      ff83d78,      now
                                                    lanes 3 / 7   other lanes
=================================================== ============= ============= =========
deltas at the price behind trades spent short       800 / 800     800           1000
inserts of the other side behind them               833 / 833     833           1000
trades at H of the other side behind them           800 / 800     800           1000
deltas at the held head ahead, inserts behind       714 / 714     714           1000
inserts and cancels of the trade's own book         686 / 724     666 to 833    1000
cancels of one of three orders, own shadow levels   906 / 906     947           1000
inserts and their cancels, own shadow levels        910 / 910     941           1000
every earlier window                                1000          1000          1000
=================================================== ============= ============= =========

Every run passes. A copy of the RTL with counters in each lane saw, over
the twelve runs, 1,223 guesses (590 inserts, 370 cancels, 248 trades, 13
rejects and 2 deltas), of which 294 went back as ghosts, 230 of them
cancels in the walks of the contention and stalls runs. It also saw 4,868
updates taken beside other events and 1,492 deferred, with 2,986 held
cycles and 4 dropped, 537 reads with update fields laid over the word, and
212 walks ended by a step whose word came from modify. The ``random`` and
``stalls`` runs, generated again with thirteen other seeds in a scratch
copy that was not kept, passed on the RTL.

The mutant check's survivors on the new logic led to two more windows of
``single_lane`` on every lane (``mutants_survivors``). Commit 5d33143 makes
a second update wanted in the cycle after a deferred one is taken, and
commit 1b7c931 keeps six level table entries in use at one event a cycle.
Both read 1000 events per kcycle on the RTL.

Lane block
----------

The first version of the change started at 93.86% of the old core and
failed detailed placement after the clock tree, 684 sites short at 96.2%.
The die grew by 16 rows to 41.904 x 74.520 um (commit d584275). The issue
decision then reached the issue register's clock gate enable, whose setup is
72 ps, through the FIFO's bypass, the walk search and the guess. The gate
now opens whenever an event or a walk waits, and the valid flag alone says
whether one issued. ``make lane`` at eight threads:

======================================== ========= ======== ======== ======== ===========
Lane block                               Stage     Setup    Hold     Cells    Utilization
                                                   (ps)     (ps)
======================================== ========= ======== ======== ======== ===========
commit 87f2879, 70.2 um                  route     +14.9    +15.9    16,692   95%
first version, 70.2 um                   tree      stopped  stopped  not read 96.2%
first version, 74.52 um                  route     -0.2     +16.3    18,229   94%
issue load restated                      route     +2.6     +15.5    17,917   93%
replay from the FIFO                     route     +2.4     +16.2    18,099   94%
delta at P by the walk's bit             route     -0.8     +16.2    18,234   94%
clock gate opens while work waits        route     +19.8    +16.4    18,245   94%
======================================== ========= ======== ======== ======== ===========

The cells are those of the routed block with buffers. In the first
version a register outside the FIFO held the event that went back, and the
head chose between it and the FIFO. The rows that follow kept the event in
the FIFO, let the issue load follow from the walk's room alone where the
walk is busy, and read the shadow bit at P from the walk register's level,
before the clock gate took its early enable. The last row is the logic of
commit 2077cc3. Commit f54fc2d changes the ghost's bypass, and the fifth
whole sign-off (``derivative_signoff``) judged its layout.

Top
---

With the lane views of the last row, ``make top`` at eight threads routed
the top at +38.8 ps setup and +12.4 ps hold, against +38.7 ps and +11.4 ps
with the lane of 87f2879. The lane rows stand 4.32 um taller, and the
channel between them narrows from 49.1 to 40.4 um.

Sign-off
--------

The fifth whole sign-off of both levels (``derivative_signoff``) gave
``lm_lane`` SIGNOFF PASS, with setup +25.6 ps and hold +15.9 ps, once the
bench of commit 1b7c931 answered the lane's mutant survivor 18. The top
passed 26 checks at +30.0 ps setup and +11.3 ps hold and failed
``electrical``: in its new layout the placement's port buffering left
``rst_core_n`` without a buffer of its own.

Still open
----------

* The top's ``rst_core_n`` has no port buffer (above), and the top was not
  laid out again.

* Where the walk goes on past its first step, the guess costs the cycle
  that the walk register's step would have used, so a walk over several
  levels with an event that it could affect right behind its trade takes a
  cycle more than before. The ghosts of the contention and stalls runs are
  such walks. No window measures this case.
* A walk still holds such an event in the cycle after a later step that
  spends the trade, and a step whose word comes from a step's result in
  modify still waits for the reported carry.
* An update waits while events of its instrument write its macro at every
  edge. In the windows each round gives it an edge, but a stream of writing
  events of one instrument with fills that change heads can fill the table.
* The ghost delta on a level without shadow orders is mended by reasoning,
  and no test reaches it.
