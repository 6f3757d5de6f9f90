Placement: gates shared between lanes
=====================================

The first placement of the real RTL at ``LANES = 8`` missed the core clock by
686 ps at the slow corner, with ideal clocks. Every failing path ran from
dispatch's route register into a lane's input FIFO, and most of them passed
through a gate that belonged to another lane::

    Startpoint: u_dispatch.routed_replay[75]$_DFF_P_
    Endpoint: lane[7].u_lane.u_fifo.entry_store[0].entry_event[68]$_DFF_P_
     4   29.8  115.6   85.3  144.3 v rebuffer12600/Y (INVx4_ASAP7_75t_SL)
     3   32.0  399.4  229.2  373.5 v rebuffer18197/Y (HB1xp67_ASAP7_75t_SL)
     6   30.1 1376.4  839.4 1212.8 ^ lane[0].u_lane._11081_/Y (INVxp33_ASAP7_75t_R)
     1    1.4  286.8  328.7 1541.5 v lane[7].u_lane._11434_/Y (OAI322xp33_ASAP7_75t_R)
                             -685.7   slack (VIOLATED)

Every lane reads the same three event buses from dispatch. Synthesis had
merged the lanes' identical input gates across the lane borders, and the
repairs after global placement merged more of them. Each such gate belongs to
one lane and is held in that lane's region, so a bus bit for lane 7 ran from
the west strip to lane 0's column and back across the die behind a minimum-size
inverter.

Two changes removed the sharing. Synthesis now builds each lane in place, so
no gate crosses a lane's border, and placement repairs keep the netlist's logic
instead of rebuilding it. The first change alone left the repairs free to share
the lanes' input inverters, which still cost 510 ps.

=================================== ========= ========== ============
Run                                 WNS (ps)  TNS (ps)   SLVT cells
=================================== ========= ========== ============
lanes merged in synthesis           -685.7    -132,391   not counted
lanes built in place                -510.3    -128,759   4.4%
and repairs keep the logic          -222.5    -4,873     5.2%
=================================== ========= ========== ============

The remaining 222 ps are treated in the record of the repair order. Hold was
not judged, as the clocks are ideal before the tree.
