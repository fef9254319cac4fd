====================================
First pass from placement to routing
====================================

The back end was run stage by stage on the placed database of place 2 (51,975 cells, WNS
+45.1 ps at SS): scan stitching, clock tree with timing repair at both corners, global route
with repair, and detailed routing. It stopped inside detailed routing, so no final database,
GDS or sign-off run came out of it.

Scan and clock tree
===================

Stitching by location gave eight chains: six of 1,043 flops and one of 1,042 on
``clk_core``, and one of 82 on ``clk_reg``, with none ending on a synchronizer's first
stage. The clock tree was built with the SRAM clock pins taken off and hung back on the
register tree. On placement-estimated parasitics (clock wires on M5):

======== =========== ======== ========
Corner   Insertion   Skew     Limit
======== =========== ======== ========
SS       355.1 ps    53.4 ps  350, 80
FF       235.4 ps    44.0 ps  350, 80
======== =========== ======== ========

The latest sink is behind engine 0's clock gate, five buffer levels deep, with 42 ps in the
port buffer and 66 ps in the two trunk repeaters. SS insertion is 5 ps over the limit.

======================================= ========= ======== ========= ========
Point                                   Setup SS  Hold SS  Setup FF  Hold FF
======================================= ========= ======== ========= ========
after the tree, before repair           +18.7     -54.6    +239.0    -52.2
after repair (1,884 hold buffers)       +18.7     +24.4    +239.0    +9.9
at global route, before repair          -32.5     +18.8    +217.5    +3.7
after repair at global route            +0.5      +27.3    +217.5    +9.8
======================================= ========= ======== ========= ========

Routing
=======

Global routing ended without overflow, with 39% usage on M2, 38% on M3 and under 20% on M4 to
M7. Detailed routing did not converge::

  [INFO DRT-0199]   Number of violations = 38934.
  Viol/Layer    M1     M2     V2     M3     V3 ...
  Short          0   1690     35  10676      6 ...
  Recheck        8   9013      0   4367      0 ...
  eolKeepOut     0   6516      0    496      0 ...

The second pass stood at 30,671 violations at 40% when the run stopped, after about 80
minutes of detailed routing on four threads.

Diagnosis
=========

The power grid joins every cell rail to every M9 strap that crosses it with a via stack from
M2 to M9. A query of the power grid database shows how wide those stacks are (VDD alone)::

  VIA23 3188 1.51x0.028
  VIA34 3188 1.522x0.034
  VIA45 3709 1.528x0.046
  via6  3709 1.536x0.054
  via7  3709 1.536x0.032

Each stack is as wide as the 1.6 um strap, and the rails of one net lie 0.54 um apart, so
under every M9 strap the stacks form an almost solid wall 1.5 um wide on M3 to M7. With the
straps 5.4 um apart (VDD and VSS at a 10.8 um pitch) these walls take over a quarter of the
vertical tracks on M3, M5 and M7 and cut M4 and M6 every 5.4 um. The global router's
resource model does not see the walls, which is why it reported no overflow while the
detailed router met thousands of shorts on M2 and M3 near the rails.

The 10.8 um pitch came from a drop estimate of 15% on the stand-in design at 20% input
activity, which is far above the plan's estimate of about 1.8% at a 40 um pitch and has not
been checked against the workload's power.

Re-route with narrow stacks
===========================

The power grid of the clock tree database was rebuilt with each stack held to two cut
columns (0.14 to 0.17 um wide), and routing was run again on the same placement. Global
routing had 12% more resource (3,817,623 against 3,409,057) and repair left setup at +3.1 ps
and hold at +28.1 ps at SS. The first detailed-route pass ended with fewer than half the
violations, and the M3 shorts all but disappeared::

  [INFO DRT-0199]   Number of violations = 17310.
  Viol/Layer    M1     M2     V2     M3 ...
  Short          0   1670     29    308 ...
  Recheck       10   3154      0   1742 ...
  eolKeepOut     0   6405      0    453 ...

================================ =============== ===============
First detailed-route pass        wide stacks     narrow stacks
================================ =============== ===============
violations                       38,934          17,310
M3 shorts                        10,676          308
M2 end-of-line keep-out          6,516           6,405
M2 shorts                        1,690           1,670
================================ =============== ===============

What remains lies on M2, where the cells' pins are reached between the M2 rails, so pin
access in the densest rows is now the limit. Later passes of this route were not waited for.

Next run
========

* Work on M2 pin access in the densest rows: cell padding or a lower placement density for
  the engines, and a global-route adjustment on M2, judged at the first detailed-route pass.
* Judge the drop with sign-off's ir check on the workload's power rather than a flat activity,
  now that the stacks are narrow.
* Redo placement and the tree on the current RTL (the pass above used the netlist from before
  the engine's constant-index writes, which is logically the same) and judge the next
  detailed route at its first pass before letting it run.
* Bring SS insertion under 350 ps: start the trunk closer to the engines and the store, or
  drive it with a stronger port buffer.
