Lamegor-ME integration notes
============================

Lamegor-ME is delivered as one flat hard block. Four copies share the
accelerator die. This page lists what the chip has to provide around each
copy. Ports, record formats and registers are in the interface description.

Clocks
------

============ ========== =============================================================
Clock        Period     Notes
============ ========== =============================================================
clk_core     952 ps     1.05 GHz at SS, 0.63 V, 100 C. Shared with the replay DMA and
                        the fill writer, whose registers are balanced to the same
                        spine as the block's port registers
clk_fabric   2857 ps    350 MHz, asynchronous to clk_core
both, shift  10 ns      scan shift at 100 MHz
============ ========== =============================================================

The block's core clock tree starts at the ``clk_core`` pin in the middle of
the south edge. Its insertion delay is held to 380 ps or less at the slow
corner, and the port registers of the three streams sit within 30 ps of the
mean arrival, so the neighbours can be balanced to that mean.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Each is
the external delay that the neighbour may use, on the edge where the
interface enters.

=================== ============ ============= ================================
Interface           Edge         Clock         External delay, input and output
=================== ============ ============= ================================
rpl_*               west         clk_core      430 ps
ord_*               north, west  clk_core      380 ps
fill_*              east         clk_core      475 ps
ahb_*               south, west  clk_fabric    1.4 ns
scan_*              south        both          40% of the period
=================== ============ ============= ================================

Every input is assumed driven by a BUFx4_ASAP7_75t_R, and every output sees
5 fF. The stream handshake flags are registered, so the neighbour sees a
register and a reset gate on ``rpl_tready``, ``ord_tready`` and
``fill_tvalid``. ``ahb_hreadyout`` and ``ahb_hresp`` also pass one gate
from ``rst_fabric_n``.

Resets
------

Both resets are active low and may be asserted at any time. Each must stay low
for at least four clk_fabric periods (11.43 ns). The block synchronizes the
release in each domain itself. The interface description says what each
reset clears and how transfers around it end.

Power
-----

The block has one supply net and one ground net, VDD and VSS, whose pins are
the block's M9 straps. The static drop inside the block is held to 2% per
rail at the workload's power, with each SRAM macro counted at 1.0 mW. The
chip's grid joins the M9 straps from above.

Scan
----

============= ==========================================================
Ports         Use
============= ==========================================================
scan_en       shift enable, low in functional mode. It also opens every
              clock gate during shift
scan_in[15:0] chains 0 to 15, clocked by clk_core
scan_in[16]   chain 16, clocked by clk_fabric
scan_out      chain outputs, in the same order
============= ==========================================================

The reset synchronizers are not on a chain. Scan flops have no asynchronous
reset, so a pattern can set every state flop. ASAP7's scan flops give only
an inverted output, so a chain may invert what it shifts, and the chain
lengths and their inversions are read from the final netlist.

Memories
--------

The level arrays and the pool use 128x64 SRAM macros of the current memory
release, two-port for the level arrays and single-port for the pool. No
withdrawn 256x64 shape is in the netlist. No memory is cleared at reset,
and the block gives the same outputs whatever the macros hold at power-up.
