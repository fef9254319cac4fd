==========
Runs table
==========

Each row is one run of the flow or of the sign-off tool that decided something. Slack figures
are at the SS corner with 5% derates and 28 ps setup uncertainty unless the row says
otherwise. A dash means the stage did not produce that figure.

========================= =============== ========= ========= ======== ========== ====== =================
Run                       Stage reached   WNS (ps)  TNS (ps)  Hold     Overflow   DRC    Area
========================= =============== ========= ========= ======== ========== ====== =================
synth, ENGINES 1          synthesis       -         -         -        -          -      34,303 cells
synth, ENGINES 2          synthesis       -         -         -        -          -      48,594 cells, 7,214 um2
synth, ENGINES 3          synthesis       -         -         -        -          -      62,378 cells
place 1 (stand-in)        placement       -721      -551,000  -        -          -      57,932 cells
place 2                   placement       +45.1     0         -        -          -      51,975 cells, 14,159 um2 (54%)
place 3 (CI, clean clone) placement       +39.4     0         -        -          -      51,143 cells
place 4 (CI, narrow vias) scan stitching  +25.7     0         +10.6    -          -      51,161 cells
back end 1, clock tree    clock tree      +18.7     0         +24.4    -          -      1,884 hold buffers
back end 1, global route  global route    +0.5      0         +27.3    0          -      -
back end 1, detailed      detailed route  -         -         -        0          38,934 -
back end 2, narrow vias   detailed route  +3.1      0         +28.1    0          17,310 -
place 5 (port buffers)    placement       +31.6     0         -        -          -      51,566 cells
back end 3, scan          scan stitching  +25.7     0         +10.6    -          -      7,238 scan flops
back end 3, clock tree    clock tree      +0.4      0         +20.7    -          -      14,347 um2 (55%)
back end 3, global route  global route    +1.5      0         +28.2    0          -      -
back end 3, routed        GDS             +1.7      0         +26.4    0          6      14,355 um2 (55%)
sign-off run 1 (whole)    sign-off        +1.7      0         -6.8     -          6, 85  7,656 um2 cells
ECO trial 2 (not in flow) ECO, filled     +1.8      0         +7.6 FF  -          6      54 cells added
CI, closure flow          scan on gpl     -462.6    -         +9.4     -          -      58,231 cells
closure, placement        placement       -1.6      -6.5      -        -          -      58,744 cells, 56%
closure, clock tree 1     clock tree      -294.5    -90,604   -52.1 FF -          -      stopped
closure, clock tree       clock tree      +10.0     0         +8.1 FF  -          -      1,450 hold buffers, 57%
closure, global route     global route    +9.2      0         +10.0 FF 0          -      -
closure, detailed route   detailed route  +3.6      0         +4.7 FF  0          0      -
closure, ECO 1            final           -44.7     -1,621    +9.4 FF  0          0      88 hold buffers, 1 clone
closure, ECO 2            final           +12.7     0         +9.8 FF  0          0      88 hold buffers
sign-off run 2 (whole)    sign-off        +12.7     0         +9.8 FF  -          0      8,190 um2 cells
1.1 trial 2, placement    placement       -5.9      -71.1     -        -          -      50,604 cells, 55%
1.1 trial 2, clock tree   clock tree      +9.6      0         +9.2 FF  -          -      897 hold buffers, 7,837 um2 cells
1.1 trial 2, global route global route    -21.3     -144.8    +10.0 FF 0          -      481,243 um
1.1 release, placement    placement       -5.9      -71.1     -        -          -      50,604 cells, 55%
1.1 release, clock tree   clock tree      +10.4     0         +10.0 FF -          -      911 hold buffers, 56%
1.1 release, global route global route    +7.1      0         +10.0 FF 0          -      479,183 um
1.1 release, detailed     detailed route  -51.4     -1,788    -8.4 FF  0          0      380,616 um
1.1 release, ECO          final           +5.4      0         +9.8 FF  0          0      69 hold buffers, 1 split
1.1 release, sign-off 1   sign-off        +5.4      0         +9.8 FF  -          0      FAIL, 7,867 um2 cells
1.1 release, fix stage    final           +4.8      0         +3.8 FF  0          0      1 buffer, 1 clock move
1.1 release, sign-off 2   sign-off        +4.8      0         +3.8 FF  -          0      PASS, 7,867 um2 cells
1.1 trial 4, timing round final           +21.4     0         +11.1 FF 0          0      11 resized, 1 hold chain
1.1 trial 5, global route global route    +6.5      0         +10.0 FF 0          -      6,948.7 um2 cells, 454,229 um
1.1 run 2, detailed       detailed route  +18.2     0         -12.1 FF 0          0      358,844 um
1.1 run 2, ECO            ECO, routed     -123.8    -1,468    +9.5 FF  0          0      109 hold cells, 47 slew buffers
1.1 run 2, timing round   final           +21.4     0         +11.7 FF 0          0      6 delay cells buffered
1.1 run 2, sign-off       sign-off        +21.4     0         +11.7 FF -          0      29 passed, 6,993 um2 cells
1.2, clock tree           clock tree      +7.4      0         +6.6 FF  -          -      SRAM gates by arrival
1.2, global route         global route    +7.2      0         +10.0 FF 0          -      457,613 um
1.2, detailed             detailed route  +13.1     0         -2.9 FF  0          0      362,529 um
1.2, ECO                  ECO, routed     +6.7      0         +0.6 FF  0          0      124 hold cells, 28 slew buffers
1.2, timing round         final           +9.6      0         +11.9 FF 0          0      2 delay cells buffered
1.2, sign-off             sign-off        +5.6      0         +11.9 FF -          0      PASS, 7,000 um2 cells
========================= =============== ========= ========= ======== ========== ====== =================

