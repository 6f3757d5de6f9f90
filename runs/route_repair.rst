Routing: pool macro gap and the route repair stage
==================================================

The last routes before the first whole sign-off run left two M4 spacing
markers between the stacked pool macros of each column, where the macros
stood 24 nm apart::

    violation type: Metal Spacing
        srcs: inst:u_shadow.banks\[0\].u_memory.u_macro inst:u_shadow.banks\[1\].u_memory.u_macro
        bbox = (82.1220, 118.7760) - (98.8420, 118.8000) on Layer M4

The pool macro's obstruction covers all of M4 to its edge, and the M4
spacing table asks 72 nm between wide shapes, so no wiring could clear it.
The floorplan now stands the two macros of a stack 120 nm apart, two and a
half M4 tracks, which keeps the pins of the flipped macro on the track grid.
The next route had no marker there.

A later route, after the port buffers and the scan enable changes had moved
the placement, left two end-of-line keep-out markers on M2 at one register::

    violation type: Lef58EolKeepOut
        srcs: net:lane\[3\].u_lane._05047_ inst:lane\[3\].u_lane.u_fifo.entry_store\[4\].entry_event\[49\]$_DFF_P_
        bbox = (157.7750, 69.2640) - (157.8040, 69.2640) on Layer M2
    [WARNING DRT-9910] 2 violations are left after 5 rounds; this layout does not close.

Removing the wires of the five nets on that register and routing them again
gave the same two markers. Moving the register four sites along its row,
then filling and routing those nets again, left none. That is now the route
repair stage (``flow/route_eco.tcl``), which runs on the routed database: it
reads the router's report, moves every cell that a violation names, reroutes
its nets and the nets named, and repeats up to three times while markers
remain. On the final run the detailed route left no marker, so the stage
wrote the database unchanged.

=================================== ========= ======== ======== ==========
Run                                 Markers   Setup    Hold     Area
                                    left      (ps)     (ps)     (um2)
=================================== ========= ======== ======== ==========
pool macros 24 nm apart             2         +35.5    +12.6    17,709
pool macros 120 nm apart            0         +41.7    +11.2    17,784
port buffers, scan enable free      2         +31.1    +8.9     17,704
same, after the route repair stage  0         +31.1    +8.9     17,704
final, with the macro grid          0         +23.2    +10.4    17,759
=================================== ========= ======== ======== ==========

Setup and hold are the flow's own, from extracted wires with the slow and the
fast corner loaded. The repaired database was timed by the final stage; the
register moved 0.2 um and no slack changed at 0.1 ps.
