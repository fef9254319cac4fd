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

The outline is the die, so the die is the rectangle of 3:2. The core area is the synthesized
area of the standard cells and macros divided by the starting utilization of 53%, and the
die adds a margin of m = 5.4 um on every side. The die height h therefore solves

    (1.5 h - 2m) (h - 2m) = (cell area + macro area) / 0.53

The core height is h - 2m rounded to whole rows of 0.27 um, and the core width is
1.5 (core height + 2m) - 2m rounded to whole sites of 0.054 um. The die is then 3:2 within
a site, and the utilization over the core stays at 53.0%.

The margin holds the supply ring (1.08 um from the core, two rings of 1.6 um with 0.54 um
between them, 4.82 um in all) and leaves the ports on the die edge clear of it.

=============================== ================ =====================================
Quantity                        Value            Source
=============================== ================ =====================================
Standard cell area              7,236.8 um2      frozen RTL, floorplan stage
Macro area                      6,601.1 um2      9 x 16.72 x 42.0 + 8.36 x 33.6 (LEF)
Die height h (solved)           140.94 um
Core                            200.610 x 130.140 um (3,715 sites, 482 rows)
Die                             211.410 x 140.940 um, 1.5000:1, 29,796.1 um2
Starting utilization            53.00%           cells and macros over the core
=============================== ================ =====================================

These are the frozen RTL's figures from the floorplan stage of the closure run
(runs/rtl-freeze.rst). The die area is held by a goal of at most 29,810.1 um2 in the sign-off
configuration. Before the closure run the core, not the die, was sized at 3:2
(197.910 x 132.030 um), which gave a die of 208.710 x 142.830 um at 1.461:1.

Store arrangement
=================

Stacked store macros stand 0.096 um apart. Each macro's M4 obstruction covers the whole
macro, and its lowest M4 shape (a VSS stripe) lies on its bottom edge, its highest 0.048 um
under its top edge, with the ``rd_out[0]`` pin 0.048 um above the bottom edge. M4 asks for
0.072 um between wide metal and any other shape, and the obstruction counts as wide metal,
so the gap must be 0.072 um less the nearest shape's distance from the edge (0 um), rounded
up to the 0.048 um placement grid in y. With the macros abutted, the ``rd_out[0]`` pins of
the six upper macros stood 0.048 um from the obstruction below and gave six routing markers
in the second back-end pass. The floorplan stage reads these values from the macro and
technology LEFs.

Three stacked macros with two gaps are 126.192 um tall. The store uses three-high columns
when the core is at least that tall, and otherwise columns of at most two macros. The choice
is made from the measured core height at every floorplan run. With the frozen RTL the core is
130.14 um tall, so the columns are three high.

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
east                2        R0           189.216      shared channel, 16.5 um
middle              1        MY           155.952      shared channel, 16.5 um
west                0        R0           139.104      the logic, 32.7 um to the buffer
=================== ======== ============ ============ =================================

The macro rows lie at y = 5.424, 47.520 and 89.616 um (frozen RTL, closure run). Positions
are rounded to 0.432 um in x and 0.048 um in y, so the pins stay on the M4 and M5 tracks.

The report buffer stands in R0, flush with the north edge of the core near the middle of the
die, with its pins facing west toward the unpacker and the extractor, and the ``mac_rx_*``
pins are centred over it. When the store columns reach within a channel of the north edge,
the buffer is kept at least one channel west of the store. The buffer (8.36 um) is narrower
than the pitch of one supply's straps, so it is moved west until a VDD and a VSS strap both
cross it: the two straps with their widths span 7.0 um, and the buffer is placed with half of
the remaining 1.36 um on each side before rounding to the grid. Centred at x = 101.520 um, it
had no VDD strap over it and the power grid stage failed its connectivity check. With the
frozen RTL it lies at x = 98.064 um, y = 101.904 um (closure run).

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
First VDD strap             2.7 um          centre, from the die's west edge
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

The macros' stacks from their M4 stripes to the M9 straps are held to the same two cut
columns and cut pitch. Without that limit their M6-M7 and M7-M8 via arrays left M7 pads
0.83 um wide, over the deck's M7 maximum width of 0.64 um (85 M7.W.2 markers in the first
whole sign-off run). The power grid stage counts every supply shape and via pad on M7 whose
width across the layer's vertical direction is over 0.64 um, and fails on any. With the
limit on both connections it counts 0; with neither limit it counts 15,932 and the stage
fails (closure run's floorplan).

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

``make floorplan-check`` runs the check on the scan-stitched global placement (the database
that CI builds) and the floorplan record. It fails unless all of these hold:

* The outline holds the frozen RTL's cells (7,236.8 um2) and the macros at 53% within one
  point, as fixed at RTL freeze, and the netlist under check fills at most 54% of the same
  core. A smaller netlist passes: the outline is not sized again after the freeze. Release
  1.1's second release run maps to the kit's small cells, and its synthesized 5,741.8 um2 fill
  47.3% of the core at the floorplan.
* The die is 3:2 within a row (0.27 um of height).
* Every macro is fixed, inside the core, on the manufacturing grid and apart from the others,
  and stacked macros stand at least the floorplan's gap (0.096 um) apart.
* Each macro stands in R0 or MY, the report buffer in R0, and 15 um in front of its pin edge
  is free of other macros and inside the core.
* No cell lies within a macro's halo, and no row is shorter than 14 um.
* Every port is on its edge and span from the table above, on M7 or below.
* Supply wires run on M1 and M2 (rails) and M8 and M9 (straps), with only via pads between,
  and every store column has a VDD and a VSS strap over it.

On the scan-stitched database it also traces the eight chains from ``scan_in`` to
``scan_out``: seven on ``clk_core`` and one on ``clk_reg``, each on one clock, every scan flop
on a chain, and none ending on a synchronizer's first stage.

The outline and gap checks were seen to fail on a copy of the closure run's stitched
database with the middle macro of the west column moved down onto the one below and the die
made 2 um narrower: ``FAIL ... stands 0.000 um above ..., less than the 0.096 um gap``,
``FAIL die 209.410 x 140.940 um is not 1.50:1 within a row``, ``check_floorplan: FAIL (2)``.