Place 1 used a stand-in extractor and no setup repair, and its worst paths all started at the
core reset synchronizer, which fanned out to about 7,000 loads before repair buffered it.
Place 2 is the whole RTL with timing-driven global placement, electrical repair and setup
repair, with no SLVT cell needed. Its worst path is the reset pin's bounded wire into its
synchronizer; every register-to-register path has more slack. Place 3 is the same flow run by
``.ci/run`` in a fresh clone after the engine's constant-index writes; it took 37.6 minutes
from the model tests to the floorplan check. Place 4 is the same clean-clone CI run after the
power grid's via stacks were narrowed, through scan stitching (placement alone gave +31.6 ps);
it took 38.9 minutes.

The back-end rows are the first pass on place 2's database (runs/backend-first-pass.rst).
Back end 2 is the same placement with the power grid rebuilt with narrow via stacks; its slack
figures are from after repair at global route. Hold is the worst hold slack at SS. The detailed route row gives the violation count after
the router's first iteration; the run stopped in its second.

Place 5 and back end 3 are the frozen RTL through the committed flow of the second pass
(runs/backend-second-pass.rst): ports buffered, the clock tree stage of
runs/clock-insertion.rst, and detailed routing run to its end. Its routed row is from the
flow's own extraction (``final_report.txt``): the fast corner's hold is -2.2 ps at one
endpoint (into the report buffer macro), and its DRC column is the router's six markers,
which the floorplan causes. Area is cells and macros; the percentage is of the core.

The release 1.1 trial rows are described in runs/release-1.1-trials.rst, and the release rows
in runs/release-1.1.rst: up to global route the flow's own estimates, the detailed route row
the ECO's reading of the routed extraction before repair, the ECO and fix stage rows the final
stage's extraction, and the sign-off rows ``make signoff SIGNOFF_ARGS=--record`` (sign-off 1
failed ``electrical`` and ``clocks``; sign-off 2 is the release's). Its clock tree row is
clock tree D with the delay cells, and its global route row clock tree D without them.

Trial 4 is the timing round on the first release run's fixed database, trial 5 the small
cells to global route (runs/release-1.1-trials.rst). The run 2 rows are the second release
run (runs/release-1.1-second-run.rst): the detailed route row is the ECO's reading of the
routed extraction, the ECO row the extraction of the ECO's routed database, the timing round
row the final extraction, and the sign-off row the hand-run ``signoff run`` without
``--record``, whose only failed check is ``record``. The run stopped in ``make signoff`` at the
clock tree script: 102.6 ps of skew at SS against 80 ps. Its scan shift simulation and
four-state reset check pass on the final netlist.

The 1.2 rows are the release 1.2 run (runs/release-1.2.rst), with the clock tree stage of
e4243fc. Slack columns are read as in the second release run of 1.1, and the sign-off row is
``make signoff SIGNOFF_ARGS=--record``.

Sign-off run 1 is ``signoff run signoff/bfm.toml -j 8 --record`` on back end 3's layout
(runs/signoff-first-run.rst). Its hold figure is the worst over both modes and all corners
(shift mode, FF), and its DRC column gives the routing check's six markers and the deck's 85
M7.W.2 markers. ``runs/signoff.csv`` is written by the sign-off command's ``--record`` and not
edited by hand, and holds the release 1.2 run's main figures. ``runs/layout_routed.png`` is
drawn from the release 1.2 run's final GDS and database by ``make picture``
(flow/route_image.py).

ECO trial 2 is ``flow/route_spef.tcl`` and then ``flow/eco.tcl`` on back end 3's routed database, filled on a
copy; its slack figures are the flow's own extraction, and ``signoff run --only
slack,electrical,routing`` on it passed slack in every mode and corner but still failed the
ten scan-enable slews (runs/signoff-first-run.rst). It is not part of the flow yet.

The closure rows are the frozen RTL through the closure flow (runs/closure-run.rst): a 3:2
die, gaps between stacked store macros, two-column macro grid stacks, the flow constraints
with the test pins free, global placement without timing iterations, and an ECO stage on the
routed database. The CI row is ``.ci/run`` in a clean clone (runs/ci-time.rst); its slack is
the unrepaired, unlegalized global placement with the scan enable and test mode free, which
CI does not judge. Clock tree 1 was the first attempt, stopped when the free test pins opened
paths that no mode has (runs/closure-hold-slew.rst). The detailed route row's slack is the
ECO stage's reading of the routed database's own extraction, before repair. ECO 1 cloned a
gate on estimated wires and missed setup once routed (runs/closure-setup.rst); ECO 2 is the
stage as committed. Slack in the ECO rows is the final stage's extraction; hold is at FF.
Sign-off run 2 is ``make signoff SIGNOFF_ARGS=--record`` on ECO 2's layout.
