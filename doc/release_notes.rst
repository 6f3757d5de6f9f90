Lamegor-ME release notes
========================

Sixteen-instrument derivative, not released
-------------------------------------------

The sources now build the block at ``LANES = 8`` in two levels, with the
lane block ``lm_lane`` hardened once and placed eight times. Its function is
that of release 1.3, with the bus-error decode in the bridge's RTL, the
register block's unreachable read branches removed and the fill merge's
base added on the way into its output register. Release 1.3 is built from
commit 9af8599.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* An insert of open emptiness that is still in the read or modify register
  keeps its level's T a bound, for the waits of the inserts behind it and
  for the claim of a trade step. An insert behind a trade that emptied its
  level while such an insert was in flight now finds T at zero and sets H to
  A, where the lane of releases 1.2 and 1.3 kept a stale H or refused the
  insert as total full.
* A trade with levels left after its first step leaves the FIFO and goes on
  from a walk register, so that deltas away from P, events of the other
  instrument and trades that find no shadow level issue while its carry comes
  back from modify. The walk ends as soon as a step in read is seen to spend
  the trade, with T from a step's result in modify too. In the cycle after
  each step, an event of the trade's instrument behind it issues on the
  guess that the walk ends there, and goes back to the FIFO head where it
  does not, so a trade spent at a level holds no event behind it. A trade
  behind a walk guesses too, and its own walk takes the walk register over
  where the walk ahead ends. No event guesses behind a first step whose word
  in modify or in the chain shows T short of the trade. Deltas on levels
  without shadow orders pass the walk. The lane's FIFO holds seven entries
  against six credits. A trade at the FIFO head leaves out a level that the
  step or update in modify empties.
* Updates of the level word run in a pipeline of their own beside the events
  and read no word: the level table keeps T as the last event of the level
  left it, and the update writes only the fields that it changes. Beside an
  event of its own instrument an update holds its fields until the macro's
  write port is free. A fill step that changes only T and leaves orders at
  its level writes no word: its table entry holds T, which reads take over
  the macro's, until an update writes it, so the step's edge frees the
  port for an update. A delta on a level without
  shadow orders reads no word. A completion that leaves its level empty
  clears the entry's changed flag.
* The count of levels with T of 2,048 or more in each book takes the
  changes of the event and of the update in modify at one edge together.
  An update that lowered one level below 2,048 beside an insert that raised
  another above it lost the insert's change, so an insert behind a cancel
  on that level was refused as total full.
* Shift mode keeps the clock gates' test enable free in the constraints, so
  that every register is timed, and a maximum delay bounds the path from
  ``rst_core_n`` to ``rpl_tready``, ``ord_tready`` and ``fill_tvalid``.
* The single-lane run measures four more figures, each at 1000 per kcycle:
  trades spent short of their price on a held head, cancels and inserts whose
  level words need updates, trades right behind the trade that emptied a
  level, and the mixed window with trades on levels that the trade before
  them has just emptied. The windows of trades spent short and of level word
  updates also run with every event of one instrument, on every lane, with
  the event that the walk could affect right behind the trade and with the
  deltas on levels that hold shadow orders, and a trade after the cancels
  takes every order left, so that a lost update changes its fills. The hazards and contention runs time the insert
  behind the emptying trade edge by edge after a core reset, and the insert
  behind the cancel of a large order beside an update that lowers another
  level. Further single-lane windows hold two trades spent short in one
  beat, trades that move a head between deltas of their instrument on
  levels with shadow orders, and bursts of walks over a better order to the
  held head, on every lane.

Release 1.3
-----------

