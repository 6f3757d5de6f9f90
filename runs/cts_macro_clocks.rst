Clock tree: the SRAM clock pins
===============================

The tree builder puts macro clock pins on a tree of their own, so the SRAM
clock pins are taken off ``clk_core`` before the tree is built and put back
afterwards. Each macro gets one new buffer, fed from the input net of a buffer
at the foot of the ungated tree, that drives the macro's clock pins and
nothing else. The first runs were made on the 8-lane placement.

In the first run each macro took the nearest buffer that drove registers. Two
macros, lane 3's upper one and lane 7's lower one, had their clock pins 67 and
68 um from any such buffer and were clocked late::

    macro lane\[3\].u_lane.u_memory.bank\[0\].u_regfile/rclk 392.2
    macro lane\[7\].u_lane.u_memory.bank\[1\].u_regfile/rclk 396.6

Near the macro pins nearly every register of a lane sits behind a clock gate,
and a macro can't hang on a gated branch. The buffers that feed the clock
gates are now candidates too, and the one whose arrival, with the wire to the
macro counted at about 1 ps a micron, comes nearest the mean is taken.

On the 5-lane placement that choice reached buffers up to 80 um away, and the
sign-off run's clock check failed on slew at the typical corner (70.4 ps
against 60, 97 pins over). The macro buffers were copies of small leaf
buffers driving two pins of about 25 fF each at the end of long wires. Three
changes followed: candidates lie within 30 um, the macro's buffer is a
BUFx12f, and a buffer for a far macro stands at the macro, inside the lane
region that the macro faces, since the region kept it out and legalization
had moved one 54 um back toward the pool.

The registers over the limit sat on leaves that drove 64 pins. Asking the
tree for 90 ps of slew at the slow corner (``-max_slew``) made it worse, with
176 ps at a register and port registers 40 ps after the mean, because that
option sets the aim and 90 ps was looser than the tree's own. A limit on sink
slew left the leaves as they were. What cured it was a leaf size of 32
registers.

========================================= ============ ============ ============ ==============
Run                                       Register     Macro pins   Port         Typical clock
                                          insertion,   (ps, slow)   registers    pins over
                                          slow (ps)                 (ps)         60 ps
========================================= ============ ============ ============ ==============
8 lanes, nearest register leaf            257 to 344   296 to 397   -21 to +14   not measured
8 lanes, nearest in arrival, gate feeds   257 to 344   224 to 324   -23 to +35   not measured
5 lanes, nearest in arrival, 80 um reach  202 to 300   157 to 260   -26 to +17   97 (sign-off)
5 lanes, 30 um reach, BUFx12f             214 to 273   139 to 281   -17 to +5    24 (own)
5 lanes, as above, inside the lane region 215 to 274   139 to 276   -17 to +10   30 (own)
5 lanes, 32 registers a leaf              196 to 275   145 to 266   -25 to +31   0 (own)
========================================= ============ ============ ============ ==============

Insertion and port-register figures are the flow's own, at the slow corner
from extracted wires after routing, except the 8-lane rows, which are after
the tree on placement estimates. Port registers are given against the mean
arrival of all registers. The last column's own figure comes from a session
at the typical corner on the final database with the extracted parasitics,
and counts registers, clock gates and macro pins as sign-off does.
