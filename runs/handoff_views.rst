Hand-off views, read as the chip would read them
================================================

Release 1.3
-----------

Release 1.3 is the routed 1.2 block with ECO 1, in which the AHB-Lite bridge
decodes the address phase on ``clk_fabric`` and answers a transfer to a word
address that holds no register, or a write to a read-only register, with
ERROR (interface description, Registers). The views read are those of
``build/eco1/handoff``, which ``make eco-handoff`` writes from the ECO's
routed block (``build/eco1/flow/final``), and whose input stamp names that
block's database and SPEF. They were read against that block in the same
way as the 1.2 views below, and the views of the rebuilt 1.2 database
(``build/handoff``, from ``build/flow/final``) were read again beside them
with the same scripts. Neither ``make handoff`` nor
the model writer was run again, and the rebuilt 1.2 DEF was not compared
here with that of the release.

Each timer session loaded one corner alone, as ``flow/views_handoff.tcl``
loads it: the corner's cell libraries, the typical SRAM views, the final
database and its SPEF, the model constraints of the view stage
(``work/lamegor_me_func_model.sdc``) and propagated clocks. The sessions
reported every ``ahb_*`` port late and early, where the view stage reports
17 ports. On the five ``ahb_*`` ports of that list they give the view
stage's own figures (``work/CORNER.ports.txt``) within 0.01 ps at every
corner. The same scripts, run on the 1.2 views, give the figures of the 1.2
record below within 0.01 ps. The scripts and their reports were kept
outside the checkout.

Files read:

* the block implementation specification, and in the checkout
  ``runs/handoff_views.rst``, ``doc/integration.rst``, ``doc/interface.rst``
  (Registers), ``flow/views_handoff.tcl``, ``flow/settings.tcl``,
  ``Makefile.handoff``, ``Makefile.eco``, ``flow/pin_table.csv``,
  ``constraints/lamegor_me_{func,shift}.sdc``, the port budget procedures
  that the functional constraints source, and the changes to ``rtl/``,
  ``tools/``, ``flow/``, ``constraints/`` and ``Makefile.flow`` from
  c3fb5cf to cc7c4e0
* of 1.3, ``build/eco1/handoff`` (``lamegor_me.lef``, the three models,
  both SDCs, ``manifest.sha256``, ``pins.txt``, and in ``work`` the three
  ``CORNER.ports.txt``, the session logs, the input stamp and the model
  constraints), and in ``build/eco1/flow/final`` the database, the SPEF, the
  netlist, the pins of the DEF, ``summary.txt`` and ``latency.txt``
* of 1.2, the same files of ``build/handoff`` and ``build/flow/final``, and
  the synthesized netlist ``build/flow/synth/lamegor_me.v``
* of 1.1, the SS model, the abstract's sum and the database and SPEF of a
  1.1 rebuild kept outside the checkout, whose SS model gives the 1.1
  figures below exactly (945.9, 570.5 and 281.9 ps, 20,456.0 um2)

The netlist, the SPEF and the GDS have the same SHA-256 sums as the ECO's
final stage files, and both SDCs equal the checkout's constraints and those
of 1.2. The 1.3 netlist has the 19 instances of the ECO (``eco1_*``) that
the 1.2 netlist lacks, and lacks five gates of the bridge (``_12670_``,
``_12672_``, ``_12676_``, ``_12677_`` and ``_12706_``). No other instance
changed its cell. The ECO's routing changed the total capacitance of 831
nets of the SPEF, 75 of them by more than 0.1 fF. These include the
output nets of the AHB-Lite input buffers, the input buffer output of
``scan_in[3]`` (0.4 fF more) and 15 ``clk_core`` clock nets, each by 0.1 fF
or less. The registers that the port budgets take as reference pins differ
from those of 1.2 at every corner, and the latency of the ``clk_core``
input reference differs by up to 1.9 ps (at SS). This moves the block's
port slacks but no model arc, because the models count from the clock pins.
The GDS was not read further.

Abstract
~~~~~~~~