Release 1.3 is the routed release 1.2 block with one functional ECO: an
AHB-Lite transfer to a word address that holds no register, and a write to
a read-only register, now end with the two-cycle ERROR response and change
nothing. Everything else, the pins, the outline, the abstract, the core
clock's logic and tree and every register's content, is that of 1.2. The
ECO is ``eco/bus_error_rtl.patch`` and ``eco/bus_error_tests.patch``, which
``make`` applies to a copy of the sources in the build folder, and a
scripted stage (``flow/eco.tcl``) on the routed 1.2 database, which
``make`` still rebuilds byte for byte. Its own sign-off configuration,
``signoff/lamegor_me_eco1.toml``, freezes the 1.2 ports, pins, pin order,
outline, clock tree and placement. The ECO's
first whole sign-off run, ``make eco-signoff ECO_SIGNOFF_FLAGS=--record``
on a clean checkout of commit 4166865, ended SIGNOFF PASS with its goals
met and every own check passing, and its record is committed in the release
commit 9af8599. The release run on that commit passed its 30 checks, and a
plain ``make signoff`` on a clean checkout of 9af8599 passed both
configurations, the 1.2 database's 29 checks and the ECO's 30, with the
same figures. ``make handoff`` writes the 1.3 views to
``build/eco1/handoff``, and those of 1.2 to ``build/handoff``. The README names the release commit and the
sign-off run behind every figure.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* A NONSEQ or SEQ transfer to a word address outside ID, CONFIG, DROPPED,
  UNMAPPED, MAP, BASE, EVENTS and FILLS at the built ``LANES``, read or
  write, and a write to ID, CONFIG, DROPPED, UNMAPPED, EVENTS or FILLS, end
  with ERROR, with no wait state before it (interface description,
  Registers and Requests that meet). Release 1.2 answered them with OKAY.
* The bridge decodes the address phase on ``clk_fabric``, beside the size
  and alignment test, so a refused transfer never reaches the core clock. No
  register, crossing or scan cell was added.
* The ECO added 19 cells and removed 5 gates of the bridge. No start cell
  moved, the core clock's tree is unchanged, and the router moved the wires
  of 15 nets beside the new cells, none of them a clock net
  (``runs/eco1_bus_error.rst``).
* The AHB-Lite input arcs of the timing models carry the decode: the setup
  of the 18 decoded inputs rose by up to 589 ps at SS, and the ``clk_fabric``
  minimum period from 707.5 to 800.1 ps at SS, against a period of
  2,857 ps. Every other arc moved by 7.3 ps or less
  (``runs/handoff_views.rst``).
* The reference model, its unit tests and the bench's register run check
  every word of the map, the holes between the groups, the first and last
  word past each group, an address above the map, ERROR after OKAY and the
  reverse, and a window of these with the core clock slow.
* The stalls run has cases that catch control mutants 99 and 101, which
  release 1.2 left as survivors with no case (``runs/mutants_survivors.rst``).
  The release's bench gets them too, and its layout is unchanged.
* Design review findings DR-45 to DR-48 came from a review of this change.

Known limitations
~~~~~~~~~~~~~~~~~

* Those of release 1.2, including the wrong H or false total-full reject
  behind an open insert, but that five mutants survive, 5, 13, 20, 98 and
  102 (27 of 30 and 18 of 20 caught).
* No run sends a refused transfer while the core side is in reset. The
  response then rests on the decode standing on the fabric side.
* The register block's read branches for the words 0x010 to 0x03C, and the
  default of its group case, can no longer be reached. They are the coverage
  run's only uncovered lines and go at the next RTL release.
* The router moved 15 neighbouring nets, of which several are ``clk_core``
  data nets of the register read path and the dispatch. The block's worst
  slacks per mode and corner moved by 0.8 ps at most
  (``runs/eco1_bus_error.rst``), but the moved nets were not timed one by
  one.

Release 1.2
-----------

