Derivative: first whole sign-off of both levels
===============================================

The first full pass of the sixteen-instrument derivative ran ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit 635e1c5 with an empty
build folder: both levels from synthesis to GDS, the lane's views, and
``signoff run signoff/lm_lane.toml``. The lane's run ended FAIL, which
stopped make, and the top's run followed by hand on a clean clone of
5d1aa1b (``make top-gds`` and ``signoff run signoff/lamegor_me_l8.toml
--record``), whose sources differ from 635e1c5 only in the make rule that
builds the lane's fast view before the top's tree. Both runs recorded their
figures in ``runs/signoff.csv``. The own checks ran on a build of the same
sources, whose top DEF is the same file (sha256 e86010adc7e9...).

Results
-------

========== ===================================== =============================================
Level      Verdict                               Checks not passed
========== ===================================== =============================================
lm_lane    FAIL, 26 passed                       ``record`` failed, ``mutants`` open
lamegor_me FAIL, 26 passed                       ``power`` and ``ir`` stopped, ``levels`` open
_l8
========== ===================================== =============================================

======================= ================== ================== =========================
Figure                  lm_lane            lamegor_me_l8      Limit or goal
======================= ================== ================== =========================
setup slack, extracted  +34.9 ps           +31.2 ps           0
hold slack, extracted   +15.8 ps           +11.0 ps           0
port-register skew      8.5 ps at SS       24.3 ps at SS      47.6 ps (the sign-off's)
clock-pin slew at TT    26.7 ps            29.3 ps            60 ps
cells                   11,399             66,463             22,000 and 134,000
power at TT             16.46 mW a copy    not measured
static drop             VDD 0.40%, VSS     not measured       0.8% and 1.2%
                        0.41%
DRC, LVS                passed             passed
mutants                 25 of 30, 17 of 20 27 of 30, 19 of 20 26 of 30, 14 of 20
coverage                passed             100% lines,
                                           100% branches
======================= ================== ================== =========================

The top's worst setup path runs from ``u_dispatch.match_replay[32]`` to
``u_dispatch.credit[4]``, and its worst hold from
``u_dispatch.routed_replay[37]`` to a slot mark's scan input. The lane's
drop is worst at its clock buffer beside the macro pair, 2.82 mV on VDD and
2.85 mV on VSS.

Failures by class
-----------------

Limit. The top's ``power`` and ``ir`` checks stopped with
``power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a
power above zero``. The top's locked limits give the level macros a power,
but the 16 macros stand inside the lane blocks, which are the top's macros,
so the top's layout has none of them. The lane's own run counts them with
their 1.0 mW each, and the top's drop with the lanes as loads stands in the
own check ``check-top-ir`` below. Both are listed in signoff/pending.

Configuration. The lane's ``record`` failed because signoff/pending still
held the row ``lm_lane:record`` for the missing record, under which nothing
failed once ``--record`` had written it. The row was removed with the
records.

Bench. The lane's own mutant draw caught 25 of 30, under the 26 that it
needs. Its survivors were in the level table's update, claim and open logic.
Cases on an amend that leaves the level empty, on every lane and every
table entry, now catch 27 of 30 (commits 71f6037 to 01bdcf7), and three of
the survivors are argued to change no output.

Levels. The top's ``levels`` check is open until the lane's own run passes on
the same GDS and RTL.

Second whole run
----------------

``make -k signoff`` on a clean clone of commit 1495844, with the stale row
gone, the stalls cases of every lane and table entry, and the top's first
record, built both levels again from an empty build folder. The lane's
DEF and the top's DEF came out the same files as in the first pass.

========== ===================================== =============================================
Level      Verdict                               Checks not passed
========== ===================================== =============================================
lm_lane    **SIGNOFF PASS**, 28 passed           none; mutants 27 of 30 and 17 of 20, the
                                                 record within its bounds
lamegor_me OPEN, 28 passed                       ``power`` and ``ir``, both on the pending list
_l8                                              with the limit as their cause; ``levels``,
                                                 ``goals`` (the outline among them) and
                                                 ``record`` passed
========== ===================================== =============================================

The top's figures are those of its first run: setup +31.2 ps, hold +11.0
ps, 66,463 cells, mutants 27 of 30 and 19 of 20. The lane took 16 minutes
and the top 75 minutes at four jobs, beside a CI run. The sources of that
commit and of the head build the same databases: after the stage scripts of
both levels were shared (commits fcfd6a8 to 0d4447c), every stage's DEF, the
lane's views, both SPEF files and both final netlists came out byte for byte
the same.

Third whole run
---------------

After the lane's walk register and update stages (``derivative_lane_rate``)
and the shift and reset constraints (``shift_gates_reset``), ``make -k
signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 6c18837. The
lane passed but for ``mutants`` (25 of 30), which stopped the top's run. The
top's sign-off, run by hand on that clone's databases and stopped during
DRC, failed ``electrical`` on one port, ``rst_fabric_n``, which met the reset synchronizers with no
buffer between. The placement's setup repair had put a buffer of its own in
place of the port buffer, and the tree's repair took that out::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_fabric_n

Commit 06b567d holds the nets between the ports and their buffers from
placement on, so the buffers can be sized but not taken out, and the lane's
cases for its mutants 4 and 8 came in (``mutants_survivors.rst``). The same
command on a clean clone of 06b567d then gave:

========== ===================================== =============================================
Level      Verdict                               Checks not passed
========== ===================================== =============================================
lm_lane    **SIGNOFF PASS**, 27 passed           none
lamegor_me OPEN, 26 passed                       ``power`` and ``ir`` (the limit), ``mutants``
_l8                                              (25 of 30), all on the pending list;
                                                 ``levels`` and ``goals`` passed
========== ===================================== =============================================

======================= ================== ================== =========================
Figure                  lm_lane            lamegor_me_l8      Limit or goal
======================= ================== ================== =========================
setup slack, extracted  +29.0 ps           +34.2 ps           0
hold slack, extracted   +14.0 ps           +9.4 ps            0
port-register skew      9.3 ps at SS       14.2 ps at SS      47.6 ps (the sign-off's)
clock-pin slew at TT    28.8 ps            29.1 ps            60 ps
cells                   14,171             65,574             22,000 and 134,000
power at TT             16.60 mW a copy    not measured
static drop             VDD 0.37%, VSS     not measured       0.8% and 1.2%
                        0.35%
DRC, LVS                passed             passed
mutants                 27 of 30, 18 of 20 25 of 30, 19 of 20 26 of 30, 14 of 20
coverage                100% lines, 99.47% 100% lines, 99.79%
                        branches           branches
======================= ================== ================== =========================

The run took 154 minutes at four jobs, beside a CI run. Its record is
``signoff.csv``. The lane's settings of the head give a placement density of
0.90 where 06b567d gave 0.80, which the placer raised to 0.90 by itself, and
build the same placed and final DEF files.

The own checks ran on the same databases, rebuilt byte for byte in a
working tree of the head (``make -k checks``). The lane's typical view and
the top's latency run, which only a whole run builds, were taken from the
whole run's folder for the top's drop and the latency check:

=================== ===================================================================== ======
Check               Figure                                                                Result
=================== ===================================================================== ======
flat timing         worst setup +26.1 ps, worst hold +12.4 ps over func and shift at SS,  pass
                    TT and FF, every register clocked; rst_core_n to the stream flags at
                    least 104.9 ps of slack; hold inside a lane alone at least 15.2 ps,
                    none lost flat
clock insertion     at most 286.6 ps over every register and macro clock pin of both      pass
                    levels (380), port registers within 14.3 ps of the mean (30)
scan shift          17 chains of 95 to 2,408 flops, 38,623 of 38,627 flops                pass
four-state run      no unknown control output after 419 core cycles                       pass
utilization         68.56% over all levels in the fixed core (62% at the trial netlist)   pass
Vt mix              SLVT 16.4% of 223,240 cells, eight lane copies counted (35%)          pass
level read          two macros, read data through at most 2 gates to the read register    pass
latency             11 cycles (12)                                                        pass
top drop            VDD 11.50 mV (1.64%), VSS 14.39 mV (2.06%) against 1.2%, both worst    miss
                    at lane blocks' supply pins (lane 6)
drop split          no report of the top, whose sign-off drop check stopped               miss
=================== ===================================================================== ======

Fourth whole run
----------------

After the lane change for events of one instrument (``lane_own_instrument``),
``make -k signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
87f2879 in 164 minutes at four jobs, beside CI runs and the function checks
of the head. Its pending list still held the top's ``mutants`` row, which
the top's check then caught at its bar, so the top's verdict was FAIL on
that row alone, and make stopped before the own checks::

    fail pending/*: nothing fails under the pending row lamegor_me_l8:mutants: remove the row

========== ===================================== =============================================
Level      Verdict                               Checks not passed
========== ===================================== =============================================
lm_lane    **SIGNOFF PASS**, 27 passed           none
lamegor_me FAIL, 26 passed                       ``mutants`` on its stale pending row (26 of
_l8                                              30 caught); ``power`` and ``ir`` (the limit)
                                                 open; ``levels`` and ``goals`` passed
========== ===================================== =============================================

======================= ================== ================== =========================
Figure                  lm_lane            lamegor_me_l8      Limit or goal
======================= ================== ================== =========================
setup slack, extracted  +23.2 ps           +44.4 ps           0
hold slack, extracted   +15.3 ps           +9.8 ps            0
port-register skew      7.4 ps at SS       17.7 ps at SS      47.6 ps (the sign-off's)
clock-pin slew at TT    28.5 ps            27.3 ps            60 ps
cells                   14,124             67,353             22,000 and 134,000
power at TT             16.61 mW a copy    not measured
static drop             VDD 0.43%, VSS     not measured       0.8% and 1.2%
                        0.40%
DRC, LVS                passed             passed
mutants                 27 of 30, 18 of 20 26 of 30, 20 of 20 26 of 30, 14 of 20
coverage                100% lines,        100% lines,
                        100% branches      100% branches
======================= ================== ================== =========================

The lane's worst setup path runs from ``event_valid[0]`` to the issue
register's clock gate enable. The row went from ``signoff/pending`` in
commit d5db784. On the head, whose databases are those of 87f2879, the
function checks of both levels ran again (``signoff run --only
lock,design,bench,gatesim,mutants,coverage`` on the run's build folder), with
the bench's bursts of walks over two and three levels:

=================== ================================== ==================================
Check               lm_lane                            lamegor_me_l8
=================== ================================== ==================================
bench               twelve runs pass                   twelve runs pass
gatesim             passes from three seeds and ones   passes from three seeds and ones
mutants             27 of 30, 18 of 20 (survivors 0,   26 of 30, 20 of 20 (survivors 3, 5,
                    7, 28; control 107, 109)           13, 26)
coverage            100% lines, 100% branches          100% lines, 100% branches
=================== ================================== ==================================

The own checks ran on the same databases with the head's sources (``make -k
checks checks-bad``):

=================== ===================================================================== ======
Check               Figure                                                                Result
=================== ===================================================================== ======
flat timing         worst setup +15.5 ps, worst hold +11.4 ps over func and shift at SS,  pass
                    TT and FF, every register clocked; rst_core_n to the stream flags at
                    least 138.1 ps of slack; hold inside a lane alone at least 15.8 ps,
                    none lost flat
clock insertion     at most 310.0 ps over every register and macro clock pin of both      pass
                    levels (380), port registers within 24.6 ps of the mean (30)
scan shift          17 chains of 95 to 2,411 flops, 38,663 of 38,667 flops                pass
four-state run      no unknown control output after 419 core cycles                       pass
utilization         68.53% over all levels in the fixed core (62% at the trial netlist)   pass
Vt mix              SLVT 16.9% of 225,008 cells, eight lane copies counted (35%)          pass
level read          two macros, read data through at most 15 gates to 276 flops and       pass
                    clock gate enables
latency             11 cycles (12)                                                        pass
floorplan and scan  lane and top, pins, macros, keep-outs, layers, chains                 pass
top drop            VDD 11.51 mV (1.64%), VSS 14.40 mV (2.06%) against 1.2%, both worst    miss
                    at lane 6's supply pins
drop split          no report of the top, whose sign-off drop check stopped               miss
=================== ===================================================================== ======

The flat timing's worst setup of +15.5 ps (func, SS) does not cross a lane's
boundary. The worst path across one has +40.7 ps, from a sequencer's
completion into lane 7's level table. The level read now reaches the walk
register and the issue register's clock gate through the early walk end.

Fifth whole run
---------------

After the lane change for the event behind a walk's first step and for
updates that read no word (``lane_walk_guess``), ``make -k signoff
SIGNOFF_FLAGS=--record`` ran on a clean clone of commit adad547 at four
jobs, beside CI runs. The lane's run passed 26 checks and failed
``mutants`` at 25 of 30, under its bar of 26, so make built the top's GDS
and stopped before the top's run. The bench then gained the windows of
commits 5d33143 and 1b7c931 for two of the survivors
(``mutants_survivors``), and the lane's run ran whole again on the same
databases with the bench of 1b7c931 (``signoff run signoff/lm_lane.toml -j 4
--record``). The top's first run stopped at LVS::

    fail gds/cells: 1 cells differ between the GDS and the database: lm_lane is not drawn as in its library

The top's stream had merged a via of the lane's GDS into a via of the top's
DEF with the same name and other shapes. Commit bc8d975 renames such vias
of the DEF before the lane's GDS is read. ``make top-gds`` then placed and
routed the top again, since the floorplan check's ceiling in
flow/settings.tcl had changed (commit a0dd5f4), and wrote a final DEF
byte for byte equal to the first. It streamed the lane's GDS again with the
same shapes and a new header time, which was set back to the first
stream's, so that the file is again the one that the lane's run judged
(sha256 fc10d8c4). The top's run then ran whole on the new GDS.

========== ===================================== =============================================
Level      Verdict                               Checks not passed
========== ===================================== =============================================
lm_lane    **SIGNOFF PASS**, 27 passed           none (first run: ``mutants`` at 25 of 30)
lamegor_me FAIL, 26 passed                       ``electrical``: rst_core_n meets the reset
_l8                                              synchronizer with no port buffer; ``power``
                                                 and ``ir`` (the limit) open; ``levels`` and
                                                 ``goals`` passed
========== ===================================== =============================================

======================= ================== ================== =========================
Figure                  lm_lane            lamegor_me_l8      Limit or goal
======================= ================== ================== =========================
setup slack, extracted  +25.6 ps           +30.0 ps           0
hold slack, extracted   +15.9 ps           +11.3 ps           0
port-register skew      11.1 ps at SS      15.9 ps at SS      47.6 ps (the sign-off's)
clock-pin slew at TT    28.1 ps            28.8 ps            60 ps
cells                   14,967             65,665             22,000 and 134,000
power at TT             16.89 mW a copy    not measured
static drop             VDD 0.37%, VSS     not measured       0.8% and 1.2%
                        0.35%
DRC, LVS                passed             passed
mutants                 26 of 30, 17 of 20 26 of 30, 20 of 20 26 of 30, 14 of 20
coverage                100% lines,        100% lines,
                        100% branches      100% branches
======================= ================== ================== =========================

The lane's worst setup path runs from the completion input into the level
table's open flag, where it ran from the event inputs to the issue
register's clock gate enable before the change. The top's worst setup path runs from lane 1's command output into sequencer 1's write entry (+30.0 ps). The placement's port buffering left the top's ``rst_core_n`` without a buffer of its own in this layout (353 input buffers against 358 in the fourth run's, five scan inputs among the others), so the port meets the two stages of the core reset synchronizer directly::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

The flow does not insert a buffer where the port buffering leaves a signal input out, and the layout was not run again.

The own checks ran on the same databases (``make -k checks checks-bad``
after the first run, and the ones that read the sign-off's reports or the
floorplan settings again after the top's run):

=================== ===================================================================== ======
Check               Figure                                                                Result
=================== ===================================================================== ======
flat timing         worst setup +21.2 ps, worst hold +12.4 ps over func and shift at SS,  pass
                    TT and FF, every register clocked; rst_core_n to the stream flags at
                    least 155.0 ps of slack; hold inside a lane alone at least 16.2 ps,
                    none lost flat
clock insertion     at most 316.7 ps over every register and macro clock pin of both      pass
                    levels (380), port registers within 26.0 ps of the mean (30)
scan shift          17 chains of 95 to 2,466 flops, 39,551 of 39,555 flops                pass
four-state run      no unknown control output after 419 core cycles                       pass
utilization         69.99% over all levels in the fixed core (62% at the trial netlist)   pass
Vt mix              SLVT 17.1% of 234,328 cells, eight lane copies counted (35%)          pass
level read          two macros, read data through at most 14 gates to 473 flops and       pass
                    clock gate enables
latency             11 cycles (12)                                                        pass
floorplan and scan  lane and top, pins, macros, keep-outs, layers, chains; the top's      pass
                    placed utilization 80.9% under the ceiling of 82% (80% before
                    a0dd5f4, which it missed in the first pass)
floorplan bad cases all 20 fail as they should, the lowered pair at its new pin heights   pass
                    (the first pass expected the old ones, commit 0bef917)
top drop            VDD 10.87 mV (1.55%) at lane 2's supply pins, VSS 16.82 mV (2.40%)    miss
                    in the pool column above the south row, against 1.2%
drop split          no report of the top, whose sign-off drop check stopped; the lane's   miss
                    0.37% and 0.35% of 0.8%
=================== ===================================================================== ======

Sixth whole run
---------------

After the lane change for the count of large levels, the guesses behind
every walk step and the fill steps that leave T to the update
(``lane_step_write``), and the top's port buffers and grid
(``top_grid_drop``), both levels were laid out again at eight threads on a
clean clone, the lane at commit 19398dd and the top at 6a4b4fb, whose flow
differs from 19398dd only in the top's grid and the own drop check. The
clone stood at 363a521, with the bench's windows since 19398dd, for the
lane's run (``make signoff-lane SIGNOFF_FLAGS=--record``) and then the top's
(``signoff run signoff/lamegor_me_l8.toml -j 4 --record``) ran whole on those
databases, the top's on the lane's GDS that the lane's run judged (sha256
213054bc). Commit 1c71d1a then gave the lane's refined placement the density
setting that the placer had already used. The head builds both final DEF
files byte for byte as the runs judged them (the CI run of 1c71d1a), and
the lane's placed DEF too (a placement with the files of 1c71d1a).

========== ===================================== =============================================
Level      Verdict                               Checks not passed
========== ===================================== =============================================
lm_lane    **SIGNOFF PASS**, 27 passed           none
lamegor_me **SIGNOFF OPEN**, 28 passed           ``mutants`` at 25 of 30, on the pending list;
_l8                                              ``electrical``, ``power``, ``ir``, ``levels``
                                                 and ``goals`` passed
========== ===================================== =============================================

======================= ================== ================== =========================
Figure                  lm_lane            lamegor_me_l8      Limit or goal
======================= ================== ================== =========================
setup slack, extracted  +24.6 ps           +33.4 ps           0
hold slack, extracted   +14.0 ps           +10.1 ps           0
port-register skew      13.4 ps at SS      14.9 ps at SS      47.6 ps (the sign-off's)
clock-pin slew at TT    27.8 ps            31.6 ps            60 ps
cells                   15,704             65,798             22,000 and 134,000
power at TT             17.14 mW a copy    171.4 mW
static drop             VDD 0.44%, VSS     VDD 0.43%, VSS     0.8% and 1.2%
                        0.35%              0.46%
DRC, LVS                passed             passed
mutants                 27 of 30, 20 of 20 25 of 30, 20 of 20 26 of 30, 14 of 20
coverage                100% lines,        100% lines,
                        100% branches      100% branches
======================= ================== ================== =========================

The lane's worst setup path still runs from the completion input into the
level table's open flag. The top's worst setup path runs from sequencer 3's
completion register into lane 3's completion input, and its worst hold path
is a shift path between two sequencers at FF. The top's electrical check now
finds every port with its buffer::

    pass port_buffers: 0 ports meet logic with no buffer or pad between

and its drop check measures the drop, with each lane block at its own run's
power, worst on VSS at lane 6's supply pins (3.21 mV). The top's
all-modules mutant draw caught 25 of 30 against its bar of 26, and its five
survivors are each argued in ``mutants_survivors`` to change no output, so
the row ``lamegor_me_l8:mutants`` stands on the pending list.

The own checks ran on the same databases (``make -k`` of every check and
bad case, the floorplan check and its bad cases again with the files of
1c71d1a, and the checks that read the top's reports after its run):

=================== ===================================================================== ======
Check               Figure                                                                Result
=================== ===================================================================== ======
flat timing         worst setup +25.6 ps, worst hold +13.4 ps over func and shift at SS,  pass
                    TT and FF, every register clocked; rst_core_n to the stream flags at
                    least 87.6 ps of slack; hold inside a lane alone at least 14.4 ps,
                    none lost flat
clock insertion     at most 315.4 ps over every register and macro clock pin of both      pass
                    levels (380), port registers within 17.8 ps of the mean (30)
scan shift          17 chains of 95 to 2,494 flops, 39,991 of 39,995 flops                pass
four-state run      no unknown control output after 419 core cycles                       pass
utilization         71.47% over all levels in the fixed core (62% at the trial netlist)   pass
Vt mix              SLVT 19.0% of 236,262 cells, eight lane copies counted (35%)          pass
level read          two macros, read data through at most 13 gates to 473 flops and       pass
                    clock gates
latency             11 cycles (12)                                                        pass
floorplan and scan  lane and top, pins, macros, keep-outs, layers, chains; the lane       pass
                    placed at 90.8% of its free core under the ceiling of 94% (90% before
                    1c71d1a, which it missed in the first pass), the top at 81.0% under
                    82%
floorplan bad cases all 20 fail as they should (the mirrored macro case gained the        pass
                    density miss in the first pass)
top drop            VDD 4.27 mV (0.61%), VSS 4.75 mV (0.68%), at the pool macros,         pass
                    against 1.2%
drop split          worst VDD 0.869% over both levels (2%); the lane's worst 0.439% of      pass
                    0.8%, the top's 0.459% of 1.2%
=================== ===================================================================== ======

Own checks
----------

The own checks ran on the routed databases of both levels (``make checks``).

=================== ===================================================================== ======
Check               Figure                                                                Result
=================== ===================================================================== ======
flat timing         worst setup +27.8 ps, worst hold +12.3 ps over func and shift at SS,  pass
                    TT and FF; hold inside a lane alone at least 16.4 ps, none lost flat
clock insertion     at most 305.8 ps over every register and macro clock pin of both      pass
                    levels (380), port registers within 22.9 ps of the mean (30)
scan shift          17 chains of 95 to 2,274 flops, 36,471 of 36,475 flops, chains 0 to   pass
                    15 each through its lane's segment
four-state run      no unknown control output after 419 core cycles                       pass
utilization         63.39% over all levels in the fixed core (62% at the trial netlist)   pass
Vt mix              SLVT 14.9% of 201,498 cells, eight lane copies counted (35%)          pass
level read          two macros, read data through at most 2 gates to the read register    pass
latency             11 cycles (12)                                                        pass
floorplan and scan  lane and top, pins, macros, keep-outs, layers, chains                 pass
top drop            VDD 11.40 mV (1.63%), VSS 23.99 mV (3.43%) against 1.2%               miss
drop split          the lane's 0.40% and 0.41% of 0.8%; no report of the top, whose        miss
                    sign-off drop check stopped
=================== ===================================================================== ======

The second whole run's ``make -k checks checks-bad`` gave the same figures.
Two of its bad cases failed for a fault of their own: the clock insertion
case read release 1.2's flat netlist, which a clean build of the head does
not have, and the four-state case edited the final netlist, whose cells
list their output last, so the edit broke the next cell. Both now take the
synthesized netlists of the two levels, and both fail as they should.

The flat timing reads the top's final netlist and SPEF with each lane
instance's netlist and SPEF in place, one corner a session, and matches the
top's own run with the lanes by their Liberty to within 3.4 ps of setup and
1.3 ps of hold.

Static drop split
-----------------

The lane alone drops 0.40% on VDD and 0.41% on VSS, within its 0.8%. The
top's own check takes each lane block as a load of its run's 16.46 mW at its
supply pins, the pool macros at 4.0 mW (the release's workload figure with
the specification's 1.0 mW) and the top's cells at a uniform activity of 0.1,
195 mW in all. It is an estimate, since the top's cells do not switch as the
workload makes them.

========= ====================== ====================== ========================
Rail      Top's worst            At the lane blocks'    Lane's own, at its worst
                                 supply pins            cell
========= ====================== ====================== ========================
VDD       11.40 mV, 1.63%        6.50 to 11.40 mV       2.82 mV, 0.40%
VSS       23.99 mV, 3.43%        4.05 to 14.27 mV       2.85 mV, 0.41%
========= ====================== ====================== ========================

The top misses its share of 1.2% on both rails. At the lane blocks the drop
is largest in the south row on VSS (lanes 4 to 7, 10.9 to 14.3 mV) and east
of the pool on VDD (lanes 2, 3, 6 and 7), so the lanes' share and the top's
together pass 2% at lane 6 (2.04% and 0.41% on VSS). The top's worst VSS
drop lies in the rows between pool banks 0 and 1 beside lane 2, where the
pool macros' halos leave the rows short strap contact. The closure of the
grid over the lane rows and the pool column follows.

Not run or not judged
---------------------

Placed timing was measured at each level (lane +37.1 ps, top +21.6 ps at SS,
``lm_lane_closure.rst`` and ``lamegor_me_l8.rst``), and flat only on the
routed databases. The top's drop is the project's estimate alone, since the
sign-off's power and drop checks stopped. Every timing figure through an
SRAM rests on its typical-only Liberty.
