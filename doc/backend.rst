=========================
Dalhousie-BFM Back End
=========================

The back end takes the placed database through scan stitching, the clock tree, routing, an
ECO on the routed database and fill to the final database, DEF and GDS. Each stage is one
OpenROAD script that reads the previous stage's database from ``build/flow`` and writes its
own, so you can restart the flow at any stage.

=============== ========================= ================= ============================================
Target          Script                    Reads             Writes
=============== ========================= ================= ============================================
``gpl``         ``flow/gpl.tcl``          ``pdn.odb``       ``gpl.odb``
``place``       ``flow/place.tcl``        ``gpl.odb``       ``place.odb``, ``place_report.txt``
``scan``        ``flow/scan.tcl``         ``place.odb``     ``scan.odb``, ``scan_chains.txt``
``cts``         ``flow/cts.tcl``          ``scan.odb``      ``cts.odb``, ``cts_report.txt``
``grt``         ``flow/grt.tcl``          ``cts.odb``       ``grt.odb``, ``congestion.rpt``
``route``       ``flow/route.tcl``        ``grt.odb``       ``route.odb``, ``route_drc.rpt``
(extraction)    ``flow/route_spef.tcl``   ``route.odb``     ``route.spef``
``eco``         ``flow/eco.tcl``          ``route.odb``,    ``eco.odb``, ``eco_drc.rpt``
                                          ``route.spef``
``final``       ``flow/finish.tcl``,      ``eco.odb``       ``final.odb``, ``final.def``, ``final.v``,
                ``flow/stream.py``                          ``final.spef``, ``final.gds``
``views``       ``flow/views.tcl``        ``final.odb``,    the hand-off views
                                          ``final.spef``
=============== ========================= ================= ============================================

``make final`` (or ``make gds``) builds everything up to the GDS. A stage is rebuilt only
when the content of its inputs changes, as in the stages before placement. Detailed routing
runs on eight threads and every other stage on four, each count fixed, so a run repeats
exactly. For a quick trial you can skip timing repair with ``CTS_REPAIR=0`` or
``ROUTE_REPAIR=0``, and ``STAGE_DIR`` points the scripts at another folder.

Every stage reads ``constraints/flow.sdc``: the functional constraints with ``scan_en`` and
``test_mode`` left free, and the reset pins given the shift mode's hold relation. Held at 0
by case analysis, the scan enable would be a constant net, which gets no electrical repair,
and the shift mode's hold on the reset pins would never be seen; both were misses of the
first whole sign-off run. The sign-off times each mode with its own constraints, which hold
the test pins by case analysis.

Port buffers
============

The sign-off's electrical check asks for a buffer at every port that switches. Placement
runs ``buffer_ports`` after global placement, which buffers every data input and output,
``scan_en`` and ``test_mode`` among them. The tool leaves out the clocks, the unread
``scan_in`` ports and the constant ``mac_desc_data`` bits. Scan stitching buffers
``scan_in`` and ``scan_out`` beside their ports, and the clock tree stage puts a ``BUFx4f``
beside each clock pin.

Scan chains
===========

Placement swaps every flop for its scan twin (SDFH) with the scan enable on ``scan_en`` and
the scan input on the flop's own output. ``flow/scan.tcl`` then stitches eight chains by
location:

1. The flops are sorted by clock with the timer, so flops behind the clock gates count as
   ``clk_core``. A flop on both clocks or on neither stops the stage.
2. The ``clk_core`` flops are cut into seven horizontal bands of equal count, and the lowest
   band goes to the lowest ``scan_in`` port. Chain 7 holds every ``clk_reg`` flop.
3. Each chain is ordered nearest neighbour first, starting from its ``scan_in`` port.
4. If the last flop is a synchronizer's first stage (an instance ending in ``meta_reg``), the
   last other flop is moved to the end, so no chain ends on a first stage.
5. ``SI`` of each flop takes the previous flop's ``QN``. The chain starts at a buffer beside
   ``scan_in[k]`` and ends at a buffer beside ``scan_out[k]``. The RTL ties ``scan_out`` low,
   so the tie buffers are removed first.
