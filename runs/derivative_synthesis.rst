Derivative: trial synthesis and the outline
===========================================

The sixteen-instrument derivative was first synthesized at the RTL of commit
f680af2 (``LANES = 8``, the bus-error decode in the bridge, the lane's chain
ports), with the synthesis script of commit 7a0fdc5 (the flat and lane
netlists with its form before that commit, which differed only in how LANES
is passed), at the slow corner with RVT and LVT cells and the top's
functional constraints.
Three netlists were made: the whole design flat, the lane module alone, and
the top with the lanes as black boxes without timing. The flat count decided
the partition, and the other two the planned size and the outline.

============================== ========== ========= ============ ========== ============
Netlist                        Instances  Registers Cell area    Macro area Worst slack
                                                    (um2)        (um2, Lib) (ps, ideal)
============================== ========== ========= ============ ========== ============
flat, ``LANES = 8``            158,403    36,579    20,578.3     5,778.9    -1,645.6
lane alone                     10,776     2,279     1,349.5      550.4      none
top, lanes as black boxes      67,959     18,347    9,306.8      1,375.9    -464.7
============================== ========== ========= ============ ========== ============

The flat count is past the 110,000 cells that the sign-off fits in one
level. Its worst path, from dispatch's route register to a lane's issue
register, is the synthesis estimate with wires by fan-out alone over eight
lanes, and the top's (-164 ps by the layout estimate, -464.7 ps by fan-out)
ran from a sequencer's record read index into the fill merge. The merge was
then changed so that the base is added on the way into the output register
(commit 6ea73e1), and at placement the merge group came out at +50.6 ps
(``runs/lamegor_me_l8.rst``).

Outline
-------

``scripts/outline.py`` sums the LEF outlines of the cells of the lane and
top netlists, each flop taken as its scan flop, eight lane copies and the
top, with an estimate of the tap cells, and sizes the core at 62% and 1.3 to
1::

    lane cells 10774 area 1515.6 um2 with 2279 scan flops, macros 561.8 um2
    top cells 67947 area 10644.0 um2 with 18343 scan flops, macros 1444.6 um2
    cells 22769.2 um2, macros 5938.9 um2, taps 245.6 um2 (8424)
    core 246.456 x 189.540 um, 46713.3 um2, ratio 1.300
    die 248.616 x 191.700 um, 47659.7 um2
    starting utilization 61.98%

The core of 246.456 x 189.540 um and the die of 248.616 x 191.700 um were
fixed then (``flow/top/settings.tcl``) and the top's floorplan was built in
them. The lane's own flow later synthesizes it under its own constraints,
whose event inputs arrive 250 ps into the cycle, and that netlist has 11,405
instances and 1,597.8 um2 of cells, 5.8% more than the trial's. ``make
top-outline`` on the flow's two netlists, at the RTL of commit 6ea73e1 and
the lane's constraints of commit 86f03f8, gives::

    lane cells 11403 area 1597.8 um2 with 2279 scan flops, macros 561.8 um2
    top cells 67049 area 10551.3 um2 with 18239 scan flops, macros 1444.6 um2
    cells 23333.7 um2, macros 5938.9 um2, taps 248.1 um2 (8508)
    core 248.400 x 191.700 um, 47618.3 um2, ratio 1.296
    in the fixed core 246.456 x 189.540 um: starting utilization 63.19%

The outline did not move. In it the flow's netlists start at 63.19% over
all levels.

Not run
-------

The three trial netlists were made by the synthesis script called by hand
with the flow's variables, not by a make target, and were not placed. The
lane's trial used the top's constraints, so its paths from the event inputs
had the whole cycle.
