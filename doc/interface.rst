Lamegor-ME interface
====================

Lamegor-ME is the matching engine of a backtest replay accelerator. It takes
recorded order-book deltas and trades on a replay stream, shadow orders of a
trading strategy on an order stream, and returns fills, acknowledgements and
rejects on a fill stream. Configuration and counters are reached over
AHB-Lite. This page gives everything that is visible at the ports. The
behaviour of the book itself is defined in the specification, section
Function.

Ports
-----

``LANES`` (default 8, legal 4 to 8) sets the number of instrument slots,
``2 * LANES``. The sixteen-instrument derivative is built at the default,
and release 1.3, the ten-instrument block, at ``LANES = 5``. The ports are
the same in both.

================== ===== ======= ============ ==============================================
Port               Dir   Width   Clock        Use
================== ===== ======= ============ ==============================================
clk_core           in    1                    core clock, 1.05 GHz
clk_fabric         in    1                    AHB-Lite clock, 350 MHz, asynchronous to clk_core
rst_core_n         in    1       async        core reset, active low
rst_fabric_n       in    1       async        fabric reset, active low
rpl_tdata          in    256     clk_core     two replay records, the earlier in bits 127:0
rpl_tvalid         in    1       clk_core     AXI4-Stream valid
rpl_tready         out   1       clk_core     AXI4-Stream ready
ord_tdata          in    128     clk_core     one strategy record
ord_tvalid         in    1       clk_core     AXI4-Stream valid
ord_tready         out   1       clk_core     AXI4-Stream ready
fill_tdata         out   256     clk_core     two fill records, the earlier in bits 127:0
fill_tvalid        out   1       clk_core     AXI4-Stream valid
fill_tready        in    1       clk_core     AXI4-Stream ready
ahb_hsel           in    1       clk_fabric   slave select
ahb_haddr          in    12      clk_fabric   byte address
ahb_htrans         in    2       clk_fabric   transfer type
ahb_hwrite         in    1       clk_fabric   write
ahb_hsize          in    3       clk_fabric   transfer size, word only
ahb_hburst         in    3       clk_fabric   ignored
ahb_hprot          in    4       clk_fabric   ignored
ahb_hmastlock      in    1       clk_fabric   ignored
ahb_hwdata         in    32      clk_fabric   write data
ahb_hready         in    1       clk_fabric   bus ready
ahb_hreadyout      out   1       clk_fabric   slave ready
ahb_hresp          out   1       clk_fabric   ERROR when high
ahb_hrdata         out   32      clk_fabric   read data
scan_en            in    1                    scan shift enable, low in functional mode
scan_in            in    17                   chain inputs, chains 0 to 15 on clk_core, 16 on clk_fabric
scan_out           out   17                   chain outputs
================== ===== ======= ============ ==============================================

Every stream and AHB-Lite port is registered at the block edge. ``rpl_tready``
and ``ord_tready`` are driven from one state and always have the same value,
so a replay beat and a strategy record offered in the same cycle are accepted
at the same edge.

Clocks and resets
-----------------

clk_core is rated at 1.05 GHz and clk_fabric at 350 MHz. Either clock may
run below its rated frequency, in any phase relation to the other.

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain.

=============== ============================ ================================================
Reset           Minimum low time             What it clears
=============== ============================ ================================================
rst_core_n      4 clk_fabric periods and 11  every book, the pool, busy and releasing marks,
                clk_core periods             queues, the symbol map, the bases, the counters
                                             and the core side of the bridge. Every MAP,
                                             BASE and counter word then reads zero
rst_fabric_n    4 clk_fabric periods and 11  the AHB-Lite side of the bridge only
                clk_core periods
=============== ============================ ================================================

At the rated clocks the 4 clk_fabric periods (11.43 ns) are the longer. The
core reset must reach the fabric side through its synchronizer so that a
register transfer in flight ends with ERROR. The fabric reset must hold the
request low until the core side has seen it fall through its own
synchronizer and dropped its acknowledge.

While ``rst_core_n`` is low, ``rpl_tready`` and ``ord_tready`` are low,
``fill_tvalid`` is low and AHB-Lite transfers end with ERROR, apart from the
late OKAY that Requests that meet gives. The stream flags fall within the
cycle in which the reset pin falls, because each is gated by the
asynchronously asserted reset. Records accepted before the reset and not yet
answered are lost, and so are fill records not yet taken.

``ahb_hreadyout`` and ``ahb_hresp`` are registers on clk_fabric, and the
fabric reset reaches them only through its synchronizer, whose output falls
with the pin. They keep their values until the first clk_fabric edge after
``rst_fabric_n`` falls, or the second when the pin falls too close to the
first to be sampled. From that edge until the first transfer after the
release, ``ahb_hreadyout`` is high and ``ahb_hresp`` is low. The one
exception is an ERROR response whose first cycle is showing when the pin
falls, which shows its second cycle from that edge. At power-up the flags
hold whatever their registers start with, which may be the first cycle of
such a response, until that edge. The master must present
IDLE while ``rst_fabric_n`` is low, as AHB-Lite requires of a master in
reset. A transfer in its data phase when the pin falls is abandoned, and a
register write that is crossing then may or may not take effect. A transfer
that the fabric side samples while it is in reset ends with ERROR, and this
includes the first two clk_fabric edges after the release.