6. ``repair_design`` buffers the long chain ends. The ``scan_en`` tree was built by the
   placement's repair, and every ``SE`` pin is checked to lead back to the ``scan_en`` port
   through buffers only.

No chain mixes clocks, so no lockup latch is needed. The SDFH cells have only ``QN``, so each
flop inverts the data. A chain of odd length delivers the shifted pattern inverted at its
``scan_out``, and a chain of even length delivers it true.

===== ========== ======== ============
Chain Clock      Flops    Parity
===== ========== ======== ============
0     clk_core   1,043    inverted
1     clk_core   1,043    inverted
2     clk_core   1,043    inverted
3     clk_core   1,043    inverted
4     clk_core   1,043    inverted
5     clk_core   1,043    inverted
6     clk_core   1,042    true
7     clk_reg    82       true
===== ========== ======== ============

The stage records each chain's clock, length, first and last flop in
``build/flow/scan_chains.txt``. The scan shift simulation reads that record.

Clock tree
==========

``flow/cts.tcl`` builds the trees of ``clk_core`` and ``clk_reg`` with SLVT buffers
(``BUFx4`` to ``BUFx12f``, a ``BUFx16f`` root) and clock wires estimated on M5
(``set_wire_rc -clock -layer M5``). Sinks are clustered in groups of at most 20 within
50 um, the clock gates are swapped to their SLVT flavour, and each clock pin drives a
``BUFx4f`` beside it; each of these took delay out of the latest sink's path
(runs/clock-insertion.rst). The clock enters at the southwest corner, and the tree builder
adds repeaters and balancing buffers on the trunk to the register tree's root.

The tree builder would put the SRAM clock pins on a tree of their own that arrives early, so
their pins are disconnected before the tree is built. Each SRAM then gets a ``BUFx16f``
just outside its halo beside its clock pin, fed from the same net as the leaf buffer nearest
to that spot. It arrives
with the registers that the leaf drives. The buffer is a size above the tree's largest
because an SRAM clock pin (25 fF) loads as much as forty flops.

After the tree is built, the constraints are read again with ``::clock_tree_built`` set, so
the port budgets count from the mean clock arrival at the registers. Repair then runs at the
slow (SS) and fast (FF) corners together, with the macros' one view at both: electrical
repair, setup repair, and hold repair with a margin of 10 ps. Detailed placement legalizes
the new cells.

The ``SI`` pins keep an unconditional hold check in the cell library, so the functional
constraints also time and repair the shift paths from one flop to the next.

ECO on the routed database
==========================

``flow/route_spef.tcl`` extracts the routed database's parasitics in a session of its own,
because extraction drops the router's patches from the database it runs on (an ECO trial
that extracted in its own session left the detailed router at 796,753 markers halfway
through its first pass). ``flow/eco.tcl`` then reads the routed database and that SPEF at
both corners and repairs slew and capacitance with a margin of 10%, setup with a margin of
10 ps and hold with a margin of 10 ps. Only new and resized cells move in legalisation. The
wiring of every net whose pins, cells or places changed is taken out, and the changes are
routed incrementally. The final stage fills the ECO's database.

Routing and fill
================

``flow/grt.tcl`` routes signals on M2 to M7 and clocks on M4 to M7 globally, with the
platform's adjustment of 0.25 on every layer. Setup and hold are repaired once more against
the global route's parasitics, the changed nets are routed incrementally, and the stage
writes ``grt.odb`` with the route guides. ``flow/route.tcl`` runs the detailed router on
that database on eight threads; the router takes its layers from ``set_routing_layers``
(this OpenROAD refuses ``-bottom_routing_layer`` with DRT-0509). The technology LEF has no
antenna rules, so ``check_antennas`` finds nothing and no diodes are inserted.

``flow/finish.tcl`` fills every row with ``FILLER`` and ``FILLERxp5`` cells in all three
flavours, so each gap matches the implant of its neighbours. Decap cells are not used,
because their M1 can clash with wires placed before them. The stage stops unless the cells
cover every row site. It writes ``final.odb``, ``final.def`` and ``final.v`` before any
extraction, because extraction drops the router's patches.

