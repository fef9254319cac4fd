===============================
Dalhousie-BFM Integration Guide
===============================

Dalhousie-BFM is delivered as one hard macro, ``bfm``, which you place three times in the SoC,
once per radio. The three copies share one set of views. The core runs on ``clk_core`` at
941 ps and the register port on ``clk_reg`` at 4.0 ns, and the block takes its supply from
vertical M9 straps. The ports and protocols are defined in the Interface specification and the
function in the Specification.

Figures are the release 1.2 run's unless another run is named (runs/release-1.2.rst).

Hand-off views
==============

You build the views with ``make views`` once the flow has written its final database. The
command writes every view to ``build/views`` from that database and reads each one back in a
fresh session. Nothing in ``build/views`` is committed, so you take the views from a build of
a known commit, which ``MANIFEST.txt`` names.

========================== ==================================================================
File                       Contents
========================== ==================================================================
``bfm.gds``                the filled, routed layout, a copy of the flow's final GDS
``bfm.lef``                abstract: outline, signal pins, M9 supply pins and obstructions
``bfm.v``                  routed netlist without supply pins, fill or tap cells
``bfm_pg.v``               the same netlist with supply pins
``bfm.spef``               parasitics of the routed layout, for every corner
``bfm_SS.lib``             timing model of the functional mode at SS (0.63 V, 100 C)
``bfm_TT.lib``             timing model of the functional mode at TT (0.70 V, 25 C)
``bfm_FF.lib``             timing model of the functional mode at FF (0.77 V, 0 C)
``bfm_func_SS.sdc``        constraints of the functional mode at the block's boundary, at SS
``bfm_func_TT.sdc``        the same at TT
``bfm_func_FF.sdc``        the same at FF
``bfm_shift_SS.sdc``       constraints of the scan shift mode at the block's boundary, at SS
``bfm_shift_TT.sdc``       the same at TT
``bfm_shift_FF.sdc``       the same at FF
``MANIFEST.txt``           each file, the stage and commit that wrote it, the mean clock
                           arrivals in the constraints and the figures that are estimates
``readback_*.txt``         the read-back of the netlists, each constraints file, the abstract
                           and each model
========================== ==================================================================

Each timing model is written in an OpenROAD session that holds only its own corner's
libraries. With two corners loaded, the fast model would take the slow corner's
clock-to-output and hide hold misses at the top. Each model is written from the functional
mode's boundary constraints at its corner, which set no driving cell, so every arc starts at
the port with a sharp edge and your own driver and wire are timed at the top. The models leave
out the on-chip derates and give the late clock-to-output only. Check hold at the block's
outputs in a flat run with ``bfm.v`` and ``bfm.spef``.

The kit's extraction rules hold one model, so ``bfm.spef`` serves the SS, TT and FF corners
alike. There is no separate maximum or minimum RC.

Boundary constraints
--------------------

The boundary constraints are the block's constraints in each mode without the port drivers
and loads of its test environment, which stay in the files as comments. They keep the clocks,
the port budgets, the case analysis of the mode and the exceptions for the resets and the
register crossing. Those exceptions name pins inside the block, so in a flat run you give them
the path of each copy. The clocks are propagated.

Each port budget counts from the mean clock arrival at the block's registers (section Port
timing). That arrival differs by corner and by mode, so you get one file for each mode and
corner, and each file gives the arrival of both clocks as a number near its top, with the
database and the corner it was measured on. You read the file that matches your mode and
corner, as you take the Liberty of that corner. One file for every corner would be wrong by
the spread of the arrival: the SS figure at FF would move the hold requirement on every input
by about 80 ps, more than the inputs' hold margin at FF.

``make views`` measures the arrivals with the sign-off tool's SDC helper on the final database,
with ``bfm.spef``, the constraints' derates and no port driver. On the release 1.2 database
they are:

====== ====== ============ ============
Mode   Corner clk_core     clk_reg
====== ====== ============ ============
func   SS     237.9 ps     58.2 ps
func   TT     186.5 ps     45.5 ps
func   FF     160.0 ps     38.9 ps
shift  SS     243.5 ps     58.2 ps
shift  TT     194.1 ps     45.5 ps
shift  FF     169.2 ps     38.9 ps
====== ====== ============ ============

