Lamegor-ME specification
========================

Lamegor-ME replays recorded order-book deltas for up to ``2 * LANES``
instruments, inserts a strategy's shadow orders into the simulated book and
matches historical trades against that book under price-time priority. It is
closed on ASAP7 at 1.05 GHz. The sources build the sixteen-instrument
derivative at ``LANES = 8``, with 16 two-port and 4 single-port 128x64 SRAM
macros, in two levels: the lane block ``lm_lane`` is hardened once and placed
eight times in the top. Ports, record formats and registers are in the
interface description.

Release 1.3 is the ten-instrument block at ``LANES = 5``, one flat level with
10 two-port and 4 single-port macros, built from its own commit. Its
planned size is about 102,000 instances. Five lanes were chosen at its RTL
freeze as the count whose synthesis came nearest the first estimate of
77,000 instances (75,111 instances). The level table added 15,071 (90,182 in
release 1.0), the cancel change 5,160 (95,342 in release 1.1) and the second
H 6,633 (101,975 in release 1.2). Release 1.3 is the 1.2 layout with an ECO
that adds 19 cells and removes 5, and its patched RTL alone synthesizes to
101,812 instances. The counts are those of the synthesis reports named in
the run records. The sections Floorplan, Power and Clocking describe release
1.3. Where the derivative differs, the section Sixteen-instrument derivative
gives its figures.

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
filled. A cancel of a slot whose earlier cancel has not yet been executed is
rejected with reason no order whatever its price, as the interface
description states under Requests that meet, so the model applies a cancel
only after the record of the one before it on the same slot.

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
level lane, ``LANES`` times 7-entry input FIFO, issue with the walk search and    6,500 each
                            the level table, read, modify and write stages, the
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
dispatch registers its routed events before the bus to the lanes. The figure
holds without contention, that is with the lane's FIFO empty and its
sequencer idle when the beat is accepted. A trade that follows pool work of
its own lane, such as an insert behind a tail one beat before, waits for that
work in the sequencer queue. An event that follows a cancel on its level
issues at the next edge, apart from the waits listed under Cancels in flight,
so a cancel adds no edge to the events behind it. A second H adds no edge
either: both shares of a fill are formed at modify (E6), and the sequencer
chooses between them as it loads the command (E7).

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

Throughput
~~~~~~~~~~

With the two replay records and the strategy record of each beat on three
different lanes, the block takes three events a cycle (3000 per kcycle).
This rate holds while the events make at most two records on the fill
stream a cycle on average and ``fill_tready`` stays high, because a fill
beat carries two records. A trade makes one fill record for each order that
it touches, and a strategy record of a mapped symbol makes one acknowledge,
cancelled or reject record.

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
leaves its FIFO, except the one after an event that went back to the FIFO
head (see Level lane), and dispatch keeps one credit counter for each lane. An event group loads the route
register only when each lane that it names has room for its events.

Level lane
~~~~~~~~~~

Issue takes one event or walk step a cycle from the FIFO head and the walk
register. Internal updates from the level table run in a pipeline of their
own beside it (see The level table). Issue holds an event while:

* the sequencer queue may not have room for the command that it could send,
* an insert names a level whose emptiness is open while an earlier insert of
  open emptiness on that level has not completed, or a level whose T is a
  bound while T plus the insert's size could pass 16,383 (see Cancels in
  flight),
* a level of the trade's book that its walk reaches before P has a bound T,
  where the walk finds a shadow level short of P,
* an insert or cancel names a level without an entry and no entry is free,
  or a trade that finds a shadow level finds no free entry.

A trade that finds no shadow level waits for nothing. It leaves the FIFO
at once without a read.

A trade at the FIFO head issues its first step to the first level of its
walk with the shadow bit set, found by a find-first search of the shadow
bitmap masked to the range up to P. The search leaves out a level that the
step or update in modify empties, since its bit clears only at the next
edge. A trade with levels left in its range after the first step leaves the
FIFO and goes on from the walk register, which issues one step a cycle to
the next shadow level between the last issued level and P. Modify reports
each step's carry back through a register. A step in read spends S where T
of the word that it reads covers its trade size, which is the trade's size
for the first step and otherwise the carry of the step before it, as modify
forms it in that cycle or as reported. The walk then ends in that cycle.
Where the word comes from modify, T is taken from the result that modify
forms in that cycle. While
the carry of every step issued is not yet known, a walk step gives way to
an event at the FIFO head that it cannot affect: a delta on another level
or on a level without shadow orders, or an event of the other instrument.
A trade that finds no shadow level leaves beside the step. The walk ends
once a step in read spends S as above, a reported carry is zero or no
shadow level is left.

A step spends S or not only in the cycle after it has issued. In that
cycle an event that the walk could affect issues all the same, on the
guess that the walk ends at that step. Where the step does not spend S,
the event goes back to the FIFO head and passes down the pipeline as a
ghost that changes nothing, sends no command and returns its table claims
at modify, and the walk issues its next step in that cycle. An insert that
goes back does not set its shadow bit. The FIFO holds one entry more than
dispatch's credits, so the entry of the event that goes back is still in
place, and the lane returns no credit for the next event that leaves. A
trade that guesses and has levels left after its first step keeps its
walk in a guess register. Where the walk ahead of it ends at the step, the
trade's walk takes the walk register over in that cycle, and the event
behind the trade guesses on the trade's first step. No event guesses
behind a first step away from P whose word is still in modify or in the
chain with T below S, since that step cannot spend S. The walk issues its
next step in that cycle instead. A first step whose word is in the read
register, in an update or in the macro is guessed on.

An event behind a walk that the walk could affect therefore issues in the
cycle after the step that spends S. Each step before that one that was
guessed on costs one cycle more, for the ghost, where such an event was at
the FIFO head in the cycle after the step. A step issued after the
one that spends S is cancelled at modify and leaves no result.

Read loads the level word from the macro that the instrument bit selects. A
word whose written bit is clear reads as zero. An event on the same word as
one of the results ahead of it takes the newest of them in place of the
macro data, since a read at the edge that writes the same word is undefined.
The choice is made as the read register loads, from the result that modify
forms in that cycle, the two results held behind it, and the macro. The
fields of an update in modify, of the update that writes and of the update
that wrote at the edge of the read are laid over the macro's word. Where
the level's table entry holds a T that the macro does not (see The level
table), that T replaces the macro's and the updates'. Every
event that read a word moves its result down the chain, and only changed
words are written. A ghost is no source of the bypass and moves nothing down
the chain. An update drops an older copy of its word from the chain
as it enters its write register.

A delta on a level whose shadow bit is clear, counting an insert in the
issue register as set, reads no word. T of such a level is zero, and the
delta sets A, so its word is formed from zero unless a result ahead of it
holds the level. It still writes the word.

Modify applies the event to A, H and T:

