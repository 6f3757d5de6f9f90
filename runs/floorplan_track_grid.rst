Floorplan: macros against the north edge
========================================

The floorplan check failed on the first placement of the real RTL, with one
miss for each macro against the north core edge::

    FLOORPLAN MISS: macro lane[0].u_lane.u_memory.bank[0].u_regfile lies outside the core
    FLOORPLAN MISS: macro u_shadow.banks[0].u_memory.u_macro lies outside the core

The core top was at 167.400 um and the macros' tops at 167.424 um. The macro
placer moves a macro onto the M4 track grid, so that its pins sit on tracks,
and an upright macro is on the grid only where its bottom edge is a multiple
of the 0.048 um pitch. The core height had been rounded to two rows only, so
the top of the core fell half a track off, and every macro placed against it
moved up by 0.024 um.

The core height is now raised by pairs of rows until the core top lies on the
M4 grid, which took it from 166.32 um to 167.40 um. The same run showed that a
flipped macro sits half a track off an upright one, so the lower macro of each
pair stands 0.024 um below the upper one, and the bottom edge of the core
already fits the flipped macros placed against it.

========================== ============== ==================
Run                        Core height    Macros outside
========================== ============== ==================
rounded to two rows        166.32 um      5
raised to the M4 grid      167.40 um      0
========================== ============== ==================
