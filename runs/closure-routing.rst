==========================================
Closure: routing markers at stacked macros
==========================================

Sign-off run 1 failed its routing check on six M4 spacing markers, which the detailed router
had also left (runs/backend-second-pass.rst)::

    fail rules/Metal_Spacing/M4: 6

Cause
=====

One marker stood at the foot of each upper store macro in the three columns. The store macro's
``rd_out[0]`` pin lies 0.048 um above its bottom edge, its M4 obstruction covers the whole
macro, and the columns stacked the macros with no gap. The obstruction counts as wide metal,
for which M4 wants 0.072 um to any other shape, so the pin stood 0.024 um too close to the
macro below. The lowest M4 shape of the macro, a VSS stripe, even touches the bottom edge.

Fix
===

The floorplan stage reads the macro's M4 shapes and the M4 wide spacing from the LEFs and
leaves a gap between stacked macros: the wide spacing (0.072 um) less the nearest shape's
distance from the edge (0 um), rounded up to the 0.048 um placement grid, which is 0.096 um.
The three-high columns are then 126.192 um tall in a core of 130.14 um. The floorplan check
holds every pair of stacked macros to the gap and was seen to fail on a copy with one macro
moved down onto the one below.

Result
======

The closure run's detailed route (16 iterations at most, eight threads) converged to no
marker, and the ECO stage's incremental route of 99 changed nets after it ended with none as well
(343, 88, 88, 0 markers)::

    [INFO DRT-0199]   Number of violations = 21238.    (0th iteration)
    [INFO DRT-0199]   Number of violations = 3592.
    [INFO DRT-0199]   Number of violations = 2602.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.        (4th iteration, 86 minutes)

=========================== ======================= =======================
Figure                      Before (sign-off run 1) After (closure run)
=========================== ======================= =======================
Router's markers            6                       0, and 0 after the ECO
Sign-off routing check      6 markers, FAIL         0 rule violations, PASS
Detailed route time         113 min, 64 iterations  86 min, 5 iterations
=========================== ======================= =======================