============ ===================================================================
Event        Modify
============ ===================================================================
delta        the delta rule. No command
trade step   the walk rule for one level. A fill command with the share F, the
             head and a drain flag when F equals T, if F is above zero. Where T
             is a bound, so is F. At P on a level with a second H (see Cancels
             in flight), the command also carries the share F2 that the second
             H gives, and T falls by F2. A fill step that changes only T and
             leaves T above zero writes no word (see The level table)
insert       the insert rule, or a reject command with reason total full and
             the release flag set. Otherwise the order is written as the tail,
             and as the head where T is zero, and an insert command is sent
             with the tail and an empty flag. Where the level's emptiness is
             open, H keeps its value and the entry takes A as its second H
cancel       no change to the word, except that a settled cancel that leaves the
             level empty sets T to zero. A cancel command with head, tail, an
             empty flag and the settled flag
reject       no change. A reject command
============ ===================================================================

Every fill, insert and cancel command also carries its level's table entry
and a fresh flag. The write stage writes the whole word and sets the written
bit, except for a fill step that changes only T.

An insert sets its level's shadow bit as it leaves the issue register, and
the walk search already counts an insert in the issue register as set.
Modify, or an update's modify, clears a shadow bit when T becomes zero, unless
an insert on the same level is in the issue or read stage, since that insert
has already set the bit for its own order. An insert selected in the cycle of the clear reaches
the issue register at that edge and sets the bit at the next, so the set is
never lost.

The level table
~~~~~~~~~~~~~~~

Head and tail have one writer at a time. While a level has a fill, insert or
cancel in flight, its sequencer holds the level's head, tail and empty flag,
and the copy in the level word is stale. The word's head and tail are written
only at modify, in event order, by an insert (its own order as the tail, and
as the head where T is zero) and by an update (the sequencer's newest
values). Fills and cancels change them only in the sequencer. The lane owns A, H and T throughout,
so an event on the same level as its predecessor reads them from the bypass
one cycle later.

The lane keeps an eight-entry level table. An entry holds a level, the count
of its commands in flight, the count of its cancels in flight, the sum of the
open sizes that its cancels have returned less the refunds of its fills, an
open flag for the level's emptiness, the newest head, tail, empty and
changed flags that the sequencer has reported, and a second H with its state
(see Cancels in flight). Changed flags are
OR-ed until an update writes head and tail into the word. A completion that
leaves the level empty clears the changed flag, since head and tail of an
empty level have no meaning and an insert that finds T at zero writes its
own order as both. An insert, cancel or trade
step claims the entry of its level, or a free entry if the level has none,
and adds one to the count. The claim is made one cycle after issue, from the
issue register, which keeps the table off the walk search. Issue therefore
holds an event unless a free entry remains for it beyond the one that the
claim in the issue register may take, even where its level has an entry, and
it treats a cancel in the issue register as a cancel in flight. Holding an
event for a free entry is safe. Every entry is freed either by completions
of commands already ahead of the held event or by an update, and a held
event leaves the macros' write ports to an update three cycles later.

The first command that modify sends on an entry is marked fresh and carries
the head, tail and empty flag of the word as read. The sequencer loads them
into its own table under the same entry number, and later commands on the
entry use the sequencer's copy in place of the values that they carry. A walk
step that sends no command and an insert rejected for a full total return
their count at modify.

Every fill, insert and cancel returns exactly one completion, in command
order, with the entry, the head, tail and empty flag after the command, a
changed flag, for a cancel that is not settled the open size of the cancelled
order, and for a fill its refund and its excess. The lane subtracts one from
the entry's counts, adds the open size and the excess to the returned sum,
takes the refund from it and stores the rest. An insert changes no head or
tail that the lane has not written itself, so its changed flag is set only
where an insert of open emptiness found the level empty. Each count
moves by the net of its claims, returns and completions in a cycle. An update
clears only the subtract and changed flags that it carried, so a completion
that arrives in the cycle of the update counts towards the next one, and an
entry claimed in the cycle in which it would go free stays allocated. An entry
that has no command in flight, no claim in the issue register and no update
in flight asks for an update when it holds a returned size, a changed,
non-empty head or tail, a second H, or a T that the macro does not hold. The update carries the subtract and,
where changed, head and tail into the level word. Where the sequencer found
the level empty, the update also writes the second H as H, and the entry
keeps its second H, and stays allocated, until the update's modify.

An update reads no word. Every event that changes T claims its level's
entry, so the entry also holds T as the last such event left it at modify,
and an update takes T less the returned sum from there. A fill step that
changes only T, at a level that keeps T above zero, writes no word, since
the update that its completion brings where head or tail change writes T
too. Its entry then holds T for the macro and asks for an update, and the
read stage takes T from the entry, until an update takes it or an event of
the entry writes the word. The update passes
through read, modify and write registers of its own, one stage a cycle
beside the events, and writes T and, where it carries them, head, tail and
H, under the macro's write mask. A level whose written bit is clear is
written whole, with zeros in the other fields. The update waits while an
event of its level is in the issue, read, modify or write register, since
that event was chosen without the update's fields. Events behind the update
on its level take its fields over the word that they read, through the
bypass.

Beside an event of the other instrument, a reject or no event, the update
writes three cycles after its take. Beside an event of its own instrument,
which may write the macro in that cycle, the update is deferred. It holds in
its write register, and in the bypass, until an edge at which no event
writes its macro, and no other update is taken meanwhile. An event of its
level that writes first has taken the update's fields, so the update is
then dropped. It waits for the first edge without such a write, which a
fill step that leaves T to its update, a cancel that leaves T as a bound, a
reject or an event of the other instrument gives. An update costs an issue
cycle only where events of its instrument write the macro at every edge
until the table has no free entry. An entry is free
once it has no command in flight and nothing to write. A later event on the level then allocates a new
entry, and its fresh command reads the written word through the bypass.

Cancels in flight
~~~~~~~~~~~~~~~~~

A cancel's open size is known only once the sequencer has found the order.
Until the cancel has completed and the entry's update has subtracted the size,
T in the level word still counts the cancelled order and is an upper bound of
the level's total. A level's T is a bound while its table entry has a cancel
in flight, a returned size not yet subtracted or a second H, or while an
insert of open emptiness on the level is in the read or modify register,
since that insert writes its second H into the entry only at its modify. Events on the
level go on at one a cycle meanwhile:

* a delta and a further cancel do not read T.
* a trade whose walk ends at the level fills there against the bound, so its
  share F is at least the true fill. The sequencer executes the level's
  commands in event order, takes the share from the queue as the cancel left
  it and stops at the tail, so the fill records are exact. The part of the
  share that the queue can't cover comes back with the fill's completion as
  a refund. The carry past the last level of a walk is never used.
* an insert adds its size to T and joins the queue behind the cancel in the
  sequencer. Two facts depend on the cancel: whether the level is empty,
  since an insert into an empty level sets H to A, and whether T plus its
  size can pass 16,383. The first is needed only for H, and the sequencer
  learns it when it executes the insert (see Second H below).

