Lamegor-ME memory map
=====================

The sixteen-instrument derivative (``LANES = 8``) holds its level arrays in
16 two-port ``fakeregfile_128x64``, two inside each lane block, and its
shadow order pool in four single-port ``fakeram7_128x64`` in the top. The
ten-instrument release 1.3 (``LANES = 5``) has ten level macros and the same
pool. Every macro has 128 words of 64 bits and a 7-bit word address, and no
macro is cleared at reset. The mapping of addresses and bits is the same in
both. The first section gives the derivative's instances and places, and
the sections after it the release's and the bit mapping of both.

Sixteen-instrument derivative
-----------------------------

Lane ``k`` serves instrument slots ``2k`` and ``2k + 1``. Inside the lane
block ``lm_lane`` the macro of the even slot is ``u_memory.bank[0].u_regfile``
and that of the odd slot ``u_memory.bank[1].u_regfile``, so that in the top
the level array of slot ``i`` is ``lane[i / 2].u_lane`` and its
``u_memory.bank[i % 2].u_regfile``. The block places both macros against its
west core edge, ``bank[0]`` at (0.540, 36.048) um in orientation FN and
``bank[1]`` at (0.540, 2.424) um in orientation S, both facing east to the
lane's logic, in the block's coordinates of its routed layout.

===== ============= ======================= ===========
Lane  Slots         Block origin in the top Orientation
                    (um)
===== ============= ======================= ===========
0     0 and 1       (22.704, 120.384)       N
1     2 and 3       (70.032, 120.384)       N
2     4 and 5       (152.904, 120.384)      FN
3     6 and 7       (200.232, 120.384)      FN
4     8 and 9       (22.704, 1.104)         FS
5     10 and 11     (70.032, 1.104)         FS
6     12 and 13     (152.904, 1.104)        S
7     14 and 15     (200.232, 1.104)        S
===== ============= ======================= ===========

The four pool macros stand in the top's pool column, one above and one
below each row of lane blocks' command pins, facing west to the sequencers.

========================================= ===================== ===========
Pool macro (``fakeram7_128x64``)          Origin (um)           Orientation
========================================= ===================== ===========
``u_shadow.banks[0].u_memory.u_macro``    (134.676, 120.384)    N
``u_shadow.banks[1].u_memory.u_macro``    (134.676, 169.008)    N
``u_shadow.banks[2].u_memory.u_macro``    (134.676, 49.680)     N
``u_shadow.banks[3].u_memory.u_macro``    (134.676, 1.104)      N
========================================= ===================== ===========

The places are those of the routed layouts of both levels built by the
first full pass (``runs/lamegor_me_l8.rst``).

Release 1.3
-----------

At ``LANES = 5`` the block holds its level arrays and its shadow order pool
in 14 SRAM macros. Instance paths below are those of the synthesized and
the routed netlist, which is written flat with the module path in every
name.

Level arrays
~~~~~~~~~~~~

Each lane holds a 256 x 64 level array for its two instruments, split into
two 128-word halves, one macro for each instrument. Lane ``k`` serves
instrument slots ``2k`` and ``2k + 1``, so bit 0 of the slot selects the
macro within the lane and bits 3:1 select the lane.

===== =============== ==================================================
Lane  Instrument slot Macro instance (``fakeregfile_128x64``)
===== =============== ==================================================
0     0               ``lane[0].u_lane.u_memory.bank[0].u_regfile``
0     1               ``lane[0].u_lane.u_memory.bank[1].u_regfile``
1     2               ``lane[1].u_lane.u_memory.bank[0].u_regfile``
1     3               ``lane[1].u_lane.u_memory.bank[1].u_regfile``
2     4               ``lane[2].u_lane.u_memory.bank[0].u_regfile``
2     5               ``lane[2].u_lane.u_memory.bank[1].u_regfile``
3     6               ``lane[3].u_lane.u_memory.bank[0].u_regfile``
3     7               ``lane[3].u_lane.u_memory.bank[1].u_regfile``
4     8               ``lane[4].u_lane.u_memory.bank[0].u_regfile``
4     9               ``lane[4].u_lane.u_memory.bank[1].u_regfile``
===== =============== ==================================================

The macros stand against the north edge of the core, the two of a lane in
one column, as placed in the routed block. Each origin is the lower left
corner of the macro's outline in the block's coordinates (um), and the
orientation is that of the DEF. Every ``fakeregfile_128x64`` is 8.36 um wide
and 33.60 um high.