The sign-off reads the constraints under ``constraints/`` instead. They take the arrival from
the sign-off tool's SDC helper, which counts each budget from the register nearest the mean,
with that register's derated late arrival for the maximum delays and its early arrival for
the minimum delays. The boundary files give the mean itself. Timed both ways on the release
1.0 database in the functional mode with no port driver, the boundary files give the input
paths up to 19 ps more setup and hold slack at SS (up to 12 ps at FF) and the output setup
paths as much less. The worst input hold slack at FF is +15.6 ps with the boundary file and
+5.4 ps the sign-off's way.

Note that the shift mode files leave part of the scan shift untimed. With ``scan_en`` held at 1
by case analysis, OpenSTA passes only the falling edge of ``clk_core`` through the four clock
gates (both engines, the extractor and the change monitor), and no path starts at a gated
register. On the release 1.0 database 4,106 endpoints have no timing check in that mode, among
them 3,978 scan inputs and the ``scan_out`` pins of chains 0, 1, 4 and 5 (counted in
``readback_bfm_shift_*.txt``). The
block's own shift mode constraints leave the same endpoints unchecked in an OpenROAD session on
that database at SS. The sign-off's own timing, by its documentation, times registers behind a
gate whose test enable is held at 1, so those paths are checked in the block's sign-off. In
your own shift mode run, time them with ``scan_en`` left free rather than held at 1.

Each constraints file reads in a plain OpenSTA session (``sta``) with ``bfm.v``, ``bfm.spef``,
the kit's Liberty of that corner and the SRAM macros' Liberty, and sources no other file. For
example, at SS in the functional mode::

    read_liberty ...   ;# the kit's cells at SS and the two SRAM macros
    read_verilog bfm.v
    link_design bfm
    read_spef bfm.spef
    read_sdc bfm_func_SS.sdc

Read-back
---------

Every view is read back in a fresh session. The netlists and the abstract are read in OpenROAD
against the database's instance, port and pin counts. Each constraints file is read in a plain
``sta`` session as above. The read-back refuses a file that sources another file or names the
sign-off tool's install path, a name that matches nothing, an ideal clock, a mean arrival that
differs from the one measured on the database and an unconstrained endpoint in the functional
mode, and it reports the worst setup and hold slack of the port paths. The read-back of each timing model lists,
for each port group, the worst setup, hold and clock-to-output arc against the budgets below,
and compares the model's clock tree arcs with the arrivals measured on the database. A view
that cannot be read back, a port path with negative slack, or a model that leaves a port group
short of its budget, stops ``make views``.

Outline and pins
================

The block is a rectangle of 3:2 width to height, sized from the frozen RTL's area at 53%
starting utilization with a 5.4 um margin around the core. The floorplan gives a die of
211.410 x 140.940 um (Floorplan, section Outline), and the sign-off holds the die area to at
most 29,810.1 um2. The abstract's SIZE is 211.410 x 140.940 um.

Signal pins lie on the die edge, at least 0.096 um apart, on M5 on the north and south edges
and on M4 on the east and west edges. ``clk_core`` enters on the south edge 0.5 to 3.0 um from
the southwest corner, where the SoC's clock spine ends. The span of each group along its edge
is given in the Floorplan, section Pins.

=============================================== ====== =====
Ports                                           Edge   Layer
=============================================== ====== =====
``mac_rx_*``, ``mac_desc_*``                    north  M5
``pc_*``                                        east   M4
``reg_*``, ``clk_reg``, ``rst_reg_n``           south  M5
``clk_core``                                    south  M5
``rst_core_n``                                  west   M4
``scan_*``, ``test_mode``                       west   M4
=============================================== ====== =====

The block routes its signals on M1 to M7 and its supplies on M8 and M9. The abstract
obstructs every layer from M1 to M8 over the whole outline, because the via stacks of the
supply grid land on M8 across the block and the ring runs on M8. M9 carries only the supply
pins and is left open in the abstract, so your grid can land on them on M9 or from the Pad
layer above. Route nothing of your own over the block below M9.

Power
=====

The supply pins are the block's vertical M9 straps, VDD and VSS, each 1.6 um wide. Straps of
one net stand 10.8 um apart, the VSS straps lie halfway between the VDD straps, and the first
VDD strap is centred 2.7 um from the die's west edge. An M8 and M9 ring joins the straps at
both ends (Floorplan, section Power grid). The block has 20 M9 pins of VDD and 21 of VSS.
Connect every strap.

