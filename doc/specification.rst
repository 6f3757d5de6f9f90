Lamegor-ME specification
========================

Lamegor-ME replays recorded order-book deltas for up to ``2 * LANES``
instruments, inserts a strategy's shadow orders into the simulated book and
matches historical trades against that book under price-time priority. It is
one flat block, closed on ASAP7 at 1.05 GHz. ``LANES`` is 5, the lane count
whose synthesis comes nearest the planned 77,000 instances, which gives 10
two-port and 4 single-port 128x64 SRAM macros (16 and 4 at ``LANES = 8``). Ports, record formats and
registers are in the interface description.

Function
--------

This section defines the results. The reference model applies events one at
a time in this order: the records of each accepted replay beat, record 0 then
record 1, then the strategy record accepted at the same edge.

Instruments and window
~~~~~~~~~~~~~~~~~~~~~~

A record names a symbol. The symbol map gives each of the ``2 * LANES``
instrument slots a symbol code, a valid bit and a base price. A record whose
symbol matches no valid entry is counted in UNMAPPED and has no other effect.
The offset of a price is price minus base. The window of a slot holds offsets
0 to 63, so each side of each slot has 64 levels.

Level state
~~~~~~~~~~~

Each level holds:

=============== ======== ==============================================================
Field           Bits     Meaning
=============== ======== ==============================================================
A, aggregate    16       historical aggregate size from the replay
H, ahead        16       historical size queued ahead of the first shadow order
T, total        14       sum of the open sizes of the level's shadow orders
head, tail      9 each   first and last shadow order of the level's queue
=============== ======== ==============================================================

After a core reset every level reads as zero. T of zero means that the queue
is empty, and H, head and tail are then undefined. Shadow orders of one level
form one queue in time order behind H, and historical size that joins a level
after its first shadow order queues behind all of them.

Delta
~~~~~

A delta outside the window is counted in DROPPED. Otherwise it sets A to its
size, and H becomes the smaller of H and the new A. Size that leaves a level
is taken from behind the shadow orders, which is why H can only fall. H has
no meaning while T is zero, since an insert into an empty level sets H to A.

Trade
~~~~~

A trade of size S at offset P takes shadow orders on the side that its side
field names. On the bid side the walk starts at offset 63 and moves down
toward P. On the ask side it starts at offset 0 and moves up toward P. A
level is better than P when the walk reaches it before P.

A trade priced beyond the edge toward which its walk moves is clamped to that
edge and marked clamped. Every level in the window is then better than its
price, the edge level included. A trade priced beyond the other edge is
counted in DROPPED, since no shadow level is better than it.

The walk visits, in order, every level from the start of the window to P
whose T is above zero, while S is above zero:

* at a level better than P, and at P when the trade is clamped, the trade
  fills F = min(S, T), and S and T fall by F.
* at P, the trade first consumes C = min(S, H), so H and S fall by C. It then
  fills F = min(S, T), and S and T fall by F.

Filling F at a level takes the level's orders in queue order, starting at the
head. Each order touched gives one fill record with the lots taken from it.
An order whose open size reaches zero leaves the queue and frees its slot. A
trade does not change A. The replay carries the delta that follows a trade.

Insert
~~~~~~

The low nine bits of the order ID name the pool slot. Checks are made in
this order, and the first that fails gives a reject record:

============================================== ==============
Condition                                       Reason
============================================== ==============
price outside the window                        window
slot holds an order                             busy
size zero                                       zero size
T plus size above 16,383                        total full
============================================== ==============

An insert that passes becomes an order with its size as open size. If T was
zero, H is set to A and the order becomes head and tail. Otherwise the order
joins behind the tail. T grows by the size, the slot is marked busy and an
acknowledge record is sent.

Cancel
~~~~~~

A cancel names a slot and the order's price, side and symbol. A price outside
the window gives a reject with reason window. A cancel finds the slot in the
queue of the named level. If it is there, the order leaves the queue, T falls
by its open size, the slot is freed and a cancelled record carries that open
size. Otherwise the result is a reject with reason no order. This covers a
free slot, an order at another level and an order that has already been
filled.

Records and counters
~~~~~~~~~~~~~~~~~~~~

Every non-idle record mapped to slot i adds one to EVENTS[i], including those
that are dropped or rejected. Each fill record adds one to FILLS[i] as it
leaves the block. Records of one instrument leave in event order.

Reuse of a slot
~~~~~~~~~~~~~~~

The model frees a slot at once. The block frees it when the pool has been
updated, a few cycles later, so an insert that reuses a slot before the slot's
closing record has left the block can be rejected as busy. The bench reuses a
slot only after its closing record, where model and block agree.

