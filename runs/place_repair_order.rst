Placement: setup repair after legalization
==========================================

With the lanes' gates kept apart, the placement still missed by 222 ps, on a
path inside lane 7 from its FIFO's read pointer to the issue register::

    Startpoint: lane[7].u_lane.u_fifo.read_pointer[2]$_SDFFE_PP0P_
    Endpoint: lane[7].u_lane.issue[67]$_DFF_P_
     1    4.7  224.7  128.0  502.5 ^ lane[7].u_lane._10567_/Y (OAI22xp33_ASAP7_75t_R)
     1    5.5  210.5  179.0  681.5 v lane[7].u_lane._10568_/Y (NOR2xp33_ASAP7_75t_R)
     1    6.0  288.7  150.2  831.6 ^ lane[7].u_lane._10569_/Y (OAI221xp5_ASAP7_75t_R)
                             -222.5   slack (VIOLATED)

The setup repair itself had closed every path, to a worst slack of +29 ps.
It ran on the global placement, before legalization, and legalization then
moved cells by up to 31 um and lengthened the wires by 19%. The small gates
that the repair had left on short wires were then driving long ones.

The flow now legalizes after the electrical repair, repairs setup on the legal
placement, and legalizes once more, which moves nothing.

======================================== ========= ======== ================
Run                                      WNS (ps)  TNS (ps) Wire growth in
                                                            legalization
======================================== ========= ======== ================
setup repair before legalization         -222.5    -4,873   19%
setup repair on the legal placement      +28.0     0        0% (second pass)
======================================== ========= ======== ================

Timing is at the slow corner with ideal clocks, scan flops and clock gates in,
5% derates and 30 ps of setup uncertainty. Hold was not judged before the tree.

Once the chains were stitched, the placed design still had 30 pins over the
320 ps slew limit, up to 479 ps, on nets that the setup repair had changed
after the electrical repair. A second electrical repair now follows the setup
repair, before the last legalization, and the count is zero, with the worst
setup slack at +39.8 ps.
