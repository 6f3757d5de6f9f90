Hand-off views, read as the chip would read them
================================================

``make handoff`` was run on the routed block of the seventh whole sign-off
run, a clean checkout of commit 2bf3a5e (``clock_leaf_slew``,
``signoff_whole``), and each view was read once against the
floorplan, the routed block's own timing reports and the measured clock
tree. The reports compared are the per-port reports that the flow writes in
the session of each timing model (``build/handoff/work/CORNER.ports.txt``),
with the functional constraints less ``set_driving_cell``, extracted wires
and propagated clocks. The manifest's sums identify the views read.

Abstract
--------

The LEF gives ``SIZE 187.164 BY 141.48``, the die of the frozen outline,
and its SHA-256 sum equals that of the sixth run's abstract. Its
781 pins lie as the floorplan puts them:

========== ===== ====== =====
Pins       Edge  Layer  Count
========== ===== ====== =====
rpl_*      west  M4     258
fill_*     east  M4     258
ord_*      north M5     130
ahb_*      south M5     94
scan_*     south M5     35
clk_*      south M5     2
rst_*      south M5     2
VDD, VSS   top   M9     9 straps each, 1.6 um wide, full core height
========== ===== ====== =====

The obstruction covers M1 to M8 over the whole die, and no M9 shape lies
outside the supply pins.

Timing models
-------------

Each model's table was read at zero slew on the input or clock pin and, for
outputs, at the output pin's own capacitance plus the 5 fF that the
constraints put on every output. The report's delays carry the 5% derate
(late 1.05, early 0.95), so the model's clock-to-output is multiplied by it;
the setup and hold checks of the model already contain it. Setup and hold
leave out clock uncertainty. All times in ps.

======================================= ========= ======== ========= ========
Figure                                  SS layout SS model FF layout FF model
======================================= ========= ======== ========= ========
``fill_tdata[0]``, late clock-to-output 527.42    528.00   268.38    268.77
``fill_tdata[0]``, early                437.58    437.36   229.70    229.65
``ahb_hrdata[0]``, late                 269.27    269.38   130.73    130.84
``ahb_hreadyout``, late                 290.20    290.57   139.47    139.57
``rpl_tdata[0]``, setup                 -58.64    -58.64   -59.82    -59.82
``rpl_tdata[0]``, hold                  144.21    144.20   108.97    108.98
``ord_tdata[127]``, setup               -59.09    -59.09   -56.88    -56.88
``ord_tdata[127]``, hold                148.28    148.28   108.36    108.36
``ahb_hwdata[31]``, setup               69.58     69.58    25.45     25.45
``ahb_hwdata[31]``, hold                -0.12     -0.13    11.15     11.15
======================================= ========= ======== ========= ========

Over the 17 ports of the list at SS, TT and FF, the clock-to-output tables
agree with the block's reports within 0.8 ps and the setup and hold checks
within 0.7 ps (``ahb_hsel`` setup at SS, where the model is the more
pessimistic). The views of the sixth run's block, read the same way before
the timing repair stage changed, agreed as closely. ``ahb_hreadyout`` has
clock-to-output arcs only, from the bridge's response register, and no arc
from ``rst_fabric_n``.

======================================= ===== ===== =====
Figure, from the models                 SS    TT    FF
======================================= ===== ===== =====
``clk_core`` minimum period             944.3 744.1 650.8
``clk_core`` insertion, longest (rise)  309.8 245.6 209.5
``clk_core`` insertion, shortest (rise) 192.1 144.9 118.3
``clk_fabric`` minimum period           698.2 483.0 359.7
======================================= ===== ===== =====

The final stage's own report of the tree, with the BUFx4 input driver on
``clk_core`` and the 5% late derate, puts the latest register clock pin at
352.6 ps (rise) at the slow corner. The model's 309.8 ps is taken at zero
slew on the clock pin, without the driver and without the derate; the
shares of the two were not measured on their own. The sign-off clock check
and the project's insertion check judge the tree itself.

Estimates
---------

Every arc through an SRAM macro rests on the macros' typical-only Liberty,
which stands in at SS and FF: the level read into the lanes, the pool read
into the sequencers, and the clock insertion to the macro clock pins. None
of the ports in the tables above has such an arc, but the minimum period of
``clk_core`` does.

Shift mode
----------

The models cover the functional mode only. Scan shift is given by its SDC
(``lamegor_me_shift.sdc``, both clocks at 10 ns, scan ports at 40% of the
period). The chip times shift through the block flat, with the block's
netlist and SPEF, or from the block's own sign-off, which times the shift
mode at both corners.
