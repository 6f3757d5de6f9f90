Lamegor-ME integration notes
============================

Lamegor-ME is delivered as one hard block. Four copies share the
accelerator die. This page lists what the chip has to provide around each
copy. Ports, record formats and registers are in the interface description.
It describes release 1.3, the ten-instrument block, which is one flat level.
The sixteen-instrument derivative has the same ports, clocks, resets,
budgets and register protocol, and holds the lane block ``lm_lane`` eight
times inside it, so the chip sees one block in either case. Its outline is
248.616 x 191.700 um, its pins follow its own pin table
(``flow/top/pin_table.csv``), and its hand-off views are not yet built.

Clocks
------

============ ========== =============================================================
Clock        Period     Notes
============ ========== =============================================================
clk_core     952 ps     1.05 GHz at SS, 0.63 V, 100 C. Shared with the replay DMA and
                        the fill writer, whose registers are balanced to the same
                        spine as the block's port registers
clk_fabric   2857 ps    350 MHz, asynchronous to clk_core
both, shift  10 ns      scan shift at 100 MHz
============ ========== =============================================================

The block's core clock tree starts at the ``clk_core`` pin in the middle of
the south edge. Its insertion delay is held to 380 ps or less at the slow
corner, and the port registers of the three streams sit within 30 ps of the
mean arrival, so the neighbours can be balanced to that mean. On the
routed block of release 1.2 the latest clock pin is 277.2 ps after the pin
at the slow corner with the 5% late derate (``make check-clock-insertion``,
320.7 ps in 1.1), and the timing models give 241.3 ps at zero slew on the
pin, without the derate (``runs/handoff_views.rst``).

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Each is
the external delay that the neighbour may use, on the edge where the
interface enters.

=================== ============ ============= ================================
Interface           Edge         Clock         External delay, input and output
=================== ============ ============= ================================
rpl_*               west         clk_core      430 ps
ord_*               north, west  clk_core      380 ps
fill_*              east         clk_core      475 ps
ahb_*               south, west  clk_fabric    1.4 ns
scan_*              south        both          40% of the period
=================== ============ ============= ================================

Every input is assumed driven by a BUFx4_ASAP7_75t_R, and every output sees
5 fF. The stream handshake flags are registered, so the neighbour sees a
register and a reset gate on ``rpl_tready``, ``ord_tready`` and
``fill_tvalid``. ``ahb_hreadyout`` and ``ahb_hresp`` come straight from
registers on ``clk_fabric``.

Resets
------

Both resets are active low and may be asserted at any time. Each must stay low
for at least four clk_fabric periods and eleven clk_core periods, which is
11.43 ns at the rated clocks. The block synchronizes the release in each
domain itself, and the fabric reset reaches ``ahb_hreadyout`` and
``ahb_hresp`` only through its synchronizer and the two registers that drive
them. The bus master must present IDLE while ``rst_fabric_n`` is low,
as AHB-Lite requires. The interface description says what each reset clears
and how transfers around it end.

While ``rst_core_n`` is low, ``rpl_tready``, ``ord_tready`` and
``fill_tvalid`` are held low by the output of the core reset synchronizer,
which the pin clears without a clock. The functional constraints bound the
path from the pin to the three ports with a ``set_max_delay`` of 952 ps, from
which the timer takes each port's output budget, so that a flag reaches the
neighbour's register within one core period of the pin. OpenSTA follows a
register's asynchronous clear to its output only with
``sta_preset_clear_arcs_enabled`` set, which the functional SDC does. The
timing models of release 1.3 carry no arc for this path, so the chip adds its own delay up
to the pin to the figures below. They were read at SS with the 5% late
derate by the flat timing check on the routed sixteen-instrument block of
the sixth whole sign-off run (the lane of commit 19398dd, the top of
6a4b4fb).

============= ============= =============== ==========
Port          Bound (ps)    Arrival (ps)    Slack (ps)
============= ============= =============== ==========
rpl_tready    522           399.9           122.1
ord_tready    572           411.6           160.4
fill_tvalid   477           389.4           87.6
============= ============= =============== ==========

