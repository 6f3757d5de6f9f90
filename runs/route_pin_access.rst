Routing: vias on the SRAM pins
==============================

The first detailed route of the 8-lane placement stopped after four rounds
with 7,322 violations, and the first one at five lanes with 2,438. Global
routing had no overflow in either, and its usage was 25% over M2 to M7, so
the count was not a matter of capacity. At five lanes 95% of the markers lay
in three vertical lines, at x = 31.4, 70.8 and 154.5 um, which are the pin
edges of the lane 0, 2 and 3 macro pairs. Nearly all were on M4 and paired a
signal wire with the macro's own supply stripes::

    violation type: Corner Spacing
        srcs: net:VSS net:net12163
        bbox = (154.5320, 76.8240) - (154.5490, 76.8480) on Layer M4
    Violations left: 965 Metal Spacing on M4, 318 Lef58EolKeepOut on M4,
    315 Short on M4, 302 Lef58SpacingEndOfLine on M4, 200 Corner Spacing on M4

The SRAM signal pins are 24 nm stubs on M4 at the macro edge, 24 nm from the
ends of the M4 supply stripes. Where an M3 or M5 track crosses a stub, the
router drops a via onto it, and the via's M4 enclosure reaches toward the
stripe end. The tracks cross the stubs or miss them depending on where the
macro stands, which is why lanes 1 and 4 were nearly clean. The route stage
now puts V3 and V4 blockages over the 48 nm strip of every macro edge that
carries signal pins, so each pin is left on M4 and its vias stand outside the
macro.

================================ ============ ============ ======= =========
Run                              Violations   Rounds       Setup   Hold
                                 left                      (ps)    (ps)
================================ ============ ============ ======= =========
8 lanes, vias on the pins        7,322        4            untimed untimed
8 lanes, vias kept off the pins  8            4            +22.4   +3.3
5 lanes, vias on the pins        2,438        5            +14.5   -8.3
5 lanes, vias kept off the pins  2            8            +14.5   -8.3
================================ ============ ============ ======= =========

Setup and hold are from extracted wires, with both corners loaded. The
5-lane hold miss is the path from ``scan_in[0]`` to its first register, which
the extraction took 10 ps from. The hold margin of the repair at global route
is now 20 ps, which gave +10.1 ps after routing for 8,513 more hold buffers.

The two violations left at five lanes are M4 spacing between the two pool
macros of each stacked pair, which stand 24 nm apart at y = 118.8 um. Neither
involves a routed wire, so the route stage can't remove them. A wider gap
between stacked pool macros in the floorplan would.