``flow/stream.py`` streams ``final.gds`` with KLayout and the platform's layer map, and
keeps every cell as an instance. The technology file names its LEF paths relative to the
DEF's folder, and a DEF streamed from another folder silently loses its signal vias, so the
script passes the LEF files by absolute path. The SRAM views have no layout and stay empty
cells. Any other empty cell, or a layout without vias, stops the stream.

Results
=======

The figures in this section are the first pass's; the second pass, which finished routing,
is runs/backend-second-pass.rst.

The figures below are from the first run of the back end on the placed RTL of 51,975 cells
(setup slack +45.1 ps at SS after placement). The stages ran with the same commands as the
make rules.

======================= =========== =======================================================
Stage                   Run time    Result
======================= =========== =======================================================
scan                    80 s        7,382 flops on eight chains, 668 buffers in 9 nets
cts                     346 s       1,884 hold buffers, 56% utilization
route, global           13 min      no overflow after six extra iterations, then repair
route, detailed         over 2 h    38,934 violations after the first pass, still running
======================= =========== =======================================================

Clock tree
----------

These figures are measured by the clock tree report on the tree database with parasitics
estimated from placement (clock wires on M5), because no routed database was ready.

====== =============== ======== =============================================================
Corner Insertion delay Skew     Latest sink
====== =============== ======== =============================================================
SS     355.1 ps        53.4 ps  ``g_engine[0].u_givens.g_lane[3].u_lane.partial_carry[17]_reg``
FF     235.4 ps        44.0 ps  the same flop
====== =============== ======== =============================================================

