Clock tree: clock gates and port registers
==========================================

On the routed database of the first whole sign-off run the port registers
lay 25.4 ps before to 31.4 ps after the mean register arrival at the slow
corner, 1.4 ps beyond the 30 ps target. The late ones were the strategy
input registers of dispatch (``u_dispatch.arrival_order``), which sit behind
the clock gate ``u_dispatch.u_order_gate``. The tree report of that run
showed the gated branch::

    clkbuf_leaf_2_u_dispatch__01389_ (16.1, 138.5)  loads 32  at 255.3 ps
    clkbuf_2_1__f_u_dispatch__01389_ (12.9, 137.2)  loads 4   at 229.2 ps
    clkbuf_0_u_dispatch__01389_      (81.5, 94.0)   loads 4   at 186.0 ps
    u_dispatch.u_order_gate.u_icg    (81.3, 94.2)   loads 2   at 159.1 ps
    clkbuf_leaf_4_clk_core           (20.7, 64.3)   loads 3   at 128.9 ps

The placer had put the gate in the middle of the die, where the logic of its
enable is, while its 115 registers stand in the north-west corner beside the
strategy pins. The clock ran 60 um east to the gate and 70 um back. A count
over the placed database found 30 gates more than 45 um from the middle of
their registers, the worst 87 um.

Two changes went into the tree stage. Each clock gate more than 10 um from
the middle of its registers is moved onto the register nearest that middle
before the tree is built, which keeps it in its registers' region (113 gates
moved). After the tree, each port register more than 15 ps from the mean is
moved to another leaf of its own gate's branch within 20 um, the one whose
arrival with about 1 ps a micron of wire comes nearest the mean (5 moved on
the final run).

The first run with the gates moved, before the leaf step existed, put every
port register within 28 ps at the tree stage, but one register,
``u_dispatch.arrival_order_valid``, reached +45.4 ps after routing, at the
far end of a leaf that spanned 32 um between lanes 0 and 1. The leaf step was
written for such registers. The next run, whose placement had also changed
with the port buffers (``signoff_whole``), needed no leaf move and ended at
+0.9 ps. On the final run the step moved five registers. So the step is a
guard, and its effect on the final figures was not measured apart from the
placement's.

================================ ============= ================ ============
Run                              Insertion,    Port registers   SRAM clock
                                 slow (ps)     from the mean,   pins, slow
                                               slow (ps)        (ps)
================================ ============= ================ ============
first whole sign-off run         196.4..275.0  -25.4..+31.4     145.1..266.3
gates moved                      210.8..285.1  -17.5..+45.4     188.5..283.8
gates and port registers moved   203.3..268.4  -11.7..+0.9      175.6..276.7
with the macro grid              206.1..277.0  -23.1..+11.7     174.4..252.4
port registers on all paths      206.4..279.2  -23.8..+10.4     176.5..251.6
slew repair after hold repair    204.9..277.2  -23.3..+12.7     175.9..254.1
clock buffers join lanes         203.6..274.2  -22.2..+15.3     174.5..250.5
================================ ============= ================ ============

The figures are the flow's tree report after routing, from extracted wires.
From the row "port registers on all paths" on, the port registers are every
register on a timed path of a replay, strategy or fill port (506), found in
the timing graph, where before they were those that a port reaches within
eight gates. The project's clock insertion check takes the same set, and on
the last run puts them within 23.9 ps of the mean at the slow corner.

The sign-off clock check takes every register on a timed path of any port,
the ends of the scan chains included (536), against its own bar of 5% of the
period on ASAP7. It passed all 16 items on every run from the macro grid on.
Its worst register was the end of scan chain 14
(``lane[1].u_lane.current[48]``), 36.2 ps from the mean on the second whole
run and 37.3 ps on the third, although the tree stage now also holds the
chain ends within 15 ps. The tree stage did not move that register; why was
not looked into. The specification's 30 ps concerns the stream ports, which
the scan ports are not.

The same check on the first whole run also failed clock-pin slew at the
typical corner: eight of 19,613 pins at 60.3 ps, over its 60 ps limit, with
the sinks held to 90 ps at the slow corner. They are now held to 84 ps. The
fourth whole run failed it again, at 67.5 ps, on a leaf buffer that
legalization had moved out of its lane; see ``signoff_whole``.
