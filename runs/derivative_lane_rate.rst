Derivative lane: open inserts, walk register and updates beside the events
==========================================================================

Four faults of the derivative's lane were found by directed cases and long
random runs. An insert right behind a trade step that emptied its level,
while an insert of open emptiness on that level was between its claim and its
modify, found T above zero, kept the old H or was refused as total full. A
trade spent short of its price held the lane up to four cycles with steps
that modify then cancelled. Each update of a level word took an issue cycle,
which cost a cycle per cancel once the level table was full. A trade right
behind the trade that emptied a level spent a cycle on that level, which
the single-lane mixed window had avoided by keeping its trades off such
levels. The lane now works as the specification describes under Level lane,
The level table and Cancels in flight. The bench gained a case or a window
for each fault, and each failed on the lane of commit 5f6538c.

Bench
-----

Both RTLs were run on the new cases and windows (Verilator, the twelve runs
of ``design.json``):

====================================================== ================= ============
Case or figure                                         Lane of 5f6538c   Lane now
====================================================== ================= ============
insert behind the emptying trade, case a (hazards,     reject, reason 5  acknowledge
contention)
insert behind the emptying trade, case b               fill of 14 lots   no record
                                                       at the trade of
                                                       edge 100
``spent_short_events_per_kcycle``                      500               1000
``level_update_events_per_kcycle`` (lowest window)     896               1000
``emptied_level_events_per_kcycle``                    750               1000
``single_lane_mixed_events_per_kcycle``                997               1000
every other figure                                     unchanged         unchanged
====================================================== ================= ============

Lane block
----------

The first RTL of the change took the update beside the event that entered
issue, so the update's take waited on the walk search, the walk step and the
head's issue decision. The block placed at -105.3 ps and reached global
route at -173.3 ps, on paths from the walk register through the search to
the level table's entry state::

    Startpoint: walk_event[74]$_DFFE_PP_
    Endpoint: u_table.entry_valid[1]$_SDFF_PP0_
                            -173.3   slack (VIOLATED)

The update now reads its word at the edge that takes it, beside the event
already in the issue register, whose instrument is a register. The take then
depends only on the table and the pipeline registers. The update's stage
registers carry the level, the subtract and three flags, and the head, tail
and second H are read from the table entry at the update's modify, where no
completion can have changed them. The walk register keeps only the trade's
level, size, time and clamp, since dispatch sends trades with slot, order and
reason at zero. That took 103 registers out again.

========================================= ========= ======== ======== ======== ===========
Lane block (facing, ``make lane``)        Stage     Setup    Hold     Cells    Utilization
                                                    (ps)     (ps)
========================================= ========= ======== ======== ======== ===========
lane of 5f6538c (``lm_lane_closure``)     route     +25.0    +16.4    13,925   not kept
update beside the entering event          place     -105.3   +27.3    15,864   94%
same                                      GR        -173.3   +2.8     not kept not kept
update read at its take                   place     +43.8    +20.1    15,609   91%
same                                      route     +8.9     +14.2    16,658   94%
port nets held, eight threads (06b567d)   route     +21.4    +15.1    16,758   95%
========================================= ========= ======== ======== ======== ===========

Synthesis gives 14,228 cells and 2,548 registers, against 11,403 and 2,279
for the lane of 5f6538c. At four threads the worst routed path was the
event input to the issue register (+8.9 ps at SS), where the walk step's
select was added in front of the register. The block's utilization rose
from 80% to 91% at placement in the same outline, and the route's hold
repair used the room that is left. The placer raised its target density of
0.80 to 0.90, and the lane's settings now give 0.90, which places the same
bytes. The last row is the flow as committed, with the port nets held from
placement on (``derivative_signoff.rst``).

Top
---

With the new lane views and the constraints of release 1.3, ``make top``
routed the top at +30.2 ps setup and +12.3 ps hold, lane outputs into the
sequencers setting the setup figure. With the shift and reset constraints of
the derivative and the port nets held (commit 06b567d) it routed at +25.4
ps and +12.5 ps.

Not checked here
----------------

The figures above are the flow's own reports, at eight threads unless the
row says otherwise. The sign-off of both levels is in
``derivative_signoff.rst``.
