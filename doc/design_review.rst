Lamegor-ME design review
========================

The first plan was read against the block implementation specification by
reviewers who had no part in it. Each finding below is a case that the plan
failed, with its severity, the fix now in the specification and the bench run
or flow run that covers it. No requirement was eased. Findings DR-17 to DR-23
come from a second reading of the plan and from the change to the pending
table, and were checked on the design as it stands. Findings DR-24 to DR-32
come from a review of the level table that replaced the pending table, read
from the requirements and the changed sections of the specification alone.
Findings DR-33 to DR-39 come from a review, read the same way, of the change
that lets an event follow a cancel on its level at the next edge (the
section Cancels in flight). DR-34 had already failed the ``single_lane`` run
on the first RTL of the change, and the fix was in the RTL before the review
reported it. Findings DR-40 to DR-44 come from a review, read the same way,
of the second H, the inserts that write their own tail and the updates that
take the cycles of trades that find no shadow level. Each was a fault of the
text. The RTL already followed a safe reading in all five, and only DR-40
showed in the design, as a wait three cycles longer than the text gave.
Findings DR-45 to DR-48 come from a review, read the same way, of release
1.3's bus errors: the interface and specification text, the two patches and
the ECO's run record. None found a fault in the patched RTL or its timing.
Findings DR-49 to DR-52 come from a review of the sixteen-instrument
derivative's plan in two levels, read against the requirements and its
budgets.

Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-01
     - Shadow orders A (30) at P+2, B (50) at P+1, 20 ahead and C (40) at P.
       A sell of 100 at P gave 140 lots of fills, since the word held no
       shadow size.
     - serious
     - The word holds the shadow total T. Modify splits S by T, one level a
       cycle.
     - ``hazards``
   * - DR-02
     - Pool work in flight left stale pointers: two trades of 10 filled one
       order twice, a partial fill raced an insert, a cancelled head was
       filled.
     - serious
     - One sequencer for each lane executes its commands in order, and holds
       the head and tail of every level with commands in flight (the level
       table, DR-24 to DR-32).
     - ``hazards``, ``contention``
   * - DR-03
     - A trade one or two cycles behind a better-priced insert missed it,
       because find-first ran before modify set the shadow bit.
     - serious
     - An insert sets its shadow bit at issue, modify only clears bits.
     - ``hazards``
   * - DR-04
     - Fills of one instrument left out of event order when banks were busy
       or rejects came from dispatch.
     - serious
     - Every record of a lane comes from its sequencer in command order.
       Rejects pass through lane and sequencer.
     - every run (per-slot order check)
   * - DR-05
     - No pool access budget, and slots stepping by 4 met in one bank.
     - serious
     - Access count per command against four a cycle. Bank is the XOR of
       slot bit pairs.
     - ``workload`` (states its mix), ``orders``, ``contention``
   * - DR-06
     - A level with historical size but no shadow order read as zero after
       reset, so an insert got H = 0 and filled at once.
     - serious
     - Separate written and shadow bitmaps.
     - ``hazards``, ``reset_core``, gate simulation from random memory contents
   * - DR-07
     - A sell printed below the bid window was dropped although the edge
       level held a shadow bid.
     - serious
     - A trade beyond the edge its walk moves toward is clamped and fills
       every shadow level while S lasts.
     - ``orders``
   * - DR-08
     - The first AHB-Lite transfer after the fabric reset got OKAY while the
       bridge was still in reset.
     - serious
     - Address-phase capture and response registers load every cycle without
       reset. Such a transfer gets ERROR.
     - ``reset_fabric``
   * - DR-09
     - A registered ready flag held one edge after the reset pin fell and
       took a beat into logic in reset.
     - serious
     - ``rpl_tready``, ``ord_tready`` and ``fill_tvalid`` are gated by the
       asynchronously asserted core reset, ``ahb_hreadyout`` forced high by
       the fabric reset.
     - ``reset_core``, ``reset_fabric``, ``reset_both``
   * - DR-10
     - The lane logic columns were 73 to 95% full.
     - serious
     - Each lane has a full-height column of its own, sized from the largest
       lane's logic and room for hold buffers at 62%. The west strip and the
       pool column share the rest of the width by their own logic.
     - floorplan check, placement density per region
   * - DR-11
     - A slot reused after a cancel was handled out of event order.
     - serious
     - A cancel marks its slot releasing, and an insert for a releasing slot
       waits at dispatch.
     - ``orders``, ``contention``
   * - DR-12
     - The latency count left out crossings and the macro's own edge.
     - high
     - Edge-by-edge count from E0. The budget is now 11 of 12.
     - ``latency``, on lanes 0 and 4 at the ends of the row and on lanes 2
       and 3 beside the pool
   * - DR-13
     - An empty queue could not be encoded, since slot 0 is a valid pointer.
     - high
     - T of zero means the queue is empty.
     - ``hazards``
   * - DR-14
     - Historical size between two shadow orders.
     - high
     - None to the structure. Shadow orders of a level queue together behind
       H, and the model states the rule.
     - ``hazards``
   * - DR-15
     - Four-entry FIFOs and a four-cycle credit loop ran a far lane at 0.8
       events a cycle, and a held strategy order could be passed.
     - medium
     - Per-lane credits, six-entry FIFOs, both streams move through dispatch
       together. Updates from the sequencer wait behind ready events, so a lane
       fed by both streams runs at 997 events per kcycle.
     - ``single_lane``, on lane 2 beside the pool and lane 4 at the east edge
   * - DR-16
     - Minor: find-first bound at P, only M6 crossing the macros east to
       west, the don't-use list, bridge holding registers without reset,
       wording of price-time priority, passive shadow orders, X from the
       two-port model.
     - low
     - As listed in the specification. Every macro stands against the north
       edge, so the east-west buses pass south of the macros.
     - ``single_lane``, ``hazards``, synthesis cell report, ``reset_fabric``,
       global route congestion after placement
   * - DR-17
     - A head and tail write-back written beside the lane pipeline was not
       in the bypass, so a read of the same word at the same edge was
       undefined and corrupted A, H and T.
     - serious
     - Updates from the sequencer enter the lane at issue and become lane
       results, so the bypass holds them.
     - ``hazards``
   * - DR-18
     - A cancel crossing its order's final fill searched an empty queue and
       followed stale pointers, so the lane hung.
     - serious
     - The search ends at the tail, or at once when the queue is empty. Not
       found gives a reject and clears only the releasing mark.
     - ``orders``
   * - DR-19
     - A trade that emptied a level cleared the shadow bit that an insert
       just behind it had set.
     - serious
     - Modify clears a shadow bit only when no insert on that level is in the
       issue or read stage.
     - ``hazards``
   * - DR-20
     - An insert behind a pending cancel read the old T and jumped the queue.
     - serious
     - An insert waits at issue while its level has a pending entry.
     - ``orders``, ``hazards``
   * - DR-21
     - An insert rejected in the lane for a full total left its slot busy for
       good.
     - serious
     - The reject carries a release flag, and the sequencer clears busy.
     - ``orders``
   * - DR-22
     - A trade clamped to the window edge consumed H at the edge level.
     - serious
     - A clamped trade carries a flag, and the edge level follows the
       better-than-P rule.
     - ``orders``
   * - DR-23
     - The plan's cache of head and tail values in each sequencer can stall
       on a full cache while the write-back marker that would free an entry
       waits behind it in the same queue.
     - serious
     - The cache is replaced by a pending table in each lane. A level with a
       fill or cancel in flight makes trades, inserts and cancels on it wait
       at issue until the sequencer's update enters issue. The level table
       that later replaced the pending table keeps the rule: entries are
       claimed in the lane, where a stall is safe, and freed by completions
       and updates.
     - ``contention``, ``workload``
   * - DR-24
     - A trade or insert issued once a cancel's count had returned to zero
       but before its update had subtracted the open size read T with the
       cancelled order in it. A trade of 5 drained a level that the cancel
       had emptied, and T wrapped to 16,379.
     - serious
     - Inserts and trades that could reach the level wait while its entry
       has a cancel in flight or a returned size not yet subtracted.
     - ``hazards`` (cancel, then an insert or trade on the level, at once
       and four cycles later, on every lane)
   * - DR-25
     - The specification let a shadow bit be set and cleared on one edge,
       when an insert entered issue at the edge at which modify emptied its
       level.
     - minor
     - The insert sets its bit from the issue register, one edge after it
       was chosen, and the walk counts an insert in the issue register as
       set. The specification now says so.
     - ``hazards``
   * - DR-26
     - Only the newest completion's changed flag was kept, so a trade that
       used up the head order and a later partial fill left the old head in
       the word when the entry closed, and the next fresh fill read a freed
       slot.
     - serious
     - Changed flags are OR-ed in the entry until an update writes head and
       tail.
     - ``hazards`` (changed flags case)
   * - DR-27
     - The specification's cancel row searched from the head on a level that
       a fill had just emptied, both while the fill's entry was open and
       after it had closed, and could follow stale pointers or cancel a
       used-up order.
     - serious
     - A cancel on an empty level, by the carried empty flag or the
       sequencer's table, is a reject with reason no order without a pool
       access.
     - ``hazards`` (final fill crossing a cancel, same entry and freed
       entry), ``orders``
   * - DR-28
     - Several changes to one entry on one edge had no merge rule: an update
       that cleared the returned size lost a second cancel's size arriving
       at that edge, and a claim at the edge of a return could free an entry
       in use.
     - serious
     - Counts move by the net of claims, returns and completions. An update
       clears only what it carried, and an entry claimed at the edge at
       which it would go free stays allocated.
     - ``hazards`` (two cancels back to back on one level)
   * - DR-29
     - The held head order could outlive its order, so a reused slot at
       another level was filled from the old copy.
     - serious
     - The held entry is dropped by the fill that uses its order up, by
       every cancel and by a core reset.
     - ``hazards`` (held order and slot reuse)
   * - DR-30
     - The core reset's list of what it clears left out the releasing marks.
     - minor
     - The interface description lists them. The design already cleared
       them.
     - ``reset_core``
   * - DR-31
     - An insert behind a tail one beat ahead of a trade on the same lane
       delayed the trade's first fill past 12 edges, with no bank
       contention.
     - minor
     - The latency figure is defined with the lane's FIFO empty and its
       sequencer idle. Pool work of the lane's own earlier events is
       contention.
     - ``latency``
   * - DR-32
     - The reason given for a safe stall on a full table did not hold where
       every entry only waited to write back, since that needs an issue
       cycle.
     - minor
     - A held event always leaves the issue cycle to an update, which the
       specification now states.
     - ``hazards`` (full level table)
   * - DR-33
     - On an empty level, a cancel alone at its claim, then an insert of 4
       lots at that level. The text returned the cancel's count at modify and
       again with its completion, so the entry's counts could fall below the
       commands in flight and free the entry under the insert.
     - serious (wording)
     - A settled cancel returns its cancel count at modify and its command
       count with its completion, as any command does. The RTL already did
       so.
     - ``hazards`` (cancel that finds nothing, then an insert, entry reused)
   * - DR-34
     - o1 (5, head) and o2 (3, tail) at P. Cancel o2, and once it has
       completed, but before its update, cancel o1, which is alone and
       empties the level. T was set to zero and the waiting 3 was then
       subtracted, which left T at 16,381, so an insert of 5 was rejected as
       total full.
     - serious
     - A settled cancel that leaves its level empty also drops the entry's
       returned sum. No update can carry that sum, since the cancel is in
       flight.
     - ``single_lane``, ``hazards`` (cancel of the only order with a size
       still to subtract)
   * - DR-35
     - Slot 5 at offset 12. A cancel naming offset 30, then a cancel naming
       offset 12. Dispatch rejects the second with reason no order, since
       the slot is releasing, where the function gives a cancelled record.
     - serious (as read from the Function section)
     - No change. The outcome predates this change and the interface
       description gives it under Requests that meet. The Function section
       now states it too, and the model applies a cancel only after the
       record of the one before it on its slot.
     - none (the bench's strategy streams wait for that record)
   * - DR-36
     - An alone cancel, then a trade that empties the level through a
       refund that nets the returned sum to zero. One sentence made T exact
       only once an update had entered issue, which such an entry never
       asks for, so an insert behind it would wait for ever.
     - minor
     - T is exact once no cancel is in flight and the returned sum is zero.
       The update clears the sum as it enters issue.
     - ``hazards`` (a refund that empties the level, then a cancel alone
       and an insert)
   * - DR-37
     - One word named both the claim-time test and the cancels whose effect
       modify knows, so a reading that returned no size for a cancel of one
       order out of two left T high for good.
     - minor
     - "Alone" names the claim-time test and "settled" the three rows whose
       effect is known.
     - ``hazards``
   * - DR-38
     - The sequencer's cancel row did not say how head, tail and empty flag
       change when the cancelled order is the head, the tail or the only
       order.
     - minor
     - The row states all three.
     - ``orders``, ``hazards``
   * - DR-39
     - A completion arriving in the cycle in which a cancel sits in the
       issue register, with an insert behind it. If issue and the claim
       counted it differently, the insert would issue on a level it took to
       be known and keep a stale H.
     - minor
     - Issue and the claim read the same registered count, before that
       cycle's completions.
     - ``orders`` (a completion landing in the cycle in which the cancel
       sits in the issue register, swept over eight cycles). The run fails
       on a copy of the release 1.1 RTL whose issue counts that completion
       as done while the claim counts it in flight. On the 1.2 RTL such a
       copy passes, since an insert no longer decides anything from the
       count at issue (DR-41)
   * - DR-40
     - o1 (10) alone at P, A 50, H 5. A trade of 8 at P, a cancel of o1 (not
       alone) and an insert o4 that takes a second H of 50. The sequencer
       finds the level empty. A delta sets A to 20 one cycle before the
       entry's update enters issue. Read as carrying the second H from issue,
       the update writes H = 50 over the delta's 20, and a trade of 25 at P
       then fills nothing where the function fills 5.
     - minor (serious as the text read)
     - The update reads the second H as it moves from the read register to
       modify, and the entry keeps its second H, and T stays a bound, until
       the update's modify. The wait for T to become exact is five cycles
       after the last completion for such a level, not two.
     - ``hazards`` (a delta one, two and three cycles before the update,
       then a trade at P)
   * - DR-41
     - o2 (3, head) and o1 (10, tail) at P. A trade uses up o2, a cancel of
       o1 is not alone, insert o4 is open, a cancel of o2 follows and insert
       o5 is selected before o4 has reached modify. The text made o5 wait
       only on an entry whose second H was pending, so o5 would set a third
       value of H and the sequencer's bit would take o5's outcome for fills
       that needed o4's.
     - text (serious as the text read)
     - Issue counts as an earlier open insert every insert of the level in
       the issue register whose claim finds the emptiness open, every insert
       in the read or modify register whose claim found it open, and an
       entry whose second H is not yet resolved. T above zero is tested at
       modify.
     - ``hazards`` (cancel, insert, insert and cancel, insert, cancel,
       insert, with the first insert finding the level empty and the second
       full)
   * - DR-42
     - A level with a resolved second H, then a settled cancel of its only
       order, which empties it. The text dropped the returned sum there but
       kept the second H, so T stayed a bound and a trade beyond the level
       waited, against the wait table.
     - text
     - A settled cancel that leaves the level empty drops the second H with
       the returned sum.
     - ``hazards`` (an amend resolved empty, then a settled cancel of the new
       order and a trade beyond the level)
   * - DR-43
     - An insert writes its own order as the tail into the level word while a
       fill of the level is in flight, against the sentence that only the
       sequencer holds head and tail while a command is in flight.
     - text
     - The word's head and tail are written only at modify, in event order,
       by an insert (its own order as the tail, and as the head where T is
       zero) and by an update. Fills and cancels change them only in the
       sequencer.
     - every bench run, whose records follow from head and tail
   * - DR-44
     - A trade whose walk range holds a bound level without its shadow bit,
       and no shadow level short of P. The hold list made it wait, where the
       lane's first paragraph let it leave at once.
     - text
     - A trade that finds no shadow level waits for nothing and gives its
       cycle to an update. A bound level before P holds a trade only where
       the walk finds a shadow level short of P.
     - ``single_lane`` (the mixed window's trades short of every shadow
       level)
   * - DR-45
     - A transfer to a mapped register that meets a core reset. Registers
       said that every transfer other than a refused one is passed to the
       core clock and ends with OKAY after several cycles, which left out
       the ERROR that Clocks and resets gives it.
     - text
     - Registers says that every other transfer is passed to the core clock,
       unless a reset ends it with ERROR as Clocks and resets gives, and
       takes several fabric cycles.
     - ``reset_core`` (transfers to registers that meet a core reset, and
       in the derivative refused transfers sent before a core reset has
       crossed, inside it and past its release)
   * - DR-46
     - The list of holes at ``LANES = 5`` named 0x128 as MAP[10], a register
       that does not exist at five lanes.
     - text
     - The list gives 0x128 as the word where MAP[10] would stand at six
       lanes or more.
     - ``registers`` (the first word past each group)
   * - DR-47
     - The specification cited the ECO's run record, runs/eco1_bus_error.rst,
       which was not yet committed, and runs.rst had no row for it.
     - minor
     - The record is committed with its row in runs.rst.
     - none, a document fix
   * - DR-48
     - The register block's read branches for the words 0x010 to 0x03C and
       the default of its group case cannot be reached from release 1.3 on,
       because the bridge refuses those addresses. They are the only
       uncovered lines of the coverage run.
     - minor
     - The specification states that both are unreachable. The ECO leaves
       the core side unchanged, and the derivative's RTL no longer has
       them.
     - coverage run of the patched sources (the two lines listed uncovered);
       in the derivative, the coverage run at 100% of lines and branches
   * - DR-49
     - A boundary register on the lane's inputs adds one edge between
       dispatch's route register and the lane's issue, so the credit loop
       of six covers seven cycles: three events a beat on one lane run at
       857 per kcycle against at least 1000, and the latency goes from 11
       to 12.
     - serious
     - The partition adds no pipeline edge. The lane's outputs are
       registers and its inputs are driven by the top's registers across
       the boundary, under the lane's own input budgets. The cycle table,
       the credit loop and the space count stay as released.
     - ``single_lane`` (the mixed window on lanes 3 and 7 at 1000 per
       kcycle) and ``latency`` (11 on lanes 0, 3, 4 and 7) on the
       derivative; the specification's cycle table at eight lanes
   * - DR-50
     - The lane had no chain ports, so a LEF and Liberty with scan pins
       would not match its RTL, the top's gate simulation would not
       elaborate the block, and the macros check fails.
     - serious
     - The lane's RTL declares ``scan_in[1:0]`` and ``scan_out[1:0]``,
       outputs tied low until stitched, and the top wires them in chain
       order. The lane's configuration lists them as inserted at layout.
     - the top's macros and gatesim checks in its whole run, and the scan
       shift through every chain of the two levels' final netlists
       (``make check-scan-shift``)
   * - DR-51
     - The lane's share of 0.8% at 0.7 V is 5.6 mV, and the release's lower
       lane macros under one M8 strap of each net dropped 6.7 to 10.0 mV
       from M9.
     - serious
     - The lane's supply pins are M7 straps, below M8, so the M8 path
       counts in the top's share, and both levels carry straps over the
       macros as dense as the release's two-strap macros. The split is
       measured on the first layouts of each level.
     - the sign-off's ir check of each level, and the top's drop at each
       lane block's supply pins (``make check-ir-split``)
   * - DR-52
     - The size check allows 1.5 times ``cells``, so the top's 134,000
       allowed 201,000 cells, past what one level of the sign-off fits.
     - medium
     - Both derivative limits set a size ratio of 1.0, so that ``cells``
       (twice each level's estimate) is the ceiling.
     - the sign-off's size check of each level
