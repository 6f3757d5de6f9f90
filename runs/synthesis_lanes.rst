Synthesis size against LANES
============================

The block was synthesized at every legal lane count, from one snapshot of the
RTL, copied aside so that it could not change between the runs (the sha256 of
the ``sha256sum *.sv`` listing in ``rtl/`` begins ``c071fff8e29c``).
Each run used the flow's synthesis settings: slow-corner Liberty with the RVT
and LVT flavours, the functional constraints, registers kept by name and in
their own polarity, the lanes, dispatch, shadow order unit and fill merge kept
as modules, and the SRAM macros as black boxes. Only ``LANES`` was overridden,
at synthesis time.

Instances are every cell of the netlist, macros included. Logic cells leave out
buffers and tie cells.

===== ========= ======= ===== =========== ========= ====== ================
LANES Instances Buffers Ties  Logic cells Registers Macros Against 77,000
===== ========= ======= ===== =========== ========= ====== ================
4     60,755    0       9     60,746      16,351    12     -21.1%
5     73,508    0       10    73,498      19,627    14     -4.5%
6     86,316    39      11    86,266      22,903    16     +12.1%
7     98,213    40      12    98,161      26,179    18     +27.5%
8     111,497   81      13    111,403     29,455    20     +44.8%
===== ========= ======= ===== =========== ========= ====== ================

Each lane adds about 12,700 instances. The lane module itself is about 7,300
cells at ``LANES = 8``, against the plan's 6,500. The rest of the step
comes from the lane's sequencer in the shadow order unit and its share of the
dispatch routing, which the plan counted in the shared units.

``LANES = 5`` comes nearest the planned 77,000 instances, at 73,508. At the
RTL default of 8 the block is 45% over the plan and just over the size up to
which the sign-off run fits this machine (about 110,000 synthesized cells on
ASAP7), and placement brings it to about 131,000 cells with taps and repair
buffers.

What was not settled
--------------------

The margin between 5 and 6 lanes is not large against the RTL's own churn. The
RTL changed several times while the flow was built. The first sweep, on an
early snapshot and with every module flattened, gave 69,858 instances at 5
lanes and 82,131 at 6, which made 6 the nearer value. Two later snapshots, with
the flow's settings, gave 73,505 and 86,128, then the figures above. The choice
should be made again on the RTL that is frozen.

The layout flow was run at ``LANES = 8``, the RTL's default. Floorplans at 5
and 6 lanes were tried and stopped, as the record of the lane counts' outlines
tells.
