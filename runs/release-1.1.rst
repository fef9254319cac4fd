===========
Release 1.1
===========

The release 1.1 run took the release 1.1 RTL (runs/rtl-freeze.rst, section Release 1.1: clock
gating) through the flow as committed at 45007d6 and through the whole sign-off with ``make
signoff SIGNOFF_ARGS=--record``. That run ended ``SIGNOFF PASS`` in both modes at SS, TT and
FF, with every project script passing on the same database, and ``signoff run signoff/bfm.toml
--release`` on that database ended ``SIGNOFF PASS bfm: 30 passed; not applicable: frozen,
antenna, rebuilt, levels``, its record check holding all 18 figures to ``runs/signoff.csv``.
Release 1.1 meets its power, SRAM power, cell power and wire targets and every target of the
requirements, and misses three of its own: standard-cell area (7,867 um2 against 7,700), and
setup and hold against release 1.0's margins (+4.8 ps against +12.7 ps, +3.8 ps against +9.8
ps). The release commit is the one that adds this record; it changes no source, script or
constraint from 45007d6.

A second release run with the kit's small cells and a timing round after the fix stage met
those three targets and every sign-off check but ``record``, and failed the project's clock
tree script at SS (102.6 ps of skew against 80 ps); it is not released
(runs/release-1.1-second-run.rst).

How the run was made
====================

The run began in a fresh clone of 58ccc11 with an empty build folder. Synthesis, the
floorplan, placement, scan stitching, the clock tree, global and detailed routing and the
routed database's extraction ran as committed there, and their results stand in the release
database. The build folder was then kept and ``make signoff SIGNOFF_ARGS=--record`` was
started again twice after flow changes; each time make redid only the stages whose inputs'
content had changed.

1. The ECO stage read -51.4 ps of setup at SS on the routed parasitics. Its footprint-keeping
   repair left ``pc_req_ready`` at -0.9 ps: the core reset's fan-out reached the output's AND
   gate over 81 um of a 55-load net (70 ps of wire, 210 ps of slew). The run was stopped in
   the ECO's detailed route. Commit 4277b93 raised the ECO's setup margin to 15 ps and gave
   such a late load a driver of its own (doc/backend.rst, section ECO on the routed database).
