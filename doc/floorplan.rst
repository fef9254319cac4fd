==========================
Dalhousie-BFM Floorplan
==========================

The block is a rectangle of 3:2 width to height. The ten SRAM macros stand on the east side,
the logic fills the west and the middle, and the power grid is a mesh of vertical M9 straps
joined by an M8 and M9 ring.

You build the floorplan with ``make floorplan`` (``make pdn`` and ``make place`` for the later
stages) and check a placed database with ``make floorplan-check``. Every figure below names
the run that produced it.

Outline
=======

The core area is the synthesized area of the standard cells and macros divided by the
starting utilization of 53%. Its width is the square root of 1.5 times that area, rounded to
whole sites of 0.054 um, and its height is the area divided by the width, rounded to whole
rows of 0.27 um. The outline follows the synthesized area until RTL freeze, after which it is
held.

The die adds a margin of 5.4 um on every side. The margin holds the supply ring (1.08 um from
the core, two rings of 1.6 um with 0.54 um between them, 4.82 um in all) and leaves the ports
on the die edge clear of it.

=============================== ================ =====================================
Quantity                        Value            Source
=============================== ================ =====================================
Standard cell area              7,236.8 um2      frozen RTL, floorplan stage
Macro area                      6,601.1 um2      9 x 16.72 x 42.0 + 8.36 x 33.6 (LEF)
Core                            197.910 x 132.030 um
Die                             208.710 x 142.830 um
Starting utilization            53.0%            cells and macros over the core
=============================== ================ =====================================

These are the frozen RTL's figures (runs/rtl-freeze.rst); from RTL freeze on, the die area
is held by a goal in the sign-off configuration.

Store arrangement
=================

Three store macros stacked without a gap are 126 um tall. The store uses three-high columns
when the core is at least 130 um tall, which leaves a few rows above the columns, and
otherwise columns of at most two macros. The choice is made from the measured core height at
every floorplan run, so you can expect the arrangement to change if the synthesized area
moves the core across 130 um.

Three-high columns are bit slices. Column s holds slice s of banks 0, 1 and 2 (bank 0 at the
bottom), so one channel holds the slice's write-data register and its read mux for all three
banks. In the two-high arrangement the macros fill the columns in the same order, slice by
slice, two to a column.

The columns are placed from the east edge of the core, flush with the south edge:

* The easternmost column stands in R0 with its pins on its west edge.
* The next column stands in MY with its pins on its east edge, so the two form a mirrored
  pair around one channel.
* Further columns repeat the pair. An odd column stands in R0, back to back with the pair to
  its east, and faces the logic.

=================== ======== ============ ============ =================================
Column              Slice    Orientation  x (um)       Pins face
=================== ======== ============ ============ =================================
east                2        R0           186.192      shared channel, 16.5 um
middle              1        MY           152.928      shared channel, 16.5 um
west                0        R0           136.080      the logic, 27.9 um to the buffer
=================== ======== ============ ============ =================================

The macro rows lie at y = 5.424, 47.424 and 89.424 um (frozen RTL). Positions are rounded to
0.432 um in x and 0.048 um in y, so the pins stay on the M4 and M5 tracks.

The report buffer stands in R0, flush with the north edge of the core and centred under the
``mac_rx_*`` pins, with its pins facing west toward the unpacker and the extractor. When the
store columns reach within a channel of the north edge, the buffer is kept at least one
channel west of the store. With the frozen RTL it lies at x = 99.792 um, y = 103.824 um.

Channels, halos and rows
========================

Every macro has a halo of 1.08 um in which no row is made. A channel between two pin edges
is 16.2 um wide before rounding, so the rows left in it are at least 14 um long. The tap rule
needs that length, because the kit's tap cells are placed at most 25 um apart and a row too
short for one would leave its cells out of reach of a tap. The flow removes every row
segment under 14 um, and columns in a pair stand back to back with no gap, so no short row is
left between them.

Pins
====

=============================================== ======== ==================================
Ports                                           Edge     Span
=============================================== ======== ==================================
``mac_desc_*``                                  north    4% of the width to the ``mac_rx`` span
``mac_rx_*``                                    north    24% of the width, centred on the buffer
``pc_*``                                        east     the core height
``reg_*``, ``clk_reg``, ``rst_reg_n``           south    30% to 70% of the width
``clk_core``                                    south    0.5 to 3.0 um from the southwest corner
``rst_core_n``                                  west     0.5 to 6.0 um from the southwest corner
``scan_*``, ``test_mode``                       west     10 um to half the height
=============================================== ======== ==================================