A cancel is alone when, at its claim, no other command of its level is in
flight. The head, tail and empty flag that the sequencer will use are then
known to the lane: those of the word as read for a fresh command, otherwise
those of the table entry. Only a cancel of a busy slot reaches the lane (see
Dispatch). Issue predicts this for a cancel in the issue register from the
same registered count of commands in flight that the claim reads, so a
completion that arrives in the claim cycle counts as in flight for both.
Modify then finds an alone cancel's effect on the level:

============================================ ==================================================
Level at a cancel that is alone              Result in the lane
============================================ ==================================================
empty                                        the cancel finds nothing, and the level is empty
head equal to tail equal to the slot         the cancel removes the only order, and the level
                                             is empty
head equal to tail and not the slot          the cancel finds nothing, and T is unchanged
head not equal to tail                       the level keeps at least one order, and T stays a
                                             bound
============================================ ==================================================

The cancels of the first three rows are settled: the command is marked
settled, its completion carries no open size, and its cancel count returns at
modify while its command count returns with the completion, as for any
command. Where the level is left empty, modify sets T to zero and clears the
shadow bit, and the entry drops its returned sum, which T may still count from
an earlier cancel, since T is then exact. No update can be in flight to
subtract that sum, because the entry's updates wait while a command is in
flight and the cancel is one. A cancel that is not alone, and a fill sent
while T is a bound, may empty the level without the lane knowing it, so the
level's emptiness is open. The entry sets its open flag at such a claim and
clears it once T is exact. Issue treats a cancel or a trade step in the issue
register as claimed.

While its level's T is a bound, an insert waits unless T plus its size is
sure to stay within 16,383. For this the lane counts, for each side of each instrument, the
levels whose T is 2,048 or more. Where that count is zero, the insert's size
is below 2,048 and no insert in the issue, read or modify register has a size
of 2,048 or more, T plus the size stays below 5 x 2,048 = 10,240, because only
inserts raise T and at most three of them lie between the count and the
insert's modify.

A trade waits while a level of its book that its walk reaches before P has a
bound T, because its carry past that level depends on the cancelled size. The
wait applies only where the walk search finds a shadow level in its range
short of P. A level whose shadow bit is clear has T at zero in the word, so
its true total is zero too and the carry past it cannot change. The test
takes every bound level in the range whether or not it is the shadow level
found, so a trade priced beyond a bound level waits even where that level
would be the last that it fills.

T is exact once the entry has no cancel in flight, no second H and a returned
sum of zero. The update that subtracts the sum clears it as the update enters
issue, and a sum that the refunds bring back to zero needs no update. That update is
taken only while the entry has no command in flight and no claim in the issue
register. Every fill sent against the bound has then returned its refund, so
T never falls below the level's true total. A core reset clears every entry
with its counts, returned sum, open flag and second H, and the count of
levels at 2,048 or more in each book.

Second H
^^^^^^^^

An insert whose level's emptiness is open at its claim, and whose level's T
in the word is above zero, goes on with two values of H. The word keeps H as
it would be if the level still held orders. The entry takes A as its second
H, the value if the cancels and fills ahead of the insert have emptied the
level. From then on every delta on the level applies the delta rule to both,
and a trade step at P applies the walk rule to both. Its fill command carries
both shares, F from H and F2 from the second H. The second H is never below
H, so F2 is never above F, and T falls by F2, which keeps T an upper bound.

The insert command is marked open. The sequencer records, in a bit for the
entry, whether the insert found the level empty, and returns it with the
insert's completion. A fill marked with two shares takes F2 where that bit is
set and F otherwise, and its completion returns F minus F2 as excess where it
takes F, which the entry adds to its returned sum. The completion resolves the
entry's second H as empty or full. The entry keeps the second H, and T stays
a bound, until the modify of the update that follows its last completion.
That update writes the second H into the word as H where the level was found
empty. A settled cancel that leaves the level empty drops the second H with
the returned sum, since T is then exact.

Only one open insert per level can be unresolved, since a second would need a
third value of H. An insert whose level's emptiness is open therefore waits
while an earlier open insert of the level has not completed. Issue counts as
such an earlier insert an insert of the level in the issue register whose
claim finds the emptiness open in that cycle, an insert in the read or modify
register whose claim found it open, and an entry whose second H is not yet
resolved. Whether T is above zero is tested at modify, so an insert counted
here that finds T at zero only adds a cycle of waiting. An open insert
on a level whose second H is resolved as empty first writes the second H into
the word as H. An insert on a level whose T is zero is no open insert, since
the level is known to be empty, and sets both values to A.

These waits are contention. The wait of a second open insert ends with the
completion of the first. Each other wait ends once T is exact: at most two
cycles after the last completion of the level's commands in flight where an
update is needed and no deferred update waits to write, five for a level with a second H,
whose bound ends with the update's modify, or at the modify of a settled
cancel that leaves the level empty:

============================================== ==============================================
Event                                          Waits while
============================================== ==============================================
insert                                         its level's emptiness is open and an earlier
                                               open insert of the level has not completed
insert of 2,048 lots or more, or behind such   its level's T is a bound
an insert, or in a book that holds a level
with a T of 2,048 or more
trade                                          a level before P has a bound T
============================================== ==============================================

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

Each lane has a sequencer that queues up to eight of its lane's commands
and executes them strictly in order, one pool access a cycle at most. Each bank has a round-robin arbiter
among the sequencers. Busy and releasing marks are cleared through the bank
grants, one clear port a bank addressed by row, so a reject that releases a
slot and a cancel that finds nothing take one bank cycle without an access
to the macro. A sequencer waits until its own write of a slot has
been made before it reads that slot again.

A sequencer keeps an eight-entry table of head, tail and empty flag, indexed
by the lane's entry number. A fresh command loads its entry, and the command
that follows one on the same entry takes the values that the first leaves,
in the cycle that it starts. The sequencer also holds the pool entry of the
last head order that a fill left partly filled. Every write of that entry
goes through to the pool as well, so the pool is never stale. A fill whose
head is the held order writes the new open size without reading it. An
insert that links behind the held order updates its next slot. The held
entry is dropped by the fill that uses its order up, by every cancel and by
a core reset, so it never outlives its order and a reused slot is always
read.

=========================== =========================================================
Command                     Pool accesses and results
=========================== =========================================================
insert into an empty level  write the new entry. Acknowledge record. An open insert
                            sets the entry's bit for a level found empty, and any
                            other open insert clears it
insert behind a tail        read the tail, write the new entry as the tail's data
                            returns, then write the tail with the new next slot.
                            Acknowledge record
fill                        take F2 where the fill carries two shares and the entry's
                            open insert found the level empty, F otherwise. From the
                            head, read each order, fill min(share left, open
                            size), write the order back if partly filled. A fill record
                            for each order, busy cleared for each order used up. The
                            head moves on past each order used up, and the level is
                            empty once its tail order is used up. Share left at the
                            tail, or the whole share on an empty level, is returned
                            as the refund. A share of zero ends at once. A fill of
                            the held head order writes it without a read