Units and pipeline
------------------

=========================== ===================================================== ============
Unit                        Contents                                              Cells (est.)
=========================== ===================================================== ============
dispatch                    input skid registers, symbol match for three records, 8,000
                            base subtract and window check, busy check, per-lane
                            credits, routing of up to three events a cycle
level lane, ``LANES`` times 6-entry input FIFO, issue with the walk search and   6,500 each
                            the pending table, read, modify and write stages, the
                            level array on two macros, three-entry bypass,
                            written and shadow bitmaps
shadow order unit           512-slot pool on four macros, one sequencer for each  10,000
                            lane, bank arbiters, busy and releasing marks
fill merge                  two records a beat from the sequencers' record        2,000
                            queues, base add, output register on the east edge
registers                   AHB-Lite bridge on clk_fabric, map, bases and          6,000
                            counters on clk_core
=========================== ===================================================== ============

Latency
~~~~~~~

Event-to-fill latency counts edges from the edge that accepts a replay beat
(E0) to the edge after which its first fill is valid on ``fill_tdata``. The
limit is 12. The budget is 11, one edge more than the first plan, because
dispatch registers its routed events before the bus to the lanes.

====== ==============================================================
Edge   Register loaded
====== ==============================================================
E0     input register (the accepting edge)
E1     symbol match
E2     base subtract, window check and routing, into dispatch's route register
E3     lane issue register, through the FIFO bypass and the walk search
E4     the level macro samples the read address
E5     read register, after the select between the two macros and the written mask
E6     modify result, and the queue command into the sequencer's queue
E7     sequencer command register
E8     the pool macro samples the head's address
E9     fill arithmetic register
E10    merge register, with the base added
E11    output register on the east edge
====== ==============================================================

The lane FIFO and the sequencer queue fall through when empty. The level
read is one cycle from the address sampled by the macro (E4) to the
registered data (E5).

Dispatch
~~~~~~~~

Both input ports are accepted at the same edges, since their ready flags come
from one state. The replay beat and the strategy record accepted at one edge
move through dispatch together and in order. A stall holds both. Dispatch
matches the three symbols at E1. At E2 it subtracts the base, applies the
window rule and the busy checks, and loads the route register with up to
three lane events, each with its lane. A lane event that carries a reject
goes to the lane of its instrument, so that it keeps its place among the
instrument's records.

For a strategy record dispatch reads the slot's busy and releasing marks:

* an insert for a releasing slot stalls dispatch until the mark clears.
* an insert outside the window, for a busy slot, or of size zero becomes a
  reject event. Otherwise it marks the slot busy at the edge that loads the
  route register.
* a cancel outside the window becomes a reject event with reason window. A
  cancel for a slot that is free or already releasing becomes a reject event
  with reason no order. Otherwise it marks the slot releasing.

Each lane returns a registered pulse, one cycle late, for every event that
leaves its FIFO, and dispatch keeps one credit counter for each lane. An event group loads the route
register only when each lane that it names has room for its events.

Level lane
~~~~~~~~~~

Issue takes one event a cycle, from the lane's update port or from the FIFO.
An update that changes the word waits in a one-entry register while the FIFO
head is a ready event other than a trade. It goes ahead of a trade, which
often leaves without a read, ahead of an event that is held, when the FIFO is
empty, and as soon as the next update is offered. Issue holds an event while:

* the sequencer queue may not have room for the command that it could send,
* an insert or cancel names a level with an entry in the pending table,
* the remaining range of a trade's walk holds a level with a pending entry,
* the pending table has no free entry for a walk step or cancel.

A trade stays in issue for one cycle for each shadow level that it visits.
Each cycle it issues the next level with its shadow bit set, found by a
find-first search of the shadow bitmap masked to the range between the last
issued level and P. A trade with no such level leaves issue after one cycle
without a read. Modify reports the step that spends S back to issue through
a register, and the trade leaves issue at most four cycles later. Walk steps
issued in between are cancelled at modify and leave no result.

Read loads the level word from the macro that the instrument bit selects. A
word whose written bit is clear reads as zero. An event on the same word as
one of the three results ahead of it takes the newest of them in place of the
macro data, since a read at the edge that writes the same word is undefined.
The choice is made as the read register loads, from the result that modify
forms in that cycle and the two results held behind it. Every event that
read a word moves its result down the chain, and only changed words are
written.

Modify applies the event to A, H and T and, for inserts, to head and tail:

============ ===================================================================
Event        Modify
============ ===================================================================
delta        the delta rule. No command
trade step   the walk rule for one level. A fill command with the share F, the
             head and a drain flag when F equals T, if F is above zero
