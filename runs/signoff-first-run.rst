=========================
First whole sign-off run
=========================

``signoff run signoff/bfm.toml -j 8 --record`` on the second pass's layout
(``build/flow/final.odb``, ``final.gds``, the synthesized netlist ``synth.v``), both modes
(functional and scan shift) at the SS, TT and FF corners, with parasitics that the tool
extracted itself. signoff 1.6d. It wrote ``runs/signoff.csv``. The verdict was
``SIGNOFF FAIL bfm (not signed off): 25 passed; failed: routing, drc, slack, electrical;
not applicable: frozen, antenna, rebuilt, levels, record``, after 25 minutes 19 seconds.

Checks
======

============ ====== ==========
Check        Result Items pass
============ ====== ==========
lock         PASS   2 of 2
design       PASS   14 of 14
bench        PASS   16 of 16
coverage     PASS   3 of 3
mutants      PASS   2 of 2
gatesim      PASS   24 of 24
size         PASS   2 of 2
equiv        PASS   6 of 6
rtl          PASS   6 of 6
structure    PASS   7 of 7
crossings    PASS   5 of 5
frozen       N/A    -
placement    PASS   4 of 4
macros       PASS   11 of 11
grid         PASS   7 of 7
routing      FAIL   5 of 6
antenna      N/A    -
power        PASS   4 of 4
ir           PASS   2 of 2
drc          FAIL   3 of 4
lvs          PASS   7 of 7
corners      PASS   11 of 11
parasitics   PASS   3 of 3
slack        FAIL   33 of 36
clocks       PASS   16 of 16
electrical   FAIL   11 of 13
sdc          PASS   21 of 21
constrained  PASS   19 of 19
exceptions   PASS   3 of 3
rebuilt      N/A    -
levels       N/A    -
goals        PASS   2 of 2
faults       PASS   1 of 1
record       N/A    -
============ ====== ==========

Figures of the run: ``bench_burst_cycles=1995``, ``synth_cells=57601``,
``die_area_um2=29810``, ``core_area_um2=26130``, ``cell_area_um2=7655.7``,
``wire_length_um=4.116e+05``, ``power_mw=87.242`` (TT, workload run), ``setup_slack_ns=0.001724``,
``hold_slack_ns=-0.006799``. The ir check gave 2.03% (14.2 mV) on VDD and 1.83% (12.8 mV) on
VSS against 3%; coverage 99.1% of lines and 98.8% of branches; mutants 27 of 30 (one more
proved equivalent) and 20 of 20; port skew at SS 34.8 ps against 47.1 ps.

Failures
========

The tool's own lines, then the diagnosis.

Slack::

    fail hold/func/FF: -0.002169 ns (at least 0), u_unpacker.entry0_data[3]_reg/QN to
         u_report_buffer.u_macro/wdata_in[3]; 1 of 15222 endpoints miss
    fail hold/shift/TT: -0.001025 ns (at least 0), rst_reg_n to u_reg_reset.meta_reg/D
    fail hold/shift/FF: -0.006799 ns (at least 0), rst_core_n to u_core_reset.meta_reg/D;
         3 of 15224 endpoints miss, by 0.01562 ns in all

The functional miss is one data bit into the report buffer macro, whose typical-only view asks
50 ps of hold; the flow's own extraction saw the same -2.2 ps after its last hold repair at
global route. The shift-mode misses are the reset pins, which the shift constraints time as
tester-driven inputs with a minimum delay of 0 while the functional constraints take them as
asynchronous (no hold relation); the flow repairs hold only against the functional
constraints, so it never saw them.

Electrical::

    fail slew/func/FF: 10 pins over; worst sta_threshold[149]_reg/SE 0.3304 ns (at most 0.32)
    fail slew/shift/FF: 10 pins over (the same pins)

These are ``SE`` pins of ``clk_reg`` registers on one branch of the scan enable tree, which
scan stitching buffered on placement estimates. The flow's extraction showed the same ten
pins (324 to 330 ps).

Routing: the six M4 spacing markers at the foot of each upper store macro, which the
detailed router also left (runs/backend-second-pass.rst).

DRC::

    fail rule/M7.W.2: 85 of 'Max. horizontal width of M7 : 640nm' at (105.30, 103.87) in bfm,
         (100.27, 104.26) in bfm, (105.30, 104.64) in bfm and 82 more; stock blocks have none
    note: the deck ran on 63 of the die's 315 windows; --seed draws others

