=====================================
Closure: M7 width in the macro grid
=====================================

Sign-off run 1 failed the deck's M7.W.2 rule in the windows that it sampled::

    fail rule/M7.W.2: 85 of 'Max. horizontal width of M7 : 640nm' at (105.30, 103.87) in bfm,
         (100.27, 104.26) in bfm, (105.30, 104.64) in bfm and 82 more; stock blocks have none
    note: the deck ran on 63 of the die's 315 windows; --seed draws others

Cause
=====

The macros' power grid joined their M4 stripes to the M9 straps with via stacks of eight cut
columns. Their M6-M7 and M7-M8 vias left M7 pads 0.83 um wide, and a query of the grid found
2,720 of them over the report buffer and the three store columns. The core grid's stacks were
already held to two cut columns.

Fix
===

The macro grid's connection takes the core grid's cut pitch and ``-max_columns 2``. The power
grid stage now counts every supply shape and via pad on M7 whose width across the layer's
vertical direction is over 0.64 um, and stops the flow on any. On the closure run's floorplan
it counted none; with the column limit taken off both connections, the same count gave 15,932
and the stage stopped::

    pdn: 0 supply shapes on M7 wider than 0.64 um
    FLOW ERROR: 15932 supply shapes on M7 are wider than 0.64 um      (without the limits)

The narrower stacks moved the report buffer too: centred under its pins at x = 101.520 um it
had no VDD strap over it, and the grid stage failed its connectivity check (PSM-0069). The
floorplan now moves the buffer west until a strap of each net crosses it (floorplan document,
section Store arrangement).

Result
======

=============================== ======================= =======================
Figure                          Before (sign-off run 1) After (closure run)
=============================== ======================= =======================
Supply shapes on M7 over 0.64   2,720 vias              0
Sign-off drc, default draw      85 M7.W.2, FAIL         0 judged, PASS
Sign-off drc, other draws       not run                 ``--seed 2``: PASS
=============================== ======================= =======================

Sign-off run 2 ran the deck on 66 of the die's 330 windows and passed; ``signoff run
signoff/bfm.toml --only drc --seed 2`` on the same final layout drew another 66 and passed
too::

    PASS  drc          3 of 3 items passed, 1938 s
          note: the deck ran on 66 of the die's 330 windows; --seed draws others
          note: 24372 markers lie in 16 rules that stock blocks break too, and are not judged

So 132 of the 330 windows were checked and the others were not.
