Sign-off: the whole run in both modes
=====================================

The first whole run of ``signoff run signoff/lamegor_me.toml`` (four jobs,
38 minutes) judged the routed database of the run "32 registers a leaf",
both modes. It ended::

    SIGNOFF FAIL lamegor_me (not signed off): 23 passed; failed: structure,
    crossings, ir, clocks, electrical, record

Its failing items::

    fail constant_output: 44 constant outputs not listed under [[allow]] ...
    fail unread_input: 100 unread inputs not listed under [[allow]] ...
    fail other/rst_fabric_n: rst_fabric_n, ahb_hreadyout, ahb_hresp: matches no crossing ...
    fail drop/VDD: 3.0699 % (at most 2), 21.5 mV at lane[4].u_lane.u_memory.bank[0].u_regfile
    fail slew/func/TT: 60.266 ps (at most 60), lane[4].u_lane.current[44]$_DFF_P_/CLK; 8 of 19613 pins over
    fail slew/func/SS: 48 pins over; worst lane[4].u_lane.command[94]$_DFF_P_/SE 0.5134 ns (at most 0.32)
    fail port_buffers: 17 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
    error run: runs/signoff.csv has no row for lamegor_me

Slack passed in both modes at both corners (42 items), and so did the
bench, coverage, mutants, gate simulation, equivalence, the RTL check, LVS,
DRC, routing, the grid and the port budgets.

Causes and fixes
----------------

Structure. The zero and unused fields of the record formats are tied off or
not read. They are now listed under ``[[allow]]`` field by field with the
reason. Bit 3 of the fill type, which the first list held, turned out to be
driven and was taken out.

Crossings. The entry for the fabric reset pin and the two bus flags named an
output port, which is not a crossing, so it matched nothing. It was removed.
The reset entry and the constrained check cover the pin.

Electrical. Scan enable was held at 0 by the functional constraints in every
layout stage, so the electrical repair left its net alone and the SE pins of
lane 4 saw 513 ps of slew. Freeing it made the repairs time it against the
core clock, into the fabric domain too, and placement missed setup by
519 ps. It is now free in the layout stages with its own paths untimed, since
it changes only while the clocks are stopped, so its tree comes from the
electrical repair and the shift paths get hold repair. Placement also buffers
every port now.

Clock slew. See ``cts_gates_ports``: the sinks are held to 84 ps at the slow
corner instead of 90.

IR drop. The drop gathered at the SRAM macros, each 6.8 mW here (its typical
Liberty's power plus the specification's 1.0 mW, which the sign-off adds), fed
through two 0.12 um M5 straps of each net. No VDD strap on M7 crossed lane 4's
pair. The macro grid now has M5 at a 1.08 um pitch and M7 at 2.7 um over
every macro.

================ ================ =================
Rail             First whole run  With macro grid
================ ================ =================
VDD              21.5 mV, 3.07%   9.8 mV, 1.40%
VSS              13.6 mV, 1.95%   9.4 mV, 1.34%
================ ================ =================

The IR, clock, electrical and slack checks were run alone on the new
database first (``--only ir,clocks,electrical,slack``, 23 minutes), and all
four passed before the second whole run.

Record. The whole run now writes ``runs/signoff.csv`` with ``--record``.

The second whole run
--------------------

The second whole run (four jobs, 40 minutes, ``--record``) judged the
routed database of the run "macro grid, sinks at 84 ps". It ended::

    SIGNOFF FAIL lamegor_me (not signed off): 26 passed; failed: drc, lvs