The static drop limit is 3% of the supply on each rail at the typical corner (21 mV at 0.7 V).
It is the block's own share, measured by the sign-off's ir check with each net fed at its M9
pins as ideal sources, at the workload's power. Each SRAM macro draws its own Liberty power
plus the 4 mW that the requirements give it (7.0 mW a store macro and 9.9 mW the report buffer
in release 1.0, whose macros were not gated), so the macros carry more than 4 mW each in this
figure.

========= ================ ================ ==========================
Rail      Release 1.2 run  Release 1.1 run  Closure run (release 1.0)
========= ================ ================ ==========================
VDD       1.13% (7.9 mV)   1.13% (7.9 mV)   1.87% (13.1 mV)
VSS       1.85% (12.9 mV)  1.49% (10.4 mV)  2.04% (14.3 mV)
========= ================ ================ ==========================

The drop in your grid up to the straps adds to the block's own, so your grid must keep its
drop within what your supply tolerance leaves after the block's 3%, at each of the three
copies.

Clocks
======

======== ============ ========== =========================================================
Clock    Pin          Period     Use
======== ============ ========== =========================================================
clk_core ``clk_core`` 941 ps     everything except the register port front end
clk_reg  ``clk_reg``  4.0 ns     register port handshake, asynchronous to ``clk_core``
======== ============ ========== =========================================================

The core clock period is the longest that meets 1.0625 GHz at SS (0.63 V, 100 C). ``clk_reg``
has no phase relation to ``clk_core``, so you declare the two clocks asynchronous. No port path
crosses between them. The register handshake crosses inside the block through two-flop
synchronizers, and the boundary constraints bound those wires. If you run either clock at
another period, keep to the limit on their ratio in the Specification, section Clocks, resets
and modes.

The insertion delay is the latest rising arrival at a ``clk_core`` register or SRAM clock pin,
and the skew is the latest less the earliest. Both are measured on the routed and extracted
database with the constraints' 5% derate, by the project's clock tree report, against limits
of 350 ps and 80 ps. The mean arrival is the average over the registers, from which the port
budgets count.

====== =============== ========== =============
Corner Insertion delay Skew       Mean arrival
====== =============== ========== =============
SS     304.0 ps        72.7 ps    237.9 ps
FF     211.8 ps        61.5 ps    160.0 ps
====== =============== ========== =============

Insertion and skew come from the clock tree report in ``make signoff``, over the 7,169 ``clk_core``
sinks (7,158 registers and the 11 SRAM clock pins), and the mean arrival of the functional mode from ``make
views`` on the same database. The mean arrival of both clocks at every corner and in both
modes is given in section Boundary constraints.

To balance a copy with the radio's other blocks, let your tree reach its ``clk_core`` pin
earlier than your own registers by the block's mean arrival at that corner. The timing models
carry the earliest and latest register arrival, without derates, as clock tree path arcs on
each clock pin, which your clock tree tool can read.

Port timing
===========

Each budget is the time your logic may use outside the block, counted from the mean arrival of
the clock at the block's registers rather than from the clock pin. For an input, your logic may
drive the pin until the budget after that mean arrival. For an output, the block leaves your
logic the budget before the next edge at that mean arrival. The minimum budget is 0 ps on
every port, so an input must hold until the mean arrival and an output holds until then.

=============================== ========== ============ ============
Ports                           Clock      Input budget Output budget
=============================== ========== ============ ============
``mac_rx_*``, ``mac_desc_*``    clk_core   424 ps       424 ps
``pc_*``                        clk_core   376 ps       376 ps
``reg_*``                       clk_reg    2.0 ns       2.0 ns
``scan_*`` in functional mode   clk_core   376 ps       376 ps
``scan_in[7]``, ``scan_out[7]`` clk_reg    2.0 ns       2.0 ns
=============================== ========== ============ ============

The block was closed with a ``BUFx2_ASAP7_75t_R`` driving every input and 4 fF on every
output, 28 ps of setup and 10 ps of hold uncertainty, and 5% early and late derates on cells
and nets, 10% on the SRAM macros. A stronger driver or a smaller load leaves the budgets
intact. For a weaker driver or a larger load, time the ports again with the models. Every
port that switches has a buffer beside its pin.

The reset pins are asynchronous. Each reaches only the first flop of its synchronizer, and
the wire to that flop is bounded to one period of its own clock (941 ps for ``rst_core_n``,
4.0 ns for ``rst_reg_n``) with no hold relation to either clock.