==== ================== =================== ===========
Lane ``bank[0]`` origin ``bank[1]`` origin  Orientation
==== ================== =================== ===========
0    (29.776, 106.800)  (29.776, 73.176)    N, FS
1    (41.136, 106.800)  (41.136, 73.176)    FN, S
2    (74.812, 106.800)  (74.812, 73.176)    N, FS
3    (140.496, 106.800) (140.496, 73.176)   FN, S
4    (177.724, 106.800) (177.724, 73.176)   N, FS
==== ================== =================== ===========

The lane addresses a level with 8 bits, which are also the index of its
written and shadow bitmap bits.

=========== ============ ======================================================
Level       Field        Use at the macros
address bit
=========== ============ ======================================================
7           instrument   gates ``ren_in`` and ``wen_in``, to ``bank[0]``
                         when low and to ``bank[1]`` when high
6           side         ``raddr_in[6]`` and ``waddr_in[6]``, 0 bid, 1 ask
5:0         offset       ``raddr_in[5:0]`` and ``waddr_in[5:0]``, price minus
                         the slot's base
=========== ============ ======================================================

Rows 0 to 63 of a macro hold the bid side and rows 64 to 127 the ask side.
Read and write ports are both clocked by ``clk_core`` (``rclk`` and
``wclk``). ``wmask_in`` is tied high, so a write replaces the whole word.
The two read data buses are each masked by one bit of a register loaded with
the address, and then combined. That bit is set only for the macro that the
instrument bit selects, and only when the level's written bit is set, so a
level not written since the core reset reads as zero whatever the macro
holds.

========= ========== ===================================================
Bits      Field      Content
========= ========== ===================================================
15:0      A          historical aggregate size, lots
31:16     H          historical size ahead of the first shadow order
45:32     T          sum of the open sizes of the level's shadow orders
54:46     head       pool slot of the first shadow order
63:55     tail       pool slot of the last shadow order
========= ========== ===================================================

Shadow order pool
-----------------

The pool holds 512 entries of 64 bits in four banks of 128 rows. The pool
slot ``s`` is bits 8:0 of the order ID. The bank is
``s[1:0] ^ s[3:2] ^ s[5:4] ^ s[7:6]`` and the row is ``s[8:2]``, which
drives ``addr_in[6:0]``. The four slots of one row fall into four
different banks, and slots that step by 4 spread over the banks as well.

==== ========================================== ======================= ==============
Bank Macro instance (``fakeram7_128x64``)       Slots in rows 0 to 3    Rows 126, 127
==== ========================================== ======================= ==============
0    ``u_shadow.banks[0].u_memory.u_macro``     0, 5, 10, 15            506, 511
1    ``u_shadow.banks[1].u_memory.u_macro``     1, 4, 11, 14            507, 510
2    ``u_shadow.banks[2].u_memory.u_macro``     2, 7, 8, 13             504, 509
3    ``u_shadow.banks[3].u_memory.u_macro``     3, 6, 9, 12             505, 508
==== ========================================== ======================= ==============

The four pool macros stand in one column between the third and fourth lane
columns, each 16.72 um wide and 21.60 um high, at the origins (um) of the
routed block: bank 0 at (86.172, 118.800) FN, bank 1 at (86.172, 97.080) S,
bank 2 at (86.172, 75.360) FN and bank 3 at (86.172, 53.640) S.

The slot at bank ``b`` and row ``r`` is ``4r + (b ^ r[1:0] ^ r[3:2] ^
r[5:4])``. Bit 8 of the slot is bit 6 of the row and does not enter the bank.

Each bank makes one access a cycle. Its arbiter drives ``ce_in``, ``we_in``,
``addr_in`` and ``wd_in`` from the sequencer that it grants, round robin,
and the read data of every bank goes to every sequencer. Every pool macro
takes ``clk_core`` on its ``clk`` pin.

========= ========== ===================================================
Bits      Field      Content
========= ========== ===================================================
13:0      size       open size of the order, lots
22:14     next       slot of the next order in the level's queue
45:23     order ID   bits 31:9 of the order ID
61:46     time       time stamp of the order
63:62                written as zero
========= ========== ===================================================

An entry is read only through the queue of a busy slot, so the pool's
contents at power-up never reach an output.

Storage in flops
----------------

The rest of the block's storage is in flops and has no macro: each lane's
six-entry input FIFO, eight-entry level table and 256-bit written and shadow
bitmaps, each sequencer's eight-entry command queue, eight-entry table of
head, tail and empty flag, held head order and four-entry record queue, the
512 busy and 512 releasing marks of the pool slots, and the symbol map and
base prices of the register block.
