Top: port buffers and the static drop
=====================================

The fifth whole sign-off left the top with two faults: ``electrical`` failed
on ``rst_core_n``, which met its reset synchronizer with no port buffer, and
``power`` and ``ir`` stopped on the old limits' power entry for the level
macros. The runs below mended both on the head's sources, with the lane's
databases of the head unchanged.

Port buffers
------------

The port buffering passes by a port that already meets a buffer. In this
layout the global placement's repair had put ``rebuffer13353`` on
``rst_core_n``, the port buffering skipped the port, and the setup repair
then took the buffer out, since only the nets to buffers named as the port
buffering names its own were held::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

The placement now gives every signal port that does not meet one port buffer
alone a buffer of its own, named ``input<N>`` or ``output<N>``, before the
port nets are held. At the top it inserted six, for ``rst_core_n`` and
``scan_in[1]``, ``[6]``, ``[7]``, ``[10]`` and ``[13]``. The lane's placed
database came out byte for byte the same, since each of its ports already had
its own buffer. ``signoff run --only slack,electrical`` on the routed top
then gave::

    PASS  electrical   13 of 13 items passed
    port_buffers pass 0 ports meet logic with no buffer or pad between

Static drop
-----------

With the locked limits, the top's power and drop checks read each lane
block's power from the lane's own report on the same GDS, so the lane ran
``power``, ``ir`` and ``lvs`` (16.89 mW, VDD 0.368%, VSS 0.345%). The top's
first drop check on the head's grid::

    fail drop/VDD: 1.5436 % (at most 1.2), 10.8 mV at lane[2].u_lane (184.684, 151.875)
    fail drop/VSS: 1.7817 % (at most 1.2), 12.5 mV at lane[6].u_lane (185.388, 39.208)

The drop analysis takes a hardened block's current in at the middle of each
of its supply pin shapes, and reports the block at one node joined to them.
The lane's pins are M7 straps 0.544 um wide (0.74 ohm a micron), and the
top's M8 straps, 21.6 um apart for each net, passed 3 to 12 um from the pin
middles. In the current map about 3 mA ran along each full-height pin from
its middle to the nearest strap, which with the M8 run to the nearest M9
strap put every lane at 4.7 to 12.5 mV. The M8 straps now stand 5.4 um
apart, 1.7 um wide with the 1.0 um spacing that straps of the die's length
need, so that every pin middle lies within 1.9 um of a strap of its net. In
a placed trial, M9 straps at 10.8 um as well took the lanes down by only a
further 0.9 mV, so M9 stays at 21.6 um.

With the lanes mended, the worst VSS cells lay on the rail of the first row
above pool bank 2 (and likewise above bank 0 and below bank 2). The core's
straps end 0.4 to 0.6 um outside a macro grid, and with the placement's halo
of 1.08 um they missed that rail, so its clock and hold buffers drew their
current along M1 and M2 from the pool column's west side. The floorplan
warned of all three rails. The pool macros' grid now reaches one row
(0.27 um) beyond each macro in y, the core's M5 straps cross those rails,
and the warning is gone.

Each figure is the sign-off's ``ir`` check on a routed top, run with
``--only power,ir`` (the last with ``slack,electrical,power,ir,routing,drc``):

================================ ==================== ==================== ================
Grid                             VDD                  VSS                  Lanes, VDD / VSS
================================ ==================== ==================== ================
head, M8 every 21.6 um           1.544%, 10.8 mV      1.782%, 12.5 mV      7.55 to 10.80 /
                                 lane 2               lane 6               4.68 to 12.47 mV
M8 every 5.4 um                  0.468%, 3.28 mV      1.394%, 9.76 mV      1.40 to 2.88 /
                                 west strip           above pool bank 2    1.93 to 3.17 mV
and pool grid one row beyond     0.428%, 3.00 mV      0.494%, 3.46 mV      1.40 to 2.88 /
                                 west strip           west strip           1.93 to 3.17 mV
================================ ==================== ==================== ================

The power was 169.2 mW in each run, with each lane block at 16.89 mW. With
the lane's 0.37% the levels add to 0.80% on VDD and 0.84% on VSS of the 2%
(``check-ir-split``). The own check ``check-top-ir``, whose cells take a
uniform activity of 0.1, gives 0.64% and 0.68%.

The final top, of commit 5fd1a2f::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed        setup +36.6 ps, hold +10.9 ps
    PASS  power        4 of 4 items passed          169.25 mW
    PASS  routing      6 of 6 items passed          0 router violations
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed          100 of 500 windows

M8 and M9 carry no signals, so routing did not change: the global route
ended with no overflow and the detailed route with no marker, as before.
The deck's markers in the 15 rules that stock blocks break too, which it
does not judge, came to 132,802, of which 61,509 are V7.M8.AUX.2 at the
new M7 to M8 vias. The head's count was not taken.

Not run: the whole sign-off of either level with this grid, and the top's
``levels`` check, which needs the lane's whole run on the same GDS. The
drops rest on the SRAMs' Liberty power with the specification's 1.0 mW
added, so they are estimates.