Every other check passed, among them slack in both modes at both corners
(setup +34.8 ps, hold +8.9 ps), clocks (clock-pin slew 56.1 ps at the typical
corner, port registers within 36.2 ps against the check's bar of 47.6 ps),
electrical, IR drop (VDD 1.40%, VSS 1.34% at 106.6 mW, of which 83.7 mW is
the SRAMs'), structure, crossings, equivalence, the RTL check, gate
simulation, coverage and mutants. The two deck checks found the GDS apart
from the database::

    fail gds/cells: 586724 cells differ between the GDS and the database: FILLER_0_1584 ...

The GDS was that of an earlier run. Its make rule followed the DEF, which
the final stage writes inside its own recipe, so make had not streamed it
again. The rule now follows the database. LVS alone on the GDS streamed
again passed all seven items.

The sign-off clock check's port registers include the ends of the scan
chains, which lie on the timed paths of the scan ports. Its worst, 36.2 ps,
was the end of chain 14. The tree stage now holds them within 15 ps of the
mean like the stream port registers (``cts_gates_ports``).

The third whole run
-------------------

The third run was ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout (47 minutes, from synthesis to GDS, the hand-off views and the
whole sign-off). The GDS now matched the database, and DRC and LVS passed.
It ended::

    SIGNOFF FAIL lamegor_me (not signed off): 27 passed; failed: electrical

    fail slew/func/SS: 2 pins over; worst hold19573/Y 0.372 ns (at most 0.32), hold19773/Y 0.3208 ns (at most 0.32)

Two hold buffers inserted at global route drove wires too long for their
size. The route stage's own electrical report had listed seven such pins,
and no check of the flow read it. The electrical repair now runs again after
the hold repair, and the landing gate fails on any slew or capacitance
violation. Setup was +94.3 ps and hold +7.5 ps in that run, the IR drop 1.40%,
clock-pin slew at the typical corner 59.9 ps (limit 60) and the sign-off's
port skew 37.3 ps (bar 47.6 ps).

The fourth whole run
--------------------

The fourth run, again ``make signoff`` on a clean checkout (41 minutes of
sign-off), had the electrical repair after the hold repair. Electrical
passed, and it ended::

    SIGNOFF FAIL lamegor_me (not signed off): 27 passed; failed: clocks

    fail slew/func/TT: 67.514 ps (at most 60), lane[1].u_lane.modify[61]$_DFF_P_/CLK; 25 of 19613 pins over

The 25 pins were the registers of one leaf in lane 1. Its buffer stood at
(86.7, 95.6) um in the pool column, 35 um from its registers, on a 93 um
leaf wire. The tree builder had put it among them, inside the lane's
exclusive region, but a new buffer joins no group, so legalization moved it
out of the region. The slew at the typical corner was nearly that of the
slow corner (73.6 ps), since the wire's delay does not follow the corner,
so the 84 ps aim for the sinks did not hold it. Clock buffers whose sinks all
lie in one lane now join that lane before legalization, and so do the repair
cells after the tree and at global route. A session of the flow's own at the
typical corner, with the sign-off's SDC and the extracted wires, read 67.9 ps
on the fourth run's database (26 pins over) and 59.7 ps with the change, on
a clock gate's pin in lane 1, with none over. Lowering the sink slew aim to
74 ps changed nothing in the tree and was dropped.

The fifth whole run
-------------------

The fifth run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit f5e90fc, built the block from synthesis to GDS and the hand-off
views, and ran the whole sign-off in both modes (41 minutes). It ended::

    SIGNOFF PASS lamegor_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from its report::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk_core 0.024677 ns (at most 0.0476), 0 of 536 port registers over
            slew/func/TT 52.596 ps (at most 60), lane[3].u_lane.parked[1]$_DFFE_PP_/CLK; 0 of 19613 pins over
    PASS  ir           2 of 2 items passed
            drop/VDD 1.3991 % (at most 2), 9.79 mV at lane[0].u_lane.u_memory.bank[1].u_regfile
            drop/VSS 1.3393 % (at most 2), 9.38 mV at lane[0].u_lane.u_memory.bank[1].u_regfile
    PASS  drc          3 of 3 items passed
            note: the deck ran on 57 of the die's 285 windows; --seed draws others
    PASS  mutants      2 of 2 items passed

Its figures were written to ``runs/signoff.csv``, against which the record
check compares later runs.

The sixth whole run
-------------------

The sixth run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit f9d95f9, judged the level table design (the block of the level
table closure). It built the block from synthesis to GDS and the hand-off
views, and ran the whole sign-off in both modes (about 53 minutes of
sign-off). It ended::

    SIGNOFF FAIL lamegor_me (not signed off): 26 passed; failed: gatesim, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

    fail final/test=workload: fails from seed1: BENCH FAIL, after: ERROR workload at 3.460 ns: hreadyout 1 hresp 1 in fabric reset
    fail slew/func/TT: 83.308 ps (at most 60), u_shadow.sequencers[1].u_sequencer.queue_entries[1].stored[72]$_DFF_P_/CLK; 2 of 22783 pins over

Gate simulation failed all twelve runs on the final netlist from one random
start, at the first fabric sample. The bridge's response registers had
started in the first cycle of an ERROR response, so at the first fabric edge
of the reset the flags showed its second cycle, as the interface allows for
an ERROR begun when the reset falls. The bench had seen no first cycle and
rejected it. The first sample of a run now allows it (commit 153dcb5). The
gate simulation of that netlist, rebuilt with the corrected bench and run from
the same start (``+verilator+seed+1 +verilator+rand+reset+2``), passed all
twelve runs, and the RTL runs pass.

The clock-pin slew missed at the typical corner on two pins of one leaf in
sequencer 1, at a command queue register of x4 size. The timing repair stage
was taken for the cause and now keeps x3 and x4 registers out of its repair
(commit e6fbda9), which left the routed block at the same +4.0 ps setup and
+7.0 ps hold. That diagnosis was wrong: the register is x4 already after the
route stage's repair, before the timing repair stage. The flow at the later
commits writes a DEF identical to this run's, and the release run read the
same 83.3 ps on the same pins
(``signoff_release``). The cause was traced later to the tree builder,
which had moved the register 144 um from the leaf that clocks it; the
timing repair stage now moves such registers back (``clock_leaf_slew``).

Every other check passed, among them slack (setup +15.5 ps, hold +2.7 ps),
electrical, IR drop (VDD 1.40%, VSS 1.41% at 113.0 mW), DRC, LVS, routing,
mutants (26 of 30 and 17 of 20), coverage, equivalence and the goals, with
``bench_same_level_trades_per_kcycle`` at 1000. Its figures were written to
``runs/signoff.csv``, which was the reference of the record check until the seventh run. They
moved from the fifth run's because of the level table: 90,168 cells after
synthesis instead of 75,097, 15,391 um2 of cells instead of 13,347, 747,840
um of wire instead of 634,223, 113.0 mW instead of 106.4, and less slack
(setup +15.5 ps instead of +45.2, hold +2.7 instead of +11.9) in the more
crowded outline. The mixed single-lane figure fell from 997 to 895 because
its windows now hold same-level successors and pool work.

The seventh whole run
---------------------

The seventh run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit 2bf3a5e, judged the block after the timing repair stage moved the
three registers far from their clock leaves back beside their buffers
(``clock_leaf_slew``). It built the block from synthesis to GDS and the
hand-off views, ran the whole sign-off in both modes (44 minutes of
sign-off, four jobs) and then every own check and its bad cases. It ended::

    SIGNOFF PASS lamegor_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from its report::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
            slew/func/TT 48.346 ps (at most 60), lane[1].u_lane.u_table.entry_tail[33]$_DFFE_PP_/CLK; 0 of 22783 pins over
            port_skew/func/SS/clk_core 0.045527 ns (at most 0.0476), 0 of 537 port registers over
    PASS  ir           2 of 2 items passed
            drop/VDD 1.4027 % (at most 2), 9.82 mV at lane[0].u_lane.u_memory.bank[1].u_regfile
            drop/VSS 1.4083 % (at most 2), 9.86 mV at lane[0].u_lane.u_memory.bank[1].u_regfile
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 57 of the die's 285 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed

The own checks passed: clock insertion at most 352.5 ps with the port
registers within 25.3 ps of the mean, SLVT 9.7% of 110,962 cells,
utilization 70.54% in the frozen outline, the one-cycle level read, an
event-to-fill latency of 11 cycles, no unknown control output after reset,
and scan shift through all 17 chains; each bad case failed as it should.
Its figures were written to ``runs/signoff.csv``, which is now the reference
of the record check. Against the sixth run's they moved little: setup
+12.0 ps instead of +15.5 and hold +2.0 ps instead of +2.7, from the new
repairs of the timing repair stage; 15,395 um2 of cells instead of 15,391,
752,868 um of wire instead of 747,840, 113.1 mW instead of 113.0. The
clock-pin slew at the typical corner fell from 83.3 ps to 48.3 ps; the port
skew at the fast corner is 46.9 ps against the sign-off's bar of 47.6 ps.
Each row of the README's targets table was compared with this run's report
and own checks, figure by figure, and all agree.

The eighth whole run
--------------------

The eighth run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit c3fb5cf, judged the block with the lane change that lets events
follow a cancel on its level at the next edge, the lane regions at 68% with
the pool macros in two facing stacks, and the cap on moved port registers
(``cancel_closure``). It built the block from synthesis to GDS and the
hand-off views, ran the whole sign-off in both modes (about 57 minutes of
sign-off at four jobs, beside a landing run of ``.ci/run`` for its first
18) and then every own check and its bad cases. It ended::

    SIGNOFF PASS lamegor_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from its report::

    PASS  slack        42 of 42 items passed
            setup/func/SS 0.02061 ns (at least 0), u_shadow.banks[0].u_memory.u_macro/rd_out[1] to u_shadow.sequencers[1].u_sequencer.write_entry[8]$_DFFE_PP_/D
            hold/func/FF 0.004046 ns (at least 0), lane[1].u_lane.u_fifo.entry_store[3].entry_event[77]$_DFF_P_/QN to lane[1].u_lane.large_levels[14]$_SDFFE_PP0P_/SI
    PASS  clocks       16 of 16 items passed
            slew/func/TT 47.728 ps (at most 60), lane[4].u_lane.u_table.entry_head[56]$_DFFE_PP_/CLK; 0 of 23023 pins over
            port_skew/func/SS/clk_core 0.028103 ns (at most 0.0476), 0 of 537 port registers over
    PASS  ir           2 of 2 items passed
            drop/VDD 1.4314 % (at most 2), 10 mV at lane[1].u_lane.u_memory.bank[1].u_regfile (44.614, 89.832)
            drop/VSS 1.4301 % (at most 2), 10 mV at clkbuf_5_9__f_clk_core (83.322, 95.04)
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 57 of the die's 285 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            all 90 % (at least 85), 27 of 30 caught; control 90 % (at least 70), 18 of 20 caught
    PASS  goals        7 of 7 items passed
            bench_cancel_successor_events_per_kcycle 1000 (at least 1000)

The own checks passed: clock insertion at most 320.6 ps with the port
registers within 16.0 ps of the mean, SLVT 11.1% of 124,245 cells,
utilization 72.18% in the frozen outline at the floorplan, the one-cycle
level read, an event-to-fill latency of 11 cycles, no unknown control output
after reset, and scan shift through all 17 chains; each bad case failed as
it should. Its figures were written to ``runs/signoff.csv``, which is now
the reference of the record check. Against the seventh run's, setup rose
from +12.0 to +20.6 ps, hold from +2.0 to +4.0 ps, and the port skew at the
slow corner fell from 45.5 to 28.1 ps (46.9 to 22.8 ps at the fast corner,
against the bar of 47.6). The cells took 16,328 um2 instead of 15,395, the
wire 794,743 um instead of 752,868, and the workload 113.7 mW instead of
113.1.

The ninth whole run
-------------------

The ninth run, ``make signoff`` without ``--record`` on a clean checkout of
the release commit c3fb5cf, with an empty build folder, built the block from
synthesis to GDS and the hand-off views in 5 minutes, ran the whole sign-off
in both modes in 46 minutes at four jobs, and ended::

    SIGNOFF FAIL lamegor_me (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its failing items::

    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_cancel_successor_events_per_kcycle
    fail bench_single_lane_mixed_events_per_kcycle: 921, recorded as 895 (within 17.9)
    fail cell_area_um2: 16328, recorded as 15396 (within 308)
    fail synth_cells: 95328, recorded as 90168 (within 1.8e+03)
    fail wire_length_um: 7.9474e+05, recorded as 7.5287e+05 (within 1.51e+04)

Every other check passed, with the eighth run's figures digit for digit
(setup 0.02061 ns, hold 0.004046 ns, port skew 0.028103 ns at SS,
clock-pin slew 47.728 ps, drop 1.4314% and 1.4301%, 113.69 mW, mutants 27
of 30 and 18 of 20). The record check compares a run with the
``runs/signoff.csv`` of its own checkout, and commit c3fb5cf still holds the
figures that the seventh run wrote for release 1.0: the eighth run passed
there only because ``--record`` rewrote that file first, and its figures
were committed after it (commit 73e67dc). A clean ``make signoff`` of 1.1
therefore needs a checkout that holds both the design of c3fb5cf and the 1.1
record, which the tenth run used. The own checks did not run, since
``make signoff`` stops at a failed sign-off.

The tenth whole run
-------------------

The tenth run, ``make signoff`` without ``--record`` on a clean checkout of
commit 5d258d1 (the design and flow of c3fb5cf, and the records of the
eighth and release runs) with an empty build folder, built the block from
synthesis to GDS and the hand-off views in 6 minutes, ran the whole
sign-off in both modes in 47 minutes at four jobs, and then every own check
and its bad cases in 5 minutes. Its routed DEF equals the ninth run's byte
for byte, and every hand-off view but the GDS has the ninth run's SHA-256
sum. It ended::

    SIGNOFF PASS lamegor_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lines from its report::

    PASS  slack        42 of 42 items passed
            setup/func/SS 0.02061 ns (at least 0), u_shadow.banks[0].u_memory.u_macro/rd_out[1] to u_shadow.sequencers[1].u_sequencer.write_entry[8]$_DFFE_PP_/D
            hold/func/FF 0.004046 ns (at least 0), lane[1].u_lane.u_fifo.entry_store[3].entry_event[77]$_DFF_P_/QN to lane[1].u_lane.large_levels[14]$_SDFFE_PP0P_/SI
    PASS  clocks       16 of 16 items passed
            slew/func/TT 47.728 ps (at most 60), lane[4].u_lane.u_table.entry_head[56]$_DFFE_PP_/CLK; 0 of 23023 pins over
            port_skew/func/SS/clk_core 0.028103 ns (at most 0.0476), 0 of 537 port registers over
    PASS  ir           2 of 2 items passed
            drop/VDD 1.4314 % (at most 2), 10 mV at lane[1].u_lane.u_memory.bank[1].u_regfile (44.614, 89.832)
            drop/VSS 1.4301 % (at most 2), 10 mV at clkbuf_5_9__f_clk_core (83.322, 95.04)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 57 of the die's 285 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            all 90 % (at least 85), 27 of 30 caught; control 90 % (at least 70), 18 of 20 caught
    PASS  goals        7 of 7 items passed
            bench_cancel_successor_events_per_kcycle 1000 (at least 1000)
    PASS  record       24 of 24 items passed

The own checks passed: clock insertion at most 320.6 ps with the port
registers within 16.0 ps of the mean, SLVT 11.1% of 124,245 cells,
utilization 72.18% in the frozen outline, the one-cycle level read, an
event-to-fill latency of 11 cycles, no unknown control output after reset,
and scan shift through all 17 chains; each bad case failed as it should.
Each row of the README's targets table was compared with this run's report
and own checks, figure by figure (the bench figures 3000, 1000, 921, 1000,
1000 and 11; slack, insertion and port skew; drop and power; utilization,
outline, Vt mix, clock-pin slew and the 95,085 logic cells of the size
check), and all agree.

The eleventh whole run
----------------------

The eleventh run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit cc7c4e0 (release 1.2's design and flow, with the second
H, the pins of the 1.1 abstract and the timing repair stage's hold goal)
with an empty build folder, built the block from synthesis to GDS and the
hand-off views, ran the whole sign-off in both modes at four jobs and then
every own check and its bad cases, in 66 minutes in all. Its routed DEF
equals that of the layout run "hold goal 8 ps" of the run table byte for
byte. It ended::

    SIGNOFF PASS lamegor_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from its report::

    PASS  slack        42 of 42 items passed
            setup/func/SS 0.02319 ns (at least 0), u_shadow.banks[0].u_memory.u_macro/rd_out[0] to u_shadow.sequencers[4].u_sequencer.left[13]$_DFFE_PP_/D
            hold/func/FF 0.006931 ns (at least 0), u_dispatch.skid[14]$_DFF_P_/QN to u_dispatch.skid[305]$_DFF_P_/SI
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk_core 0.01738 ns (at most 0.0476), 0 of 537 port registers over
            slew/func/TT 52.813 ps (at most 60), lane[4].u_lane.u_table.entry_ahead[5]$_DFF_P_/CLK; 0 of 24078 pins over
    PASS  ir           2 of 2 items passed
            drop/VDD 1.4229 % (at most 2), 9.96 mV at lane[0].u_lane.u_memory.bank[1].u_regfile (33.524, 89.832)
            drop/VSS 1.402 % (at most 2), 9.81 mV at lane[0].u_lane.u_memory.bank[1].u_regfile (33.524, 90.216)
    PASS  mutants      2 of 2 items passed
            all 90 % (at least 85), 27 of 30 caught
            control 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    PASS  goals        8 of 8 items passed
            bench_single_lane_mixed_events_per_kcycle 1000 (at least 1000)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 57 of the die's 285 windows; --seed draws others

Against the tenth run's, setup rose from +20.6 to +23.2 ps, hold from +4.0
to +6.9 ps and the port skew at the slow corner fell from 28.1 to 17.4 ps,
while the clock-pin slew at the typical corner rose from 47.7 to 52.8 ps
against the limit of 60. The worst hold is still a scan stitch, now in
dispatch: the timing repair stage had padded 49 of the 84 stitches below
12 ps in its own extraction and taken out the other 35 buffers, which the
legalizer had put more than 3 um from their drivers. The cells took 16,789
um2 instead of 16,328, the wire 801,534 um instead of 794,743, the workload
114.6 mW instead of 113.7, and synthesis gave 101,961 cells instead of
95,328. The own checks passed: clock insertion at most 277.2 ps with the
port registers within 13.3 ps of the mean, SLVT 14.4% of 124,666 cells,
utilization 75.50% in the frozen outline, the one-cycle level read, an
event-to-fill latency of 11 cycles, no unknown control output after reset,
and scan shift through all 17 chains; each bad case failed as it should.
Its figures were written to ``runs/signoff.csv`` and committed as the 1.2
record in the release commit a3e841a.

The twelfth whole run
---------------------

The twelfth run, ``make signoff SIGNOFF_JOBS=3`` without ``--record`` on a
clean checkout of the release commit a3e841a (the design and flow of
cc7c4e0 with the eleventh run's record) with an empty build folder, built
the block, ran the whole sign-off at three jobs beside the release run and
then every own check, in 81 minutes in all, and ended::

    SIGNOFF PASS lamegor_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its 29 checks are the eleventh run's 28 and the record check, which passed
(24 of 24 items). Its routed DEF equals the eleventh run's byte for byte,
every hand-off view but the GDS has the eleventh run's SHA-256 sum, the
hand-off's pin comparison found no difference, and every figure of its
report equals the eleventh run's but the RTL simulation's run time. Every
own check and its bad cases then passed, with the eleventh run's figures
(clock insertion at most 277.2 ps, port registers within 13.3 ps, SLVT
14.4% of 124,666 cells, utilization 75.50%, latency 11 cycles, scan shift
through all 17 chains). Each row of the README's targets table was compared
with this run's report and own checks, figure by figure (the bench figures
3000, 1000, 1000, 1000, 1000 and 11; slack, insertion and port skew; drop
and power; utilization, outline, Vt mix, clock-pin slew and the 101,707
logic cells of the size check), and all agree.

============================= ============ ============
Figure                        Eleventh     Twelfth
============================= ============ ============
verdict                       PASS, 28     PASS, 29
setup (ps)                    +23.2        +23.2
hold (ps)                     +6.9         +6.9
IR drop, VDD                  1.42%        1.42%
clock-pin slew, TT            52.8 ps      52.8 ps
port skew                     17.4 ps      17.4 ps
placed cells                  124,666      124,666
============================= ============ ============

The thirteenth whole run
------------------------

The thirteenth run is the first half of ``make signoff SIGNOFF_JOBS=4`` on
a clean checkout of the release 1.3 commit 9af8599 with an empty build
folder, beside the ECO's release run at three jobs and two DRC draws. It
rebuilt the release 1.2 database from the release's unchanged sources, with
the stalls cases of control mutants 99 and 101 in the bench, ran the whole
sign-off of ``signoff/lamegor_me.toml`` and every own check on it, and
ended::

    SIGNOFF PASS lamegor_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routed DEF is the release's byte for byte (``e16b5cf50701...``) and the
abstract has the 1.1 and 1.2 sum (``3736acc9f22e...``). The record check
passed (24 of 24 items), so the release's row in ``runs/signoff.csv`` stays
as it is. Every figure equals the twelfth run's but the mutants, where the
new cases catch 18 of the 20 control mutants (16 in the twelfth): setup
+23.2 ps, hold +6.9 ps, port skew 17.4 ps, clock-pin slew 52.8 ps, drop
1.42%, 114.6 mW, 101,707 logic cells in the size check.
Every own check and its bad cases then passed with the twelfth run's
figures (clock insertion at most 277.2 ps, port registers within 13.3 ps,
SLVT 14.4% of 124,666 cells, utilization 75.50%, latency 11 cycles, scan
shift through all 17 chains). The second half of the same ``make signoff``
is the ECO's second whole run (``runs/eco1_bus_error.rst``).


===================== ============ ============ ============ ============ ============ ============ ============ ============ ============ ============
Figure                First        Second       Third        Fourth       Fifth        Sixth        Seventh      Eighth       Ninth        Tenth
===================== ============ ============ ============ ============ ============ ============ ============ ============ ============ ============
verdict               FAIL, 6      FAIL, 2      FAIL, 1      FAIL, 1      PASS         FAIL, 2      PASS         PASS         FAIL, 1      PASS
                      checks       checks       check        check                     checks                                 check
setup (ps)            +47.9        +34.8        +94.3        +96.1        +45.2        +15.5        +12.0        +20.6        +20.6        +20.6
hold (ps)             +10.1        +8.9         +7.5         +6.5         +11.9        +2.7         +2.0         +4.0         +4.0         +4.0
IR drop, VDD          3.07%        1.40%        1.40%        1.40%        1.40%        1.40%        1.40%        1.43%        1.43%        1.43%
clock-pin slew, TT    60.3 ps      56.1 ps      59.9 ps      67.5 ps      52.6 ps      83.3 ps      48.3 ps      47.7 ps      47.7 ps      47.7 ps
port skew             34.3 ps      36.2 ps      37.3 ps      41.3 ps      24.7 ps      44.9 ps      45.5 ps      28.1 ps      28.1 ps      28.1 ps
placed cells          not read     100,138      99,407       99,407       99,517       not read     110,962      124,245      124,245      124,245
===================== ============ ============ ============ ============ ============ ============ ============ ============ ============ ============

Slack and skew are the sign-off's own figures (the worst over both modes and
corners; port skew at the slow corner over its 536 port registers, 537 from the sixth run on). The
sign-off was not judged on the DRC windows that its deck left out, and the
SRAM macros, which have no layout in the kit, were taken as their LEF pins.
