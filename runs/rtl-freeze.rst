==========
RTL freeze
==========

The RTL is frozen at the content of ``rtl/`` as of commit 6d81355 (the last commit that
changed it). From here on, an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message and in this folder.

The first whole pass from this RTL to a routed, extracted layout and a whole sign-off run
called for no RTL change: every failure it found was in the flow or the constraints (see the
runs table and ``runs/signoff-first-run.rst``).

Measured area and outline
=========================

The figures are from the floorplan stage of the run that made the signed-off database
(``make floorplan``, log line ``area: cells ... macros ...``), on the synthesized netlist of
the frozen RTL at two engines. Cell area is the standard cells' LEF area before scan flops,
port buffers, the clock tree and repair; macro area is the LEF area of the nine store macros
and the report buffer.

=============================== ===================== ====================================
Quantity                        Value                 Source
=============================== ===================== ====================================
Standard cells                  48,594 logic cells    ``make synth`` (synthesis statistics)
Standard cell area              7,236.8 um2           floorplan stage
Macro area                      6,601.1 um2           9 x 16.72 x 42.0 + 8.36 x 33.6 um
Core at 53% and 3:2             197.910 x 132.030 um  26,130.1 um2, utilization 53.0%
Die (5.4 um margin)             208.710 x 142.830 um  29,810.0 um2
=============================== ===================== ====================================

The core is 132.03 um tall, above the 130 um that three macros stacked with their halos
need, so the store stands in three-high bit-slice columns (design review finding R10): slice
0 at x = 136.080 um in R0, slice 1 at 152.928 um in MY, slice 2 at 186.192 um in R0, each
column from bank 0 at the core's south edge to bank 2 at 131.424 um, and the report buffer at
x = 99.792 um against the north edge. The floorplan check passes on this arrangement in CI.

The die area is held from here as a goal in ``signoff/bfm.toml`` (``die_area_um2`` at most
29,810.1 um2), so that a later change that grows the outline fails sign-off.
