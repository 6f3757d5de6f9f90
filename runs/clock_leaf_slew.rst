Clock-pin slew at the typical corner: registers far from their leaf
===================================================================

The sixth whole sign-off run and the release run failed the sign-off's
clock-pin slew limit at the typical corner (60 ps) on two pins, at 83.3 ps
on ``u_shadow.sequencers[1].u_sequencer.queue_entries[1].stored[72]``. The
timing repair stage's bar on x3 and x4 registers (commit e6fbda9) had been
set on a wrong diagnosis and changed nothing. This record traces the cause
and the runs that closed it.

What was read
-------------

On the release run's database, with the sign-off's own typical extraction
read into the timer at the typical corner, the register's leaf net
``clknet_leaf_3_u_shadow__09277_`` has one BUFx12f driver at (105, 74) um and
ten registers. Nine lie within x 104 to 109 um and y 58 to 109 um; the tenth,
``stored[72]`` (SDFHx4), lies at (15.1, 113.9) um, 129.9 um from the driver.
The net carries 27.5 fF of wire of 31.1 to 32.4 fF in all. Slew at the
clock pins: ``stored[72]`` 83.3 ps, ``stored[53]`` 64.7 ps, ``stored[74]``
55.9 ps, ``stored[61]`` 52.9 ps, the others 25 to 39 ps.

The register's place and size, read from each stage's database:

============== =========== =====================
Stage          Cell        Place (um)
============== =========== =====================
placement      SDFHx1      (104.6, 61.6)
after the tree SDFHx1      (15.5, 116.4)
tree stage end SDFHx4      (15.1, 113.9)
route to final SDFHx4      (15.1, 113.9)
============== =========== =====================

A copy of the tree stage printing the register after each command showed the
move inside the tree builder itself: before it the register stood where the
placement had put it, after it 144 um away, while its clock pin stayed on a
leaf built where it had stood. The repair after the tree then sized it to x4.
Between the placement and the end of the tree stage (the tree, the repair
after it and their legalizing), 41 registers moved by more than 10 um, the
farthest by 141.9 um. After that stage, three registers of sequencer 1
lay 96.9, 100.2 and 129.9 um from the buffers that clock them
(``queue_entries[7].stored[54]``, ``queue_entries[7].stored[66]`` and
``queue_entries[1].stored[72]``); the next farthest register of the block
lies 72.4 um from its buffer, in a leaf that the builder made so.

The project's own clock check did not see the miss because it measures
clock-tree slew only where the constraints set a clock-path slew limit, as
the specification asks, and the constraints set none; the 60 ps at the
typical corner is the sign-off's own limit. Each stage's tree report now
lists the worst clock-pin slews at the slow corner.

Runs
----

Each run below is the flow at its point, from the placement that the
previous runs share. Figures are the flow's own, on its extraction of the
final routes at both corners.

======================================= ========= ========= ========= ========= =========================================
Run                                     Setup     TNS (ps)  Hold      DRC       What it decided
                                        (ps)                (ps)
======================================= ========= ========= ========= ========= =========================================
registers put back after the tree       -55.0     -489.2    +2.0      0         a new tree gives a new repair history
far registers moved on the routed block -0.8      -0.8      -11.7     0         the fix stays on the routed database
two repair rounds                       -11.6     not kept  -24.7     0         the trunk must keep its wires
clock cells hold their sites            -6.0      not kept  +5.7      0         port nets must be held
port nets held, setup margin 10 ps      +3.1      0         +7.7      0         kept
======================================= ========= ========= ========= ========= =========================================

Registers put back after the tree. The tree stage noted the registers'
places before the tree and put back each register that the builder or the
repair had moved more than 10 um and more than 10 um further from the buffer
that clocks it: 11 registers, the farthest 132.2 um from its buffer. The
worst clock-pin slew at the slow corner after the tree read 80.6 ps on the
placement estimate. The stages after it repaired a different block: the
timing repair stage added 2,011 hold buffers, some of which drove wires at
up to 495 ps of slew on scan and input port paths, setup ended at -55.0 ps
at ``u_dispatch.arrival_replay[77]`` and 92 slew violations stood. The tree stage was restored to its committed form, so that
the routed database of the level table closure is rebuilt as it was, and the
fix moved to the timing repair stage.

Far registers moved on the routed block. Before its extraction the timing
repair stage moves each register further than 80 um from the buffer that
clocks it beside that buffer (``leaf_reach`` in flow/settings.tcl), lets the
legalizer find it a site, and routes its nets again, its leaf net included.
The three registers moved, 820 nets were routed again, and the routed block
read setup -6.7 ps and hold -26.8 ps before its repair, as before the change.
After the repair it ended at -0.8 ps and -11.7 ps: a hold buffer before
``lane[2].u_lane.u_memory.bank[0].u_regfile/wdata_in[42]`` drove 17.6 fF.

Two repair rounds. A second extraction and repair after the first round's
routes ended worse, at -11.6 ps and -24.7 ps with 9 slew violations. The
repair's legalizer had shifted the trunk buffer ``clkbuf_3_2__f_clk_core``
by 0.27 um, the stage routed the clock nets of moved cells again, and the
root net ``clknet_0_clk_core`` came out at 285.6 um of wire against 200.6 um:
the branch through ``clkbuf_3_0_0_clk_core`` arrived 32 ps later (78.9 ps
against 46.5 ps on that edge at the fast corner), and
``lane[2].u_lane.u_table.entry_empty[1]`` missed hold by 24.7 ps.

Clock cells hold their sites. The cells that drive clock nets are locked
while the legalizer makes room, and only the moved registers' own leaf nets
are routed again among the clock nets. Setup ended at -6.0 ps on
``u_dispatch.credit[8]``, hold at +5.7 ps, and 7 slew violations stood: the
hold repair had put buffers on three input ports' nets (``ord_tdata[15]``,
``[43]`` and ``[77]``), 70 to 95 um from the pin and its input buffer.

Port nets held, setup margin 10 ps. The nets between the ports and their
buffers are held from the repair, the setup margin rose from 3 to 10 ps (a
path repaired to +4.1 ps on estimates read -2.6 ps once routed), and the
second round stays. Round one read -6.7 ps and -26.8 ps and routed 3,045
nets again; round two read -3.9 ps and -1.2 ps and routed 342. The routed
block ended at setup +3.1 ps and hold +7.7 ps, with no slew or capacitance
violation and no router violation, and passed the landing gate. On the
flow's extraction at the typical corner its worst clock-pin slew is 48.1 ps
(``lane[1].u_lane.u_table.entry_tail[33]``), where the release run's
database read 82.0 ps on the same extraction; at the slow corner 59.6 ps.

The seventh whole sign-off run rebuilt this block from a clean checkout of
commit 2bf3a5e, with the same DEF, and passed: clock-pin slew 48.3 ps at the
typical corner with no pin over, setup +12.0 ps and hold +2.0 ps
(``signoff_whole``).