The project's flat timing check (``make check-flat-timing``) reads the same
three paths at SS, TT and FF with the lane netlists and their parasitics. It
fails where the functional mode leaves a port without a timed path from
``rst_core_n``, or where a path misses its bound.

Register bus
------------

From release 1.3 a NONSEQ or SEQ transfer to a word address that holds no
register at the built ``LANES``, and a write to a read-only register, end
with the two-cycle AHB-Lite ERROR response and change nothing. Release 1.2
and earlier answered them with OKAY (a read of zero, a write ignored).
Firmware that scans the map, or writes ID, CONFIG, DROPPED, UNMAPPED or a
counter, must expect the error, and the bus fabric must route ERROR from the
block to the master. The decision is made on the fabric side from the
address phase, so a refused transfer takes two ``clk_fabric`` cycles whether
the core side is busy, slow or in reset. The interface description
(Registers, Requests that meet) lists every address and outcome. The pins,
the outline and the abstract are those of release 1.2, so a chip built on
the 1.2 abstract takes 1.3 without moving a wire; the timing models of 1.3
carry the new decode in the setup arcs of ``ahb_haddr``, ``ahb_hwrite``,
``ahb_hsize``, ``ahb_htrans``, ``ahb_hsel`` and ``ahb_hready``.

Sign-off results
----------------

Release 1.3 is signed off by its own configuration,
``signoff/lamegor_me_eco1.toml``, which freezes the 1.2 ports, pins, pin
order, outline, clock tree and placement. Its record run (the ECO's first
whole run) passed 29 checks, ``frozen``, ``equiv`` and ``rtl`` among them,
with every own check after it, and its release run on commit 9af8599 passed
30 (``runs/eco1_bus_error.rst``, ``runs/signoff_release.rst``). Its timing,
drop and power figures equal those of 1.2 below to the reported precision,
but for 0.8 ps more setup slack at FF on a port path and 0.03 ps more
``clk_fabric`` port skew. The 1.2 figures follow.

The last whole sign-off run (the twelfth, ``make signoff`` on a clean checkout
of commit a3e841a, the release commit of 1.2, which holds the design and flow of
commit cc7c4e0 with its record) passed all 29 checks that apply, and every
own check passed after it, so the block is signed off. Its figures equal
those of the eleventh run, which signed 1.2 off first. Lines from its
report::

    SIGNOFF PASS lamegor_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
            slew/func/TT 52.813 ps (at most 60), lane[4].u_lane.u_table.entry_ahead[5]$_DFF_P_/CLK; 0 of 24078 pins over
    PASS  ir           2 of 2 items passed
            drop/VDD 1.4229 % (at most 2), 9.96 mV at lane[0].u_lane.u_memory.bank[1].u_regfile
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  record       24 of 24 items passed

Setup slack was +23.2 ps and hold +6.9 ps at the worst of both modes and
corners, and the sign-off's port skew 17.4 ps against its bar of 47.6 ps
(``runs/signoff_whole.rst``); ``runs/signoff_release.rst`` records the
release runs. Estimates, and what was not checked: every arc and power
figure through an SRAM macro (typical Liberty only, with 1.0 mW a macro
added), the DRC windows that the deck's draw left out, the SRAM macros' own
layout (black boxes), and any chip-level run of the views.

The abstract of release 1.1 has the outline, pin names, edges and layers of
release 1.0, but 669 of its 781 pins stand at other places along their edges,
because the floorplan then placed the pins anew on every run. A chip built on
the 1.0 abstract must take the 1.1 abstract and route to its pins. From
release 1.2 on the floorplan places every signal pin where the 1.1 abstract
has it (specification, Pins), and ``make handoff`` compares the new
abstract's pins with that table name by name (``build/handoff/pins.txt``),
so a chip built on the 1.1 abstract takes later releases without moving a
wire at the block's edge.

Power
-----

