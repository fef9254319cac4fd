======================================
Power and area baseline of release 1.0
======================================

Release 1.0 draws 87.5 mW at TT on the bench's ``test=workload`` run, by sign-off run 2 on
the closure run's final database. Of that, 40 mW is the fixed 4 mW that the sign-off adds for
each of the ten SRAM macros, 32.8 mW is what the macros' own Liberty gives, and 14.7 mW is in
the standard cells. Nothing in the design or the flow was changed for these measurements.

Every power figure is sign-off run 2's own per-instance power (TT, functional mode, the
routed and extracted parasitics, activity from its gate-level workload simulation at 0.941 ns,
without glitches). The workload lasts 5,003 ``clk_core`` cycles. The four reports take 1,995 of
them, from the first beat to the fourth commit at cycle 3,581, and the rest is reset, station
configuration and the final register reads. Each figure is therefore an average over a run
whose engines work about 40% of the time.

How the figures were made
=========================

The scripts read the release database and the sign-off run's reports, and write nothing
outside their own output folder. You run them from the repository root::

    DESIGN=build/flow/final.odb openroad -python -no_init -no_splash -exit -threads 4 scripts/layout_tables.py
    python3 scripts/cell_units.py
    VCD=build/access/workload.vcd scripts/workload_access.sh
    python3 scripts/power_breakdown.py
    python3 scripts/register_activity.py
    python3 scripts/area_breakdown.py
    DESIGN=build/flow/<stage>.odb openroad -python -no_init -no_splash -exit -threads 4 scripts/wire_length.py

``layout_tables.py`` writes every instance and signal pin of a database. ``cell_units.py``
classes each cell and gives it a unit (below). ``workload_access.sh`` builds the RTL and the
locked bench with Verilator, binds counters to every SRAM wrapper and clock gate, and can dump
a trace of the design. Each script stops with a ``FAIL`` line and a non-zero exit on a missing
or unreadable input, and each was seen to do so once (a missing sign-off folder, a non-numeric
power figure, a cut trace, a missing RTL file, a missing database).

For this record they ran on the release build, with the sign-off folder and the flow folder of
that build as inputs and the outputs in a scratch folder.

Power
=====

SRAM macros
-----------

====================================== ======== ========= ======= ======= ==============
Macro                                  Internal Switching Leakage Liberty With estimate
====================================== ======== ========= ======= ======= ==============
Report buffer (``fakeregfile_128x64``) 5.719    0.004     0.129   5.852   9.852
Store bank 0, slice 0                  2.862    0.018     0.129   3.009   7.009
Store bank 0, slice 1                  2.862    0.016     0.129   3.008   7.008
Store bank 0, slice 2                  2.862    0.015     0.129   3.006   7.006
Store banks 1 and 2, each of six       2.860    0.000     0.129   2.989   6.989
All ten                                31.467   0.053     1.289   32.809  72.809
====================================== ======== ========= ======= ======= ==============

Figures are in mW. The last column adds the sign-off's 4 mW for each macro.

Nearly all of the Liberty power is the clock pins (31.445 mW of 32.809 mW, see SRAM access
below). An idle store macro draws 2.989 mW, almost as much as a busy one.

Standard cells
--------------

The sign-off groups the 14.712 mW of the standard cells into the clock network (4.300 mW,
29%), registers (6.624 mW, 45%) and the rest (3.788 mW, 26%). By cell class they split as
follows.

=========================== ======= ======== ========= ======= ===========
Class                       Cells   Internal Switching Leakage Total (mW)
=========================== ======= ======== ========= ======= ===========
Clock-tree buffers          453     1.924    2.352     0.015   4.292
Clock gates                 4       0.005    0.004     0.000   0.009
Registers (scan flops)      7,238   6.379    0.225     0.020   6.624
Hold buffers                1,798   0.040    0.029     0.000   0.069
Port buffers                423     0.011    0.038     0.001   0.050
Other buffers, inverters    13,358  0.211    0.930     0.014   1.155
Combinational logic         37,810  1.370    1.103     0.040   2.514
=========================== ======= ======== ========= ======= ===========

The clock-tree class is every buffer that the clock ports reach through buffers and gates,
the same 453 buffers and four gates that the sign-off counts as its clock group.

By unit
-------

The netlist is flat, so units were given from names and connectivity:

