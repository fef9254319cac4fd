============================
Release 1.1 trial runs
============================

These runs took the release 1.1 RTL (runs/rtl-freeze.rst, section Release 1.1: clock gating)
through the flow while its changes were judged at placement, the clock tree and global route.
Each ran in a scratch build folder from a working tree that held the committed flow of the
time plus the change under trial. None is the release run, which is one ``make signoff`` from
an empty build folder.

Trials
======

======================= =============================================================================
Trial                   What it tried and what came of it
======================= =============================================================================
1                       SRAM gates only in the RTL, timing-driven global placement, every mapper
                        buffer removed. Scan stitching stopped: the 31 constant outputs and the
                        eight ``scan_out`` ports had lost their buffers and shared one tie net.
                        Port buffers now stay.
2, placement            The whole 1.1 RTL. Mapper buffers removed except at ports (9,049, 660 um2),
                        timing-driven placement. 14,323 um2 with macros against 1.0's 14,648,
                        50,604 cells against 58,744, setup -5.9 ps at SS before the clock tree.
2, clock tree A         One gate a bank driving its three macros, fed from the tree's leaf-buffer
                        inputs. From the best of three feeds the banks arrived at 351 to 378 ps
                        against registers at 295 to 357 ps (estimated, SS). Stopped.
2, clock tree B         A gate copy for each macro, fed from the nearest leaf buffer's input and
                        placed at the pin; macros moved up a level where late. Moving gates up
                        loaded the level-1 net and made the others later (up to 381 ps).
                        Stopped.
2, clock tree C         Gate copies at the pins on the earliest of the four nearest leaf inputs:
                        macros at 310 to 369 ps; leaf-net stubs to the column tops had 330 to
                        380 ps of slew. 3,023 hold buffers, 911 of the 1,074 scan-input ends
                        where a chain crossed between two clock gates' flops.
2, clock tree D         Chains ordered one clock net at a time, gate copies placed beside their
                        leaf buffer: macros at 320 to 376 ps, 1,680 hold buffers (243 on scan
                        inputs), setup +9.6 ps and hold +8.0 ps after repair. Area 7,868 um2
                        without macros and taps.
2, clock tree D, delay  Clock tree D with the HB delay cells allowed in hold repair: 897 hold
cells                   buffers (91.4 um2 against 122.5), same slack. Taken into the flow.
2, clock tree E         Clock tree D, each gate fed from whichever tree net within 80 um of its pin,
                        at any level, predicted nearest the registers' tenth percentile; the
                        gate beside that net's driver. The top macros of the east channel had no
                        early net near them and arrived at 390 to 409 ps. Not taken.
2, clock tree F         Clock tree D with a ``BUFx16f`` at each macro pin behind its gate:
                        macros at 322.5 to 362.9 ps against 320.4 to 375.5 ps (repair left out).
                        Taken into the flow.
2, power recovery       ``repair_timing -recover_power`` at the clock tree, 100% and then 5% of
                        paths with slack: no pass finished in 20 and 10 minutes. Not taken.
2, area-mapping         Synthesis with the kit flow's area script instead of the speed script:
                        6,930 um2 of logic without buffers against 6,492. Not taken.
======================= =============================================================================

Areas are standard cells without the tap cells, measured on the stage's database, in the
classes of runs/power-area-baseline.rst.

