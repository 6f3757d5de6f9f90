Hand-off views, read as the chip would read them
================================================

Release 1.2
-----------

``make handoff`` was run on the 1.2 database (the design and flow of commit
cc7c4e0, unchanged since 1e78a4a), and each view was read once
against the routed block in the same way as the views of release 1.1 below:
the abstract against the floorplan, the 1.1 abstract and the pin table, and
each corner's timing model against the block's per-port reports
(``build/handoff/work/CORNER.ports.txt``) for the 17 ports that
``flow/views_handoff.tcl`` lists, with the figures of the 1.1 tables. The
scripts that read the 1.1 views reproduced every figure of the 1.1 record
first. The views read were those of a layout run whose final DEF is byte
for byte that of the eleventh whole sign-off run (``signoff_whole``), and
whose views have the same sums as that run's, but for the GDS, whose 1,640
differing bytes of 182,457,310 start in the stream's date fields; the GDS
was not read further.

The netlist and the SPEF have the same SHA-256 sums as the final stage's own
files, and both SDCs equal the checkout's constraints and those of 1.1.

The abstract gives ``SIZE 187.164 BY 141.48`` and is the 1.1 abstract byte
for byte (``3736acc9f22e...``), so no pin moved. Every pin rectangle equals
the final DEF's, and the hand-off's own comparison with the pin table
(``build/handoff/pins.txt``) reads::

    table flow/pin_table.csv: 779 ports
    differences: 0
    pins: the abstract's pins stand where the table puts them

All times in ps, read as for 1.1 below:

======================================= ========= ======== ========= ======== =========
Figure                                  SS layout SS model FF layout FF model SS in 1.1
======================================= ========= ======== ========= ======== =========
``fill_tdata[0]``, late clock-to-output 490.67    491.26   265.32    265.75   490.89
``fill_tdata[0]``, early                409.54    409.20   226.96    226.78   426.23
``ord_tready``, early                   470.87    470.82   259.15    259.00   511.02
``ahb_hrdata[0]``, late                 321.36    321.74   147.58    147.70   350.90
``ahb_hreadyout``, late                 295.15    295.41   139.00    139.04   313.37
``rpl_tdata[0]``, setup                 -22.07    -22.07   -38.09    -38.09   -33.85
``rpl_tdata[0]``, hold                  107.67    107.68   81.99     81.98    121.34
``ord_tdata[127]``, setup               -11.69    -11.70   -31.54    -31.54   -43.83
``ord_tdata[127]``, hold                92.86     92.87    75.15     75.15    127.10
``ahb_hwdata[31]``, setup               82.49     82.48    33.54     33.54    99.01
``ahb_hwdata[31]``, hold                -25.96    -25.96   -4.07     -4.07    -25.71
======================================= ========= ======== ========= ======== =========

Over the 17 ports at SS, TT and FF the clock-to-output tables agree with the
reports within 0.61 ps (``rpl_tready`` late at SS) and the setup and hold
checks within 0.13 ps (``ahb_hsize[0]`` setup at SS). Every late table is
later than the report and every early table earlier, the closest by
0.001 ps (``fill_tvalid`` at FF), below the reports' resolution. The 1.1
exception of ``ord_tready`` does not return: its reported path now starts at
the register of the earliest arrival. The same 153 pins as in 1.1 have no
arcs, and the 1.1 and 1.2 models have the same pins and kinds of arc.

=========================================== ===== ===== ===== ======
Figure, from the models                     SS    TT    FF    SS 1.1
=========================================== ===== ===== ===== ======
``clk_core`` minimum period                 938.8 752.0 657.6 945.9
``clk_core`` insertion, longest (rise)      241.3 182.6 151.3 281.9
``clk_core`` insertion, shortest (rise)     145.5 110.1 90.0  185.2
``clk_fabric`` minimum period               707.5 483.8 359.2 570.5
=========================================== ===== ===== ===== ======

The insertion is about 40 ps shorter than in 1.1, as in the final stage's
tree report. The ``clk_fabric`` minimum period rose by 137 ps at SS: the
worst fabric register path now runs from ``u_bridge.state[0]`` to
``u_bridge.hrdata[28]`` through two repair buffers and keeps 2,149 ps of
slack on the 2,857 ps period. At TT and FF the ``clk_core`` minimum period
of the models lies 2.2 and 3.3 ps above the period less the worst register
slack that the timer found; that gap was not traced. Not read: shift mode,
the GDS's contents, and any chip-level run of the views.

Release 1.1
-----------