Resets
======

Each domain has its own active-low reset pin, ``rst_core_n`` and ``rst_reg_n``. Assertion and
release both pass through a two-flop synchronizer in the domain, so a domain enters and leaves
reset on its own clock edges. Hold a pin low for at least four cycles of its clock with the
clock running. At power-up, hold both pins low together for at least eight ``clk_reg``
cycles. After that you can reset either domain alone.

Every ready, valid and acknowledge output falls at the edge where its domain's synchronized
reset rises, one cycle before the logic behind it clears, and stays low while the reset is
asserted. A transfer offered in the first cycle after release is accepted as usual.

=============== ================================================ ================================================
Reset           During the reset                                 Just after release
=============== ================================================ ================================================
``rst_core_n``  ``mac_rx_tready``, ``mac_desc_valid``,           The station table is empty and the registers
alone           ``pc_req_ready``, ``pc_rsp_valid`` and           hold their reset values. The unpacker discards
                ``pc_upd_valid`` are low. A report in flight is  receive beats until the next beat with
                lost, a descriptor in flight is cut short, and   ``mac_rx_tuser`` high. The next descriptor word
                precoder responses not yet driven are lost. The  is a header with ``mac_desc_first`` high, so the
                register port keeps working: an access           MAC can drop the one cut short. A precoder
                acknowledged before the reset is not repeated    request returns data 0, slot 15 and stale 1. A
                and still returns its read data.                 held register access is performed.
``rst_reg_n``   ``reg_ack`` is low and the handshake returns to  The register port accepts the next request. The
alone           idle. The core may or may not perform an access  MAC and precoder ports are not affected.
                in flight. The station table, counters and
                stored matrices stay intact.
=============== ================================================ ================================================

Scan and test
=============

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 6 on ``clk_core``
and chain 7 on ``clk_reg``. No chain mixes clocks. To shift, set ``scan_en`` and ``test_mode``
to 1 and run both clocks at 10 ns (100 MHz) or slower. In ``test_mode`` each domain's
synchronized reset follows its pin directly, so the tester controls reset. In functional
operation tie ``scan_en`` and ``test_mode`` to 0.

The scan flops have only an inverting output, so a chain of odd length delivers the shifted
pattern inverted at its ``scan_out`` and a chain of even length delivers it true.

===== ========== ===== ================
Chain Clock      Flops At ``scan_out``
===== ========== ===== ================
0     clk_core   1,023 inverted
1     clk_core   1,023 inverted
2     clk_core   1,022 true
3     clk_core   1,023 inverted
4     clk_core   1,022 true
5     clk_core   1,023 inverted
6     clk_core   1,022 true
7     clk_reg    82    true
===== ========== ===== ================

The chains hold all 7,240 scan flops, 7,158 of them on ``clk_core``. The lengths are the
stitching of the release 1.2 layout, and the scan shift simulation of ``make signoff`` found
the same length and polarity on each chain of its final netlist.

Power
=====

The block's power at TT is measured by the sign-off's power check on the final netlist with
its parasitics, on the activity of the bench's sustained workload (four back-to-back 64-tone
two-column reports) at the 941 ps period. Release 1.2 measures 54.3 mW for each copy:
9.7 mW in the standard cells, 4.6 mW from the ten SRAM macros' own Liberty, whose clocks are
gated, and 40 mW that the sign-off adds at 4 mW a macro. Release 1.1 measured 55.4 mW (release
1.1 run) and release 1.0, whose SRAM clocks were not gated, 87.5 mW (closure run,
runs/power-area-baseline.rst).

Estimates
=========

The SRAM macros are the kit's abstract views, ``fakeram_256x64`` for the store and
``fakeregfile_128x64`` for the report buffer. Each has a fixed 218 ps read, 50 ps of setup and
hold and one timing view for every corner, and none has a layout. These figures are therefore
estimates:

* the model arcs whose worst path starts or ends at an SRAM pin, listed for each corner in
  ``MANIFEST.txt``, and their margins in the read-back reports,
* the timing of every path into or out of the macros, which the flow closes with twice the
  cells' derate,
* the power, which takes 4 mW for each SRAM macro, and the static drop that follows from it.

The SRAM cells in ``bfm.gds`` are empty, because the kit has no layout for them, so your DRC
and LVS treat them as black boxes.
