Lane block
==========

The lane block ``lm_lane`` holds one level lane with its two
``fakeregfile_128x64`` macros. It is hardened once and placed eight times in
``lamegor_me_l8`` as ``lane[k].u_lane``. The block is built by ``make lane``
and its views by ``make lane-views``, in ``build/lane`` for the facing
arrangement and in ``build/lane_columns`` with ``LANE_ARRANGEMENT=columns``.

Outline
-------

Each arrangement of the top gives the block its own die. The core margin is
two rows (0.540 um) on every side. The macro pair stands against the west and
north core edges, and the logic fills the rest of the core.

============ ================= ================= ============= ===========
Arrangement  Die (um)          Core (um)         Macro pair    Starting
                                                 at x, y (um)  utilization
============ ================= ================= ============= ===========
facing       41.904 x 70.200   40.824 x 69.120   0.540, 2.424  75.7%
columns      21.600 x 136.080  20.520 x 135.000  0.540, 68.280 77.9%
============ ================= ================= ============= ===========

Utilization counts cells with their scan flops, taps and the two macros over
the core. The upper macro (``bank[0]``, instrument 0) is placed MY and the
lower one (``bank[1]``) R180, so that both face east with their M4 pins and
both read-data groups lie at the seam. The lower macro stands 0.024 um below
the upper one, which keeps the pins of both on the M4 tracks.

Pins
----

Every signal pin is a 0.024 x 0.084 um shape at the die edge. The tables
``flow/lane/pins_facing.csv`` and ``flow/lane/pins_columns.csv`` give each
pin's place, and ``flow/lane/pins.py`` writes them from the synthesized
ports.

======== ====== ===== =====================================================
Edge     Layer  Pins  Ports
======== ====== ===== =====================================================
south    M5     248   ``event_valid``, ``event_data``, ``event_taken``,
                      ``clk``, ``rst``, ``scan_en``, ``scan_in``,
                      ``scan_out``
east     M4     163   ``command_valid``, ``command``, ``command_space``,
                      ``completion_valid``, ``completion``
======== ====== ===== =====================================================

The south pins sit on every second M5 track over the logic in the facing
outline and on every track or every second one over the whole edge in the
columns outline. The east pins sit on every third M4 track about the middle
of the edge (facing) or between 20% and 50% of its height (columns).

Placement in the top
--------------------

The south edge faces dispatch and the east edge faces the pool column. One
block serves every position by its orientation.

=========== ================================ =========== ===================
Arrangement Position                         Orientation Origin x (um)
=========== ================================ =========== ===================
facing      north row, west of the pool      R0          multiple of 0.048
facing      north row, east of the pool      MY          0.024 past a
                                                         multiple of 0.048
facing      south row, west of the pool      MX          multiple of 0.048
facing      south row, east of the pool      R180        0.024 past a
                                                         multiple of 0.048
columns     west of the pool                 R0          multiple of 0.048
columns     east of the pool                 MY          0.024 past a
                                                         multiple of 0.048
=========== ================================ =========== ===================

The origin is the lower left corner of the placed block. With these offsets
the M5 pins land on the top's M5 tracks (0.012 um past a multiple of
0.048 um) in every orientation. The origin y must be a multiple of 0.048 um,
so that the M4 pins land on the M4 tracks. The facing block is 70.200 um
high, so its mirrored copies keep the M4 pins on the tracks too. The columns
block takes no MX copy.

Power grid
----------

========= ================================= ========= =========
Layer     Straps                            Pitch     Width
                                                      (um)
========= ================================= ========= =========
M1, M2    follow the rows                   0.270     0.018
M5        core                              5.4       0.120
M5        over the macros, to their M4      1.08      0.120
          supply stripes
M6        core                              5.4       0.288
M7        core, supply pins                 10.8      0.544
M7        over the macros, supply pins      2.7       0.544
========= ================================= ========= =========

The supply pins are the M7 straps, so that the top's M8 straps land on them
and the M8 path counts in the top's 1.2% share of the static drop. Over the
macros M5 and M7 are as dense as in the release's macro grid. The abstract
blocks M1 to M6 over the whole block and holds nothing on M7 but the supply
pins, so the top can route M7 between them. ``flow/lane/check_abstract.py``
holds the abstract to these rules, and ``make lane-views`` runs it on the
abstract and on a copy without the M3 blockage, which must fail.

Clock
-----

The tree is built inside the block from ``clk``. The macro clock pins hang on
leaf buffers of the register tree. The top's tree must reach each block's
``clk`` pin early by the block's mean register arrival, measured from the pin
with no driver in front of it.

========= ============= ================
Corner    Mean register Macro clock
          arrival (ps)  pins (ps)
========= ============= ================
SS        111.4         88.1 to 134.7
TT        83.5          64.9 to 101.2
FF        67.9          52.1 to 82.5
========= ============= ================

With the block's input driver of its own constraints (``BUFx4``) in front of
the pin, the flow reads register arrivals of 122.0 to 136.5 ps at SS (mean
128.3) and 70.4 to 79.6 ps at FF (mean 75.0). Both figures rest on the
macros' typical-only Liberty and are estimates.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. The
top's part is given in the constraints as the external delay, and the lane
keeps the rest of the 952 ps period, from which the 30 ps of setup
uncertainty is taken.

=============================================== ======== ========
Ports                                           Top (ps) Lane (ps)
=============================================== ======== ========
``event_valid``, ``event_data`` (inputs)        250      702
``command_space``, ``completion_valid``,
``completion`` (inputs)                         200      752
``rst`` (input)                                 400      552
``scan_en``, ``scan_in`` (inputs)               381      571
``event_taken`` (output)                        420      532
``command_valid``, ``command`` (outputs)        380      572
``scan_out`` (outputs)                          381      571
=============================================== ======== ========

The event inputs pass the FIFO bypass, the find-first, the issue select and
the level table claim inside the lane, and no register may be added on that
path. In the flat release at five lanes the route register and its bus driver
took 93 ps, so the top's 250 ps leaves it room for the bus to the farthest of
eight lanes. The top's flat timing must confirm that share.

Views
-----

=================================== =========================================
File                                Contents
=================================== =========================================
``build/lane/synth/lm_lane.v``      synthesized netlist
``build/lane/final/lm_lane.odb``    routed database
``build/lane/final/lm_lane.def``    routed DEF
``build/lane/final/lm_lane.v``      routed netlist without fill and taps
``build/lane/final/lm_lane.gds``    GDS, the macros as empty cells
``build/lane/final/lm_lane.spef``   parasitics, one file for every corner
``build/lane/views/lm_lane.lef``    abstract
``build/lane/views/lm_lane_ss.lib`` timing model at SS, and so on for TT, FF
=================================== =========================================

The kit has one set of RC rules, so the extraction is corner-free and one
SPEF serves every corner. Each timing model is written in a session of its
own corner from the functional constraints without ``set_driving_cell``.
``LANE_VIEW_STAGE=place`` writes the views of the placed block, with an ideal
clock and estimated wires.