``make handoff`` was run on the routed block of the eighth whole sign-off
run, a clean checkout of commit c3fb5cf (``cancel_closure``,
``signoff_whole``), and each view of release 1.1 was read once against the
floorplan, the routed block's own timing reports and the measured clock
tree, in the same way as the views of release 1.0. The reports compared are
the per-port reports that the flow writes in the session of each timing
model (``build/handoff/work/CORNER.ports.txt``), with the functional
constraints less ``set_driving_cell``, extracted wires and propagated
clocks. The manifest's sums identify the views read. The views were read
while that run's sign-off went on; it ended SIGNOFF PASS
(``signoff_whole``).

The GDS, the netlist and the SPEF have the same SHA-256 sums as the final
stage's own files, and the database that the abstract and the models were
written from is the final stage's. These three views were not read further.
Both SDCs are the checkout's constraints and are unchanged from release 1.0.

Abstract
~~~~~~~~

The LEF gives ``SIZE 187.164 BY 141.48``, the die of the frozen outline, as
in release 1.0. Its SHA-256 sum (``3736acc9f22e...``) differs from that of
the 1.0 abstract (``8a3fe1bd143a...``), and the only lines that differ are
pin rectangles. Every pin keeps its name, direction, edge and layer, and the
supply pins and the obstruction are the same line for line. 669 of the 781
pins, however, stand at other places along their edges. The floorplan
places the signal pins anew on every run, inside the spans of the
specification (section Pins), and the 1.1 floorplan moved the lane and pool
macros. The chip must therefore take the 1.1 abstract, because the pin
positions of 1.0 no longer hold.

========== ===== ====== ===== ===== =================
Pins       Edge  Layer  Count Moved Span in 1.1 (um)
========== ===== ====== ===== ===== =================
rpl_*      west  M4     258   172   0.78 to 140.65
fill_*     east  M4     258   258   21.32 to 70.96
ord_*      north M5     130   123   0.78 to 93.52
ahb_*      south M5     94    89    0.78 to 78.54
scan_*     south M5     35    23    78.64 to 115.98
clk_*      south M5     2     2     86.41 to 89.00
rst_*      south M5     2     2     83.92 to 84.68
VDD, VSS   top   M9     2     none  1.07 to 140.41 (y)
========== ===== ====== ===== ===== =================

Spans are pin centres, measured from the die's south-west corner. VDD and
VSS have nine straps each, 1.6 um wide, running the full core height. The
largest moves are 105.9 um on the west edge and 89.9 um on the north edge.
Of the AHB-Lite pins, 85 stood at x = 4.43 to 15.18 um in 1.0 and now stand
at 70.48 to 78.54 um, while ``ahb_hprot[3:1]`` and ``ahb_htrans[0]``, which
no logic reads, went the other way, from about 77.7 um to about 1.4 um.
``clk_core`` moved from x = 87.37 um to 86.41 um and ``clk_fabric`` from
78.64 um to 89.00 um. The specification (section Pins) still places
``clk_core`` at 85.26 um and ``clk_fabric`` beside it at 85.36 um, which
matches neither release.

The obstruction covers M1 to M8 over the whole die. No M9 shape lies outside
the supply pins: the abstract session checks this and ended without an
error, and a count on the final DEF found 18 M9 straps and 126 M8 to M9 vias,
all inside the 18 pin rectangles.

Timing models
~~~~~~~~~~~~~

Each model's table was read at zero slew on the input or clock pin and, for
outputs, at the output pin's own capacitance plus the 5 fF that the
constraints put on every output. The report's delays carry the 5% derate
(late 1.05, early 0.95), so the model's clock-to-output is multiplied by it.
The setup and hold checks of the model already contain it. Setup and hold
leave out clock uncertainty. All times in ps.

======================================= ========= ======== ========= ========
Figure                                  SS layout SS model FF layout FF model
======================================= ========= ======== ========= ========
``fill_tdata[0]``, late clock-to-output 490.89    491.23   270.76    271.01
``fill_tdata[0]``, early                426.23    425.88   235.49    235.32
``ord_tready``, early                   511.02    507.92   274.78    274.70
``ahb_hrdata[0]``, late                 350.90    351.18   158.05    158.10
``ahb_hreadyout``, late                 313.37    313.63   144.95    145.07
``rpl_tdata[0]``, setup                 -33.85    -33.85   -45.10    -45.10
``rpl_tdata[0]``, hold                  121.34    121.34   92.35     92.35
``ord_tdata[127]``, setup               -43.83    -43.83   -43.83    -43.82
``ord_tdata[127]``, hold                127.10    127.10   86.47     86.47
``ahb_hwdata[31]``, setup               99.01     99.00    41.66     41.66
``ahb_hwdata[31]``, hold                -25.71    -25.71   -5.99     -5.99
======================================= ========= ======== ========= ========