The block has one supply net and one ground net, VDD and VSS, whose pins are
the block's M9 straps. The static drop inside the block is held to 2% per
rail at the workload's power, counted from those pins. Each SRAM macro is
counted at its typical Liberty power with 1.0 mW added for one access per
cycle, so the macros draw most of the block's power and the figure is an
estimate. The eighth whole sign-off run read a drop of 10.0 mV (1.43%) on
VDD, at a level macro of lane 1, and 10.0 mV (1.43%) on VSS, at a clock buffer
beside the pool macros, at 113.7 mW. The
chip's grid joins the M9 straps from above, and its own drop adds to the
block's.

Scan
----

============= ==========================================================
Ports         Use
============= ==========================================================
scan_en       shift enable, low in functional mode. It also opens every
              clock gate during shift
scan_in[15:0] chains 0 to 15, clocked by clk_core
scan_in[16]   chain 16, clocked by clk_fabric
scan_out      chain outputs, in the same order
============= ==========================================================

The shift constraints hold the SE pin of every scan flop at one and leave
``scan_en`` a timed input with 40% of the period outside. The port itself is
not held, because ``scan_en`` is also the test enable of every clock gate, and
OpenSTA passes no rising edge through a gate whose test enable is held at
one. Held on the port, it left 20,443 of the 36,475 register clock pins of
the routed sixteen-instrument block without a clock in shift, all behind its
209 gates. With the scan flops held, every register is clocked, and the
path from ``scan_en`` to each gate is timed against the clock. A chip that writes
its own shift constraints must hold the scan flops and not the port.

The reset synchronizers are not on a chain. Scan flops have no asynchronous
reset, so a pattern can set every state flop. ASAP7's scan flops give only
an inverted output, so a chain may invert what it shifts, and the chain
lengths and their inversions are read from the final netlist.

Memories
--------

The level arrays and the pool use 128x64 SRAM macros of the current memory
release, two-port for the level arrays and single-port for the pool. No
withdrawn 256x64 shape is in the netlist. No memory is cleared at reset,
and the block gives the same outputs whatever the macros hold at power-up.

Hand-off views
--------------

``make handoff`` collects the views of release 1.3, written from the
ECO's routed database, in ``build/eco1/handoff``, and those of the routed
release 1.2 block, written the same way, in ``build/handoff``. The layout,
netlist and parasitics are copied from the final stage of the flow, and the
abstract and the timing models are written from its database. Every view follows the final stage, and the abstract and
the models are also rebuilt when the functional constraints or the flow
settings change.

=================================== ===================================================
File                                Content
=================================== ===================================================
``lamegor_me.gds``                  layout, with the SRAM macros as empty cells
``lamegor_me.lef``                  abstract of the block
``lamegor_me.v``                    final netlist, without taps, fillers and decaps
``lamegor_me.spef``                 parasitics extracted from the final layout
``lamegor_me_func.sdc``             constraints of the functional mode
``lamegor_me_shift.sdc``            constraints of scan shift
``lamegor_me_ss.lib``               timing model at SS, 0.63 V, 100 C
``lamegor_me_tt.lib``               timing model at TT, 0.70 V, 25 C
``lamegor_me_ff.lib``               timing model at FF, 0.77 V, 0 C
``manifest.sha256``                 SHA-256 sums of the files above
=================================== ===================================================

ASAP7 has one set of extraction rules, so the one SPEF serves every corner.
The SRAM macros have no layout in the PDK, and the chip's GDS merge must
supply their cells.

Abstract
~~~~~~~~

The abstract gives the outline (187.164 um by 141.48 um, the same as the
GDS), the 779 signal pins on M4 and M5 at the edges listed under port
timing, and the supply pins. VDD and VSS each have nine straps on M9, 1.6 um
wide and running the full height of the core. Every M9 shape of the block is
part of one of these pins, so M9 carries no blockage. M1 to M8 are blocked
over the whole die. M8 is blocked too because the block's M8 straps are not
pins, and a chip wire on M8 over the block would short to them.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, in which only the cell
libraries of its corner are loaded, so that no arc of a model comes from
another corner. The SRAM macros have a typical view only, which stands in at
every corner. The session reads the final database and its parasitics, the
functional constraints and propagated clocks. The constraints are a copy of
the functional SDC without its ``set_driving_cell`` line, so that no input
driver is counted into the arcs. The chip times its own drivers.