insert       the insert rule, or a reject command with reason total full and
             the release flag set. An insert command with the old tail and an
             empty flag otherwise
cancel       no change to the word. A cancel command with head, tail and an
             empty flag
reject       no change. A reject command
update       T falls by the update's subtract field. Head and tail are replaced
             where the update marks them valid
============ ===================================================================

The write stage writes the whole word, and sets the written bit.

An insert sets its level's shadow bit when it enters issue. Modify clears a
shadow bit when T becomes zero, unless an insert on the same level is in the
issue or read stage, since that insert has already set the bit for its own
order.

The pending table
~~~~~~~~~~~~~~~~~

A fill or cancel changes a level's head or tail in the pool, which the lane
only learns from the sequencer's update. A level with such a command in
flight has an entry in the lane's pending table, made when the step or cancel
enters issue. Trades that would reach the level, inserts and cancels on it
wait at issue until the entry is gone. Deltas do not wait, since they use
only A and H. A walk step that sends no fill command clears its entry at
modify. Every fill and cancel command returns exactly one update, in command
order, and the entry is cleared when the update enters issue. An update that
changes nothing in the word clears the entry without taking an issue cycle.
The table has eight entries.

This replaces the first plan's cache of head and tail values in the
sequencer. It costs a wait of about ten cycles when a trade, insert or cancel
follows a fill or cancel on the same level, and leaves one writer for each
field at any time.

Shadow order unit
~~~~~~~~~~~~~~~~~

The pool holds 512 entries of 64 bits on four single-port 128x64 macros. The
bank of slot s is s[1:0] XOR s[3:2] XOR s[5:4] XOR s[7:6] and the row is
s[8:2]. An entry holds:

========= ================
Bits      Field
========= ================
13:0      open size
22:14     next slot
45:23     order ID bits 31:9
61:46     time stamp
63:62     zero
========= ================

Each lane has a sequencer that executes its lane's commands strictly in
order, one pool access a cycle at most. Each bank has a round-robin arbiter
among the sequencers. Busy and releasing marks are cleared through the bank
grants, one clear port a bank addressed by row, so a reject that releases a
slot and a cancel that finds nothing take one bank cycle without an access
to the macro. A sequencer waits until its own write of a slot has
been made before it reads that slot again.

=========================== =========================================================
Command                     Pool accesses and results
=========================== =========================================================
insert into an empty level  write the new entry. Acknowledge record
insert behind a tail        read the tail, write the new entry as the tail's data
                            returns, then write the tail with the new next slot.
                            Acknowledge record
fill                        from the head, read each order, fill min(share left, open
                            size), write the order back if partly filled. A fill record
                            for each order, busy cleared for each order used up. One
                            update, with the new head unless the drain flag was set
cancel                      from the head, read each order until the slot or the tail.
                            If found at position k above 1, write the predecessor with
                            the slot's next. Cancelled record, busy and releasing
                            cleared, one update with the open size and the new head or
                            tail. If not found, a reject with reason no order,
                            releasing cleared, and an update with nothing to change
reject                      reject record. Busy cleared if the release flag is set
=========================== =========================================================

The four banks give four accesses a cycle. A pattern that needs more, such as
cancels deep in long queues or slots that favour one bank, is contention and
lowers throughput without changing results.

Fill merge
~~~~~~~~~~

The merge takes up to two records a cycle, one from each of two sequencers'
record queues, round robin. It adds the slot's base to the offset and loads
the merge register. A skid register between the merge register and the
output register keeps ``fill_tready`` off the paths back into the
sequencers.

Registers and the bridge
~~~~~~~~~~~~~~~~~~~~~~~~

The fabric side holds one transfer at a time. It captures the address phase
in registers that load every cycle without reset, and passes the transfer to
the core clock with a four-phase request and acknowledge pair, each through a
two-stage synchronizer. The address, write data and read data holding
registers have no reset and stay steady while the request is high.
``ahb_hreadyout`` stays low until the acknowledge returns. A transfer that
meets a reset of either domain ends with a two-cycle ERROR response. Each side
returns its handshake signal to zero before a new transfer starts.

Memories
--------

================================ ============================ ===== ==================================================
Logical array                    Macro                        Count Mapping
================================ ============================ ===== ==================================================
level array of lane k, 256 x 64  fakeregfile_128x64, 2-port   2     word = instrument, side, offset. The instrument
                                                                    bit selects the macro
shadow pool, 512 x 64            fakeram7_128x64, 1-port      4     bank and row as above
================================ ============================ ===== ==================================================

No memory is cleared at reset. The written bitmap masks level words, and a
pool entry is read only through a busy slot's queue.