cancel                      on an empty level, a reject with reason no order without a
                            pool access, and releasing cleared. Otherwise
                            from the head, read each order until the slot or the tail.
                            If found at position k above 1, write the predecessor with
                            the slot's next. Found at the head, the head moves to the
                            slot's next, found at the tail, the tail moves to the
                            predecessor, and the only order found leaves the level
                            empty. Cancelled record, busy and releasing cleared, and
                            the open size returned unless the cancel is settled. If
                            not found, a reject with reason no order and releasing
                            cleared
reject                      reject record. Busy cleared if the release flag is set
=========================== =========================================================

Every command but a reject ends with a completion to the lane. The share of
a fill is chosen as the sequencer loads the command (E7), so the choice adds
no edge. A fill that
takes part of the held head order takes one cycle and one pool access, so a
run of trades that each fill part of the head order runs at one a cycle. The
first fill of a head order takes a read and a write, an order used up costs
its read or, for the held order, a write that clears its busy mark, and
inserts and cancels take the accesses in the table. A read takes two cycles,
since the step after it depends on its data, and a write or a mark takes
one, so the sequencer's rate is one access a cycle only for writes: an
insert into an empty level takes one cycle, an insert behind a tail three, a
fill two for each order that it reads, one for a write of a partly filled
order and one more where it ends on an order used up, and a cancel two for
each order that it reads and one for the write or the end. The four banks
give four accesses a cycle. A pattern that needs more, such as inserts behind tails at
every event, cancels deep in long queues or slots that favour one bank, is
contention. It fills the sequencer queue, which holds issue, and lowers
throughput without changing results.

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
``ahb_hreadyout`` and ``ahb_hresp`` come straight from two registers on
clk_fabric, which the synchronized fabric reset loads with ready and OKAY
through their data inputs, so no reset pin reaches a bus output except
through a register. ``ahb_hreadyout`` stays low until the acknowledge
returns. A transfer that meets a core reset, or that the fabric side samples
while its own reset is in effect, ends with a two-cycle ERROR response. Each
side returns its handshake signal to zero before a new transfer starts.

From release 1.3 the fabric side also decodes the word address of the
address phase against the register map at the built ``LANES``, beside the
size and alignment test. A transfer to an address that holds no register, or
a write to a read-only register, is refused there with the two-cycle ERROR
response and never raises the request, so the core side and its register
decode are unchanged. The change was made as an ECO on the release 1.2
database (runs/eco1_bus_error.rst). The register block's read branches for
the words 0x010 to 0x03C, and the default of its group case, can no longer
be reached, so they are the coverage run's only uncovered lines. They go at
the next RTL release.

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
pool entry is read only through a busy slot's queue. The memory map gives the
instance of every macro, the address bits that select it and the bit ranges
of each word.

Sixteen-instrument derivative
-----------------------------

The derivative is the block at ``LANES = 8`` with the function of release
1.3, its bus errors now decoded in the RTL, and the same ports, clocks,
modes, port budgets and targets. At eight lanes the flat synthesis comes to
158,403 instances, past the 110,000 cells that the sign-off fits in one
level, so the derivative is built in two levels. The lane block ``lm_lane``
holds one lane with its two level macros and is hardened once. The top,
sign-off level ``lamegor_me_l8``, holds dispatch, the shadow order unit with
the four pool macros, the fill merge, the registers and the bridge, and
places the lane block eight times.

Planned size
~~~~~~~~~~~~

The trial synthesis of both levels gives the planned size. The top is
synthesized with the lanes as black boxes.

===================================== ========== ========= ============ ==========
Level                                 Instances  Registers Cells (um2), Macros
                                                           with scan
                                                           flops
===================================== ========== ========= ============ ==========
lane block ``lm_lane``, each          10,776     2,279     1,515.6      2
top, lanes as black boxes             67,959     18,347    10,644.0     4 and 8
                                                                        lane blocks
flat at ``LANES = 8``                 158,403    36,579
===================================== ========== ========= ============ ==========

The instance counts include the macros and, at the top, the eight lane
blocks. Both levels stay under their ceilings of 22,000 and 134,000 cells,
twice the plan's estimates of 11,000 and 67,000. The lane count of the flat
release was chosen so that one level fits, and here the partition lets all
eight lanes stand.

Partition
~~~~~~~~~

The lane's interface is narrow: three event slots and their valid flags from
dispatch's route register, the taken flag back to dispatch's credits, the
queue command and its valid flag to the lane's sequencer in the shadow order
unit, the one-cycle-old space count from that sequencer, and the completion
from it. The level read, the bypass and the level table stay inside the
block with the two macros. The sequencers stay beside the pool banks, for
which they arbitrate.

The partition adds no pipeline edge. The lane's outputs are registers, and
its inputs are driven by registers of the top across the boundary, so the
cycle table below, the credit loop of six cycles and the space count are
those of the release. One more edge between the route register and the
lane's issue register would make the credit loop cover seven cycles, so
that three events a beat on one lane would run at 857 per kcycle, and it
would take the latency to 12. The boundary splits each path between the
levels by the lane's own port budgets, which its constraints give with
their reasons, and the project's flat timing of the top with the eight lane
netlists checks the whole path.

The lane carries two scan chains, whose ports ``scan_in[1:0]`` and
``scan_out[1:0]`` its RTL declares, tied low until the layout stitches
them, so that the block's RTL, abstract and timing model have the same pins.
The top wires ``scan_in[2k + j]`` to lane k's ``scan_in[j]`` and lane k's
``scan_out[j]`` to ``scan_out[2k + j]``. The layout puts the top's own
core registers behind each lane segment, so each of the 16 core chains
passes through one lane. Chain 16 holds the fabric registers, as released.