2. With 4277b93 the ECO and everything after it ran again, and the sign-off ended ``SIGNOFF
   FAIL``: 27 checks passed, and ``electrical`` and ``clocks`` failed. One of the ECO's hold
   buffers (``hold14608``, an ``HB4xp67`` on the address of bank 0's three macros) had
   384.5 ps of slew at SS against 320 ps, and 14 registers of the store's write word
   (``cmp_new``) saw up to 63.7 ps of clock slew at TT against 60 ps; their clock buffer stood
   about 50 um from them. That run's other figures: setup +5.4 ps at SS, hold +9.8 ps at FF,
   55.354 mW, 7,867.2 um2 of standard cells, 380,883 um of wire.
3. Commit 45007d6 added the fix stage on the routed ECO (doc/backend.rst, section Fix stage on
   the routed ECO). Its check found exactly those two cases; it buffered the one net and moved
   the one clock buffer, and its route ended with no marker in one attempt. The fix stage,
   the final stage, the project's scripts, the views and the whole sign-off then ran.

The ECO's detailed route met DRT-1231 (a pin without an access point) twice on nets that the
repair had not touched (``g_engine[0].u_givens.matrix[189]_reg/SE``, then
``g_engine[1].u_givens.matrix[578]_reg/SI``, each within 4 um of a cell on a changed net), and
``flow/eco_route.sh`` routed it in its third attempt with no marker. A scratch copy of the same
ECO on the same routed database gave the same figures at every step.

Verdicts
========

::

    make signoff:  SIGNOFF PASS bfm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    --release:     SIGNOFF PASS bfm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Figures
=======

=================================== ============================ ============================ ===============================
Figure                              Release 1.0                  Release 1.1                  Target
=================================== ============================ ============================ ===============================
Total power at TT, workload         87.5 mW                      55.4 mW                      at most 75.0 mW: met
SRAM power from their Liberty       32.8 mW                      4.6 mW                       at most 20.0 mW: met
Standard-cell power                 14.7 mW                      10.7 mW                      at most 14.7 mW: met
  clock network, registers, other   4.3, 6.6, 3.8 mW             2.8, 4.5, 3.4 mW
Standard-cell area                  8,190 um2                    7,867 um2                    at most 7,700 um2: missed
Wire length                         525,420 um                   380,818 um (618,405 vias)    at most 450,000 um: met
Setup slack at SS                   +12.7 ps                     +4.8 ps                      no less than 1.0's: missed
Hold slack at FF                    +9.8 ps                      +3.8 ps                      no less than 1.0's: missed
Throughput, four MU reports         1,995 cycles                 1,995 cycles                 2,400 at two engines: met
Line and branch coverage            99.1%, 98.8%                 99.2%, 98.8%                 90%: met
Mutants                             27 of 30, 20 of 20           26 of 30, 19 of 20           26 of 30, 14 of 20: met
Clock insertion, skew (SS)          319.5 ps, 70.4 ps            331.1 ps, 78.3 ps            350 ps, 80 ps: met
Clock insertion, skew (FF)          228.8 ps, 65.4 ps            230.2 ps, 60.5 ps            350 ps, 80 ps: met
Clock pin slew at TT                under 60 ps                  46.4 ps                      60 ps: met
Port skew at SS                     36.8 ps                      28.8 ps                      47.1 ps: met
SLVT share                          1.1%                         1.6%                         32%: met
Static IR drop, VDD and VSS         1.87%, 2.04%                 1.13%, 1.49%                 3%: met (estimate)
Outline                             211.410 x 140.940 um         same                         3:2, 29,810.1 um2: met
Slew, capacitance                   no pin over                  no pin over                  Liberty's: met
Routing, LVS                        clean                        clean                        clean: met
DRC windows checked                 132 of 330 (two draws)       166 of 330 (five draws)      half of them: met
Scan, four-state reset check        pass                         pass                         pass: met
=================================== ============================ ============================ ===============================

The 1.1 figures are the sign-off of the release run (``runs/signoff.csv``) and, for the clock
tree, SLVT share, scan and reset checks, the project's scripts in the same make run. The
sign-off's power check counts 4 mW for each of the ten SRAM macros on top of their Liberty
power (40 mW in both releases), so the power and the static drop are estimates. The
power, area and wire targets were judged on this layout only; the trials' figures are in
runs/release-1.1-trials.rst.

What was run
============

* ``make signoff SIGNOFF_ARGS=--record`` in one build folder that was empty at the start of
  the session, in the three parts above: every flow stage, the project's own scripts on the
  final database, the hand-off views with their read-back, and the whole sign-off run.
* ``signoff run signoff/bfm.toml --only drc --seed N --out build/drc/seedN`` for N = 2 to 5
  on the final layout, and ``scripts/drc_windows.py`` over those four folders and the whole
  run's.
* ``signoff run signoff/bfm.toml --release -j 8 --out build/release`` on the same database.
* ``.ci/run`` in a fresh clone with an empty ``HOME`` on commit 58ccc11: exit 0 in 753 s
  (12.6 minutes, beside the release run's first stages). The later commits change the ECO
  and fix stages, which ``make check`` does not run, and documents.

What was not run
================

* DRC on the windows that no draw sampled (164 of 330).
* Device-level LVS: the kit has no deck, so the sign-off traces the GDS's metal and vias to
  the cells' pins.
* Any figure that rests on a real SRAM: the macros are the kit's abstract views.
* A second ECO round on the fix stage's database: the fix stage's clock buffer move took hold
  at FF from +9.8 ps to +3.8 ps (into bank 1's write data from ``cmp_new``), and nothing
  repaired it afterwards.
* The power and area breakdown of runs/power-area-baseline.rst on the 1.1 database.

Open items
==========

Nothing that the sign-off judges. The README's open items list the three missed targets of
this release with their causes (area, setup, hold), the ECO's one-pin-at-a-time retry, the
SRAM estimates, the DRC windows left unchecked, the hold margin at the top and the surviving
mutants.
