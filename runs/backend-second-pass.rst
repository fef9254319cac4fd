=======================================
Second pass: routed layout and sign-off
=======================================

The frozen RTL was taken from synthesis to a routed, filled and extracted layout and a GDS
with the committed flow (``make gds``; the stages and their scripts are in the Back End
document), and the whole sign-off and the project's own scripts were run on it. This is the
first pass whose detailed routing finished.

What changed since the first pass
=================================

* Every switching port has a buffer (``buffer_ports`` in placement, scan ports and the scan
  enable and test mode in scan stitching, the clocks in the tree stage), as the sign-off's
  electrical check asks.
* The tree stage: SLVT clock gates, a ``BUFx4f`` at each clock pin, sinks clustered 20 within
  50 um, and each SRAM's clock buffer beside its clock pin (runs/clock-insertion.rst).
* Global routing and its repair write ``grt.odb``; detailed routing runs on its own on eight
  threads, taking its layers from ``set_routing_layers`` (the router refused
  ``-bottom_routing_layer`` with DRT-0509 on the first try).
* The power grid's narrow via stacks of the first pass's last trial.

Stages
======

================================ ============ ======== ======== ======== ======== ===========
Point (ps, SS unless FF)         Setup SS     Hold SS  Setup FF Hold FF  Other
================================ ============ ======== ======== ======== ======== ===========
placement                        +31.6        --       --       --       51,566 cells
scan stitching                   +25.7        +10.6    --       --       7,238 flops, 8 chains
tree, before repair              +0.4         -31.4    +208.7   -42.4
tree, after repair               +0.4         +20.7    +208.7   +9.8     1,795 hold buffers
global route, before repair      -32.2        +24.9    +196.3   +1.2     TNS -425.9
global route, after repair       +1.5         +28.2    +203.9   +10.0    no overflow
routed and extracted (flow)      +1.7         +26.4    +222.4   -2.2     10 slew misses
================================ ============ ======== ======== ======== ======== ===========

The slack figures are the flow's own (OpenROAD with 5% derates and the constraints of the
functional mode); the extracted row is ``build/flow/final_report.txt`` from ``make final``.
Global route used 38.8% of M2, 30.5% of M3, 17.3% of M4 and 10.3% or less above, with no
overflow.

Worst paths on the extracted layout
-----------------------------------

Setup, SS: the core reset's synchronized level to the engines' context registers, through
six buffers of its fan-out tree::

    Startpoint: u_core_reset.sync_reg
    Endpoint: g_engine[0].u_givens.context_angles[216]_reg
                          281.2  281.2   clock network delay (propagated)
         87   54.3  116.0  151.4  897.7 v place3244/Y (BUFx5_ASAP7_75t_L)
         84   48.7  105.4   91.8  989.6 v place3243/Y (BUFx5_ASAP7_75t_L)
          1    0.6   24.2  136.0 1125.5 v _103337_/Y (OA211x2_ASAP7_75t_L)
                          224.8 1165.8   clock network delay (propagated)
                                   1.7   slack (MET)

Hold, FF: ``u_unpacker.entry0_data[3]_reg`` into the report buffer macro, -2.2 ps against
the macro's 50 ps hold requirement (one endpoint).

Electrical: ten ``SE`` pins of ``clk_reg`` registers (``sta_aid``, ``sta_threshold``,
``g_station[*].mu``) see 324 to 330 ps of slew against the library's 320 ps, on the scan
enable tree. Its repair in scan stitching ran on placement estimates.

Detailed routing
================

Detailed routing converged to six markers in seven iterations and then ran the router's
remaining iterations to the 64th without change (113 minutes on eight threads, 21 GB)::

    0th optimization iteration   17864
    1st optimization iteration    2246
    2nd optimization iteration    1308
    3rd optimization iteration      49
    4th guides tiles iteration      15
    7th stubborn tiles iteration     6   (and 6 at every iteration to the 64th)

The six markers are all ``Metal Spacing`` on M4, one at the foot of each upper macro of the
three-high store columns::

    violation type: Metal Spacing
        srcs: inst:u_store.g_bank\[1\].g_slice\[0\].u_macro.u_macro
              net:u_store.g_bank\[2\].g_slice\[0\].u_macro.rdata\[0\]
        bbox = (136.0800, 89.4240) - (136.1040, 89.4720) on Layer M4

Diagnosis: the macro's ``rd_out[0]`` pin is an M4 rectangle 0.048 um above its bottom edge
(``RECT 0.000 0.048 0.024 0.072`` in its LEF), and the macro's M4 obstruction covers its
whole outline. The floorplan stacks the three macros of a column with no gap, so each upper
macro's ``rd_out[0]`` stands 0.048 um from the obstruction of the macro below, closer than
the M4 spacing that an obstruction of that width needs. No routing can mend that, since the
pin itself is the offending shape; the router's 57 further iterations confirm it.

Fix for the next run: a vertical gap between the stacked macros of each column (one row,
rounded to the 0.048 um placement grid, 0.288 um), which the 132.03 um core leaves room for
(three macros and two gaps are 126.58 um). It changes the floorplan, so it waits for the
next whole run.
