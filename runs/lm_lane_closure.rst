Lane block: budgets and the first routed block
==============================================

The lane block was synthesized on its own (11,405 cells, 2,279 registers, the
two macros) and placed in both outlines that the top will compare. The first
budgets gave the top 380 ps of the event inputs, and the facing outline
missed by 120.5 ps at placement. Every failing path ran from an event input
through the FIFO bypass, the issue select and the level table claim::

    Startpoint: event_valid[0] (input port clocked by clk)
    Endpoint: u_table.entry_open[0]$_SDFF_PP0_
                          380.0  380.0 v input external delay
         1    0.5   14.5   10.2 1003.4 ^ _18591_/Y (INVx1_ASAP7_75t_SL)
                                -120.5   slack (VIOLATED)

The lane's own part of that path is about 620 ps in SLVT, and no register may
be added to it. A query of the released flat block at five lanes found the
route register and its bus driver at 93 ps from the register's clock pin to
the lanes' first gates (``u_dispatch.routed_order[70]`` to ``lane[0]``, +55.2
ps at SS). The top's share was therefore cut, first to 300 ps and then to
250 ps, which leaves the top more than twice the release's figure for the
longer bus of eight lanes. The sequencer inputs went from 250 to 200 ps for
the same reason.

At 300 ps the block placed at -5.1 ps and routed at -17.2 ps. The routed
misses were the same paths, and about 25 ps of them is the clock. The input
delay counts from the reference register's late arrival (141.1 ps) while the
capture register is taken early (116.0 ps), since the 5% derates act on the
whole tree and no common path is credited to a port. At 250 ps the routed
block met setup with 25.0 ps to spare.

========================================== ========= ======== ======== ======= ==========
Run (facing)                               Stage     Setup    Hold     Router  Cells
                                                     (ps)     (ps)     DRC
========================================== ========= ======== ======== ======= ==========
events 380 ps, sequencer 250 ps            place     -120.5   +18.6    not run 12,476
events 300 ps, sequencer 200 ps            place     -5.1     +18.9    not run 12,549
same                                       route     -17.2    +24.9    0       14,875
events 250 ps, route hold margin 16 ps     place     +37.1    +26.2    not run 12,674
same                                       route     +25.0    +16.4    0       13,925
same, sign-off ``slack``                   route     +34.9    +15.8    0       not read
========================================== ========= ======== ======== ======= ==========

Setup is at SS and hold at FF, with scan flops, clock gates, 5% derates and
30 ps of setup uncertainty. Placement rows have an ideal clock. The route rows
are the final stage's extraction, with both corners loaded. The first routed
run repaired hold on global routes with a 26 ps margin and ended at +24.9 ps
with 950 cells more than the second, whose 16 ps margin still left the block
10 ps above the 6 ps that it keeps over the top.

Placed paths
------------

At placement with the final budgets, the paths that set the period were:

=========================================== ============================ ======== =========
Path                                        Endpoint                     Slack    Where the
                                                                         (ps)     time goes
=========================================== ============================ ======== =========
``event_valid[1]`` to the issue register    ``issue[84]``                +47.9    27 gates
                                                                                  after the
                                                                                  input buffer
``event_valid[1]`` to the level table       ``u_table.entry_open[6]``    +37.1    claim logic
                                                                                  behind the
                                                                                  issue select
level read loop, read register through      ``current[30]``              +82.6    modify
modify and the bypass                                                             arithmetic,
                                                                                  21 gates
macro read data through the select          ``current[27]``              +535.6   macro
                                                                                  clock to
                                                                                  output
                                                                                  240 ps
issue register to the macro read enable     ``u_memory.bank[1]``         +429.9
``completion[22]`` to the level table       ``u_table.entry_open[5]``    +68.3
=========================================== ============================ ======== =========

Routed, the event path to the issue register reads +27.5 ps and the level
read loop +97.1 ps at SS.

Outlines
--------

With the same budgets the columns outline placed at +9.5 ps against +37.1 ps
for the facing outline, at 83% against 80% utilization. Its logic lies in a
column 20.5 um wide and 135 um high, and the claim paths cross more of it.
The columns outline was not taken past placement.

Sign-off
--------

The whole sign-off of the routed facing block passed 21 checks, among them
``slack`` (setup +34.9 ps, hold +15.8 ps), ``clocks``, ``electrical``,
``drc``, ``lvs``, ``equiv``, ``rtl``, ``grid`` and ``macros``, and its
verdict was SIGNOFF OPEN. On this branch the bench still reads its cases from
the ECO's copy, which holds five-lane cases where it exists, so ``bench``,
``gatesim``, ``coverage``, ``mutants``, ``power`` and ``ir`` could not run. These six were run once more on a scratch merge of this
branch with the bench's eight-lane cases, on the same netlists and layout:

=========== ======= ==================================================
Check       Verdict Figures
=========== ======= ==================================================
bench       PASS    15 of 15 items, every copy of the lane tested
gatesim     PASS    24 of 24 items
coverage    PASS
power       PASS    16.46 mW
ir          PASS    0.40% on VDD (2.82 mV), 0.41% on VSS (2.85 mV),
                    against the lane's 0.8%
mutants     FAIL    25 of 30 caught (83.3%, at least 85%)
=========== ======= ==================================================

The worst drop lies beside the upper macro's clock buffer at the north edge
of the logic, 2.8 mV below the M7 pins. The five surviving mutants all lie in
the level table's update, claim and open logic (``rtl/lm_level_table.sv``,
lines 95, 252, 262 and 264), which the bench reaches but does not check. The
``record`` check fails until a run is recorded in ``runs/signoff.csv``. Each
of these misses stands in ``signoff/pending``.

``make lane-scan-shift`` shifted 1,268 bits through the routed netlist's two
chains of 1,140 and 1,139 flops and compared 257 at the outputs, which all
came out as the chains predict.

Not run: the columns outline past placement, and a flat timing run of the top
with the lane's netlist and parasitics.