The insertion delay at SS is 5 ps over the limit. The latest sinks sit behind the clock gate of
engine 0, whose tree is five buffers deep below the gate. On that path the clock port takes
42 ps (the port's driving cell into the trunk wire), the two trunk repeaters 66 ps, and the
gate 32 ps. The SRAM clock pins arrive between 304 and 346 ps at SS, inside the registers' spread
of 302 to 355 ps, so the SRAMs add nothing to the skew.

Timing
------

Slack is in ps, from placement parasitics after the tree and from the global route after
routing repair.

=============================== ========= ========= ========= =========
Point                           Setup SS  Hold SS   Setup FF  Hold FF
=============================== ========= ========= ========= =========
After the tree, before repair   +18.7     -54.6     +239.0    -52.2
After the tree and repair       +18.7     +24.4     +239.0    +9.9
Global route, before repair     -32.5     +18.8     +217.5    +3.7
Global route, after repair      +0.5      +27.3     +217.5    +9.8
=============================== ========= ========= ========= =========

Total negative slack is 0 at every point but global route before repair (-1,094.5 ps at SS,
75 endpoints). Repair there swapped six cells to a faster flavour and added 100 hold
buffers.

Routing
-------

Global routing used 39% of M2, 38% of M3, 19% of M4 and 12% or less above. The first
detailed routing pass left 38,934 violations, nearly all on M2 and M3:

============== ======= ======= ======
Kind           M2      M3      Others
============== ======= ======= ======
Short          1,690   10,676  273
Recheck        9,013   4,367   581
eolKeepOut     6,516   496     262
Metal spacing  435     1,753   928
EOL            1,217   431     89
Cut spacing    0       0       207
============== ======= ======= ======

Each pass takes close to an hour on four threads, so the routed database, the fill and the
final views were not ready when this record was written.

SLVT share
----------

The tree database holds 1,031 SLVT cells out of 55,568 standard cells (1.9%). The placed
database had none, so all of them come from the clock tree stage.

Checks
======

Three scripts check the layout. Each reports what it reads and its progress, and exits
non-zero on a failure or a missing input.

Clock tree report
-----------------

``scripts/clock_tree_report.tcl`` reads a routed database at one corner, extracts its
parasitics with the platform's rules (or reads a SPEF), and measures the rising clock arrival
at every ``clk_core`` register and every SRAM clock pin. The insertion delay is the latest
arrival, and the skew is the latest minus the earliest. Both are late arrivals, with the
constraints' 5% derate, so the skew holds no on-chip variation.

::

   ODB=build/flow/final.odb CORNER=SS openroad -no_init -no_splash -exit scripts/clock_tree_report.tcl
   ODB=build/flow/final.odb CORNER=FF openroad -no_init -no_splash -exit scripts/clock_tree_report.tcl

The last line reads ``CLOCK TREE PASS`` or ``CLOCK TREE FAIL`` against 350 ps of insertion
and 80 ps of skew. ``INSERTION_LIMIT`` and ``SKEW_LIMIT`` override the limits and ``SPEF``
names a parasitics file. Run one corner per session.

SLVT share
----------

``scripts/slvt_share.tcl`` counts the SLVT cells (names ending in ``_SL``) among the
standard cells of a database or a netlist, leaving out fill and tap cells. It passes at
32% or less.

::

   DESIGN=build/flow/final.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl

Scan shift simulation
---------------------

``scripts/scan_shift_sim.sh`` writes the netlist from ``final.odb``, builds the
combinational cell models from the Liberty functions with Yosys, and simulates the netlist in
Icarus with the bench in ``tests/scan``. That folder also holds models of the flops and clock
gates, whose outputs change 1 ps after the clock so that a flop behind a deeper clock buffer
chain does not capture its neighbour's new value, and constant stand-ins for the SRAMs.

With ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns, the bench shifts a
pseudo-random pattern through all eight chains for the longest chain's length plus 128
cycles. It checks every bit that has passed through each chain against the recorded length
and its inversion parity, and then searches for the delay at which the pattern arrives, so a
wrong length is named.

::

   scripts/scan_shift_sim.sh [build/flow/final.odb] [build/flow/scan_chains.txt]

The last line reads ``SCAN PASS 8 chains`` or ``SCAN FAIL``.

Each check was seen to fail on a bad input:

=============================== ===================================================================
Check                           Bad input and result
=============================== ===================================================================
Clock tree report               skew limit of 43.0 ps against 44.0 ps at FF, insertion limit of
                                234.4 ps against 235.4 ps, a missing database and an unrouted one
                                without a SPEF: each ``CLOCK TREE FAIL``, exit 1
SLVT share                      a netlist with every LVT cell renamed to SLVT: 98.7%,
                                ``SLVT SHARE FAIL``, exit 1
Scan shift simulation           chain 3 with one flop bypassed: 59 of 129 bits wrong, pattern found
                                after 1,042 flops, ``SCAN FAIL 1 of 8 chains``, exit 1
GDS stream                      no empty cells allowed: both SRAM views reported, no GDS written
=============================== ===================================================================

The clock tree figures above and these demonstrations used a SPEF of the placement estimate
(``estimate_parasitics -spef_file``), read through ``SPEF``.

Open items
==========

The first pass's open points are settled: detailed routing finished (six markers left, from
the floorplan), the final views and the GDS exist, the routed clock tree is inside its limits
(311.0 ps and 56.1 ps at SS), the scan shift simulation passes on the final netlist, and every
stage ran through make. The estimate-based trial that lowered the insertion delay is
runs/clock-insertion.rst. What stays open, from the second pass and its whole sign-off run
(runs/backend-second-pass.rst, runs/signoff-first-run.rst):

* Six M4 spacing markers where the stacked store macros abut: a gap of one row between the
  macros of a column, in the floorplan.
* Hold: the flow repairs against the functional constraints only, so the shift mode's reset
  pins (-6.8 ps at FF) were never seen; one functional endpoint into the report buffer misses
  by 2.2 ps at FF.
* Slew: ten ``SE`` pins of one scan enable branch at 330 ps against 320 ps at FF.
* An ECO stage for these on the routed database (``flow/eco.tcl``) failed its one trial and is
  outside the flow.
* The detailed router ran all 64 iterations at six markers from the seventh; a cap on its
  iterations waits for the next run.
