Shift clock gates and the reset-to-flag bound
=============================================

The shift constraints of both levels held ``scan_en`` at one on the port.
``scan_en`` is also the test enable of every clock gate, and OpenSTA passes no
rising edge through an ``ICGx1_ASAP7_75t_R`` whose test enable is held at
one, so every register behind a gate lost its clock in shift. check_setup
does not list them, because the falling edge still arrives. The flat timing
check now reads the arrival of each register's active edge and fails where
none comes. On the routed sixteen-instrument block (``make lane top`` on
commit add07dc), with the shift constraints as they were::

    shift  SS         626.7     0      38.2     0             5548.9             144.1      20443
    FAIL flat_timing: 1 misses in 1 sessions (shift at SS); flat shift SS: 20443 register clock
    pins see no active clock edge, for example lane[0].u_lane/bypass_select[0]$_SDFF_PP0_/CLK, ...

The lane alone lost 1,094 of its 2,279 registers in the same way. The
constant now stands on the SE pins of the scan flops, and ``scan_en`` is a
timed input that reaches the 209 gates as data. ``make check-flat-timing``
then passed in all 12 sessions::

    shift  SS         626.7     0      38.2     0             3681.4              59.9          0
    shift  FF         768.5     0      13.9     0             4825.7              35.8          0
    PASS flat_timing: worst setup 28.5 ps, worst hold 13.9 ps, every register clocked, 12 sessions
    (func, shift at SS, TT, FF); inner hold alone at least 16.4 ps (at least 4), largest loss flat 0.0 ps

The worst shift setup is a crossing into a synchronizer under its 952 ps
bound, and the worst shift hold equals the functional one, so the newly
timed registers set neither. The closest path into a gate is
``scan_en`` to ``lane[1].u_lane/u_chain_gate.u_icg/SE`` with 3,681.4 ps of
setup slack at SS.

``rst_core_n`` had no input delay, and its only bound ended at the reset
synchronizers, so the path through the synchronizer's asynchronous clear to
``rpl_tready``, ``ord_tready`` and ``fill_tvalid`` was timed in no mode. The
timer does not follow a clear arc to the register's output unless
``sta_preset_clear_arcs_enabled`` is set. The functional constraints now set
it and bound the path by 952 ps less each port's output budget. The flow's
final report of the same run::

    Startpoint: rst_core_n (input port)
    Endpoint: fill_tvalid (output port clocked by clk_core)
    Path Group: path delay
    Corner: slow
                                 368.4   data arrival time
                          952.0  952.0   max_delay
                         -475.0  477.0   output external delay
                                 108.6   slack (MET)

=================================== ================ ==============
Figure                              Before           After
=================================== ================ ==============
register clock pins unclocked,      20,443 of 36,475 0
shift, flat, SS
shift worst setup, flat             626.7 ps (SS)    626.7 ps (SS)
shift worst hold, flat              38.2 ps (SS)     13.9 ps (FF)
rst_core_n to ``rpl_tready``, SS    not timed        339.1 ps of 522
rst_core_n to ``ord_tready``, SS    not timed        370.2 ps of 572
rst_core_n to ``fill_tvalid``, SS   not timed        368.4 ps of 477
=================================== ================ ==============

The before session ran at SS only, so its hold is that corner's. The early
sign-off of both placed levels passed its ``exceptions``, ``constrained`` and
``sdc`` checks with the new constraints. The sign-off's own timing of the
routed levels was not run. At the top the lane blocks stand as their
functional timing models in shift too, so the lanes' shift timing rests on
their own sign-off and on the flat check.

The flat timing check now also times the three paths in every functional
session and fails where a port has no timed path from ``rst_core_n`` or
misses its bound. On the same routed block it passed in all 12 sessions,
with the flat figures at SS equal to the final report's to within 0.2 ps::

    rst_core_n to the flags (ps): mode corner port arrival required slack bound
      func   SS  rpl_tready             339.1    522.0   182.9  max_delay
      func   SS  ord_tready             370.0    572.0   202.0  max_delay
      func   SS  fill_tvalid            368.4    477.0   108.6  max_delay
      func   FF  fill_tvalid            219.4    477.0   257.6  max_delay

A small case with a reset synchronizer in front of one flag fails
the check as it should without the bound (no timed path at any corner), with
a bound that it misses at SS by 34.1 ps, and when a flag port is not in the
design. The released flat block's run of the check
(``check-flat-timing-release``) does not time the flags, and was not run.
