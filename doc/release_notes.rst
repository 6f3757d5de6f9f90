Lamegor-ME release 1.0
======================

Release 1.0 is the routed Lamegor-ME block at ``LANES = 5``: ten instrument
slots, ten two-port and four single-port 128x64 SRAM macros of the current
memory release, on ASAP7 at 1.05 GHz, in the outline fixed at RTL freeze
(die 187.164 x 141.480 um). The seventh whole sign-off run, ``make
signoff`` on a clean checkout of commit 2bf3a5e, ended SIGNOFF PASS with
every own check passing. The README names the release commit and the
sign-off run behind every figure.

Contents
--------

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
---------------------------------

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
-----------------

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
