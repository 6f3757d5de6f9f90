Placement: scan chains stitched by place
========================================

Until this run each scan flop shifted its own output back into itself, and the
scan ports were left as the RTL ties them. The chains are now stitched after
the first global placement: flops are taken by clock domain, ordered along a
path that sweeps the core in 10 um bands, west to east and back, and each
domain's path is cut into chains of equal length. Chains 0 to 15 hold the core
clock's 28,918 flops, 1,808 or fewer each, and chain 16 the fabric clock's 93.
A second, incremental global placement then takes up the new wires.

The only plain-flop synchronizer, the core reset copy in the bridge, has its
second stage placed right behind its first stage on chain 16, so the first
stage feeds nothing but the second and no chain ends on it. The other
synchronizers have asynchronous clears and are on no chain.

The floorplan check now follows every chain from its scan-in port to its
scan-out port, through buffers and inverters::

    chains: 17, 93 to 1808 flops, 29011 flops in all
    check_floorplan: all targets met

============================ ========= ======== ============= ===========
Run                          WNS (ps)  TNS (ps) Overflowing   Area (um2)
                                                gcell edges
============================ ========= ======== ============= ===========
flops shift into themselves  +47.2     0        37            24,177
chains stitched              +44.9     0        52            24,145
============================ ========= ======== ============= ===========

Every stage inverts, as the scan flops have an inverted output only, so a bit
arrives at the scan-out port inverted once for each flop of its chain. Shift
timing at 10 ns and hold on the chains wait for the clock tree. No shift
simulation was run.