Replay records
--------------

A replay beat holds two records. A record of type idle is ignored, so a beat
can carry one record, in either half.

========= ====== =======================================================================
Bits      Field  Meaning
========= ====== =======================================================================
3:0       type   0 idle, 1 delta, 2 trade, other codes are ignored as idle
7:4              zero
23:8      symbol symbol code, matched against the symbol map
24        side   0 bid, 1 ask. For a trade, the side of the book that it takes
31:25            zero
63:32     price  price in ticks, unsigned
79:64     size   delta: the new aggregate size at the price, in lots. Trade: size traded
127:80    time   time stamp, only bits 95:80 are used
========= ====== =======================================================================

Strategy records
----------------

========= ======== ============================================================
Bits      Field    Meaning
========= ======== ============================================================
3:0       type     0 idle, 1 insert, 2 cancel, other codes are ignored as idle
7:4                zero
23:8      symbol   symbol code
24        side     0 bid, 1 ask
31:25              zero
63:32     price    limit price in ticks. For a cancel, the price of the order
77:64     size     insert: order size in lots, 1 to 16,383. Cancel: ignored
79:78              zero
111:80    order_id order ID. Bits 8:0 name the pool slot
127:112   time     time stamp of the order
========= ======== ============================================================

Fill records
------------

A fill beat holds two records, and every beat carries at least one. A beat
with one record has it in bits 127:0 and an idle record in bits 255:128. An
idle record is all zero.

========= ========== ==========================================================
Bits      Field      Meaning
========= ========== ==========================================================
3:0       type       0 idle, 1 fill, 2 acknowledge, 3 cancelled, 4 reject
7:4       reason     reject reason (below), zero for other types
15:8      instrument instrument slot, 0 to ``2 * LANES - 1``
23:16                zero
24        side       side of the shadow order, or of the strategy record for a
                     reject
31:25                zero
63:32     price      base plus offset of the order's level. Zero in a reject
77:64     size       fill: lots filled. Acknowledge: order size. Cancelled:
                     open size removed. Reject: zero
79:78                zero
111:80    order_id   order ID. Acknowledge, cancelled and reject records carry
                     the strategy record's own ID
127:112   time       fill: bits 95:80 of the trade's time stamp. Other types:
                     the time of the strategy record
========= ========== ==========================================================

======= ============== ===============================================================
Reason  Name           Cause
======= ============== ===============================================================
1       window         insert or cancel priced outside the instrument's window
2       busy           insert for a slot that holds an order
3       no order       cancel that finds no such order at the given level
4       zero size      insert of size zero
5       total full     insert that would take the level's shadow total past 16,383
======= ============== ===============================================================

Records of one instrument leave in the order of the events that caused them.
The fill records of one trade leave in walk order, and those of each level in
queue order from the head. Records of different instruments may leave in any
order.

Registers
---------

Transfers are 32-bit words at word-aligned addresses. IDLE and BUSY
transfers get a zero-wait OKAY. ``ahb_hburst``, ``ahb_hprot`` and
``ahb_hmastlock`` are ignored, and SEQ is taken as NONSEQ. A NONSEQ or SEQ
transfer ends with the two-cycle ERROR response, and has no effect, when any
of these holds:

- its size is not a word, or bits 1:0 of its address are not zero
- its word address holds no register at the built ``LANES``
- it writes a read-only register

The address test is made on the fabric side from the address phase, so a
refused transfer never reaches the core clock. Its ERROR response begins in
the first cycle of the data phase, with no wait state: ``ahb_hreadyout`` is
low and ``ahb_hresp`` high in that cycle, and both are high in the second.
Every other transfer is passed to the core clock, unless a reset ends it with
ERROR as Clocks and resets gives, and takes several fabric cycles, during
which ``ahb_hreadyout`` is low.

Release 1.2 and earlier answer a read of an address that holds no register
with zero and OKAY, and ignore a write there or to a read-only register with
OKAY. Release 1.3 refuses both with ERROR, and changes nothing else.

============= ========== ====== ===================================================
Address       Name       Access Content
============= ========== ====== ===================================================
0x000         ID         RO     0x4C4D4531
0x004         CONFIG     RO     bits 3:0 ``LANES``, bits 12:8 ``2 * LANES``
0x008         DROPPED    RO     replay records of a mapped symbol dropped by the window
0x00C         UNMAPPED   RO     non-idle records of either stream whose symbol matches no entry
0x100 + 4 i   MAP[i]     RW     bits 15:0 symbol code, bit 31 valid, other bits read zero
0x180 + 4 i   BASE[i]    RW     base price in ticks of instrument slot i
0x200 + 4 i   EVENTS[i]  RO     non-idle records of both streams mapped to slot i
0x280 + 4 i   FILLS[i]   RO     fill records (type 1) of slot i that have left the block
============= ========== ====== ===================================================

