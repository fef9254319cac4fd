===========
Closure run
===========

The closure run took the frozen RTL through the flow as committed at 3eb60be in one build
folder that was empty at the start of the session: ``make gds``, then
``make signoff SIGNOFF_ARGS=--record``. Each class of miss from sign-off run 1 has a record
of its own: runs/closure-routing.rst, runs/closure-drc.rst, runs/closure-hold-slew.rst and
runs/closure-setup.rst. CI's share of the flow is runs/ci-time.rst.

What changed
============

* Outline: the die, not the core, at 3:2, sized for 53% over the core (runs/rtl-freeze.rst).
* Floorplan: 0.096 um between stacked store macros, and the report buffer moved until a VDD
  and a VSS strap cross it.
* Power grid: the macro grid's stacks held to two cut columns, and a count of M7 supply
  shapes over 0.64 um that stops the stage.
* Constraints of the flow (``constraints/flow.sdc``): ``scan_en`` and ``test_mode`` free, the
  reset pins with the shift mode's hold relation, and none of the four with setup paths.
* Global placement without timing iterations; placement repair in a stage of its own.
* Repair margins: 10 ps setup and hold, 10% slew and capacitance, from the clock tree on.
* Detailed routing capped at 16 iterations; an ECO stage on the routed database, with its
  parasitics from a session of their own and footprint-keeping setup repair.
* One procedure for the two-corner setup of the clock tree, global route, ECO and final
  stages (``read_stage_corners`` and ``report_corners`` in ``flow/common.tcl``).

Stages
======

Slack is the flow's own figure at the stage (placement estimates up to the clock tree,
global route parasitics at global route, extraction afterwards). Hold is at FF.

======================= ========== ========= ========= ==========================================
Stage                   Wall time  Setup SS  Hold FF   Result
======================= ========== ========= ========= ==========================================
synthesis               4 min      -         -         48,594 logic cells, 9,005 buffers
floorplan, power grid   2 min      -         -         die 211.410 x 140.940 um, 0 wide M7 shapes
global placement        2 min      -         -         no timing iterations
placement repair        3 min      -1.6      -         58,744 cells, 56%
scan stitching          3 min      -2.1      -         8 chains, 7,238 flops
clock tree              11 min     +10.0     +8.1      1,450 hold buffers, 57%
global route            9 min      +9.2      +10.0     no overflow
detailed route          86 min     -         -         21,238, 3,592, 2,602, 6, 0 markers
extraction              4 min      +3.6      +4.7      read by the ECO stage
ECO                     43 min     +12.7     +9.8      88 hold buffers, 3 cells resized, 0 markers
fill, final views, GDS  8 min      +12.7     +9.8      every row site filled
======================= ========== ========= ========= ==========================================

The ECO row is the stage as committed, which ran once more after its first form cloned a gate
(runs/closure-setup.rst). The first clock tree attempt was stopped and the flow rerun from the
floorplan (runs/closure-hold-slew.rst).

Project scripts on the final database
=====================================

::

    check_floorplan: PASS                       (die 1.5000:1, utilization 53.00%, 8 chains)
    CLOCK TREE PASS SS: insertion 319.5 ps (limit 350.0), skew 70.4 ps (limit 80.0)
    CLOCK TREE PASS FF: insertion 228.8 ps (limit 350.0), skew 65.4 ps (limit 80.0)
    SLVT SHARE PASS 1.1% (664 of 61086 standard cells, limit 32.0%)
    SCAN PASS 8 chains
    XCHECK PASS

Sign-off run 2
==============

``make signoff SIGNOFF_ARGS=--record`` ended with the sign-off command's whole run on the
final layout, in both modes at SS, TT and FF, which wrote ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    figures: ... die_area_um2=29796 core_area_um2=26107 cell_area_um2=8190 wire_length_um=5.2542e+05
             power_mw=87.521 period_ns=0.941 setup_slack_ns=0.012651 hold_slack_ns=0.009774 ...
    SIGNOFF PASS bfm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check is not applicable in a run that records. The other 22 checks (lock, size,
structure, placement, design, crossings, equiv, coverage, bench, parasitics, corners,
macros, exceptions, constrained, clocks, sdc, power, grid, gatesim, rtl, mutants, faults)
passed as well. The whole ``make signoff``, from the final stage to the verdict, took 46
minutes.

Figures against the first whole sign-off run:

=============================== ======================= =======================
Figure                          Sign-off run 1          Sign-off run 2
=============================== ======================= =======================
Verdict                         FAIL (4 checks)         PASS
Worst setup slack, SS           +1.7 ps                 +12.7 ps
Worst hold slack                -6.8 ps (shift, FF)     +9.8 ps (FF)
Slew misses                     10                      0
Routing markers                 6                       0
DRC markers judged              85                      0
IR drop VDD / VSS               2.03% / 1.83%           1.87% / 2.04%
Power at TT                     87.2 mW                 87.5 mW
Cell area                       7,656 um2               8,190 um2
Wire length                     411,600 um              525,420 um
Die                             208.710 x 142.830 um    211.410 x 140.940 um
=============================== ======================= =======================

Cell area and wire length grew against run 1. The closure flow differs from the second pass
in its repair margins, the free scan enable's tree, the hold repair of both modes, the
outline and placement without timing iterations, and the share of each was not measured.
