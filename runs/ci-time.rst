=====================
CI time, closure flow
=====================

CI took 34 to 39 minutes in the earlier clean-clone runs (runs table, place 3 and place 4),
against the requirements' aim of 20 minutes, and placement took most of it. The requirements
put the flow in CI through global placement, so CI now stops there, with the chains stitched
on that database for the chain check.

Cause
=====

Global placement ran with timing-driven net weights. In this OpenROAD each of its two timing
iterations rebuffers the whole netlist on a copy, and the log of the closure flow's first
attempt shows it at 15,000 of 49,237 pins after ten minutes of the first iteration::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
         Iter   |    Area   | Removed | Inserted |   Pins
            0   |     +0.0% |       0 |        0 |     49237
         4900   |     -0.1% |     257 |       50 |     44337
         9800   |     -0.5% |    1080 |       67 |     39437
        14700   |     -1.0% |    2060 |       87 |     34537

Without the timing iterations, global placement of the same netlist took 67 seconds, and the
placement repair that follows met setup before legalisation (+0.7 ps at SS). Global
placement in ``flow/gpl.tcl`` therefore runs without them, for the whole flow as well as CI,
and placement repair, legalisation and reports moved to ``flow/place.tcl``.

Measured
========

``.ci/run`` in a fresh clone of commit b3c5feb, with ``HOME`` empty, ended ``make check`` with
exit 0 in 1,028 s (17.1 minutes). The step times are from the output files' times.

=============================================== ==========
Step                                            Time
=============================================== ==========
pip, model tests, vector check                  about 10 s
function checks (``make bench``)                3 min 36 s
synthesis                                       4 min 2 s
floorplan                                       23 s
power grid                                      80 s
global placement                                67 s
scan stitching and legalisation                 4 min 22 s
``signoff run --early``                         1 min 50 s
floorplan and scan check                        about 20 s
=============================================== ==========

The early run passed placement, exceptions, constrained and sdc, and the floorplan check
passed on the same database.

The same ``.ci/run`` in a fresh clone of 3e5eb8e, which has the same flow, ran beside a
whole sign-off run with ``--release`` and a ``make views`` and took 1,275 s (21.3 minutes),
exit 0.

Release 1.1
===========

``.ci/run`` in a fresh clone of commit 58ccc11, with ``HOME`` empty, ended ``make check`` with
exit 0 in 753 s (12.6 minutes), beside the first stages of the release 1.1 run (synthesis to
the clock tree), whose synthesis and placement then used about four cores.

With the kit's small cells
==========================

``.ci/run`` in a fresh clone with ``HOME`` empty: at 476936d it failed in 1,072 s, at the
floorplan check (``utilization 47.28% is not 53% +/- 1``, mended in 05562cc); at 49baa48 it
passed in 930 s (15.5 minutes), beside the second release run's detailed route; at 9e95619 it
passed in 830 s (13.8 minutes), beside that run's sign-off and scripts.

Release 1.2
===========

``.ci/run`` in a fresh clone with ``HOME`` empty passed at 84b70d4 in 761 s (12.7 minutes),
beside the release 1.2 run's clock tree stage, and at e4243fc in 776 s (12.9 minutes), beside
its detailed route. Its ``coverage`` and ``mutants`` checks took 72 s and 188 s there, against
49 s and 155 s at 84b70d4, which had the late invalidation bench without its round start case.