Global route of trial 2 (clock tree D, without the delay cells): 481,243 um by the router's own
count against 632,304 um in release 1.0's run, no overflow. Setup -186.2 ps at SS on the
global-route estimate before repair (the core reset's fan-out) and -21.3 ps after it, hold
+10.0 ps at FF.

Trial 2 went on from that global route to detailed routing and the ECO with the flow of the
time (clock tree D, chains by clock net, no delay cells in hold repair, no buffers at the
SRAM pins). Detailed routing converged in its seventh iteration (16,208, 2,316, 1,502 and
then 2 markers before 0), about 85 minutes on eight threads, with 382,689 um of wire (release
1.0: 525,339 um) and 624,622 vias. The ECO read the routed parasitics at -34.2 ps of setup at
SS (TNS -1,208.9 ps) and +0.8 ps of hold at FF. The worst paths run from the core reset
synchronizer (``u_core_reset.sync_reg``, whose clock arrives at 306 ps) through the reset
fan-out into the engines' matrix registers. Its footprint-keeping repair left -7.0 ps at one
endpoint and added 85 hold buffers (hold +10.0 ps at FF). The ECO's detailed route of the 84
changed nets then stopped in its third iteration (632 and then 96 markers) with
``[ERROR DRT-1231] Pin sta_aid\[53\]_reg/SE does not have access point``, on a net that the
repair had not touched, so trial 2 has no final database. The ECO stage has to take out the
wiring of the nets on such a pin as well and route again.

``scripts/clock_tree_report.tcl`` on the routed database, extracted with the kit's rules,
SRAM clock pins included: insertion 319.6 ps and skew 60.4 ps at SS (latest sink the store's
write word, ``cmp_new``), 222.9 ps and 53.6 ps at FF (latest sink bank 2, slice 1), both
passing. The estimates at the clock tree stage were about 55 ps high at SS.

The sign-off's power check (``signoff run --only power`` on a scratch copy of the
configuration that names trial 2's routed database, before the ECO) gave 55.355 mW at TT on
``test=workload``: 4.607 mW from the SRAM macros' Liberty, 40 mW added at 4 mW a macro, and
10.748 mW in the standard cells (clock network 2.778, registers 4.511, other logic 3.459).
Release 1.0 had 32.8, 40 and 14.7 mW.

Trial 3: the reset synchronizer's clock and the ECO's second route
===================================================================

Trial 3 took trial 2's scan database (``scan.odb``, the same RTL and the same flow up to that
stage) through the clock tree stage of fac763c, which gives ``u_core_reset.sync_reg`` clock
buffers of its own (doc/backend.rst, section Clock tree). Of the options that the stage tried
(estimated at SS, before repair):

=============================================== =========== ============= ==============
Clock of ``u_core_reset.sync_reg``              Arrival     Slew at pin   Taken
=============================================== =========== ============= ==============
its leaf, as built (``clknet_leaf_70``)         342.2 ps    -             no
directly on the third-level net (an earlier     313.3 ps    168.6 ps      no: slew
form of the stage)
``BUFx6f`` on the third-level net               319.3 ps    15.5 ps       no: later
``BUFx12f`` on the first-level net              271.6 ps    40.2 ps       no: 23.6 ps before
                                                                          the earliest register
``BUFx12f`` and ``BUFx4f`` on the first-level   287.0 ps    8.0 ps        yes
net
=============================================== =========== ============= ==============

The earliest other register arrived at 295.2 ps and the latest sink at 362.9 ps (a store
macro). Repair at the clock tree stage ended at setup +10.4 ps and hold +10.0 ps (907 hold
buffers, 7,840.5 um2 of standard cells without taps). Global route: 479,151 um, no overflow,
setup -190.4 ps before repair and +7.1 ps after it (trial 2: -21.3 ps), hold +10.0 ps at FF,
7,859.0 um2.

The ECO's retry was tried on trial 2's routed database with trial 2's ECO repair, which is
deterministic at a fixed thread count: the repair again read -34.2 ps and ended at -7.0 ps,
and the router again stopped at ``sta_aid[53]_reg/SE`` in its third pass. A second
``detailed_route`` in the same session, after the wiring of that pin's net (``net13238``) was
taken out, routed the whole die anew: 16,725 markers after its first pass, 384,548 um of wire
and 640,336 vias, against 632 markers after the first attempt's first pass. It was stopped,
and the ECO stage now routes in a new session for each attempt (flow/eco_route.sh).

Trial 4: a timing round on the first release run's fixed database
===================================================================

The first release run (45007d6) was signed off at setup +4.8 ps at SS and hold +3.8 ps at
FF, against release 1.0's +12.7 ps and +9.8 ps. Trial 4 took that run's fixed database
(``eco_fix.odb``, the layout that was signed off) through the timing round of 3840440
(``flow/eco_timing.tcl``, doc/backend.rst) in a scratch folder: its extraction in a session of
its own, then setup repair with cells of the same footprint to a 20 ps margin, the late-load
split and hold repair with the delay cells to a 12 ps margin, and the ECO route.

* On the extraction the round read setup +4.8 ps at SS and hold +3.8 ps at FF, the sign-off's
  figures to the tenth. Setup repair resized 11 cells (6 up, among them ``clone14494`` from
  ``BUFx8`` to ``BUFx12f``, and 5 threshold swaps) and estimated +21.9 ps; the split found no
  long wire under the margin; hold repair added one delay cell chain and estimated +12.0 ps.