Over the 17 ports of the list at SS, TT and FF, the clock-to-output tables
agree with the block's reports within 0.74 ps (``ord_tready`` late at TT),
with one exception below, and the setup and hold checks within 0.33 ps
(``ahb_hsize[0]`` setup at SS). Every late table is later than the report
and every early table earlier. The setup and hold checks differ by 0.01 ps
or less, except the setup of ``ahb_hsel`` and ``ahb_hsize[0]``, where the
model is the larger by 0.16 to 0.33 ps. The same scripts, run on the 1.0
views, reproduce the figures recorded for 1.0 (within 0.8 ps and 0.7 ps).
``ahb_hreadyout`` has clock-to-output arcs only, from the bridge's ready
register on ``clk_fabric``, and no arc from ``rst_fabric_n``. The same 153
pins as in 1.0 have no arcs, at every corner.

The early table of ``ord_tready`` at SS is 3.10 ps earlier than the ports
report. The report gives the hold path of least slack, and the output
budget counts from a reference pin
(``u_shadow.sequencers[0].u_sequencer.table_tail[56]$_DFFE_PP_/CLK``)
whose pessimism removal differs from one launching register to another. The
earliest arrival is therefore not on the path that the report shows. A
session of the timer on the same database, parasitics and model constraints
at SS gave the earliest arrival at the port and the two least-slack paths::

    (clk_core ^) r 516.87:605.34 f 507.99:589.63

    Endpoint                               Delay   Delay   Slack
    ord_tready (output)                   254.74  511.02  256.28 (MET)
    ord_tready (output)                   230.28  507.99  277.70 (MET)

The reported path starts at ``u_core_reset_sync.synchronized_reset_n``,
with 7.89 ps of pessimism removed. The earliest one starts at
``u_dispatch.ord_ready``, with 32.35 ps removed. The model's 507.92 ps agrees
with the earliest arrival within 0.07 ps, so the model is right and the
comparison with the ports report fails for this port only. Sessions of the
same kind at each corner, on the eight outputs of the list, found the
report's figures equal to the earliest and latest arrivals at every other
port. These sessions were not part of the 1.0 reading.

``ahb_hrdata[0]`` is 81.6 ps later at SS than in 1.0 (269.27 ps), because
its inverter and its output buffer now drive 3.41 fF and 7.08 fF against
0.87 fF and 5.17 fF. Its path keeps 1118.4 ps of slack in the functional
constraints.

=========================================== ===== ===== ===== =========
Figure, from the models                     SS    TT    FF    SS in 1.0
=========================================== ===== ===== ===== =========
``clk_core`` minimum period                 945.9 755.9 658.8 944.3
``clk_core`` insertion, longest (rise)      281.9 215.1 182.3 309.8
``clk_core`` insertion, shortest (rise)     185.2 136.8 109.7 192.1
``clk_fabric`` minimum period               570.5 379.1 276.0 698.2
=========================================== ===== ===== ===== =========

The final stage's report of the tree, in ``finish.log``, puts the register
clock pins of ``clk_core`` at 237.3 to 296.4 ps at the slow corner (mean
257.1 ps), each taken midway between its early and late arrival, with the
BUFx4 input driver on the clock pin. Its latency report, with the 5% late
derate, puts the latest register clock pin at 320.7 ps (rise), at
``u_shadow.sequencers[0].u_sequencer.current[86]``, against 352.6 ps in 1.0.
The model's 281.9 ps is taken at zero slew on the clock pin, without the
driver and without the derate. The shares of the two were not measured on
their own. The sign-off clock check and the project's insertion check judge
the tree itself.

The Liberty area is 20,456.0 um2, the area of the cells.

Estimates
~~~~~~~~~

Every arc through an SRAM macro rests on the macros' typical-only Liberty,
which stands in at SS and FF: the level read into the lanes, the pool read
into the sequencers, and the clock insertion to the macro clock pins. None
of the paths in the ports reports passes through a macro, but the minimum
period of ``clk_core`` covers the macro paths too.

Shift mode
~~~~~~~~~~

The models cover the functional mode only. Scan shift is given by its SDC
(``lamegor_me_shift.sdc``, both clocks at 10 ns, scan ports at 40% of the
period). The chip times shift through the block flat, with the block's
netlist and SPEF, or from the block's own sign-off, which times the shift
mode at both corners.

Not read
~~~~~~~~

The GDS, the netlist and the SPEF were compared by their sums only. The TT
figures were compared but are not shown in the first table. The views have
not been used in a chip-level run, and the chip's own reading of the moved
pins has not been checked.
