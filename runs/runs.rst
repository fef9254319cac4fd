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
