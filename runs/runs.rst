Runs
====

Every layout run is at ``LANES = 8``, timed at the slow corner with ideal
clocks, scan flops, clock gates, 5% derates and the setup uncertainty in. Hold
is the worst hold slack under those ideal clocks, before the tree, and is not
judged. Overflow is the count of overflowing gcell edges from a global route
run as a check after placement. No run has reached detailed routing, so no DRC
count exists yet. Area is the standard cell and macro area of the netlist at
the stage reached.

============================= ========================= ========= ========= ========= ========= ======== ======= ==========
Run                           Record                    Stage     WNS (ps)  TNS (ps)  Hold (ps) Overflow DRC     Area (um2)
============================= ========================= ========= ========= ========= ========= ======== ======= ==========
lane count sweep              ``synthesis_lanes``       synthesis not timed not timed not timed not run  not run 20,785
lanes merged in synthesis     ``place_shared_gates``    placement -685.7    -132,391  -7.0      not run  not run 23,905
lanes built in place          ``place_shared_gates``    placement -510.3    -128,759  -7.2      not run  not run 24,194
repairs keep the logic        ``place_shared_gates``    placement -222.5    -4,873    -7.3      not run  not run 24,186
setup repair after legalizing ``place_repair_order``    placement +28.0     0         -7.3      5,302    not run 24,253
fill pins in the channel      ``floorplan_channel``     placement met       0         -7.2      5,508    not run 24,267
strips sized by own logic     ``floorplan_channel``     placement met       0         -9.6      7,180    not run 24,300
open channel                  ``floorplan_channel``     placement +47.2     0         -8.0      37       not run 24,177
chains stitched               ``place_scan_chains``     placement +44.9     0         -7.2      52       not run 24,145
5 and 6 lanes                 ``floorplan_lane_counts`` floorplan not timed not timed not timed not run  not run not placed
============================= ========================= ========= ========= ========= ========= ======== ======= ==========

The first placement also failed the floorplan check on five macros that lay
outside the core (``floorplan_track_grid``).

The last placement is drawn in ``lamegor_me_placed.png``: the lane pairs
against the north and south edges, the pool macros in the middle column, and
the shared logic in the west strip, the pool column and the channel between
the stacks.
