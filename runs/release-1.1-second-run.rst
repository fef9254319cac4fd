===================================
Release 1.1: the second release run
===================================

The second release run took the release 1.1 RTL through the flow with the kit's small cells
(476936d) and the timing round on the fixed ECO (3840440, 9e95619), to be the release 1.1
layout that meets the release's area, setup and hold targets. It reached a routed, filled,
extracted layout, and the sign-off's checks all pass on it, but the project's clock tree
script fails at SS: 102.6 ps of skew against the requirements' 80 ps. The layout is not
released, and release 1.1 stays the first release run's (runs/release-1.1.rst).

How the run was made
====================

* A fresh clone of 476936d and an empty build folder; ``make signoff
  SIGNOFF_ARGS=--record`` started at 12:51.
* During detailed routing the checkout was moved forward to 49baa48, which changed the
  floorplan check (``scripts/check_floorplan.tcl``, read only after the flow) and documents,
  no stage input.
* At the start of the timing round (15:32) the ECO database's routed extraction had shown
  -123.8 ps at SS (below), and 239d30c added the delay cells' buffer step. The make was
  stopped during the round's extraction and started again at 239d30c. That put the step in
  ``flow/eco_common.tcl``, which the ECO and fix stages read, and make began the ECO again;
  it was stopped within a minute, the step was moved into ``flow/eco_timing.tcl``
  (9e95619), so that ``flow/eco_common.tcl`` was byte for byte as the ECO and fix stages had
  read it, the ECO stage's input record was written again from those same files and dated
  before its database, and ``make signoff SIGNOFF_ARGS=--record`` was started a third time.
  It redid the timing round and everything after it.
* The make stopped at the clock tree script at SS (below). The sign-off was then run by hand
  on the same database (``signoff run signoff/bfm.toml -j 8 --out build/signoff_run2``,
  without ``--record``), and the other project scripts of ``make signoff`` were run by hand
  as well, except the views.

Every stage ran once from its committed inputs at 9e95619, so a clean ``make signoff`` at
9e95619 repeats them; it would stop at the same clock tree check.

Stages
======

======================= ========== ========= ========= ==========================================
Stage                   Wall time  Setup SS  Hold FF   Result
======================= ========== ========= ========= ==========================================
synthesis to placement  19 min     -20.3     -         51,556 cells, 51%; 5,744 um2 at synthesis
scan stitching          2 min      -         -         8 chains, 7,240 flops
clock tree              10 min     +7.5      +9.9      reset synchronizer at 255.1 ps against the
                                                       earliest register's 263.1 ps (estimated)
global route            6 min      +6.5      +10.0     454,229 um, no overflow
detailed route          54 min     +18.2     -12.1     no marker after the 7th iteration,
                                                       358,844 um (beside a trial's route)
ECO                     42 min     -123.8    +9.5      47 slew buffers, 34 cells resized, 109 hold
                                                       cells; routed in the 2nd attempt
fix stage               27 min     -         -         2 clock buffers moved; no marker
timing round            28 min     +21.4     +11.7     6 delay cells buffered, 3 flavour swaps,
                                                       hold repair; routed in the 1st attempt
fill, final views, GDS  4 min      +21.4     +11.7     every row site filled
======================= ========== ========= ========= ==========================================

Slack is in ps: placement estimates up to the clock tree, the global route's parasitics at
global route, the ECO's reading of the routed extraction in the detailed route row, the
extraction of the ECO's database (made by the fix stage's check) in the ECO row, and the
final extraction from the timing round on.

The ECO's repair estimated +18.2 ps at SS, but on its own routed extraction the path from
``cmp_new[65]_reg`` into ``u_change_monitor.magnitude[68]_reg`` read -123.8 ps: the ECO's hold
repair had put ``hold24520`` (an ``HB4xp67``, the kit's weakest driver) at the driver of a
41.5 um net, where it took 275.9 ps. The timing round gave six such delay cells a ``BUFx6f``
beside them (-85.7 ps estimated), and three flavour swaps took the estimate to +20.5 ps. Its
hold repair stopped at +10.2 ps against its 12 ps margin (RSZ-0064).

Verdicts
========

::

    make signoff:   stopped at scripts/clock_tree_report.tcl, SS:
                    CLOCK TREE FAIL SS: insertion 321.1 ps (limit 350.0), skew 102.6 ps (limit 80.0)
    signoff run (by hand, no --record):
                    SIGNOFF FAIL bfm (not signed off): 29 passed; failed: record;
                    not applicable: frozen, antenna, rebuilt, levels

``record`` fails because ``runs/signoff.csv`` holds release 1.1's figures (synth_cells 50,439
against 56,696, wire 359,673 um against 380,818 um); every other check passes.

Figures
=======

=================================== ============== ============== ============== ===========================
Figure                              Release 1.0    Release 1.1    Second run     Release 1.1 target
=================================== ============== ============== ============== ===========================
Total power at TT, workload         87.5 mW        55.4 mW        54.3 mW        at most 75.0 mW
SRAM power from their Liberty       32.8 mW        4.6 mW         4.6 mW         at most 20.0 mW
Standard-cell power                 14.7 mW        10.7 mW        9.7 mW         at most 14.7 mW
  clock network, registers, other   4.3, 6.6, 3.8  2.8, 4.5, 3.4  2.7, 4.4, 2.5