* The first try stopped in legalisation (DPL-0033): ``clone14494``, now wider, was held in
  place over its neighbour, since the Liberty files carry no footprints and
  ``-match_cell_footprint`` does not keep the width. Resized cells now move in legalisation.
* The second try routed in one attempt with no marker. Its own extraction read setup
  +21.4 ps at SS (worst ``u_change_monitor.magnitude[128]_reg``), hold +11.1 ps at FF (worst
  ``cmp_new[178]_reg``), no slew violator at either corner and no clock pin over 55 ps at TT.

This was not signed off: it is the first release run's layout with one more stage, and the
release run with the timing round is a new run from an empty build folder.

Trial 5: the kit's small cells, synthesis to global route
==========================================================

The dont-use list of the kit flow keeps every ``xp`` size out of mapping and repair
(``NAND2xp5``, ``XNOR2xp5``, ``AOI21xp5`` and the like), a rule that the project took over
from the kit flow's platform settings, which give no reason for it. The hold repair of release
1.1 had used the ``HB*xp67`` delay cells without a routing problem. Trial 5 (476936d's dont-use list, from an empty build folder to ``make
grt``) let the small cells in and kept the delay cells for hold repair only.

============================== =============== ===============
Figure                         First release   Trial 5
                               run             
============================== =============== ===============
Synthesis, standard cells      7,158 um2       5,744 um2
Placement, setup at SS         -5.9 ps         -20.3 ps
Clock tree stage, after repair +10.4 ps,       +7.5 ps,
(setup SS, hold FF)            +10.0 ps        +9.9 ps
Global route wire              479,183 um      454,229 um
Global route overflow          none            none
Global route, after repair     +7.1 ps,        +6.5 ps,
(setup SS, hold FF)            +10.0 ps        +10.0 ps
Standard cells at global route 7,859.3 um2     6,948.7 um2
  logic without buffers        4,236.8 um2     3,206.2 um2
  buffers and inverters        876.3 um2       981.5 um2
  hold cells                   95.9 um2        114.9 um2
  registers                    2,650.2 um2     2,646.2 um2
============================== =============== ===============

Standard-cell areas leave out the tap cells. The area at global route is 751 um2 under the
release's 7,700 um2 target; the first release run added 8 um2 after global route.

SRAM access after gating
========================

``scripts/workload_access.sh`` on the 1.1 RTL (Verilator, ``test=workload``, 5,003 core cycles)
counts the clock edges that reach each macro:

=========================== ============= =====================================================
Macro                       Clock edges   Note
=========================== ============= =====================================================
Store bank 0, each slice    760           463 reads, 256 writes, 41 edges in reset
Store banks 1 and 2, each   41            the edges in reset, where the gates are forced open
Report buffer write clock   1,194         write gate open while the unpacker is in a report
Report buffer read clock    1,960         read gate open while the extractor holds a report
=========================== ============= =====================================================

At 1.345 pJ on each clock transition (two an edge), that is about 4.6 mW of SRAM Liberty
power over the run, leakage included, against 32.8 mW in release 1.0, which the sign-off's
power check on the routed trial confirms (4.607 mW).

Left open by the trials
=======================

The release 1.1 run (runs/release-1.1.rst) took up these points; this list is as the trials
left them.

* Standard-cell area: the best trial stood at about 7,837 um2 at the clock tree, above the
  7,700 um2 target, and the later stages add to it (16 um2 in release 1.0). The release run
  ended at 7,867 um2 at its first sign-off.
* The SRAM clocks arrive with the late registers (up to 363 ps estimated with the pin
  buffers, and the latest sink at FF on the routed trial), so the SRAM inputs still need hold
  repair. The register tree's leaf inputs see the edge at 265 to 292 ps, and a gate with its
  buffer adds two stages where a register has one; an earlier SRAM clock needs a branch of its
  own from the tree's upper levels (the level-1 nets arrive at about 235 ps).
* The ECO stage stopped on DRT-1231 (a pin without an access point) on an untouched net. The
  stage now routes each attempt in a session of its own; in the release run it met DRT-1231
  twice and routed in its third attempt.
* Setup: -21.3 ps after repair at global route and -7.0 ps after the ECO in trial 2, on the
  core reset's fan-out. With the reset synchronizer's earlier clock (trial 3), the release run
  reached +7.1 ps at global route; its routed database read -51.4 ps before the ECO.
