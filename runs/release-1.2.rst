===========
Release 1.2
===========

Release 1.2 carries one RTL repair. A report whose station entry was invalidated (a STA_CFG
write that changes the AID or clears ENABLE) after the unpacker had looked its AID up, but
before the slot manager had taken its start, still committed to that entry. The unpacker kept
the lookup's match through its check and start states, and the slot manager dooms a report
only for an invalidation on or after the edge where the start enters its queue. The
invalidation is a one-cycle pulse, so one in between was seen by neither unit.

What changed
============

* ``bfm_unpacker`` takes ``sta_invalidate``. The lookup and every cycle of the check state
  clear invalidated entries from the match, so a write up to the first body beat drops the
  report (DROPPED), and an invalidation of the held station in the start state marks the report
  bad, so that it is abandoned (ABANDONED) at its end.
* ``bfm_sequencer`` leaves an entry invalidated on a round's first edge out of the stations
  that the round awaits.
* The late invalidation bench (``tb/bfm_invalidate_tb.sv``, tb/README.rst) drives both cases
  at one, two and three engines and the round start case. All three cases fail on the RTL
  before the repair and pass after it.
* The register crossing's written reason (functional constraints and the sign-off
  configuration) says how the read data is held: it is loaded on the edge on which the
  acknowledge rises and sampled only after the synchronized acknowledge. The bound stays.
* The clock tree stage hangs each SRAM clock gate where its macro's clock lands nearest the
  middle of the registers' arrivals, and the reset synchronizer's branch no earlier than the
  earliest register (doc/backend.rst, section Clock tree). The fix stage no longer moves a clock
  buffer that drives other clock buffers.

How the run was made
====================

The run began in a fresh clone of c49c749 (the RTL repair) with an empty build folder.
``make scan`` took synthesis, the floorplan, placement and scan stitching through as
committed there. The clock tree stage was then changed three times, each time on the same
scan database, before the form that the layout carries (e4243fc):

=========== ===================================================================================
Commit      Clock tree stage, and why it was stopped
=========== ===================================================================================
7976c6e     Each SRAM gate tried the eight tree nets with a pin nearest its macro. At the tops
            of the east store columns those were leaves 37 to 58 um away and one third-level
            net, and bank 2 slice 1 came to 351.8 ps against the registers' 268.7 to 316.9 ps
            (estimated at SS). Stopped in the stage.
f59bc54     The four nearest nets that feed clock buffers were tried too, with the gate beside
            their pin or beside the macro's buffer. Bank 2 slices 1 and 2 still found nothing
            under the 306.9 ps ceiling (327.5 and 334.5 ps, with 71.6 and 81.0 ps of slew at
            the gate). Stopped in the stage.
51b3e7f     A gate with no option in time got a ``BUFx12f`` of its own from an upper net, and
            options were held to 45 ps of estimated slew. No option for bank 1 slice 2 met
            45 ps, so it took one at 320.1 ps, where the earlier form had 298.3 ps at
            46.7 ps of slew. Stopped in the stage.
e4243fc     Options held to 60 ps of estimated slew, and the upper net's buffer tried beside
            its pin as well as halfway to the macro. Taken.
=========== ===================================================================================

From e4243fc ``make gds`` ran every stage from the clock tree on once, and ``make signoff
SIGNOFF_ARGS=--record`` followed in the same build folder at the same commit, with no stage
to redo. The commits between c49c749 and e4243fc change the clock tree and routed-database
stages, the testbench and documents, none of them an input of the stages up to scan
stitching, and the stages are content-hashed, so the database is what the committed scripts
give from an empty folder.

Stages
======

======================= ========== ========= ========= ==========================================
Stage                   Wall time  Setup SS  Hold FF   Result
======================= ========== ========= ========= ==========================================
synthesis to scan       about 20   -         -         50,715 cells at synthesis, 8 chains,
                        min                            7,240 flops
clock tree              35 min     +7.4      +6.6      SRAM gates on first- and third-level nets,
                                                       two through a buffer of their own
global route            6 min      +7.2      +10.0     457,613 um, no overflow
detailed route          46 min     +13.1     -2.9      no marker after the 5th iteration,
                                                       362,529 um, 625,206 vias
ECO                     39 min     +6.7      +0.6      124 hold cells, 28 slew buffers, 20 cells
                                                       resized; routed in the 2nd attempt
fix stage               26 min     -         -         no clock pin over 55 ps at TT (worst
                                                       50.8 ps), nothing changed
timing round            26 min     +9.6      +11.9     2 delay cells buffered, 3 cells resized,
                                                       hold repair; routed in the 1st attempt
fill, final views, GDS  4 min      +9.6      +11.9
======================= ========== ========= ========= ==========================================

Slack is in ps: placement estimates at the clock tree, the global route's parasitics at global
route, the ECO's reading of the routed extraction in the detailed route row, the extraction of
the ECO's database (made by the fix stage's check) in the ECO row, and the final extraction
from the timing round on. The ECO met DRT-1231 once, on ``u_sequencer.pending[3]_reg/SE``, a
pin of a net that it had not changed.