Cycle table at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The event-to-fill latency at eight lanes is counted by the same edges as in
the section Latency, E0 to E11, for every lane, the lanes farthest from
dispatch included. The boundary of the lane block falls between E2 (the
route register, in the top) and E3 (the lane's issue register), and between
E6 (the lane's queue command) and E7 (the sequencer's command register). The
fill merge picks among the records of 16 instruments at E10 and adds the
base on the way into the output register at E11, so that the base adder is
not in the same cycle as the pick. The limit stays 12 and the budget 11.

Outline
~~~~~~~

The outline is fixed from the trial synthesis at the starting utilization
of 62%, counted as at the release's freeze over all levels: the standard
cells of the top and of eight lane blocks with their scan flops, the tap
cells and the 20 macros, over the top's core. The areas are summed from the
LEF outlines of the netlists' cells, each flop taken as its scan flop, by
``scripts/outline.py``.

=================================== ============
Part                                Area (um2)
=================================== ============
eight lane blocks' cells            12,125.2
top's cells                         10,644.0
20 macros (16 two-port, 4 pool)     5,938.9
tap cells, estimate                 245.6
core at 62%                         46,713.3
=================================== ============

At the aimed aspect of 1.3 to 1 the height is rounded up to pairs of rows
(0.54 um) and the width then follows from the area, rounded to two sites
(0.108 um).

======================================== ====================== ==========
Outline                                  Size (um)              Aspect
======================================== ====================== ==========
core, 702 rows                           246.456 x 189.540      1.30 to 1
die, with a margin of 1.08 um all round  248.616 x 191.700      1.30 to 1
======================================== ====================== ==========

The outline does not move after this. It joins the top's limits as a goal
on ``die_area_um2`` (47,659.7 um2).

Lane block
~~~~~~~~~~

The lane block is 41.904 x 70.200 um with a core margin of 0.54 um. Its two
macros stand against the block's west and north core edges, ``bank[0]``
mirrored about the y axis above ``bank[1]`` turned by 180 degrees, so that
both face east to the lane's logic and both read-data groups meet at the
seam. The event, taken, clock, reset and scan pins (248) are on M5 along the
south edge and the command, space count and completion pins (163) on M4
along the east edge. The lane's signals use M2 to M6, and its grid has M1
and M2 rails, M5 and M6 straps and M7 straps, which are its supply pins, so
the top's M8 straps land on them. Its clock tree reaches its registers at a
mean of 111.4 ps from the clock pin at the slow corner, and its macro clock
pins at 88.1 to 134.7 ps.

Top floorplan
~~~~~~~~~~~~~

The lane blocks stand four north and four south of a channel 49.1 um high
that runs the length of the die, two west and two east of the pool column
in each row. Dispatch, the register block, the bridge and the input port
registers fill a west strip of 21.6 um, and the fill port registers an east
strip of 5.4 um. The pool column, 41.0 um wide, holds the sequencers, the
bank logic and the fill merge, and the four pool macros against its east
side, one above and one below each row's command pins, facing west. The
blocks west of the pool are placed upright in the north row and mirrored
about the x axis in the south row, and those east of it mirrored about the
y axis in the north row and turned by 180 degrees in the south row, so that
every block's event pins face the channel and its command pins face the
pool. Where two blocks' pins meet, they stand 5.4 um apart, which leaves
rows for a buffer beside each pin.

Eight columns against the north edge were tried too. They take 72% of the
core height and leave every horizontal bus one band of 53.5 um, and at
global route they overflowed on 53,668 gcell edges at -146.5 ps, against
1,834 at -8.5 ps for the rows about the channel, which were kept. The top's
tree hangs the eight blocks' clock pins on a tree of their own, fed where it
brings them the register tree's mean arrival less the lane's own insertion.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the limit of 2% is shared out: 1.2% for
the top, from its supply pins to its own cells and to the lane blocks'
supply pins, and 0.8% for the lane, from its supply pins to its cells and
macros. The lane's supply pins are M7 straps, below M8, so the top's M8 and
M9 straps land on them and the M8 path counts in the top's share.

The top's grid is the released core grid with two changes. The drop
analysis takes a block's current in at the middle of each of its supply pin
shapes, and a lane pin is an M7 strap 0.544 um wide, so the top's M8 straps
stand 5.4 um apart for each net, 1.7 um wide and 1.0 um apart, and one passes
within 1.9 um of the middle of every lane pin. The grid of each pool macro
reaches one row (0.27 um) beyond it in y, less than its placement halo of
1.08 um, so that the core's M5 straps cross the rails of the rows next to it.

Floorplan
---------

The block is laid out from west to east in the order of its data flow.
Dispatch takes the replay records in the west strip, the five lane columns
stand three west and two east of the pool column, the shadow order unit and
the fill merge fill the pool column, and the fill port registers stand in a
narrow strip on the east edge. Every SRAM macro stands in a stack against
the north core edge, so the southern half of the core holds no macro, and the
buses between dispatch, the lanes, the pool and the east edge cross the block
there.

The region and macro tables below are those of release 1.2, whose floorplan
differs from the earlier runs in the lane density and in the two facing
stacks of pool macros. The other measured figures here and in the section
Power come from the routed run "macro grid, sinks at 84 ps" of the run table, from the synthesis, floorplan
and placement stages that it was built on, and from the second whole
sign-off run on its database. The outline, macros, pins and grid are the
same in the last run, "clock buffers join lanes", whose fifth whole sign-off
run gave SIGNOFF PASS; the insertion and skew figures under Clocking are that
run's.

Outline
~~~~~~~

The outline follows from the synthesized netlist at the starting utilization
of 62%, which counts standard cells, tap cells and macros over the core area.
Every flop is swapped for its scan flop before the area is taken, because
full scan is one of the block's modes and the scan flops are what is placed.

============================== ======== ================ ================
Unit                           Cells    After synthesis  With scan flops
                                        (um2)            (um2)
============================== ======== ================ ================
level lane, each of five       7,657    983.5            1,110.7
shadow order unit              22,244   3,366.7          3,908.3
fill merge                     2,845    358.7            405.6
dispatch                       5,882    759.1            860.2
registers, bridge and resets   5,841    745.0            848.4
all standard cells             75,097   10,146.7         11,576.2
============================== ======== ================ ================

Cell counts leave out the macros. The counts and the areas after synthesis
are those of the synthesis cell report, and the areas with scan flops are
summed over the floorplan's cells by their LEF outlines. The 14 macros add
4,253.6 um2 by their LEF outlines, ten ``fakeregfile_128x64`` of 8.36 x 33.60
um and four ``fakeram7_128x64`` of 16.72 x 21.60 um.

The core area is the sum of cells, macros and an estimate of 149 um2 of tap
cells, divided by 0.62, which gives 25,772 um2. At the aimed aspect ratio of
1.35 to 1 that is 186.5 um by 138.2 um. The height is rounded up to pairs of
rows (0.54 um) and then raised by pairs of rows until the core top lies on
the M4 track grid (0.048 um), because the macros stand against that edge and
their M4 pins must fall on tracks. The width then follows from the area and
is rounded to two sites (0.108 um).

======================================== ====================== ==========
Outline                                  Size (um)              Aspect
======================================== ====================== ==========
core, 516 rows                           185.004 x 139.320      1.33 to 1
die, with a margin of 1.08 um all round  187.164 x 141.480      1.32 to 1
======================================== ====================== ==========

As the floorplan places them, 11,576.2 um2 of cells, 107.7 um2 of taps and
4,253.6 um2 of macros fill 61.83% of the 25,774.8 um2 core. The tapper places
fewer taps than the estimate, which leaves the figure about 0.2 points under
62%. The outline is fixed from RTL freeze on, so later netlists are placed in
the same core. The level table that later replaced the pending table adds
about 1,840 cells to each lane and 1,150 to each sequencer (88,930 cells
after synthesis), and the floorplan now places 13,811.3 um2 of cells, 115.8
um2 of taps and the same macros in that core, 70.54% of it (run "level
table closure").

Regions
~~~~~~~

A north and a south lane pair in one column would take 2 x 68.28 um of the
139.32 um core height, halo included, and leave no room between them. Each
lane therefore has a full-height column of its own, with its pair against the
north edge and its logic beside and below the pair. The lane's cells are held
to that region, the column less the pair and its halo, so that the level
read and the bypass stay inside the lane. A cell that a repair adds joins the
lane's region when every cell and macro that it connects to belongs to that
lane.

The column width is set by the largest lane and room for five
``BUFx2_ASAP7_75t_R`` hold buffers on every macro input (105 um2), at 73%.
Rows shorter than about 14 um beside a macro get no taps, so the columns
alternate the side of their pair from the pool outward. Pairs then stand back
to back, and the logic beside two neighbouring pairs forms one band. The west
strip and the pool column share the remaining width in proportion to their
own logic at 62%, the pool macros and their halo counted in the pool column.
The east strip below the outer pair is sized for the fill port registers and
the inverters behind them.

The lanes are sized at a higher density than the strips because, in the
placements of release 1.0, the lane regions ended near 60% while the pool
column, which holds the sequencers, the port buffers and most cells that the
repairs add, ended above 90%. At 62% for every region the placement of the
cancel change needed 104% of the rows outside the lanes, and at 66% the pool
column was too narrow for two stacks and the global route missed setup by
26 ps in the sequencers, so release 1.1 sized the lanes at 68%. The second H
of release 1.2 added about 10% to each lane. At 68% the pool column then fell
to one stack and the rows outside the lanes ran 297 um2 short, and at 73% the
pool column keeps its two facing stacks.

=========== ====== ===== ===== ================================ ========
Region      West   Width Area  Placed logic                     Placed
            edge   (um)  (um2)                                  density
            (um)
=========== ====== ===== ===== ================================ ========
west strip  1.08   16.04 2,235 dispatch, slot marks, input port 92%
                               registers
lane 0      17.12  22.09 2,301 lane 0                           72%
lane 1      39.20  22.09 2,301 lane 1                           72%
lane 2      61.29  22.09 2,301 lane 2                           71%
pool column 83.38  56.48 6,118 sequencers, bank arbiters, fill  91%
                               merge, register block, bridge
lane 3      139.86 22.09 2,301 lane 3                           72%
lane 4      161.95 22.09 2,544 lane 4                           65%
east strip  184.03 2.05  146   fill port registers              99%
=========== ====== ===== ===== ================================ ========

Each area is what the region leaves to cells once its macros and their halo
are taken out. The densities are those of the placement of release 1.2, taps
included, with the port buffers and the cells that the placement's repairs
add. The floorplan sizes the west strip from dispatch and the register block,
and the pool column from the shadow order unit and the fill merge. Only the
lanes are held to regions, and the placer puts the slot marks beside
dispatch in the west strip and the register block and the bridge below the
pool, near the AHB-Lite pins. Lane 4's column reaches the east core edge and
its pair needs no halo there, so the logic beside its pair is 3.55 um wider
than in the other lanes.

Macro placement
~~~~~~~~~~~~~~~

The signal pins of both macro types are on M4 along one long edge. In each
lane pair the upper macro (``bank[0]``, the even instrument) keeps its read
data at its lower end, and the lower macro (``bank[1]``) is mirrored about
the x axis, so both groups of read data meet at the seam, where the select
between the two macros sits. A mirrored macro has its M4 pins half a track
off those of an upright one, so the lower macro stands 0.024 um below the
upper one. The pins of every pair face its own lane's logic.

==================== ======= =================== =========== =========
Macros               x (um)  y of the lower left Orientation Pins face
                             corner (um)
==================== ======= =================== =========== =========
lane 0, bank 0 and 1 29.344  106.800 and 73.176  R0 and MX   west
lane 1, bank 0 and 1 40.704  106.800 and 73.176  MY and R180 east
lane 2, bank 0 and 1 73.516  106.800 and 73.176  R0 and MX   west
lane 3, bank 0 and 1 141.360 106.800 and 73.176  MY and R180 east
lane 4, bank 0 and 1 177.724 106.800 and 73.176  R0 and MX   west
pool banks 0 and 1   84.876  118.800 and 97.080  MY and R180 east
pool banks 2 and 3   121.640 118.800 and 97.080  R0 and MX   west
==================== ======= =================== =========== =========

Lane 2's pair stands back to back with pool banks 0 and 1, lane 3's with
banks 2 and 3, and lane 4's pair is flush with the east core edge. The pool
macros stand against the north edge in two stacks of two, with their pins
facing each other across a channel of 18.39 um, halos excluded, for the
sequencers and the bank arbiters. The lower macro of each stack is mirrored for the same track
reason as in the lane pairs, and stands 0.120 um below the upper one. The
pool macro obstructs all of M4 up to its edge, and wide M4 needs 72 nm to
wide M4, so the gap must be wider than that. The half track of the lane
pairs plus two whole M4 tracks gives 0.120 um and keeps the pins of the
mirrored macro on the track grid. Every macro has a halo of 1.5 um east and
west and 1.08 um north and south.

On the final routed run the level read keeps a wide margin at the slow
corner. The read address reaches the macro pins with +345.7 ps of slack, and
no input of a lane macro has less than +304.3 ps (a read enable). The read
data passes the select into the read register with +460.5 ps. The pool read
data reaches the sequencers with +71.0 ps, and the pool macro inputs have at
least +112.7 ps. These slacks were read from the final netlist with its
extracted parasitics. They rest on the SRAMs' typical-only Liberty, taken
with twice the cell derate, and are estimates.

Pins
~~~~

Each interface has the edge that the block implementation specification
gives it in its section Targets. The strategy order pins keep to the west
half of the north edge, above dispatch, and the AHB-Lite pins to the west
part of the south edge, near the bridge. The fill pins keep to the
part of the east edge below the outer lane pair, in front of the east strip.
Spans are measured from the die's south-west corner.

=================================== ====== =============== =====
Ports                               Edge   Span (um)       Layer
=================================== ====== =============== =====
``rpl_*``                           west   0 to 141.48     M4
``ord_*``                           north  0 to 93.58      M5
``fill_*``                          east   1.08 to 72.12   M4
``ahb_*``                           south  0 to 78.61      M5
``clk_*``, ``rst_*``, ``scan_*``    south  78.61 to 116.04 M5
=================================== ====== =============== =====

From release 1.2 on every signal pin stands where the release 1.1 abstract
puts it. The table ``flow/pin_table.csv``, generated from that abstract by
``scripts/pin_table.py``, gives each of the 779 signal ports its layer and
rectangle, and the floorplan places each port there and stops on a port that
the table lacks. The spans above are those of the 1.1 placement, which the
table keeps. ``clk_core`` stands at x = 86.41 um and ``clk_fabric`` at
89.00 um.

Routing layers
~~~~~~~~~~~~~~

Signals are routed on M2 to M7, and M1 is used only inside the cells. M8 and
M9 carry the power grid and nothing else. The macros obstruct M1 to M4, so
only M5, M6 and M7 cross them, and M6 is the only horizontal one of these.
The buses that run east to west therefore pass south of the macros.

The SRAM signal pins are 24 nm stubs on M4 at the macro edge, 24 nm from the
ends of the macro's own M4 supply stripes. A via dropped onto a stub breaks
the spacing to those stripes, so the route stage blocks V3 and V4 over a
48 nm strip along every macro edge that carries pins. Each pin is then
reached on M4 from outside the macro.

A DRC marker that the detailed router leaves is cleared by a route repair
stage on the routed database. It moves each cell that a marker names four
sites along its row and routes that cell's nets and the nets named again, up
to three times. On the final run the detailed route left no marker.

===== ===================
Layer Wire on the final
      routed run (um)
===== ===================
M2    87,759
M3    185,743
M4    135,491
M5    100,133
M6    97,337
M7    46,058
all   652,522
===== ===================

Power
-----

The block has one supply net, VDD, and one ground net, VSS. Rails on M1 and
M2 follow the cell rows, and straps on M5 to M9 carry the current down from
the block's supply pins on M9. Each strap layer is joined to the next one,
and the rails reach M5 through a via stack. Over every SRAM macro a denser
grid of its own takes the place of the core's M5 and M7 straps.

===== ========== ======= ========= ======== ======== ==========
Layer Direction  Width   VDD to    Pitch    Offset   Straps per
                 (um)    VSS gap   (um)     (um)     net
                         (um)
===== ========== ======= ========= ======== ======== ==========
M1    horizontal 0.018   0.252     0.54              258 or 259
M2    horizontal 0.018   0.252     0.54              258 or 259
M5    vertical   0.120   0.072     5.4      0.3      35
M6    horizontal 0.288   0.096     5.4      0.513    26
M7    vertical   0.544   0.160     10.8     1.2      17 or 18
M8    horizontal 1.6     1.0       21.6     2.4      7
M9    vertical   1.6     1.0       21.6     2.4      9
===== ========== ======= ========= ======== ======== ==========

The M1 and M2 rails lie on the row edges, which alternate between VDD and
VSS. The pitch runs from one strap of a net to the next of the same net, and
the offset from the core's lower left corner. The strap counts are those of
the final layout, with a strap or rail that a macro interrupts counted once.
The core's M5 and M7 straps stop at the halo of every macro, and so do the
rows and their rails.

The vias between M6 and M7 and between M8 and M9 have their cut pitch widened
to 0.078 um and 0.114 um, because the default cut arrays break the via
spacing rules on V6 and V8.

The supply pins are the M9 straps, nine of each net, 1.6 um wide and running
from y = 1.07 um to 140.41 um. The VDD straps stand at x = 6.08 um and every
21.6 um up to 178.88 um, and each VSS strap stands 2.6 um west of a VDD
strap.

Macro grid
~~~~~~~~~~

Each macro carries its own VDD and VSS stripes on M4 across its width, one
of each net every 0.768 um. The macro grid covers every macro with M5 straps,
which drop a via onto each stripe of their net, and with M7 straps, which
bring the current down from M8 without a detour along M6. Its M5 straps are
joined to the core's M6, and its M7 straps to the core's M6 and M8. The
offsets are measured from the macro's lower left corner.

===== ========== ======= ========= ======== ========
Layer Direction  Width   VDD to    Pitch    Offset
                 (um)    VSS gap   (um)     (um)
                         (um)
===== ========== ======= ========= ======== ========
M5    vertical   0.120   0.072     1.08     0.3
M7    vertical   0.544   0.160     2.7      0.5
===== ========== ======= ========= ======== ========

The counts below were taken from the final layout, and every macro of a kind
has the same.

========================== ========= ============= ========= ==========
Macro                      M5 straps Vias onto the M7 straps M8 straps
                           per net   stripes, VDD  per net   above,
                                     and VSS                 per net
========================== ========= ============= ========= ==========
lane, upper (``bank[0]``)  8         344 and 336   3         2
lane, lower (``bank[1]``)  8         344 and 336   3         1
pool                       16        405 and 416   6 VDD,    1
                                                   7 VSS
========================== ========= ============= ========= ==========

On every pool macro the VDD strap on M5 nearest the east edge overhangs the
edge and lands no via, so 15 of its 16 VDD straps feed the stripes. Below
each lower lane macro the VDD rail at y = 72.09 um has no via up within two
strap pitches, because the core's M5 straps end just south of it and the
macro grid begins at the macro. The floorplan stage warns of both. The
sign-off found every shape of both nets connected, and its grid check passed.

Static IR drop
~~~~~~~~~~~~~~

The static drop on each rail is limited to 2% of the supply. The sign-off
measures it at the typical corner, 0.7 V, so the budget is 14 mV on VDD and
14 mV on VSS, counted from the M9 pins. The chip's grid above those pins has
a drop of its own that adds to this and must be budgeted at the chip level.
The current is that of the testbench's workload run on the final netlist.
The sign-off takes each SRAM macro's power from its typical Liberty and adds
the specification's 1.0 mW for one access per cycle on top. The eleventh
whole sign-off run, of release 1.2, put the block at 114.6 mW at the typical
corner, of which 83.7 mW is the macros', 8.5 mW the clock's and 2.0 mW
leakage. Each two-port macro counts 5.8 mW from its Liberty
and 1.0 mW added, and each pool macro 3.0 mW and 1.0 mW. The specification's
figure alone would put the 14 macros at 14 mW. Neither figure rests on a
model of the SRAMs' own current, so the drops below are estimates.

==== ============== ======================================== ============
Rail Worst drop     Where                                    Average drop
==== ============== ======================================== ============
VDD  10.0 mV, 1.42% lane 0, lower macro (``bank[1]``)        2.3 mV
VSS  9.8 mV, 1.40%  lane 0, lower macro (``bank[1]``)        2.0 mV
==== ============== ======================================== ============

Both rails meet the budget, VDD with 4.0 mV to spare. The drop is largest at
the lane macros, which at 6.8 mW each are the largest loads of the block.
A lower lane macro has one M8 strap of each net above it and an upper one
two, and the lower macros reach 6.7 to 10.0 mV on VDD and 7.9 to 9.8 mV on
VSS, against 4.3 to 6.3 mV and 5.0 to 6.5 mV at the upper ones. The pool
macros reach 4.0 to 5.2 mV on VDD and 4.2 to 4.4 mV on VSS, and no standard
cell more than 9.5 mV on VDD or 8.7 mV on VSS. These figures are those of
the eleventh run's drop maps, read per instance at the worst terminal.

Clocking
--------

The core clock enters at the ``clk_core`` pin in the middle of the south edge,
and a wire on M7 takes it to the root buffer at (83.00, 44.55) um, in the
southern half of the pool column. From there the tree reaches every
register, clock gate and SRAM clock pin of the core domain. ``clk_fabric``
has a small tree of its own from the pin beside it. The two clocks are
asynchronous, and their trees are not balanced to each other.

Core clock tree
~~~~~~~~~~~~~~~

================================== ===================================================
Setting                            Value
================================== ===================================================
root buffer                        ``BUFx12f_ASAP7_75t_L``
tree buffers                       ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12`` and
                                   ``BUFx12f``, LVT, no inverters
skew bound of the tree builder     40 ps
sink slew limit at the slow corner 84 ps
registers a leaf drives, at most   32
trunk                              the nets that drive only buffers, on M5 to M7 at
                                   twice the default width and spacing
clock wire estimate                M5's resistance
================================== ===================================================

The sign-off holds every clock pin to 60 ps of slew at the typical corner,
and leaves of 64 registers reached 62 ps there, so a leaf drives 32 at most.
Typical slew is about two thirds of the slow corner's, and sinks held to
90 ps at the slow corner still left pins at 60.3 ps at the typical one, so
the limit is 84 ps. The trunk's wide rule keeps its delay and coupling low
over the long runs between the lanes. The platform's clock wire resistance
would size the tree for wires almost three times as resistive as the M5 to
M7 wires that it gets, so the clock wires are estimated at M5's resistance.

The lane and pool stage registers are clocked through clock gates behind
the clock gate wrapper, 144 ICG cells in the netlist, whose test enable is
``scan_en``. The ungated tree drives the registers and the clock gates, and
each gate drives its own registers. The placer pulls a clock gate toward the
logic of its enable, up to 87 um from its registers, and the gated branch
then runs back across the die. Before the tree is built, every gate more than
10 um from the middle of its registers is therefore moved onto the register
nearest that middle, which keeps it in its registers' region and lets the
enable path take the longer wire (113 gates on the run "macro grid, sinks at 84 ps").

Clock nets are given M5 to M7 in global routing, and the detailed router
takes the leaf nets down to the register pins. On the routed run "macro
grid, sinks at 84 ps" the tree held 1,225 buffers, of which 1,142 are leaf buffers and 14 drive the
SRAM clock pins. A clock pin lies four to seven cells below the ``clk_core``
pin, buffers and clock gates counted, and all but 40 of the 19,540 lie five
or six below. The 20 trunk nets have 1,290 um of wire under the wide rule,
all but 20 um of it on M5 to M7, and the other 1,350 clock nets have
53,184 um, 44% of it on M2 to M4.

SRAM clock pins
~~~~~~~~~~~~~~~

At ``LANES = 5`` the tree reaches 24 SRAM clock pins, ``rclk`` and ``wclk``
on each of the ten two-port macros and ``clk`` on each of the four pool
macros (36 at eight lanes). The tree builder would put the macros on a tree
of their own, clocked well ahead of the registers, so their pins are taken
off the clock net before the tree is built. Each macro then gets a
``BUFx12f_ASAP7_75t_L`` of its own, fed from the input net of a buffer at the
foot of the ungated tree that drives registers or clock gates. Of such
buffers within 30 um, the one taken is the one whose arrival, with about 1 ps
a micron of wire to the macro, comes nearest the mean arrival of all
candidates. Near a macro most registers sit behind clock gates, so buffers
that feed clock gates are candidates too. For a macro more than 20 um from
its feed, the buffer stands at the macro, inside the lane region that the
macro faces, so that the long wire hangs on the stronger tree buffer. The
SRAMs are thus clocked with the register tree and close to the mean arrival.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Every clock pin of the core domain, the SRAM pins included, must see an
insertion delay of 380 ps or less at the slow corner. The port registers of
the three streams must lie within 30 ps of the mean arrival over all
registers, because the port budgets count from that mean and the replay DMA
and the fill writer are balanced to it.

The tree builder clusters leaves by place alone, so a port register at the
edge of a late leaf can arrive far from the mean. After the tree is built,
each port register of the three streams more than 15 ps from the mean is
moved to another leaf of its own branch within 20 um, the one whose arrival,
with about 1 ps a micron of wire, brings it nearest the mean. A leaf takes
moved registers only while it drives fewer than 32, the leaf size, so that
its slew stays that of a full leaf. Five registers moved on the run "macro
grid, sinks at 84 ps", and 153 on release 1.1, where the stream input
registers of dispatch sat about 17 ps before the mean. The step also holds
the ends of the scan chains, which lie on the timed paths of the scan ports.

======================================= =================== =================== =========
Measured on the fifth whole run         Slow corner (ps)    Fast corner (ps)    Target
======================================= =================== =================== =========
registers (19,516), insertion           203.6 to 274.2,     117.6 to 174.7,     380 ps
                                        mean 231.5          mean 137.1
SRAM clock pins (24), insertion,        174.5 to 250.5      100.8 to 152.9      380 ps
estimate
port registers (506), from the mean     -22.2 to +15.3      -14.7 to +12.9      30 ps
======================================= =================== =================== =========

Arrivals are taken midway between the early and the late arrival, from
extracted parasitics, as the flow's tree report gives them after routing.
The port registers are every register on a timed path of a replay, strategy
or fill port. The SRAM clock pins load the tree with the capacitance of the
typical-only Liberty, so their figures are estimates.

The project's clock insertion check, a timing session of its own on the same
database, passes in both modes at all three corners. It takes the late
arrival at every clock pin and puts the latest at 297.0 ps at the slow
corner, and the same port registers within 22.3 ps of the mean.

The sign-off's clock check passed all 16 items in both modes. It takes 536
port registers, the ends of the scan chains included, and puts the farthest
24.7 ps from the mean at the slow corner, inside its bar of 47.6 ps (5% of
the period). The worst clock-pin slew at the typical corner is 52.6 ps
(``lane[3].u_lane.parked[1]``) against its limit of 60 ps. Over a long leaf
wire the typical slew is nearly the slow one, since the wire's delay does not
scale with the corner, so every clock buffer whose sinks lie in one lane
joins that lane's region before legalization. A leaf buffer legalized out of
lane 1 had left 25 pins at 67.5 ps in the fourth whole run.

The tree builder also moves registers to make room for its buffers, after
it has hung them on leaves where they stood. In the sixth whole run one
register of sequencer 1 hung 130 um from its leaf buffer, and its clock pin
read 83.3 ps at the typical corner. The timing repair stage therefore moves
each register that lies more than 80 um from the buffer that clocks it back
beside that buffer before its extraction (``leaf_reach`` in
``flow/settings.tcl``), and the tree builder's own leaves reach about 72 um.
In the seventh whole run the worst clock-pin slew at the typical corner is
48.3 ps (``lane[1].u_lane.u_table.entry_tail[33]``), with no pin over 60 ps.

Fabric clock tree
~~~~~~~~~~~~~~~~~

The ``clk_fabric`` tree reaches the 97 registers of the bridge and the
fabric reset synchronizer, which stand along the south edge between x = 80.6
um and 101.0 um, beside the clock and AHB-Lite pins. Its root buffer stands
next to the pin, and it has five buffers in two levels with about 100 um of
wire.

Not yet measured
----------------

The following have not been measured on the last routed run:

* any timing of the SRAMs at the slow or fast corner, since their Liberty is
  typical only. Every slack and clock figure that passes through a macro is
  an estimate.
* the static IR drop with each macro at the specification's 1.0 mW alone.
* the SRAMs' own supply current, since the kit has no model of it.
* DRC outside the 57 of 285 windows that the sign-off's deck ran on in the
  fifth whole run, which passed DRC and LVS on the windows and pins it read.
