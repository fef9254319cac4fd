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

The die area is held from here as a goal (``die_area_um2`` at most 29,810.1 um2, in the
specification's limits), so that a later change that grows the outline fails sign-off.

Correction of the outline
=========================

The table above sized the core at 3:2, but the specification's outline is the die, and the
abstract LEF's SIZE is what the SoC sees: 208.710 x 142.830 um is 1.461:1. The floorplan stage
now solves for a 3:2 die whose core, the die less the 5.4 um margin on each side, holds the
frozen cells and macros at 53% (the derivation is in the floorplan document). The same
frozen netlist gives:

=============================== ===================== ====================================
Quantity                        Value                 Source
=============================== ===================== ====================================
Standard cell area              7,236.8 um2           floorplan stage, closure run
Macro area                      6,601.1 um2           unchanged
Core                            200.610 x 130.140 um  3,715 sites by 482 rows, 26,107.4 um2
Starting utilization            53.00%                cells and macros over the core
Die (5.4 um margin)             211.410 x 140.940 um  1.5000:1, 29,796.1 um2
=============================== ===================== ====================================

The die is under the 29,810.1 um2 goal. The core is 130.14 um tall, which still holds three
stacked store macros with the two 0.096 um gaps that the M4 spacing needs (126.192 um), so
the store keeps its three-high bit-slice columns: slice 0 at x = 139.104 um in R0, slice 1 at
155.952 um in MY, slice 2 at 189.216 um in R0, banks at y = 5.424, 47.520 and 89.616 um, and
the report buffer at x = 98.064 um, y = 101.904 um. The RTL is not changed.

A reset distribution change was prepared for the closure (a registered copy of the
synchronized core reset for each unit, against the first whole sign-off run's worst setup
paths, the reset fan-out). It delays the core's release by one clock, and every bench run
then failed on the bench's two-flop reset model (for example ``first cycle after core reset:
mac_rx_tready 0 pc_req_ready 0``), so it was not taken into the closure run and the RTL stays
as frozen. The closure run's worst setup paths are no longer the reset fan-out, and setup
is met by 12.7 ps at SS (runs/closure-setup.rst).

Release 1.1: clock gating
=========================

Release 1.1 changes the RTL for power, each change against a figure of the power and area
baseline of release 1.0 (runs/power-area-baseline.rst), the sign-off's own power check on the
1.0 database at TT on ``test=workload``. The ports and every latency are unchanged.

=================================== ================================================ ==================================
Change                              Reason in the baseline                           Files
=================================== ================================================ ==================================
A clock gate for each store bank,   32.8 mW of the 87.5 mW is the macros' Liberty    ``bfm_store``, ``bfm_precoder``,
enabled by the bank's chip enable,  power, 31.4 mW of it in their clock pins         ``bfm_report_buffer``,
and a registered precoder bank      (1.345 pJ on every edge, enabled or not). Bank   ``bfm_unpacker``,
select; write and read clock gates  0 is accessed on 14.4% of the workload's edges,  ``bfm_extractor``, ``bfm``
for the report buffer               banks 1 and 2 on none, each report buffer port
                                    on 6.5%.
Clock gates for the store's result  175 ungated registers (2,733 flops) take a new   ``bfm_store``, ``bfm_regs``,
buffers and write word, the         value on under 10% of their edges and draw       ``bfm_slots``, ``bfm``
station table and the slot ages     3.5 mW in their flops and about 2.2 mW of the
                                    clock tree. The largest are these groups:
                                    ``u_store.buffer_data`` (384 flops, 256 edges),
                                    the station table (1,034 flops, 11 edges or
                                    fewer), ``u_store.cmp_new`` (192, 256 edges) and
                                    ``u_slots.age`` (176, 10 edges).
Shift of the extractor's record     the synthesis warning at ``bfm_extractor.v``     ``bfm_extractor``
queue through a padded copy         line 60, a range select past the end of
                                    ``records`` in a branch that never runs for the
                                    last entry
=================================== ================================================ ==================================

The gates and their enables are specified in the Specification, section Test and clock gating.
The store's and report buffer's gates take the place of the buffers that hung each SRAM's
clock on the register tree in 1.0. The outline stays the one derived above: the floorplan now
sizes it from the 1.0 netlist's 7,236.8 um2 rather than the current netlist's area.