Verdicts
========

::

    make signoff:  SIGNOFF PASS bfm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    clock tree:    CLOCK TREE PASS SS: insertion 304.0 ps (limit 350.0), skew 72.7 ps (limit 80.0)
                   CLOCK TREE PASS FF: insertion 211.8 ps (limit 350.0), skew 61.5 ps (limit 80.0)
    floorplan:     check_floorplan: PASS
    SLVT:          SLVT SHARE PASS 3.5% (1887 of 54378 standard cells, limit 32.0%)
    scan:          SCAN PASS 8 chains
    four-state:    XCHECK PASS

``record`` is not applicable with ``--record``: it wrote the run's 16 main figures to
``runs/signoff.csv``.

Figures
=======

=================================== ============== ============== ===========================
Figure                              Release 1.1    Release 1.2    Target
=================================== ============== ============== ===========================
Total power at TT, workload         55.4 mW        54.3 mW        at most 75.0 mW
SRAM power from their Liberty       4.6 mW         4.6 mW         at most 20.0 mW
Standard-cell power                 10.7 mW        9.7 mW         at most 14.7 mW
Standard-cell area                  7,867 um2      7,000 um2      at most 7,700 um2
Wire length                         380,818 um     363,370 um     at most 450,000 um
Setup slack at SS                   +4.8 ps        +5.6 ps        no less than +12.7 ps
Hold slack at FF                    +3.8 ps        +11.9 ps       no less than +9.8 ps
Clock insertion, skew at SS         331.1, 78.3    304.0, 72.7    350 ps, 80 ps
Clock insertion, skew at FF         230.2, 60.5    211.8, 61.5    350 ps, 80 ps
Port skew at SS                     28.8 ps        29.0 ps        47.1 ps
Clock pin slew at TT                46.4 ps        50.9 ps        60 ps
Static IR drop, VDD and VSS         1.13%, 1.49%   1.13%, 1.85%   3% (estimate)
SLVT share                          1.6%           3.5%           32%
=================================== ============== ============== ===========================

The release 1.2 figures are the sign-off's (``build/signoff/bfm/report.json`` of the run) and,
for the clock tree and SLVT share, the project's scripts in the same ``make signoff``. The
cells' power is the power check's instance total less the ten macros (4.587 mW); the 40 mW
that the check adds for the macros comes on top.

Setup at SS
-----------

The release misses its setup target, no less than release 1.0's +12.7 ps. The worst setup path
of the sign-off is an input port path, ``mac_desc_ready`` into ``mac_desc_valid_raw_reg``, at
+5.6 ps within the MAC's 424 ps budget, which the sign-off counts from the register nearest the
mean clock arrival. The worst register path on the flow's final extraction has +9.6 ps:
``cmp_old[157]`` (clock at 275.0 ps) through one of the ECO's delay cells (``hold25010``, an
``HB4xp67`` at 134.6 ps) and the change total's carry chain into
``u_change_monitor.magnitude[157]`` (clock at 216.5 ps with the derate). Those two register
groups are the clock tree's latest and earliest sinks. The timing round repaired to a 20 ps
margin on its estimate (+20.6 ps) and read +9.6 ps once routed. No further round was run.

Clock tree
----------

At SS the earliest sink is ``u_change_monitor.magnitude[7]`` behind the change monitor's clock
gate (231.3 ps) and the latest ``cmp_old[50]`` (304.0 ps). The SRAM clock pins lie inside
that range. The reset synchronizer took a ``BUFx6f`` on a third-level net (294.1 ps estimated,
against the earliest register's 270.3 ps), so it is no longer the earliest sink. Most SRAM
gates hang on ``clknet_1_1_0``, a first-level net, with stubs of up to 80 um, which made the
registers under that net later (the latest register went from 316.9 ps to 329.9 ps on the
stage's estimate). The routed database before the ECO already read 73.2 ps at SS and 62.1 ps
at FF, and the fix stage changed no clock buffer.

Release checks
==============

On the same build, ``signoff run signoff/bfm.toml --release -j 8 --out build/release`` ended::

    SIGNOFF PASS bfm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Two more DRC draws passed (``signoff run signoff/bfm.toml --only drc --seed 2`` and ``--seed
3``, 23,318 and 21,994 stock markers), and ``scripts/drc_windows.py`` counts 128 distinct
windows of 330 over the three draws (66, then 37 and 25 not in an earlier draw).
``make picture`` drew ``runs/layout_routed.png`` from the final GDS and database.

Not run or unchecked
====================

* The hand-off views were built and read back by ``make views`` in ``make signoff``.
* 202 of the 330 DRC windows were not checked on this layout.
* The cells' power was not split into clock network, registers and other logic for this run.
* No layout of this RTL was made with the earlier clock tree stage, so the share of the skew
  change due to the stage alone is not measured on it.