Ports on the north and south edges are on M5 and those on the east and west edges on M4, at
least 0.096 um apart. Signals route on M1 to M7. Supplies use M8 and M9.

Power grid
==========

The cells' M1 and M2 rails (0.018 um, one per row edge) run parallel to M8. Each rail is
joined by a via stack to every M9 strap that crosses it, and each macro's horizontal M4 supply
stripes are joined to the M9 straps over the macro in the same way. The M9 straps are the
block's supply pins.

M8 appears only in the ring. An M8 strap over the rows would block the stacks of every rail
under it, because the stacks pass through M8, and the tool then leaves those rails
unconnected. The ring joins the M9 straps at both ends.

=========================== =============== ==================================================
Item                        Value           Reason
=========================== =============== ==================================================
M9 strap width              1.6 um          wide enough that the strap adds little drop
M9 pitch (VDD to VDD)       10.8 um         see below
VDD to VSS offset           5.4 um          half the pitch, so the nets alternate evenly
First VDD strap             2.7 um          from the core's west edge
Via cut pitch               0.114 um        keeps the stacked V6 and V8 cuts far enough apart
Stack width                 two cut columns keeps the signal tracks under each strap open
Ring                        M8 and M9,      1.08 um from the core, 0.54 um apart
                            1.6 um
=========================== =============== ==================================================

The pitch is set by two rules. Every store column must have a whole VDD and a whole VSS strap
over it. A 16.72 um column always holds a whole strap of each net when the pitch plus the
strap width is at most 16.72 um, so the pitch must be at most 15.1 um. The drop limit is 3% at
the typical corner (21 mV at 0.7 V). Each M9 strap is a supply pin, so the drop is in the via
stacks and in the rails between two stacks. A rail is fed from both ends of each 10.8 um span,
so no point on it is more than 5.4 um from a stack.

You measure the drop with ``make ir``. It gives each macro 4 mW and the cells their power at
20% input activity, and feeds each net over its M9 straps at the typical corner.

=========================== ============= ============= =============
Run                         Power         Mean drop     Worst drop
=========================== ============= ============= =============
stand-in, VDD               311 mW        3.1 mV        105 mV (15%)
stand-in, VSS               311 mW        2.7 mV        121 mV (17%)
=========================== ============= ============= =============

The stand-in run is the first flow run, with every unit replaced by stand-in logic of
70,800 cells. Its worst drop lies at the rails beside the VDD strap at x = 105 um, inside the
densest multiplier logic, where the rail current between two stacks is far above the mean.
A uniform 20% input activity overstates that power, so the grid is to be judged again with
the workload's activity by sign-off's ir check.

The stacks were first as wide as the strap (1.5 um of via arrays on M3 to M7 at every rail
crossing). Because the rails of one net lie 0.54 um apart, they formed a wall under every
strap, and the detailed router stopped converging (see the runs record of the first back-end
pass). Each stack is now held to two cut columns, about 0.16 um wide, which a query of the
power grid database confirms on every layer from V2 to V7. The supplies stay connected.

Runs
====

Run A is the flow on the RTL as it stood when every unit except the angle extractor was
written, with a stand-in extractor of the same ports (about 40 lines of shift-and-dispatch
logic). Its figures hold until the flow is run again on the complete RTL.

.. figure:: floorplan_place.png

   Run A after global placement without timing repair, legalized. Macros are orange, cells
   blue, M9 straps red (VDD) and green (VSS), and ports black.

Checks
======

``make floorplan-check`` runs the check on the placed database and the floorplan record. It
fails unless all of these hold:

* The starting utilization is 53% within one point.
* Every macro is fixed, inside the core, on the manufacturing grid and apart from the others.
* Each macro stands in R0 or MY, the report buffer in R0, and 15 um in front of its pin edge
  is free of other macros and inside the core.
* No cell lies within a macro's halo, and no row is shorter than 14 um.
* Every port is on its edge and span from the table above, on M7 or below.
* Supply wires run on M1 and M2 (rails) and M8 and M9 (straps), with only via pads between,
  and every store column has a VDD and a VSS strap over it.

On the scan-stitched database it also traces the eight chains from ``scan_in`` to
``scan_out``: seven on ``clk_core`` and one on ``clk_reg``, each on one clock, every scan flop
on a chain, and none ending on a synchronizer's first stage.