A model holds:

* setup and hold checks of every timed input against ``clk_core`` or
  ``clk_fabric``,
* a late and an early clock-to-output table for every timed output. The
  early table stands in the timing group that has ``sdf_cond : "1'b1"``,
* the insertion delay of both clocks (``max_clock_tree_path`` and
  ``min_clock_tree_path``), their minimum period and pulse width.

The delay tables carry no derate, so the chip's own derates apply to them as
to any cell. The setup and hold checks already contain the block's 5%
derates (10% on the SRAM macros), because they are differences of delays
inside the block. Clock uncertainty is not in the models. The output tables
are indexed by the total load, which starts at the output pin's own
capacitance (the wire inside the block). The Liberty area is the area of the
cells (20,917.5 um2 in release 1.3, 20,916.4 um2 in 1.2), not the outline.

Special cases:

* The models cannot carry exceptions that end on inner cells. The release of
  ``rst_core_n`` and ``rst_fabric_n`` therefore shows as setup and hold
  checks of the reset synchronizers against their clock. The chip must
  constrain both resets as asynchronous inputs, as the block's own
  constraints do.
* Inputs that the logic never reads have no arcs. These are ``ahb_hburst``,
  ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_htrans[0]``, the zero and unused
  fields of the replay and strategy records, and ``scan_en``, which is held
  low in the functional mode.
* Outputs that are always zero at ``LANES = 5`` have no arcs. These are the
  zero fields of the fill records and the unused high bits of their
  instrument field.
* The models cover the functional mode only. For scan shift the chip uses
  the shift SDC (both clocks at 10 ns, scan ports at 40% of the period) and
  times the block flat from its netlist and SPEF, or takes the block's own
  sign-off, which times the shift mode at both corners.

The figures below were read from the views of the routed block of the
eighth whole sign-off run (``runs/handoff_views.rst``). Each model's table is
taken at zero slew on the port and, for outputs, at the pin's own
capacitance plus 5 fF, and compared with the timer's report of the same port
in the session that wrote the model. The model's delays are multiplied by the
derate (1.05 late, 0.95 early) for the comparison, and the setup and hold
figures leave out clock uncertainty. All times are in ps.

======================================= ========= ======== ========= ========
Figure                                  SS layout SS model FF layout FF model
======================================= ========= ======== ========= ========
``fill_tdata[0]``, late clock-to-output 490.89    491.23   270.76    271.01
``fill_tdata[0]``, early                426.23    425.88   235.49    235.32
``ahb_hrdata[0]``, late                 350.90    351.18   158.05    158.10
``ahb_hreadyout``, late                 313.37    313.63   144.95    145.07
``rpl_tdata[0]``, setup                 -33.85    -33.85   -45.10    -45.10
``rpl_tdata[0]``, hold                  121.34    121.34   92.35     92.35
``ord_tdata[127]``, setup               -43.83    -43.83   -43.83    -43.82
``ahb_hwdata[31]``, setup               99.01     99.00    41.66     41.66
======================================= ========= ======== ========= ========

Over 17 ports at each of the three corners, the clock-to-output tables agree
with the report within 0.74 ps and the setup and hold checks within 0.33 ps.
The early table of ``ord_tready`` at SS is 3.10 ps earlier than the report,
whose path is not the earliest one; the earliest arrival agrees with the
model within 0.07 ps (``runs/handoff_views.rst``).

================================ ===== ===== =====
Figure, from the models          SS    TT    FF
================================ ===== ===== =====
``clk_core`` minimum period      945.9 755.9 658.8
``clk_core`` insertion, longest  281.9 215.1 182.3
``clk_core`` insertion, shortest 185.2 136.8 109.7
``clk_fabric`` minimum period    570.5 379.1 276.0
================================ ===== ===== =====

The insertion delays are without derates, at zero slew on the clock pin.
The minimum period of ``clk_core`` rests on the SRAM macros' typical-only
Liberty and is an estimate. The views have not yet been used in a chip-level
run.