``i`` runs from 0 to ``2 * LANES - 1``. Counters are 32 bits wide and wrap.
Every other word address holds no register. Each group has a region of 64
bytes, which its 16 words fill at ``LANES = 8``. In the sixteen-instrument
derivative the words that hold no register are therefore those from 0x010 to
0x0FC, from 0x140 to 0x17C, from 0x1C0 to 0x1FC, from 0x240 to 0x27C, and from
0x2C0 to 0xFFC, and no word inside a group is refused. In the ten-instrument
release (``LANES = 5``) the words from 0x128 to 0x13C, 0x1A8 to 0x1BC, 0x228
to 0x23C and 0x2A8 to 0x2BC are refused as well, which are where slots 10 to
15 stand at eight lanes.
A symbol that several valid entries hold maps to the lowest slot. Slot ``i``
is served by lane ``i / 2``.

Requests that meet
------------------

=================================================== ==============================================================
Case                                                Outcome
=================================================== ==============================================================
two records of one beat on one lane or one level    applied as record 0, then record 1
replay and strategy records on one instrument in    applied as replay record 0, replay record 1, then the strategy
one cycle                                           record
cancel, then insert for the same slot               the insert waits at the input until the cancel has been
                                                    executed, then is taken as a new order. The order stream
                                                    stalls meanwhile
insert, then cancel for the same slot               the cancel removes the order and returns its open size
cancel, then an insert or a trade at the same       applied in event order: the insert joins the queue that the
level                                               cancel leaves, and the trade fills from it. Either may wait in
                                                    the lane (specification, Cancels in flight), which changes only
                                                    timing
cancel, then an insert at the same price (an        applied in event order, also with a trade or a delta on that
amend)                                              level still in flight: where the cancel and the fills before it
                                                    leave the level empty, the new order queues behind A as it
                                                    stands at the insert, otherwise behind the orders that remain.
                                                    A second amend of one level waits in the lane until the
                                                    sequencer has executed the first insert, which changes only
                                                    timing
insert for a slot whose closing record (last fill   rejected as busy or accepted, depending on timing. A strategy
or total-full reject of its insert) has not left    reuses a slot only after its closing record
the block
cancel of an order that a trade accepted earlier    partly filled: cancelled with the remaining size. Completely
has filled                                          filled: reject, reason no order
second cancel of one slot                           reject, reason no order
cancel at a price other than the order's            reject, reason no order
cancel of a slot whose earlier cancel has not yet   reject, reason no order, whatever its price, while the first
been answered                                       cancel has not been executed, since the slot is releasing.
                                                    Once the first has been executed, the second is taken as any
                                                    other cancel, and applies to the new order where an insert
                                                    of the slot was accepted in between. A strategy waits for
                                                    the first cancel's record
read or write of a word address that holds no       ERROR, and nothing changes. The response is the same with
register, or write to a read-only register          the core side busy, slow or in reset, and before or after
                                                    an OKAY transfer
AHB-Lite transfer while rst_core_n is low, or       ERROR, except that a transfer that the core side executed
meeting its assertion                               before the pin fell may end with OKAY, with its read data
                                                    from before the reset, at one of the first three clk_fabric
                                                    edges after the fall
AHB-Lite transfer in its data phase when            abandoned. ``ahb_hreadyout`` is high from the next fabric edge,
rst_fabric_n falls                                  or ends an ERROR response already begun, and a write may or
                                                    may not take effect
AHB-Lite transfer while rst_fabric_n is low         not taken. The master must present IDLE, and a transfer sampled
                                                    anyway ends with ERROR
AHB-Lite transfer in the cycles after               ERROR for a transfer sampled at the first or second fabric
rst_fabric_n rises                                  edge after the rise, normal from the third. Never an OKAY
                                                    that was not executed
AHB-Lite transfer in the cycles after               ERROR for a transfer sampled up to the second clk_fabric edge
rst_core_n rises                                    after the second clk_core edge after the rise, normal after
                                                    it. Either count may be one edge more where the change comes
                                                    too close to an edge of its domain to be sampled
write to MAP[i] or BASE[i] during traffic           takes effect at one core edge. Records that reach symbol
                                                    matching after it use the new entry. The book holds offsets,
                                                    so a new base moves the whole book of that slot, and records
                                                    in flight may report prices from either base. Change an
                                                    entry only while its slot is idle
read of a counter during traffic                    the value that the counter holds as the read executes at a
                                                    core edge, before that edge updates it. A record counts in
                                                    EVENTS from the fourth core edge after the edge that accepts
                                                    it, and in DROPPED and UNMAPPED from the third, later while
                                                    dispatch stalls. A fill record counts in FILLS from the
                                                    second core edge after the edge at which it leaves
two lanes using one pool bank                       served round robin, which changes only timing
fills of different lanes                            leave in any order
=================================================== ==============================================================