Standard-cell area                  8,190 um2      7,867 um2      6,993 um2      at most 7,700 um2
Wire length                         525,420 um     380,818 um     359,673 um     at most 450,000 um
Setup slack at SS                   +12.7 ps       +4.8 ps        +21.4 ps       no less than +12.7 ps
Hold slack at FF                    +9.8 ps        +3.8 ps        +11.7 ps       no less than +9.8 ps
Clock insertion, skew at SS         319.5, 70.4    331.1, 78.3    321.1, 102.6   350 ps, 80 ps
Clock insertion, skew at FF         228.8, 65.4    230.2, 60.5    223.5, 73.0    350 ps, 80 ps
Port skew at SS                     36.8 ps        28.8 ps        41.8 ps        47.1 ps
Clock pin slew at TT                under 60 ps    46.4 ps        47.4 ps        60 ps
Static IR drop, worst rail          2.04%          1.49%          1.51%          3% (estimate)
SLVT share                          1.1%           1.6%           3.2%           32%
DRC                                 pass           pass           pass, 22,085   no class beyond a stock
                                                                  stock markers  block's
=================================== ============== ============== ============== ===========================

The second run's figures are the hand-run sign-off's (``build/signoff_run2/report.json``) and,
for the clock tree and SLVT share, the project's scripts on the same database. The cells'
power is the power check's total less its macro figure, 44.585 mW, of which 40 mW is the 4 mW
a macro that the check adds.

Clock skew at SS
================

``scripts/clock_tree_report.tcl`` measures every register clock pin and the eleven SRAM clock
pins of ``clk_core`` on its own extraction. At SS the latest sink is bank 2, slice 1's SRAM
clock at 321.1 ps, and the earliest sinks are:

=========================================== =========
Sink                                        Arrival
=========================================== =========
``u_core_reset.sync_reg``                   218.5 ps
``u_regs.u_req_sync.meta_reg``              229.3 ps
``u_change_monitor.magnitude[23]`` and 3    237.9 ps
more of its registers
``u_store.update_row[2]`` and the next      244.9 ps
=========================================== =========

Three things meet here.

* The reset synchronizer's own clock branch (``BUFx12f`` and ``BUFx4f`` on the first-level
  net, doc/backend.rst, section Clock tree) was estimated at the clock tree stage 8 ps before
  the earliest register, and came out 10.8 ps before the next sink and 19.4 ps before the
  next register whose clock the fix stage did not change, once routed. Its
  reset fan-out has +26.9 ps of setup at SS with that clock; the branch's two buffers as RVT
  (+22.8 ps later) would leave it +0.4 ps, and as LVT (+8.3 ps) +17.3 ps, which the skew
  does not allow either (a scratch session on the final database, ``replace_cell`` only).
* The fix stage moved ``clkbuf_3_1_0_clk_core_tree_regs``, a third-level buffer, to the
  middle of its 11 sinks, because ``u_regs.u_req_sync.meta_reg`` saw 68.2 ps of clock slew at
  TT; that register now arrives early.
* Without those two the skew is still 83.2 ps: four SRAM clock pins behind their gates
  (bank 1 slices 1 and 2, bank 2 slices 1 and 2) arrive at 303.5 to 321.1 ps, against
  292.2 ps for the latest register and 281.2 to 295.1 ps for the other seven SRAM clock pins
  (README, open item Release 1.1 SRAM clocks). Without those four pins the skew would be
  76.6 ps with the synchronizer included.

The sign-off's own clock figures pass (its ``clocks`` check, clock skew figure 66.6 ps);
the requirements' skew counts every flop and SRAM clock pin, which is what the script
measures.

What was run
============

* The flow from an empty build folder to ``final.gds`` as above.
* ``scripts/check_floorplan.tcl`` on the final database: pass (53.00% for the frozen RTL,
  the netlist at 47.28%).
* ``scripts/clock_tree_report.tcl`` at SS: FAIL as above; at FF: pass, 223.5 ps and 73.0 ps.
* ``scripts/slvt_share.tcl``: pass, 3.2% (1,723 of 54,142 standard cells).
* ``scripts/risk_paths.tcl``: +346.1 ps (the store's read mux, an estimate), +45.9 ps (the
  change total's accumulate loop), +26.9 ps (the engines' lanes on the reset fan-out).
* ``scripts/scan_shift_sim.sh`` on the final netlist: ``SCAN PASS 8 chains``;
  ``scripts/xcheck.sh``: ``XCHECK PASS`` (no unknown control output after reset).
* ``signoff run signoff/bfm.toml -j 8`` on the final database, without ``--record``.

What was not run
================

* The hand-off views (``make views``), the release run (``--release``), further DRC draws and
  the layout picture: the layout is not released.
* Any change to the clock tree for the skew; the next whole run has to take it up at the
  clock tree stage.