Release 1.2 is the routed Lamegor-ME block at ``LANES = 5`` with a lane that
takes both streams of one instrument at one event a cycle. It keeps the ten
instrument slots, the ten two-port and four single-port 128x64 SRAM macros,
the ports, records and registers, the outline fixed at RTL freeze (die
187.164 x 141.480 um) and, from this release on, the pin positions of the
1.1 abstract, on ASAP7 at 1.05 GHz. The eleventh whole sign-off
run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
cc7c4e0, ended SIGNOFF PASS with every locked goal met and every own check
passing, and its record is committed in the release commit a3e841a. The
release run on that commit passed its 29 checks, and the twelfth whole run,
a plain ``make signoff`` on a clean checkout of a3e841a, passed its 29
checks, the record check among them, and every own check, with the same
figures. The README names the release commit and the sign-off run behind
every figure.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* An insert behind a cancel that was not alone, or behind a fill sent while
  T was a bound, no longer waits for the level's emptiness. The lane keeps a
  second value of H in the level table entry, a trade at P sends both fill
  shares, and the sequencer takes the one that matches what the insert found
  (specification, Cancels in flight, part Second H). A second such insert on
  one level waits until the sequencer has executed the first.
* Updates of the level word take every issue cycle in which no event
  enters, the cycles of trades that find no shadow level among them, and an
  insert writes its own order into the level word as the tail. A trade
  waits for a bound level before its price only where its walk finds a
  shadow level short of P.
* No record, outcome or port changes; the interface description gains the
  amend under Requests that meet. The single-lane run's mixed window now
  holds both streams of lane 4's two instruments in every beat, with
  inserts at levels the trades reach, cancels of every queue position,
  amends behind trades and deltas in flight and fills of shadow orders, and
  measures ``single_lane_mixed_events_per_kcycle`` at 1000 (921 in 1.1, on a
  window that kept its orders out of the trades' reach).
* The design review findings DR-40 to DR-44 came from a review of that
  change. The hazards run has directed cases for DR-40 to DR-42, the orders
  run one for DR-39, and the random run two segments of large inserts.
* The floorplan places every signal pin where the 1.1 abstract has it, from
  a committed table, and the hand-off compares the new abstract's pins with
  it. The 1.2 abstract equals the 1.1 abstract byte for byte.
* The lane regions are sized at 73% instead of 68%, the timing repair stage
  repairs to a hold goal of 8 ps and pads scan stitches below 12 ps of hold
  where a buffer fits beside the stitch's driver (``runs/second_h_closure.rst``).

Known limitations
~~~~~~~~~~~~~~~~~

* An insert right behind a trade step that empties a level, while an insert
  of open emptiness on that level is between its claim and its modify, can
  find T above zero: it then keeps the old H and joins behind orders that no
  longer exist, or is refused as total full. The sixteen-instrument
  derivative mends it.
* Events still wait in the cases that the specification lists as
  contention: pool work beyond the sequencer's rate (a read takes the
  sequencer two cycles), an insert whose total could pass 16,383 while T is
  a bound, a trade whose walk passes a bound level to a shadow level beyond
  it, and a second amend of one level before the first insert has
  completed. The mixed window stays within the sequencer's rate and leaves
  these out, and a trade visits one shadow level a cycle.
* Every timing and power figure through an SRAM macro rests on the macros'
  typical-only Liberty, and their power adds the specification's 1.0 mW per
  macro. These figures are estimates.
* The timing models cover the functional mode only.
* The sign-off's DRC deck samples windows of the die; the 1.2 database
  passed the default draw only.
* The seven mutants that survive the bench, three of the 30 drawn over all
  modules and four of the 20 in control logic, are listed with their
  argument in ``runs/mutants_survivors.rst``. None was proved unobservable
  by a formal tool.
* The views have not been used in a chip-level run.

Release 1.1
-----------

