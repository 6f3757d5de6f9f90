Top level: facing rows or north columns for the lane blocks
============================================================

The eight lane blocks of ``lamegor_me_l8`` can stand as four north and four
south of a channel (``facing``, blocks of 41.904 x 70.200 um) or as eight
columns against the north edge with a band south of them (``columns``, blocks
of 21.600 x 136.080 um). Both were taken through the top's floorplan,
placement and a global route of the placed design in the fixed outline of
246.456 x 189.540 um of core, with the lane's abstract and slow Liberty of its
placed block. The top keeps ``facing``.

Both runs had the same west strip (21.6 um), east strip (5.4 um) and pin
table, the four pool macros in one stack against the west side of the pool
column, and a gap of 5.4 um wherever two blocks' pins meet: two gaps in
``facing`` (between the two blocks of each row half) and four in ``columns``
(the blocks alternate R0 and MY in pairs). Paths are at the slow corner with
scan flops, clock gates, 5% derates and 30 ps of uncertainty, on ideal clocks.

============================================ =============== ===============
Figure                                       facing          columns
============================================ =============== ===============
pool column width                            40.96 um        24.98 um
cells after placement                        98,525          103,060
worst setup at placement                     +32.2 ps        -79.2 ps
worst setup at global route                  -8.5 ps         -146.5 ps
total negative setup at global route         -9.6 ps         -31,650.7 ps
overflow at global route (all layers)        1,834           53,668
gcells over capacity                         933             14,402
die area above 100% of routable              1.1%            10.4%
============================================ =============== ===============

Worst path of each group at global route:

====================================== ========== ==========
Group                                  facing     columns
====================================== ========== ==========
sequencer records into the merge       +35.5 ps   -11.1 ps
sequencers to the pool banks           +67.7 ps   -8.6 ps
pool bank reads into the sequencers    +8.6 ps    -118.3 ps
dispatch route registers to the lanes  +2.1 ps    -87.0 ps
lane outputs into the sequencers       +18.3 ps   -66.1 ps
====================================== ========== ==========

.. image:: lamegor_me_l8_facing_placed.png
   :width: 48%
.. image:: lamegor_me_l8_columns_placed.png
   :width: 48%

.. image:: lamegor_me_l8_facing_congestion.png
   :width: 48%
.. image:: lamegor_me_l8_columns_congestion.png
   :width: 48%

The congestion maps show the gcells over capacity in yellow to red over the
blocks in grey. In ``columns`` the blocks take 72% of the core height, so every
horizontal bus shares a band of 53.5 um, and the lanes' command pins stand 40
to 56 um above it, at the foot of 5.4 um gaps that overflowed along their
whole length. The four gaps also take 21.6 um of width, which leaves 5.3 um
beside the pool stack for the sequencers, so the shadow order unit spread into
the band and the bank reads came out 118 ps short. In ``facing`` the channel
of 49.1 um runs the length of the die between the rows, every block's event
pins face it, and the overflow stayed at the west edge of the pool stack,
where the stack closed the channel to M2 and M4.

Earlier tries
-------------

With the lane's outline alone (pins on the south edge, no timing), ``facing``
overflowed on 8,377 edges and ``columns`` on 15,851, at -157.7 and -159.3 ps.
With the lane's views and gaps of two halos (3.024 um, no row between them),
the lanes' command outputs, which may drive 23 fF, reached the first free
site 23 to 47 um down the gap and came out at 350 ps and 567 ps of slew:
``facing`` placed at -212.7 ps and ``columns`` at -505.0 ps. A gap of 5.4 um
keeps 2.4 um of rows between the halos for a buffer beside each pin.

After the choice
----------------

Once the lane had its routed views and the top its clock tree, the global
route of the stage before detailed routing stopped on overflow beside the
pool stack (3.8% of the die above 100%, at 114.0, 98.0 um). The four pool
macros now stand against the east side of the pool column, one above and one
below each row's command pins (lane 2's and lane 6's pins lie 23.4 to 46.7 um
up their west edges), and face west to the sequencers. The channel is then
open for its whole length, and the route stage's global route passed without
overflow.

The runs were made with ``make top-congestion`` and ``TOP_ARRANGEMENT=columns``
for the second, each with 8 and 4 threads, in about 2.5 minutes from
synthesis to global route. Detailed routing of ``columns`` was not tried.