The abstract is the 1.2 abstract byte for byte (``3736acc9f22e...``, as in
1.1), with ``SIZE 187.164 BY 141.48``. Its 781 pins were also compared with
the 1.2 abstract name by name, and every one has the same direction, use,
layer and rectangles. Each of the 779 signal pins stands where
``flow/pin_table.csv`` puts it, on the table's layer and edge, and where the
ECO's final DEF places it. The hand-off's own comparison
(``build/eco1/handoff/pins.txt``) reads::

    table flow/pin_table.csv: 779 ports
    differences: 0
    pins: the abstract's pins stand where the table puts them

A chip built on the 1.1 or 1.2 abstract therefore takes 1.3 without moving a
wire at the block's edge.

Timing models
~~~~~~~~~~~~~

The models were read as for 1.2. The first 38 rows hold the 18 decoded
inputs, whose paths the ECO changed, and ``ahb_haddr[2]``, which reaches no
ECO cell because every register range at ``LANES = 5`` starts
at a multiple of 8 bytes and is a multiple of 8 bytes long, so bit 2 never
decides whether a word holds a register. Its paths still end at
``u_bridge.phase_address[2]``. All times in ps:

========================= ========= ========= ========= ========= =========
Figure                    SS layout SS model  FF layout FF model  SS in 1.2
========================= ========= ========= ========= ========= =========
``ahb_haddr[0]``, setup   551.51    551.52    238.19    238.20    190.39
``ahb_haddr[0]``, hold    -163.65   -163.65   -66.48    -66.48    -60.59
``ahb_haddr[1]``, setup   469.53    469.53    200.92    200.92    169.14
``ahb_haddr[1]``, hold    -113.04   -113.04   -45.94    -45.94    -47.11
``ahb_haddr[2]``, setup   58.88     58.88     22.62     22.63     58.41
``ahb_haddr[2]``, hold    -4.76     -4.76     5.03      5.03      -4.45
``ahb_haddr[3]``, setup   624.65    624.74    267.24    267.30    54.71
``ahb_haddr[3]``, hold    -33.32    -33.31    -7.95     -7.95     -2.17
``ahb_haddr[4]``, setup   644.83    644.86    277.98    278.00    55.72
``ahb_haddr[4]``, hold    -43.19    -43.19    -12.76    -12.76    -2.40
``ahb_haddr[5]``, setup   609.31    609.40    262.88    262.94    73.19
``ahb_haddr[5]``, hold    -49.55    -49.55    -16.55    -16.55    -16.13
``ahb_haddr[6]``, setup   622.26    622.34    266.18    266.24    54.87
``ahb_haddr[6]``, hold    -18.24    -18.24    -1.20     -1.20     -1.78
``ahb_haddr[7]``, setup   481.20    481.42    212.43    212.61    81.16
``ahb_haddr[7]``, hold    -37.80    -37.79    -11.08    -11.08    -22.22
``ahb_haddr[8]``, setup   542.20    542.23    233.44    233.46    60.69
``ahb_haddr[8]``, hold    -43.32    -43.32    -13.09    -13.09    -6.45
``ahb_haddr[9]``, setup   665.71    665.71    288.02    288.02    88.66
``ahb_haddr[9]``, hold    -49.70    -49.70    -16.76    -16.76    -27.56
``ahb_haddr[10]``, setup  638.17    638.20    273.81    273.83    60.54
``ahb_haddr[10]``, hold   -33.56    -33.56    -8.39     -8.39     -5.93
``ahb_haddr[11]``, setup  617.08    617.17    263.19    263.25    68.59
``ahb_haddr[11]``, hold   -19.67    -19.67    -2.57     -2.57     -12.85
``ahb_hwrite``, setup     437.35    437.35    188.60    188.61    72.14
``ahb_hwrite``, hold      -32.47    -32.47    -8.36     -8.36     -15.40
``ahb_hsize[0]``, setup   473.21    473.22    202.44    202.45    171.97
``ahb_hsize[0]``, hold    -115.30   -115.30   -47.01    -47.01    -47.60
``ahb_hsize[1]``, setup   488.70    488.70    211.71    211.71    188.84
``ahb_hsize[1]``, hold    -146.25   -146.25   -58.25    -58.24    -68.80
``ahb_hsize[2]``, setup   469.12    469.12    200.57    200.58    174.47
``ahb_hsize[2]``, hold    -109.81   -109.81   -44.71    -44.71    -49.18
``ahb_htrans[1]``, setup  435.09    435.12    190.02    190.05    129.25
``ahb_htrans[1]``, hold   -48.59    -48.59    -15.02    -15.02    -37.31
``ahb_hsel``, setup       435.03    435.06    189.99    190.02    125.40
``ahb_hsel``, hold        -48.51    -48.51    -14.84    -14.84    -35.87
``ahb_hready``, setup     437.63    437.63    191.30    191.31    127.28
``ahb_hready``, hold      -49.73    -49.73    -15.43    -15.43    -36.84
``ahb_hwdata[31]``, setup 82.38     82.38     33.48     33.49     82.48
``ahb_hwdata[31]``, hold  -25.81    -25.81    -3.97     -3.97     -25.96
``ahb_hrdata[0]``, late   320.13    320.51    147.13    147.25    321.36
``ahb_hrdata[0]``, early  251.72    251.58    125.55    125.54    252.68
``ahb_hreadyout``, late   291.13    291.39    137.35    137.40    295.15
``ahb_hreadyout``, early  230.22    230.10    115.33    115.31    231.42
``ahb_hresp``, late       307.22    307.48    144.19    144.24    307.31
``ahb_hresp``, early      239.05    238.93    121.34    121.31    241.66
========================= ========= ========= ========= ========= =========

