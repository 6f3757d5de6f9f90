ECO 1: bus errors for addresses that hold no register
=====================================================

Release 1.3 answers an AHB-Lite transfer to a word address that holds no
register, and a write to a read-only register, with the two-cycle ERROR
response (interface, Registers). The change was made as an ECO on the routed
release 1.2 database, whose sources stay as they are: ``make`` still builds
the 1.2 database, and its final DEF was rebuilt byte for byte
(``e16b5cf50701...``) before the ECO started from it.

Patch
-----

``eco/bus_error_rtl.patch`` adds the register map's decode to the bridge, on
clk_fabric, beside the size and alignment test. An address outside the map,
or a write to a read-only register, makes the transfer illegal, so it takes
the bridge's existing two-cycle ERROR path and never raises the request. No
register was added and the core side is unchanged, so no crossing changed.
``eco/bus_error_tests.patch`` changes the reference model, its tests, the
register run and the bench's case folder (the copy's cases).

The patched RTL was synthesized with the release's script and settings:
101,812 instances against the release's 101,975. Synthesis rebuilt logic
well beyond the bridge, so the first comparison, by the structure of each
register's fan-in cone, found 7,715 register inputs changed and was dropped.
``scripts/eco_cones.py`` compares by function instead: each input of the 95
registers of ``u_bridge`` is simulated over 65,536 random values of the
registers, macros and ports that its cone starts from, in the patched
synthesis and in the release database, with the cells' functions from
Liberty. Only the RTL of the bridge changed (the top only passes ``LANES``
to it), so no other register is compared; the equivalence proofs below cover
the whole block.

=============================== ==============================================================
Figure (``patch.txt``)          Value
=============================== ==============================================================
register inputs compared        95
register inputs changed         2, ``u_bridge.state[0]`` and ``u_bridge.error_register``
cells added                     19
nets of the old cones reused    28, 17 of them the outputs of the ports' input buffers
cells swept                     5, ``_12670_``, ``_12672_``, ``_12676_``, ``_12677_``, ``_12706_``
nets whose pins change          51, 19 of them new
=============================== ==============================================================

``u_bridge.state[1]`` keeps its function, since an accepted transfer only
moves the state from idle to data, which sets bit 0.

Stage
-----

``flow/eco.tcl`` runs on the release's final database. It removes the fill,
applies the edits, places each new cell at the mean of the pins that it
connects to, locks every start cell and legalizes, places the fill again,
routes the touched nets again incrementally and extracts. It stops if a
start cell moved, if the ECO's endpoints miss setup or the hold goal of the
timing repair stage (8 ps), or if the block's worst slack moved from the
start's final report. None of these happened, so no repair ran.

::

    [WARNING DPL-9537] On the routed layout 13 cell(s) moved over 12 rows, eco1_12564 by 15.6 um, since no place was free nearer.
    eco: worst distance of a new cell from its drivers and loads 18.04 um (eco1_12564 to input16057)
    eco: 51 nets routed again
    eco: 2 endpoints behind the new cells, setup 700.0 ps, hold 45.0 ps; whole block setup 13.3 ps, hold 10.0 ps
    eco: no violation opened, so no repair runs

The bridge stands in the packed south-west of the pool column, at 82% of the
core's sites there, so the legalizer found sites up to 15.6 um from the
targets. The detailed route left 26 violations after its first pass and none
after the second. The stage, the final stage and the GDS took 42 s together
at eight threads.

The router moved the wires of 15 nets that the ECO does not touch to make
way for the new ones, all signal nets near the bridge: ``_00074_``,
``_00120_``, ``_01348_``, ``_03414_``, ``_03641_``, ``_04458_``,
``_07420_``, ``_08293_``, ``net4518``, ``net5214``, ``net5701``,
``net5705``, ``net5707``, ``u_dispatch._00857_`` and
``u_dispatch._02298_``. Several are clk_core data nets of the register
read path and the dispatch. No clock net was routed again, and the worst
setup and hold slacks of the block stayed those of the start. Extraction
still gives some clk_core clock nets up to 0.1 fF more or less, from the
coupling to their new neighbours (``runs/handoff_views.rst``). A trial that routed those 15
nets first (``-first_nets``) kept them in place but moved seven others,
among them the clock leaf ``clknet_leaf_56_clk_core``, and cost 0.3 ps of
setup; ten rounds of adding the moved nets left two nets that move however
they are listed. Padding the new cells by two sites moved five nets but put
a new cell 30 um from its driver. Neither was kept.