A query of the power grid database (every via of VDD and VSS whose M7 box is wider than
640 nm) found 2,720 vias, all ``via6_7_860_96_1_8_114_114`` and ``via7_8_860_96_1_8_114_114``
(one row of eight cuts, 830 nm of M7), over the report buffer (x 90 to 110 um) and the three
store columns (x 130 to 200 um). They belong to the macros' grid, whose M4-to-M9 connection
has no column limit; the core grid's connection is held to two cut columns. The markers seen
are the sampled windows' share of them. The fix is ``-max_columns 2`` on the macro grid's
connection, which changes the power grid and so waits for the next whole run.

ECO trial
=========

``flow/eco.tcl`` was tried once on a copy of the routed database to mend the hold and slew
misses: parasitics extracted and read for each corner, the scan enable's case analysis lifted
for electrical repair, repair at both corners (one slew violation found, no setup violation,
132 hold endpoints with the 10 ps margin, 50 hold buffers), legalisation of the 123 new cells
with the others locked, incremental global routing, then detailed routing. The detailed
router stood at 796,753 markers at half of its first pass, so the trial was stopped.

Diagnosis: the script extracted the parasitics in the same session, and extraction drops the
router's patches from the database it runs on. A repeat with the parasitics read from the
flow's own extraction of the same wires (``final.spef``) stood at 78 markers at half of its
first pass. The script now reads a SPEF written by ``flow/route_spef.tcl`` in a session of
its own, takes out the wiring of every net whose pins, cells or places changed, and puts two
buffers ahead of each reset synchronizer's first flop for the shift mode's hold.

Second trial, ``flow/route_spef.tcl`` and then ``flow/eco.tcl`` on the routed database of
the second pass, run through a make rule that is not committed: the same repair as the
first (one slew violation found, no setup violation, 50 hold buffers), the four reset
buffers, wiring of 2 changed nets taken out, then detailed routing::

    [INFO DRT-0199]   Number of violations = 241.      (0th iteration, 13.5 minutes)
    Short 57 on M2 and 39 on M3, Metal Spacing 36 on M2 and 13 on M1, eolKeepOut 21 on M2
    and 18 on M3, and a few others

    [INFO DRT-0199]   Number of violations = 63.       (1st iteration)
    [INFO DRT-0199]   Number of violations = 6.        (from the 3rd; the store's six markers)
    eco: 6 violations after detailed route

The stage took 38 minutes. A copy of its database was filled with ``flow/finish.tcl``
(``STAGE_DIR``), whose own extraction gave setup +1.8 ps and hold +32.5 ps at SS, setup
+222.4 ps and hold +7.6 ps at FF, and a sign-off run of the checks that it was meant to mend,
``signoff run --only slack,electrical,routing`` with the configuration pointed at that copy,
gave::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   11 of 13 items passed
          fail slew/func/FF: 10 pins over; worst sta_threshold[149]_reg/SE 0.3304 ns (at most 0.32)
          fail slew/shift/FF: 10 pins over (the same pins)
    FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/M4: 6 (the store's six markers, no other)

So the ECO mends every hold miss in both modes, and leaves the slew unchanged: its electrical
repair found one slew violation and did not touch these ten ``SE`` pins, which miss only
against the FF library's 320 ps. Why the repair passed them over was not found in this
session. The ECO is not yet a stage of the flow: the flow's final stage still reads the
routed database, and sign-off run 1 above is of that layout.

Own scripts on the same layout
==============================

=============================== ============================================================
Script                          Result
=============================== ============================================================
clock tree, SS                  CLOCK TREE PASS SS: insertion 311.0 ps (limit 350.0), skew
                                56.1 ps (limit 80.0); 7,167 sinks, 11 SRAM clock pins
clock tree, FF                  CLOCK TREE PASS FF: insertion 218.4 ps (limit 350.0), skew
                                52.6 ps (limit 80.0)
SLVT share                      SLVT SHARE PASS 0.9% (468 of 54082 standard cells, limit
                                32.0%)
scan shift simulation           SCAN PASS 8 chains, on the final netlist
four-state reset check          XCHECK PASS
hand-off views                  ``bfm.lef``, ``bfm_SS.lib`` and ``bfm_FF.lib`` written, each
                                corner in a session of its own
=============================== ============================================================
