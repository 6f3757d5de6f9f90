Derivative lane: events of one instrument behind spent trades and beside updates
================================================================================

Two single-lane losses remained where every event near them belongs to one
instrument. A trade spent at its first level, short of its price, kept the
walk register busy until its carry came back from modify, so an insert, a
cancel or a trade of its instrument behind it waited two issue cycles while
the register sent steps that modify then cancelled. An update of a level
word could only be taken beside an event of the other instrument, because
every event read its instrument's macro, so with deltas of the update's own
instrument in every cycle the level table filled and issue held one event
for each update. Windows of the ``single_lane`` run with the events of one
instrument showed both, on the lane of commit 66440a1.

Cause and fix
-------------

A step's word is in the read register a cycle before the step's carry is
formed and two before it is reported. T of that word, from the macro or from
a registered bypass source, is now compared with the step's trade size: the
trade's own for the first step, and otherwise the carry of the step before
it, as modify forms it in that cycle or from the carry register. Where T
covers it, the walk ends in that cycle. Words that the bypass takes from
modify are left out, so the compare waits on the macro's read data and on
registers only. The first version of the change (commit 355f103) took the
size from registers alone, which ended walks over one level early but still
let a walk over two or three levels send two cancelled steps after the step
that spent it. Commit 87f2879 added the carry that modify forms.

A delta on a level whose shadow bit is clear, counting an insert in the
issue register, now reads no word, since T there is zero and the delta sets
A. An update can be taken beside such a delta of its own instrument. That
delta writes the macro three cycles later, in the cycle of the update's own
write, so the update is deferred. It holds in its write register, and in
the bypass, until an edge at which no event writes its macro, and no other
update is taken meanwhile. An event of its level that writes first has read
the update's result through the bypass, and the update is then dropped.

Two terms that no input reaches went out with the change, the carried flag
in the walk register's test for known carries and the update's increment of
the count of levels at 2,048 or more.

Bench
-----

The RTLs ran the twelve runs of ``design.json`` in Verilator, on the
windows of commit ff9dc60 and the bursts of commit 186b9ae:

=============================================== =============== =============== ============
Window or burst                                 Lane of 66440a1 Lane of 355f103 Lane now
=============================================== =============== =============== ============
inserts behind trades spent short, lanes 3, 7   714             1000            1000
trades at H behind trades spent short           666             1000            1000
cancels of one of three orders, own deltas      906             1000            1000
inserts and their cancels, own deltas           910             1000            1000
walks over two levels, 24 rounds (limit 179)    not run         201 cycles      177 cycles
walks over three levels, 24 rounds (limit 275)  not run         341 cycles      273 cycles
every other window and run                      unchanged       unchanged       unchanged
=============================================== =============== =============== ============

The windows on the other six lanes, with fewer rounds, read the same, and
the paired cancels of commit 96d1694 show a lost deferred update through the
fills of the trade after them. A copy of the RTL with counters in each lane
saw, over the twelve runs on the cases of 96d1694, 674 deferred updates, 2,274
held cycles and 2 updates dropped by a writing event of their level, and
2,166 walks ended by a step in read, 803 of them at a step after the first.

Lane block
----------

``make lane`` at eight threads, facing outline:

========================================= ========= ======== ======== ======== ===========
Lane block                                Stage     Setup    Hold     Cells    Utilization
                                                    (ps)     (ps)
========================================= ========= ======== ======== ======== ===========
port nets held (06b567d)                  route     +21.4    +15.1    16,758   95%
early end from registers (355f103)        place     +27.9    +19.4    15,867   91%
same                                      route     +14.5    +14.9    16,988   95%
early end with modify's carry (87f2879)   place     +33.8    +22.9    15,648   91%
same                                      route     +14.9    +15.9    16,692   95%
========================================= ========= ======== ======== ======== ===========

On 355f103 the worst routed path was the event input through the head's
shadow bit into the issue register's flag for a delta that reads no word::

    Startpoint: event_valid[0] (input port clocked by clk)
    Endpoint: issue[70]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                              14.5   slack (MET)

On 87f2879 the worst routed path runs from the event inputs to the issue
register's clock gate enable (+14.9 ps), as at sign-off (+23.2 ps). At
placement the compare of the step in read reached the walk register's
enables with 88.1 ps to spare on 355f103, and the level read's worst path
had 229.2 ps on 87f2879.

Top
---

With the lane views of 355f103, ``make top`` at eight threads routed the top
at +33.4 ps setup and +13.0 ps hold (+25.4 ps and +12.5 ps before).

The level read's own check took the issue register's clock gate, whose
enable the compare now drives, as a path leaving the one-cycle read, and
failed CI on the netlist of 87f2879. The gate latches its enable at the edge
at which the read register loads, and the check now counts a clock gate's
enable pin as a one-cycle endpoint (commit 6a53777). Read data reaches the
registers and that enable through at most 15 gates, where it reached the read
register alone through at most 2.

Sign-off
--------

The fourth whole sign-off of both levels ran on a clean clone of 87f2879
(``derivative_signoff.rst``): ``lm_lane`` SIGNOFF PASS, with setup +23.2 ps
and hold +15.3 ps, and the top at +44.4 ps and +9.8 ps.

Still open
----------

* A walk holds an event of its instrument that it could affect in the cycle
  after the step that spends the trade, because that step's word is read at
  the edge that ends the cycle. With such an event right behind the trade,
  a round costs one cycle more than its events and steps. The windows keep a
  delta of the other instrument there, or space the beats, so they do not
  measure this cycle.
* Where the word of the spending step comes from the result or update in
  modify, that is where an event on the same level issued in the cycle
  before the step, the walk still waits for the reported carry.
* An update still costs an issue cycle where every event in issue of its
  instrument reads a word, because the macro then has no free read port.
* The bench's twelve runs took 33.7 s of CPU on this machine, but the
  sign-off measured 44 to 46 s while other runs loaded it, against a
  budget of 40 s.