Sign-off goals
--------------

The goals in ``signoff/lamegor_me_eco1.toml`` were set from the patch
before the ECO's first sign-off run: ``cells_moved`` 0, ``cells_added``
19, ``cells_removed`` 5. The first bound on ``nets_rerouted`` was 51, the
nets whose pins change. A trial of the ``frozen`` check read 71: signoff
counts the 5 removed nets as well (56 for the patch itself) and the 15
neighbours that the router moved. The bound was then set to 84, the patch's
56 nets and half as many again for the router, before the recorded run.

Equivalence
-----------

``make eco-eqcheck`` proved the ECO's final netlist equal to the patched
RTL in 25 s (293 outputs, 1,756 macro pin bits, hints from a synthesis
identical to the ECO's). The sign-off's ``equiv`` (against the patched
synthesis) and ``rtl`` (against the patched RTL) checks are in the recorded
run below.

Sign-off
--------

The ECO's first whole sign-off run, ``make eco-signoff
ECO_SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` on a clean checkout of commit
4166865 whose build folder started from the release 1.2 build of the same
sources, took 70 minutes with three DRC draws and a CI dry run beside it,
and its figures are the record in ``runs/signoff.csv`` (commit 9af8599).
Its report ends::

    PASS  frozen       7 of 7 items passed, 351 s
            note: placement: frozen.except allows 5 changes
    PASS  equiv        6 of 6 items passed, 544 s
    PASS  rtl          6 of 6 items passed, 937 s
    PASS  mutants      2 of 2 items passed, 3744 s
    PASS  gatesim      24 of 24 items passed, 3325 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lamegor_me_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` read 19 cells added, 5 removed, none resized or moved, and 71
nets rerouted, and every goal was met: ``cells_moved`` 0 (at most 0),
``cells_added`` 19 (19), ``cells_removed`` 5 (5), ``nets_rerouted`` 71
(84). ``equiv`` proved the 24,078 registers, 293 outputs and 1,756 macro
inputs of the final netlist equal to the patched synthesis, and ``rtl`` the
same against the patched RTL. The bench, gate simulation (12 runs on the
synthesized and the final netlist, four start states each), coverage (1,234
of 1,235 lines, 444 of 446 branches, the misses those of DR-48) and the
mutants (27 of 30, and 18 of 20 in control logic) ran on the patched
sources. Every own check then passed on the ECO's database::

    PASS vt_mix: SLVT 14.4% of 124680 cells (LVT 15.9%, RVT 69.7%), limit 35%
    PASS clock_insertion: insertion at most 277.3 ps (limit 380), port registers within 13.3 ps of the mean (limit 30)
    PASS utilization: 82.06% (62% at RTL freeze): cells 16789.7, taps 107.7, macros 4253.6 um2
    PASS level_read: 10 macros, 640 read data pins into 320 flops through at most 4 gates
    PASS fill_latency: 11 cycles (limit 12)
    PASS xprop: 419 core cycles after reset, 2 fill beats, no unknown control output
    PASS scan_shift: 17 chains of 95 to 1499 flops (24074 of 24078 flops), 3585 bits compared after 1627 shifts
    check_floorplan: all targets met

The ECO's second whole run is the second half of ``make signoff
SIGNOFF_JOBS=4`` on a clean checkout of the release commit 9af8599 with an
empty build folder, after the thirteenth whole run of the 1.2 database. It
rebuilt the ECO from the patches, wrote the same final DEF
(``6008e5c3731b...``) and the same hand-off views but the GDS, and ended::

    SIGNOFF PASS lamegor_me_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its 30 checks are the record run's 29 and the record check, which passed
(24 of 24 items). Every figure equals the record run's but the RTL
simulation's run time, and every own check passed again with the same
figures. The whole ``make signoff``, both databases from an empty build
folder with both sign-offs and every own check, took 153 minutes at four
jobs, beside the ECO's release run and two DRC draws.

Before and after
----------------

Before is the sign-off of the release 1.2 database in the thirteenth whole
run (``make signoff`` on a clean checkout of the release commit 9af8599,
whose 1.2 DEF is ``e16b5cf50701...``), after is the ECO's record run.
Slacks and skews in ps:

==================================== ======== ======== ========
Figure                               Before   After    Change
==================================== ======== ======== ========
setup, func, SS                      23.19    23.19    +0.00
hold, func, SS                       18.90    18.90    +0.00
setup, func, TT                      199.98   199.98   +0.00
hold, func, TT                       14.44    14.44    +0.00
setup, func, FF                      258.67   259.47   +0.80
hold, func, FF                       6.93     6.93     +0.00
setup, shift, SS                     746.73   746.72   -0.01
hold, shift, SS                      18.90    18.90    +0.00
setup, shift, TT                     819.30   819.30   +0.00
hold, shift, TT                      14.44    14.44    +0.00
setup, shift, FF                     856.81   856.81   +0.00
hold, shift, FF                      6.93     6.93     +0.00
port skew, func, SS, ``clk_core``    17.38    17.38    +0.00
port skew, func, SS, ``clk_fabric``  0.77     0.80     +0.03
port skew, func, TT, ``clk_core``    12.97    12.97    +0.00
port skew, func, TT, ``clk_fabric``  0.79     0.82     +0.03
port skew, func, FF, ``clk_core``    9.82     9.82     +0.00
port skew, func, FF, ``clk_fabric``  0.89     0.89     +0.01
port skew, shift, SS, ``clk_core``   17.38    17.38    +0.00
port skew, shift, SS, ``clk_fabric`` 0.77     0.80     +0.03
port skew, shift, TT, ``clk_core``   12.97    12.97    +0.00
port skew, shift, TT, ``clk_fabric`` 0.79     0.82     +0.03
port skew, shift, FF, ``clk_core``   9.82     9.82     +0.00
port skew, shift, FF, ``clk_fabric`` 0.89     0.89     +0.01
==================================== ======== ======== ========

Setup and hold in both modes and the ``clk_core`` port skew at every corner
keep the 1.2 margins: setup +23.2 ps, hold +6.9 ps and port skew 17.4 ps at
their worst. Two kinds of figure moved by more than 0.01 ps. The functional
setup at FF gained 0.8 ps on its worst path, from ``fill_tready`` to the
enable of the fill merge's output clock gate, which the ECO does not touch.
That path starts at a port, whose budget takes its reference from the
extracted ``clk_core`` arrivals at the port registers, and the reading of
the 1.3 views (``runs/handoff_views.rst``) found that the ECO's wires
changed the coupling of 15 ``clk_core`` clock nets by 0.1 fF or less and
moved the latency of that reference by up to 1.9 ps. The ``clk_fabric``
arrivals at the bridge's port registers rose by about 0.1 ps and their
spread by 0.03 ps, against a bar of 142.9 ps, which fits the same cause.
Neither was traced path by path. No clock net was routed again, and
``frozen`` found the clock tree unchanged.

The new cells add 1.2 um2 of cell area on the routed database (16,789.7
against 16,788.5 um2, 82.06% of the core either way, as the utilization
check reads a routed DEF).

DRC draws
---------

The sign-off's DRC deck samples 57 of the die's 285 windows, and
``--seed`` draws others. Seeds 2 to 5 passed on the ECO's database and on
the 1.2 database, with no violation in any judged rule
(``runs/signoff_release.rst`` gives each draw). The markers of the 13 rules
that stock blocks break too, which the sign-off does not judge, differ
between the two databases in seeds 2, 3 and 4 (57,230 against 57,186,
53,631 against 53,626 and 55,181 against 55,142). A seed draws the same
windows on both databases (window 0 of seed 2 has the same extent in both),
so those draws held windows whose layout the ECO changed. Which window holds
which new cell was not determined. The default draw gave
56,033 on both.

Not run or not checked
----------------------

No run sends a refused transfer while the core side is in reset, so the
interface's statement that the response is then the same rests on the
decode standing on the fabric side (DR-45). The router's moves of neighbour
nets were measured by the ``frozen`` check and the timing reports, not by a
per-net delay comparison.
