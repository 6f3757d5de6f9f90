Sign-off: the first runs on the routed block
============================================

No whole sign-off run has finished, so the block has no verdict yet. Two runs
of the sign-off command were made on routed 5-lane databases, both with the
configuration's files (the synthesized netlist, and the final DEF and GDS of
the flow).

Clocks alone
------------

The first routed database was judged by the clock check alone, which took 18
minutes::

    FAIL  clocks       14 of 16 items passed, 1096 s
            fail slew/func/TT: 70.4 ps (at most 60), lane[4].u_lane.chain_word[34]$_DFF_P_/CLK; 97 of 19613 pins over
            fail slew/shift/TT: 70.4 ps (at most 60), lane[4].u_lane.chain_word[34]$_DFF_P_/CLK; 97 of 19613 pins over

The port registers and the built tree passed. The slew limit at the typical
corner is 60 ps on ASAP7. The pins over it were the SRAM clock pins, each
driven by a small buffer over a long wire, and the registers of the largest
leaves, which drove 64 pins. The macro buffers are now BUFx12f cells standing
at the macro, and a leaf drives 32 registers at most (``cts_macro_clocks``).
A session of the flow's own at the typical corner, on extracted wires, then
found no clock pin over 60 ps:

=============================== ============= ===================
Tree                            Worst slew at Clock pins over
                                TT (ps)       60 ps
=============================== ============= ===================
first routed database           70.4          97 (sign-off)
macro buffers moved, 64 a leaf  61.9          30 (own)
32 registers a leaf             58.8          0 (own)
=============================== ============= ===================

The check was not run again by the sign-off command on the last database.

The whole run
-------------

A whole run was started on the database before the last one and stopped
after four minutes, because a landing test began placing the design beside
it, which the machine can't hold together with a whole run. What it had
printed by then::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 50 s
            note: the design has 74882 of the 154000 cells planned
    PASS  design       14 of 14 items passed, 54 s
    PASS  placement    4 of 4 items passed, 55 s
    FAIL  structure    5 of 7 items passed, 65 s
            fail constant_output: 44 constant outputs not listed under [[allow]] what = "constant_output": fill_tdata[12], fill_tdata[135], fill_tdata[13], fill_tdata[140], fill_tdata[141] and 39 more
            fail unread_input: 100 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ord_tdata[25], ord_tdata[26], ord_tdata[27], ord_tdata[28] and 95 more
    PASS  grid         7 of 7 items passed, 80 s
    N/A   antenna      the kit has no antenna rules

The structure failures come from the record formats, whose zero and unused
fields are tied off or not read, and would be cleared by listing those ports
under ``[[allow]]`` with that reason. Slack, electrical, routing, DRC, LVS,
power, IR drop, equivalence and the simulations were not reached.

What the flow measured on the last database
-------------------------------------------

With both corners loaded and extracted wires, the last database meets setup
by 35.5 ps and hold by 12.6 ps. The router leaves two M4 spacing markers
between the stacked pool macros (``route_pin_access``). Register
insertion delay is 196 to 275 ps at the slow corner, the SRAM clock pins 145
to 266 ps, and the port registers lie 25.4 ps before to 31.4 ps after the mean
arrival, 1.4 ps beyond the 30 ps target, on registers of dispatch's arrival
order.
