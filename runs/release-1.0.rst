===========
Release 1.0
===========

Release 1.0 of Dalhousie-BFM is the layout of the closure run (runs/closure-run.rst): the
RTL frozen at 6d81355, through the flow as committed at 3eb60be, signed off by sign-off run
2 (``make signoff``) and released by ``signoff run signoff/bfm.toml --release`` on the same
database. The release commit is the one that adds this record; it changes no source, script
or constraint from 3eb60be.

Verdicts
========

::

    make signoff:  SIGNOFF PASS bfm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    --release:     SIGNOFF PASS bfm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Targets
=======

=================================== ============================ =============================================
Target                              Limit                        Measured (closure run)
=================================== ============================ =============================================
Core clock at SS                    941 ps                       setup slack +12.7 ps
Hold, both modes, every corner      0 ps                         +9.8 ps at FF
Throughput, four MU reports         2,400 cycles at two engines  1,995 cycles
Engines                             1 to 3                       2 (48,594 logic cells)
Testbench runs                      all pass                     12 of 12 on RTL, synthesized and final netlists
Line and branch coverage            90%                          99.1% and 98.8%
Mutants                             26 of 30, 14 of 20           27 of 30 (one more equivalent), 20 of 20
Clock insertion, skew (SS)          350 ps, 80 ps                319.5 ps, 70.4 ps
Clock insertion, skew (FF)          350 ps, 80 ps                228.8 ps, 65.4 ps
Port skew at SS                     47.1 ps                      36.8 ps
SLVT share                          32%                          1.1%
Static IR drop per rail             3%                           1.87% VDD, 2.04% VSS (estimate)
Power at TT                         reported                     87.5 mW (estimate)
Outline                             3:2, 53%, 29,810.1 um2       211.410 x 140.940 um, 53.00%, 29,796.1 um2
Slew, capacitance                   Liberty's                    no pin over
Routing, DRC, LVS                   clean                        no marker; DRC on 2 x 66 of 330 windows
Scan                                eight chains                 8 chains, shift simulation passes
Control outputs after reset         never unknown                four-state check passes
CI time                             about 20 minutes             17.1 minutes (runs/ci-time.rst)
=================================== ============================ =============================================

The release run applies the release bars, with nothing open, and its record check holds the
figures to ``runs/signoff.csv`` of sign-off run 2: all 18 within 2%.

What was run
============

* ``make gds`` and ``make signoff SIGNOFF_ARGS=--record`` in one build folder that was empty
  at the start of the session: every flow stage, the project's own scripts on the final
  database, the hand-off views with their read-back, and the whole sign-off run.
* ``signoff run signoff/bfm.toml --only drc --seed 2`` on the final layout (passed).
* ``make views`` again from the clean release commit, so that the manifest names a clean
  tree; its manifest names the release commit as clean.
* ``.ci/run`` in a fresh clone with an empty ``HOME`` on commit 3e5eb8e, which has the same sources, scripts and
  constraints: exit 0 in 1,275 s (21.3 minutes, beside the release run).
* ``signoff run signoff/bfm.toml --release`` (above).

What was not run
================

* DRC on the 198 windows that neither draw sampled.
* Device-level LVS: the kit has no deck, so the sign-off traces the GDS's metal and vias to
  the cells' pins.
* Any figure that rests on a real SRAM: the macros are the kit's abstract views.
* Flat timing of the block inside the SoC, which is the SoC's to run.

Open items
==========

None that the sign-off judges. The limits of what was run are listed in the README's open
items: DRC coverage, the SRAM estimates, the hold margin at the top, the three surviving
mutants and the reset distribution change that was not needed.