Release 1.1 is the routed Lamegor-ME block at ``LANES = 5`` with the lane
change that lets an event follow a cancel on its level at the next edge. It
keeps release 1.0's ten instrument slots, its ten two-port and four
single-port 128x64 SRAM macros, its ports, records and registers, and the
outline fixed at RTL freeze (die 187.164 x 141.480 um), on ASAP7 at 1.05
GHz. The eighth whole sign-off run, ``make signoff SIGNOFF_FLAGS=--record``
on a clean checkout of commit c3fb5cf, ended SIGNOFF PASS with every locked
goal met and every own check passing, and the release run on the same
checkout passed its 29 checks. The tenth, a plain ``make signoff`` on a
clean checkout of commit 5d258d1 (that design and flow with the 1.1 record),
passed its 29 checks, the record check among them, and every own check, with
the same figures. A plain ``make signoff`` of c3fb5cf itself fails the
record check, since that commit holds release 1.0's record. The README names
the release commit and the sign-off run behind every figure. The contents
are listed under release 1.0 below and are unchanged in kind.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* An insert at a cancel's level, a trade priced at that level, a delta and a
  further cancel issue one cycle after the cancel. The lane keeps T as an
  upper bound while a cancel is in flight, the sequencer takes a trade's
  fills from the queue as the cancel leaves it and returns any share that
  the queue can't cover, and a cancel alone at its claim is applied exactly
  at modify where its effect on the level is known. The waits that remain
  are listed in the specification's section Cancels in flight. No record,
  outcome or port changes. The single-lane run's new window measures
  ``cancel_successor_events_per_kcycle`` at 1000, and the figure with both
  streams on one lane rose from 895 to 921.
* The design review findings DR-33 to DR-39 came from a review of that
  change, and the hazards run has directed cases for DR-33 and DR-34.
* The lane regions are sized at 68% instead of 62%, so that the pool column
  is wide enough for its four macros to stand in two facing stacks. The
  tree stage caps the registers that it moves toward the mean arrival at
  the leaf size. The sign-off's setup slack rose from +12.0 to +20.6 ps, its
  hold slack from +2.0 to +4.0 ps, and its port skew fell from 46.9 to
  28.1 ps at the worst corner (``runs/cancel_closure.rst``).
* The abstract keeps the outline, pin names, edges and layers, but 669 of
  the 781 pins stand at other places along their edges. A chip built on the
  1.0 abstract must take the 1.1 abstract (``runs/handoff_views.rst``).
* A comment in the timing repair stage now gives the far registers'
  distances from their leaf buffers (97 to 130 um), which it had given as
  the distance moved.

Known limitations
~~~~~~~~~~~~~~~~~

* An insert waits while its level's emptiness is open (after a cancel that
  was not alone at its claim, or a fill sent while T was a bound), or while
  its level's T is a bound and the total could overflow. A trade waits
  while a level of its book before its price has a bound T. Each wait ends
  within two cycles of the last completion of the level's commands in
  flight. With both streams on one lane the rate is 921 per kcycle, limited
  by free level table entries.
* Hold is +4.0 ps at the fast corner, reached through the timing repair
  stage's two rounds on the routed database.
* The pin positions follow the floorplan and are not frozen between
  releases.
* Every timing and power figure through an SRAM macro rests on the macros'
  typical-only Liberty, and their power adds the specification's 1.0 mW per
  macro. These figures are estimates.
* The timing models cover the functional mode only.
* The sign-off's DRC deck samples windows of the die. The 1.1 database
  passed the default draw and four further seeds
  (``runs/signoff_release.rst``), which together read at most 285 windows;
  the share of the die that they covered was not measured.
* The five mutants that survive the bench, three of the 30 drawn over all
  modules and two of the 20 in control logic, are listed with their argument
  in ``runs/mutants_survivors.rst``. None was proved unobservable by a
  formal tool.
* The views have not been used in a chip-level run.

Release 1.0
-----------

Release 1.0 is the routed Lamegor-ME block at ``LANES = 5``: ten instrument
slots, ten two-port and four single-port 128x64 SRAM macros of the current
memory release, on ASAP7 at 1.05 GHz, in the outline fixed at RTL freeze
(die 187.164 x 141.480 um). The seventh whole sign-off run, ``make
signoff`` on a clean checkout of commit 2bf3a5e, ended SIGNOFF PASS with
every own check passing. The README names the release commit and the
sign-off run behind every figure.