* A register goes to the unit in its name (``u_store.stage1_tag[3]_reg`` is the store's).
  Synthesis often names a flop after a wire of the reading module or of the top level
  (``sta_threshold[41]_reg``, ``g_engine[0].u_givens.in_angles[5]_reg``), so the name is
  followed through the RTL port connections to the module that drives the wire. A flop behind
  a unit's clock gate goes to that unit, which moved the 24 ``commit_total`` flops (the change
  monitor's running total, passed through the slots) to the change monitor.
* A logic cell or buffer goes to the one unit whose registers and SRAM inputs it reaches
  through logic, its fan-out cone with scan and clock pins left out (48,031 cells, 3.576 mW).
  Where that cone spans several units, it goes to the one unit of the registers that feed it,
  its fan-in cone (2,437 cells, 0.085 mW), and failing that to the unit named by its output net
  (32 cells).
* 670 cells reach and are fed by several units and drive no named net. They stay unattributed,
  with 0.008 mW (0.05% of the standard-cell power).
* Clock-tree buffers and gates, hold buffers and port buffers are rows of their own.

=================================== ===== ========== =========== ========== ========== =====
Unit                                Flops Flops (mW) Other cells Other (mW) Total (mW) Share
=================================== ===== ========== =========== ========== ========== =====
Store                               875   1.174      5,562       0.320      1.494      10.2%
Precoder                            234   0.361      484         0.060      0.421      2.9%
Slots                               296   0.388      2,210       0.004      0.392      2.7%
Engine 0                            1,424 0.844      7,938       0.481      1.325      9.0%
Engine 0 rotation lanes             249   0.211      4,990       0.947      1.158      7.9%
Engine 1                            1,424 0.844      8,160       0.497      1.340      9.1%
Engine 1 rotation lanes             249   0.215      4,946       1.024      1.239      8.4%
Extractor                           355   0.200      3,035       0.114      0.314      2.1%
Unpacker                            196   0.255      1,096       0.037      0.292      2.0%
Report buffer inputs                0     0          174         0.011      0.011      0.1%
Sequencer                           309   0.417      2,244       0.007      0.424      2.9%
Change monitor                      333   0.105      2,539       0.115      0.220      1.5%
Register file and station table     1,210 1.583      6,560       0.036      1.619      11.0%
Register port                       80    0.025      378         0.006      0.032      0.2%
Reset synchronizers and reset tree  4     0.003      184         0.001      0.005      0.0%
Clock tree and clock gates          0     0          457         4.300      4.300      29.2%
Hold buffers                        0     0          1,798       0.069      0.069      0.5%
Port buffers                        0     0          423         0.050      0.050      0.3%
Not attributed                      0     0          670         0.008      0.008      0.1%
=================================== ===== ========== =========== ========== ========== =====

The two engines with their lanes draw 5.06 mW (34%). The register file and station table and
the store draw most of the rest, largely in flops that stay unchanged for thousands of cycles.

SRAM access
===========

The counters of ``scripts/workload_access.sh`` sit on the ports of ``bfm_sram_256x64`` and
``bfm_report_buffer`` and count at each rising edge of ``clk_core`` over the whole RTL run of
``test=workload`` at 0.941 ns (5,003 edges, ``BENCH PASS``).
A store access is a read when ``ce`` is high and ``we`` low, a write when both are high.

========================================= ===== ====== ===== ========
Macro                                     Reads Writes Idle  Accessed
========================================= ===== ====== ===== ========
Store bank 0, each of slices 0, 1, 2      463   256    4,284 14.4%
Store bank 1, each of slices 0, 1, 2      0     0      5,003 0%
Store bank 2, each of slices 0, 1, 2      0     0      5,003 0%
Report buffer write port (``we``)         --    324    4,679 6.5%
Report buffer read port (``re``)          324   --     4,679 6.5%
========================================= ===== ====== ===== ========

All four reports are stored in bank 0, which holds slots 0 to 3 (Specification, section
Slots), so banks 1 and 2 are never enabled in this workload. The two report buffer ports are
both active in 32 cycles and both idle in 4,387. The sign-off's gate-level activity agrees, with
``ce_in`` of bank 0 high 14.7% of the time and that of banks 1 and 2 never.

Both macro Liberty views charge 1.345 pJ on every rising and every falling transition of each
clock pin (``clk``, and ``rclk`` and ``wclk`` of the report buffer), whether the macro is
enabled or not. That is 2.69 pJ per cycle, 2.859 mW per clock pin at 0.941 ns. If each macro
clock toggled only at its accessed edges, the Liberty power would drop as follows:

========================================= ========== ============ =============
Clock pin                                 Power (mW) Edges used   Saved (mW)
========================================= ========== ============ =============
Store bank 0, each of three               2.859      719          2.448
Store banks 1 and 2, each of six          2.859      0            2.859
Report buffer ``wclk``                    2.859      324          2.674
Report buffer ``rclk``                    2.859      324          2.674
All eleven                                31.445                  29.843
========================================= ========== ============ =============

That is 29.8 mW of the 87.5 mW, before the power of the five gates and their enables (one per
store bank and one per buffer port). The saving is what the abstract views give. A compiled
SRAM usually draws far less on a deselected edge than on an access, and the fixed 4 mW per
macro does not follow access at all.

Clock gates and registers
=========================

The flops below each of the four clock gates were traced through the clock tree of the final
database. The open edges are counted at ``clk_core`` in the same RTL run (enable or test
enable high just before the edge). The last column is the share of time that the cell's ``ENA`` pin
is high in the sign-off's gate-level activity.

====================== ===== ================= ============ ========== ========== ===== ======
Gate                   Flops Clock buffers     Flops (mW)   Tree (mW)  Open edges Open  ENA
====================== ===== ================= ============ ========== ========== ===== ======
Engine 0               1,647 96                1.017        0.514      2,010      40.2% 40.2%
Engine 1               1,647 94                1.021        0.518      2,008      40.1% 40.1%
Extractor              355   21                0.200        0.111      1,967      39.3% 39.3%
Change monitor         333   21                0.105        0.054      941        18.8% 18.8%
====================== ===== ================= ============ ========== ========== ===== ======

Each engine gate covers 1,398 of the engine's flops and all 249 flops of its lanes. The 26
flops that each engine keeps ungated are its queue and state (``order``, ``busy``, ``phase``,
``running``, ``order_head``, ``order_tail``, ``quarter``). In all, 3,982 of the 7,238 flops
(55%) sit behind a gate.

For the 3,256 ungated flops, the trace of the RTL run gives the share of clock edges at which
each RTL register takes a new value. This is a lower bound of its write-enable activity, and
it is the share that a gate with an exact enable would have to pass. The clock-tree column
shares out each clock buffer's power evenly over the flops and SRAM clock pins below it, an
allocation rather than a measurement. ``u_regport.state`` is re-encoded by synthesis and is
taken as a whole.

=============================== ======= ========== ========== ============ =========== =========== ============
Unit                            Ungated Flops (mW) Tree (mW)  Under 1%     1 to 10%    10 to 50%   50% and over
=============================== ======= ========== ========== ============ =========== =========== ============
Register file and station table 1,210   1.583      0.965      1,207        3           0           0
Store                           875     1.174      0.748      13           603         259         0
Sequencer                       309     0.417      0.256      293          0           0           16
Slots                           296     0.388      0.244      296          0           0           0
Precoder                        234     0.361      0.217      0            1           217         16
Unpacker                        196     0.255      0.171      50           146         0           0
Register port (``clk_reg``)     80      0.025      0.036      1            72          7           0
Engine 0                        26      0.037      0.023      8            14          0           4
Engine 1                        26      0.037      0.025      8            14          0           4
Reset synchronizers             4       0.003      0.002      4            0           0           0
=============================== ======= ========== ========== ============ =========== =========== ============

The columns on the right count flops by the share of their register. 175 registers, 2,733
flops, change at under 10% of their edges. Their flops draw 3.495 mW and their share of the
clock tree 2.217 mW, which bounds what gating them could save. The largest are these.

========================== ===== ============= ========== =========
Register                   Flops New value at  Flops (mW) Tree (mW)
========================== ===== ============= ========== =========
``u_store.buffer_data``    384   256 edges     0.491      0.311
``u_regs.sta_threshold``   264   1 edge        0.353      0.219
``u_store.cmp_new``        192   256 edges     0.251      0.173
``u_slots.age``            176   10 edges      0.231      0.140
``u_regs.sta_lifetime``    176   11 edges      0.225      0.138
``u_regs.sta_interval``    176   11 edges      0.225      0.137
``u_regs.sta_aid``         121   11 edges      0.159      0.100
``u_unpacker.entry0_data`` 64    181 edges     0.083      0.056
``u_unpacker.entry1_data`` 64    180 edges     0.083      0.056
``u_slots.sta_slot``       44    5 edges       0.057      0.035
========================== ===== ============= ========== =========

The eleven 24-bit ``total`` registers of the station table come next, each changing at one
edge or none, at 0.031 to 0.032 mW each.

The station table is written once per station at configuration, and the store's engine result
buffers and write word load once per stored tone. The sequencer sends no descriptor in this
workload, so its low activity is the bench's and not the unit's.

Hold buffers
============

The final database holds 1,798 cells named ``hold*``, all ``BUFx2_ASAP7_75t_R``, and no other
cell of that master. The clock-tree database holds 1,618 of them, global routing adds 92 and
the ECO 88, which matches the repair logs of those two stages. The clock-tree stage's log
reports 1,450 inserted buffers, 168 fewer than its database holds. That difference was not
traced.

The buffers form 1,414 chains (1,162 of one buffer, the longest five). Each chain was followed
to the pins where it ends, and on through logic where it drives logic.

=========================================== ====== ============= ======= ========== ==========
Ends on                                     Chains Through logic Buffers Area (um2) Power (uW)
=========================================== ====== ============= ======= ========== ==========
Scan ``SI`` pins only                       718    7             985     71.8       23.3
SRAM inputs and functional ``D`` pins       286    286           324     23.6       7.2
SRAM inputs only                            195    131           205     14.9       12.0
Functional ``D`` pins only                  166    152           196     14.3       23.7
``SI`` pins with ``D`` pins or SRAM inputs  45     45            84      6.1        2.4
Other pins (scan enable, gate enable, port) 4      3             4       0.3        0.0
All                                         1,414  624           1,798   131.1      68.6
=========================================== ====== ============= ======= ========== ==========

More than half of the buffers (985) serve only the shift paths into ``SI`` pins, which the
cell library checks for hold unconditionally. Another 529 end on SRAM inputs, alone or with
``D`` pins, because the abstract SRAM views ask for 50 ps of hold. Only 196 serve functional
``D`` pins alone. Together the hold buffers take 1.6% of the standard-cell area and 0.5% of
its power.

Cell area
=========

Standard cells of the final database, taps and fill left out (379,451 cells, 10,717.0 um2).
The total matches the sign-off's 8,190.0 um2. The ten macros cover 6,601.1 um2.

=========================== ====== ========== ===== ========= ========= =========
Class                       Cells  Area (um2) Share SLVT      LVT       RVT
=========================== ====== ========== ===== ========= ========= =========
Registers (scan flops)      7,238  2,638.7    32.2% 7.8       2,627.5   3.4
Clock gates                 4      1.1        0.0%  1.1       0         0
Clock-tree buffers          453    90.5       1.1%  90.5      0         0
Hold buffers                1,798  131.1      1.6%  0         0         131.1
Port buffers                423    31.2       0.4%  0.5       30.5      0.2
Other buffers, inverters    13,358 983.1      12.0% 10.9      876.4     95.9
Combinational logic         37,810 4,314.3    52.7% 7.7       4,306.5   0.1
Tie cells                   2      0.1        0.0%  0         0.1       0
All                         61,086 8,190.0    100%  118.4     7,840.9   230.7
=========================== ====== ========== ===== ========= ========= =========

By count, 664 cells are SLVT (1.1%), 58,171 LVT (95.2%) and 2,251 RVT (3.7%).

Wire length
===========

Half-perimeter wire length is taken over pin centres of every signal and clock net. The
global-route length is taken from the route guides stored in the database, from g-cell
centre to g-cell centre, and again with one g-cell added to each segment, which is how the
global router states its own total. The routed length sums the path segments of every net's
wiring, the way the sign-off measures it.

============ ================================== ============ =====================================
Database     Measure                            Length (um)  Note
============ ================================== ============ =====================================
``gpl``      half-perimeter                     414,203.5    58,376 nets
``place``    half-perimeter                     428,836.9    after repair, as in the stage log
``scan``     half-perimeter                     437,525.4    scan chains stitched
``cts``      half-perimeter                     449,092.5    9,877.6 of it on 457 clock nets
``grt``      half-perimeter                     449,168.7
``grt``      global route, g-cell centres       510,048.7    215,003 segments
``grt``      global route, router's convention  632,600.4    the log gave 632,304 before repair
``route``    routed                             525,338.9
``eco``      routed                             525,418.7
``final``    routed                             525,418.7    the sign-off's figure
============ ================================== ============ =====================================

============ ========= ========= ========= ======== ======== =======
Database     M2        M3        M4        M5       M6       M7
============ ========= ========= ========= ======== ======== =======
``grt``      153,295.8 163,282.5 99,002.3  37,741.0 53,131.5 3,595.6
``route``    131,475.4 173,218.0 122,521.0 40,244.3 54,184.0 3,696.2
``final``    131,360.8 173,149.5 122,531.4 40,341.6 54,333.7 3,701.8
============ ========= ========= ========= ======== ======== =======

The detailed router lays 3% more wire than the global route's g-cell estimate and moves it up
from M2 to M3 and M4. Nothing is routed on M1.

Not measured
============

* Glitch power, because the sign-off's activity comes from a simulation without cell delays.
* The SRAM power beyond the abstract views. The macro figures and the gating saving above hold
  only for the Liberty's flat clock-pin energy and the fixed 4 mW estimate.
* The write enable of each register. The new-value share is a lower bound of it.
* Timing of clock gates in front of the SRAMs or the ungated registers. No gate was added and
  no flow was run.
* The cause of the 168 hold buffers in the clock-tree database beyond its log's count.
* Any workload but ``test=workload``. It leaves the sequencer idle and banks 1 and 2 unused, so
  other runs will shift the shares.

The RTL run used the project's own macro and clock-gate models from the bench folder, where
the sign-off's bench takes the kit's store macro model. The counts are taken at the wrapper
ports and do not depend on the model.