Over the 510 arcs of the 85 ``ahb_*`` ports that have arcs, at SS, TT and
FF, the clock-to-output tables agree with the reports within 0.39 ps
(``ahb_hrdata[0]`` late at SS) and the setup and hold checks within 0.22 ps
(``ahb_haddr[7]`` setup at TT). The largest setup differences are those of
the decoded inputs, while every hold check agrees within 0.01 ps. Over the
17 ports of the view stage's list the figures agree within 0.61 ps
(``rpl_tready`` late at SS) and 0.03 ps, against 0.61 and 0.13 ps in 1.2.

Eight late tables of ``ahb_hrdata`` bits at TT and FF are earlier than the
report, by at most 0.06 ps (``ahb_hrdata[9]`` at FF), and the early table of
``ahb_hrdata[12]`` at TT is 0.003 ps later. At each of these ports the
arrival that the timer gives for the port equals the report's, so the report
shows the latest or earliest path. The 1.2 views have eleven such late
tables among the same ports, by at most 0.02 ps. The 1.2 record's finding
that every late table is later than the report holds for its 17 ports only.
The cause was not traced.

The ECO changed the 1.2 models as follows, model 1.3 less model 1.2:

================================================ ================ ================ ================
Arcs                                             SS               TT               FF
================================================ ================ ================ ================
setup of the 18 decoded inputs                   +294.5 to +589.1 +186.1 to +377.2 +124.7 to +256.8
hold of the 18 decoded inputs                    -103.1 to -6.8   -66.8 to -4.8    -43.2 to -3.2
``ahb_haddr[2]``, setup and hold                 +0.5, -0.3       +0.3, -0.2       +0.2, -0.1
``ahb_hwdata``, setup and hold                   -3.7 to +3.8     -2.4 to +2.5     -1.5 to +1.6
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` -5.7 to +3.6     -3.6 to +2.2     -2.1 to +1.3
``scan_in[3]``, setup and hold                   +7.3, -5.6       +4.5, -3.8       +3.1, -2.6
every other arc                                  within 2.9       within 1.8       within 1.2
================================================ ================ ================ ================

The decoded inputs are ``ahb_haddr[11:3]``, ``ahb_haddr[1:0]``,
``ahb_hsize[2:0]``, ``ahb_hwrite``, ``ahb_htrans[1]``, ``ahb_hsel`` and
``ahb_hready``. Their setup paths now end at ``u_bridge.state[0]`` through
the ECO's cells, and the hold paths of the address and size bits at
``u_bridge.error_register`` or the address phase registers. The largest
setup is 665.7 ps (``ahb_haddr[9]`` at SS) against 190.4 ps in 1.2
(``ahb_haddr[0]``), and the port keeps 714.6 ps of setup slack in the
block's own constraints. Every other change comes from wires that the ECO's
routing moved. The ``clk_core`` stream ports changed by 0.3 ps or less, and
only the scan ports by more (``scan_in[3]`` and ``scan_in[10]``). The models
keep the pins and kinds of arc of 1.2, and the same 153 pins have no arcs.
The Liberty area is 20,917.5 um2 against 20,916.4 um2 in 1.2. The
integration notes still give the 1.1 figure of 20,456 um2.

Minimum periods
~~~~~~~~~~~~~~~

=========================================== ===== ===== ===== ======
Figure, from the models                     SS    TT    FF    SS 1.2
=========================================== ===== ===== ===== ======
``clk_core`` minimum period                 938.8 751.9 657.6 938.8
``clk_core`` insertion, longest (rise)      241.3 182.6 151.3 241.3
``clk_core`` insertion, shortest (rise)     145.5 110.1 90.0  145.5
``clk_fabric`` minimum period               800.1 532.1 382.0 707.5
``clk_fabric`` insertion, longest (rise)    45.3  34.1  28.0  45.2
``clk_fabric`` insertion, shortest (rise)   40.4  30.4  24.8  40.4
=========================================== ===== ===== ===== ======

The ``clk_core`` figures equal those of 1.2 within 0.01 ps. The TT minimum
period is 751.949 ps, which the 1.2 table gives as 752.0. Each minimum
period is the clock's period less the least slack of its register paths,
without the paths from input ports and to output ports, as the timer's own
minimum period report gives it in the same session. It therefore contains
the 30 ps setup uncertainty and the pessimism removed on that path, although
the models leave uncertainty out elsewhere. The models' figures lie within
0.02 ps of the period less that slack (0.09 ps at TT and FF in 1.2). No
pulse width or period check of a cell or macro comes near. The SRAM macros
require a period of 157 ps, and the worst pulse width check, at a clock gate
in its low phase, requires 116.4 ps of 468.8 ps at SS.

======================== ========================================================= ======= =======
Clock and corner         Register path or check that sets the figure               Slack   Figure
======================== ========================================================= ======= =======
``clk_core``, SS         pool bank 0 read data to ``u_shadow.sequencers[4]``       13.19   938.81
                         ``.u_sequencer.left[13]``, a flop
``clk_core``, TT         pool bank 2 read data to the enable of                    200.05  751.95
                         ``u_shadow.sequencers[0].u_sequencer.u_entry_gate``,
                         a clock gating check
``clk_core``, FF         the same gating check                                     294.40  657.60
``clk_fabric``, SS       ``u_bridge.state[0]`` to ``u_bridge.state[0]``            2056.91 800.09
``clk_fabric``, TT       the same path                                             2324.89 532.11
``clk_fabric``, FF       the same path                                             2475.04 381.96
======================== ========================================================= ======= =======

At TT and FF the ``clk_core`` figure is set by the clock gating check at the
enable of the entry gate of sequencer 0, which is reached from the read data
of pool bank 2. The gate's own setup time counts as a library setup check
at its enable pin, so the check stands in the ``clk_core`` path group, and
at TT the worst slack of the whole session is this check (200.051 ps). The
worst flop data pin has 1.96 ps more slack at TT (202.007 ps, the path of
the SS figure) and 2.29 ps more at FF (296.686 ps, to
``u_shadow.sequencers[0].u_sequencer.write_entry[31]``). A worst slack
taken over flops alone leaves out the gating check, and the gating check is
what the model counts beyond it. The 1.2 record's gaps of 2.2 and
3.3 ps were not reproduced, although 1.2 and 1.3 have these paths and slacks
within 0.001 ps. At SS the gating check keeps 32.2 ps and the flop path
sets the figure. Both paths start at a pool macro, so the ``clk_core``
figures rest on its typical-only Liberty and are estimates. Lines from the
TT session::

    Endpoint: u_shadow.sequencers[0].u_sequencer.u_entry_gate.u_icg
              (rising clock gating-check end-point clocked by clk_core)
                      10.382    1.217  761.441 v u_shadow.sequencers[0].u_sequencer.u_entry_gate.u_icg/ENA (ICGx6p67DC_ASAP7_75t_L)
                              -30.000 1005.792   clock uncertainty
                                2.193 1007.986   clock reconvergence pessimism
                              -46.494  961.492   library setup time
                                       200.051   slack (MET)
    clk_core period_min = 751.95 fmax = 1329.88

The ``clk_fabric`` figure rose by 92.6, 48.3 and 22.7 ps at SS, TT and FF.
In 1.3 it is set at every corner by the state register feeding itself,
through the 1.2 gate ``_12668_`` and six ECO cells. The data path takes
709.3 ps at SS, against 319.6 ps through four gates in 1.2. ``_12668_`` now
drives six pins with a slew of 192.7 ps, where it drove two. The ECO also
hung ``eco1_12582`` on ``_08441_`` in the read data select, which cost the
1.2 path 35.8 ps of its slack. Lines from the SS session::

         4    2.067   48.380   94.389  141.259 ^ u_bridge.state[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         6    6.420  192.660  109.996  251.254 v _12668_/Y (NAND2xp33_ASAP7_75t_R)
         1    2.442   44.639  103.819  355.074 v eco1_12570/Y (OR4x1_ASAP7_75t_R)
         1    1.944  176.343   96.876  451.950 ^ eco1_12572/Y (NOR5xp2_ASAP7_75t_R)
         3    1.659   96.097   77.965  529.915 v eco1_12575/Y (NAND4xp25_ASAP7_75t_R)
         1    0.633   53.413   47.674  577.589 ^ eco1_12576/Y (INVxp33_ASAP7_75t_R)
         1    3.136  156.513   69.762  647.351 v eco1_12582/Y (OAI221xp5_ASAP7_75t_R)
         1    2.538  149.111  108.298  755.649 ^ eco1_12583/Y (O2A1O1Ixp33_ASAP7_75t_R)
                     149.117    0.561  756.210 ^ u_bridge.state[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                      2056.908   slack (MET)
    clk_fabric period_min = 800.09 fmax = 1249.86

The rise of 137 ps in 1.2 came from the read data select. The three paths
that set the figure in one release or another have these slacks at SS, in
ps:

=============================================================== ======= ======= =======
Path                                                            1.1     1.2     1.3
=============================================================== ======= ======= =======
``u_fabric_reset_sync.synchronized_reset_n`` to ``state[0]``    2286.53 2477.50 2157.92
``u_bridge.state[0]`` to ``u_bridge.hrdata[28]``                2362.06 2149.48 2113.69
``u_bridge.state[0]`` to ``u_bridge.state[0]``                  2297.57 2470.52 2056.91
=============================================================== ======= ======= =======

In 1.1 the released reset reached ``state[0]`` through seven gates
(489.8 ps). In 1.2 the path from ``state[0]`` to the read data registers
took over, because its data path grew from 415.9 to 627.8 ps. The 1.1
netlist decodes the select with an OR4x1 and two INVx1 and one repair buffer
(BUFx3, 28 loads). The 1.2 netlist uses four gates of the smallest size and
one more inverter, with two repair buffers (BUFx3 with 34 loads and BUFx2 with
26). The bridge RTL and the synthesis script are the same in both releases,
so the change lies in how synthesis mapped the unchanged bridge, and the
state cone shrank at the same time. Synthesis was not run again to show
why. Every one of these paths keeps more than 2 ns of slack on the 2,857 ps
period.

Not read
~~~~~~~~

The GDS, the netlist and the SPEF were compared by their sums, and the
netlist and SPEF by their instances and net capacitances, but were not read
further. Shift mode was not read. No model was written again, and the views
have not been used in a chip-level run. The cause of the nine tables on the
wrong side of the report by 0.06 ps or less was not traced.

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