Contents
~~~~~~~~

=============================== ===================================================
Item                            Where
=============================== ===================================================
RTL and its testbench           ``rtl/``, ``tb/``, ``tests/``, ``model/``
constraints by mode             ``constraints/lamegor_me_func.sdc``,
                                ``constraints/lamegor_me_shift.sdc``
synthesis, scan, floorplan,     ``flow/``, ``tools/``, the Makefiles
power grid, placement, clock
tree, routing and repair stages
sign-off configuration          ``signoff/``
hand-off views                  ``make handoff``: GDS, abstract LEF, Liberty at SS,
                                TT and FF, netlist, SPEF, both SDCs and a manifest
                                of their SHA-256 sums, in ``build/handoff``
documents                       ``doc/``: specification, interface, memory map,
                                integration notes, design review, these notes
run records                     ``runs/``
=============================== ===================================================

None of the views is committed. The machine's tools rebuild them from the
release commit with ``make signoff`` or ``make handoff``.

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first whole sign-off to pass ran on the pending-table design. Since then:

* The pending table is replaced by a level table in each lane and a head
  table and held head order in each sequencer. Trades, inserts and cancels on
  the level of a fill, insert or trade step in flight no longer wait at
  issue, so back-to-back trades on one shadow level run at one a cycle
  (``same_level_trades_per_kcycle`` 1000, from 125). The design review
  findings DR-24 to DR-32 came from a review of that change.
* ``ahb_hreadyout`` and ``ahb_hresp`` come from registers that the
  synchronized fabric reset loads, so no arc from a reset port to an AHB
  output remains. A transfer sampled while the fabric reset is in effect ends
  with ERROR, and the master must present IDLE during that reset.
* The added logic raised the utilization in the frozen outline from 61.83%
  to 70.54% at the floorplan. A timing repair stage on the routed and
  extracted database now closes the last setup and hold misses, in up to
  two rounds, and first moves each register that lies more than 80 um from
  the buffer that clocks it back beside that buffer: after the clock tree
  stage three registers lay 97 to 130 um from their leaf buffers, and one of
  their clock pins read 83.3 ps of slew at the typical corner against 60.
* The testbench measures the same-level rate in the single-lane run, whose
  windows now hold trades, inserts and cancels that follow each other on one
  level, and has directed cases for each review finding and for mutants that
  earlier runs let through.

Known limitations
~~~~~~~~~~~~~~~~~

* Margins are thin: hold is +2.0 ps at the fast corner, and the sign-off's
  port skew is 46.9 ps against its bar of 47.6 ps. The timing repair
  stage's result is sensitive to small changes: four of the five versions
  tried while closing the clock-pin slew missed (``runs/clock_leaf_slew.rst``).
* An insert, or a trade whose walk could reach a level, waits behind a
  cancel on that level until the cancel's open size has been subtracted,
  about eight cycles for an order at the head of its queue and one more for
  each order ahead of it. The specification states this wait.
* Pool work beyond one access a cycle in a lane (inserts behind tails at
  every event, deep cancels, slots that favour one bank) fills the
  sequencer's queue and lowers the rate. Event-to-fill latency is 11 cycles
  with the lane's FIFO empty and its sequencer idle.
* Every timing and power figure through an SRAM macro rests on the macros'
  typical-only Liberty, and their power adds the specification's 1.0 mW per
  macro. These figures are estimates.
* The timing models cover the functional mode only. Scan shift is timed
  from the shift SDC with the netlist and SPEF.
* The sign-off's DRC deck samples windows of the die. The release database
  was checked with the default draw and four further seeds, recorded in
  ``runs/signoff_release.rst``; the windows that no draw reached were not
  checked. The flow's own LVS target fails as installed and is not used.
  The sign-off's LVS check stands.
* Mutants that survive the bench are listed with their argument in
  ``runs/mutants_survivors.rst``. None was proved unobservable by a formal
  tool.
* The views have not been used in a chip-level run.
