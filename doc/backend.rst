=========================
Dalhousie-BFM Back End
=========================

The back end takes the placed database through scan stitching, the clock tree, routing, an
ECO on the routed database, a fix stage on the routed ECO, a timing round on the fixed ECO
and fill to the final database, DEF and GDS. Each stage is one or a few OpenROAD scripts that
read the previous stage's database from ``build/flow`` and write their own, so you can
restart the flow at any stage.

=============== ============================ ================== ============================================
Target          Script                       Reads              Writes
=============== ============================ ================== ============================================
``gpl``         ``flow/gpl.tcl``             ``pdn.odb``        ``gpl.odb``
``place``       ``flow/place.tcl``           ``gpl.odb``        ``place.odb``, ``place_report.txt``
``scan``        ``flow/scan.tcl``            ``place.odb``      ``scan.odb``, ``scan_chains.txt``
``cts``         ``flow/cts.tcl``             ``scan.odb``       ``cts.odb``, ``cts_report.txt``
``grt``         ``flow/grt.tcl``             ``cts.odb``        ``grt.odb``, ``congestion.rpt``
``route``       ``flow/route.tcl``           ``grt.odb``        ``route.odb``, ``route_drc.rpt``
(extraction)    ``flow/route_spef.tcl``      ``route.odb``      ``route.spef``
``eco``         ``flow/eco.tcl``,            ``route.odb``,     ``eco_repaired.odb``, ``eco.odb``,
                ``flow/eco_route.sh``,       ``route.spef``     ``eco_drc.rpt``
                ``flow/eco_route.tcl``
``eco_fix``     ``flow/eco_fix_check.tcl``,  ``eco.odb``        ``fix/eco.spef``, ``fix/eco_repaired.odb``,
                ``flow/eco_fix.tcl``,                           ``eco_fix.odb``
                ``flow/eco_route.sh``
``eco_timing``  ``flow/eco_fix_check.tcl``,  ``eco_fix.odb``    ``timing/fix/eco.spef``,
                ``flow/eco_timing.tcl``,                        ``timing/eco_repaired.odb``,
                ``flow/eco_route.sh``                           ``eco_timing.odb``
``final``       ``flow/finish.tcl``,         ``eco_timing.odb`` ``final.odb``, ``final.def``, ``final.v``,
                ``flow/stream.py``                              ``final.spef``, ``final.gds``
``views``       ``flow/views.tcl``           ``final.odb``,     the hand-off views
                                             ``final.spef``
=============== ============================ ================== ============================================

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

Cells
=====

Synthesis (``flow/synth.tcl``) maps to the LVT cells with the kit flow's speed script, and
every stage after it may use all three threshold flavours. The dont-use list in
``flow/settings.tcl`` keeps out the ``x1p`` sizes, the negative-edge flops (``SDFL``,
``DFFLQ``), the clock-gate cells, which only the project's wrapper instantiates, the latches
and the flops with asynchronous set and reset, and ``DFFHQx4``. The
small ``xp`` sizes (``NAND2xp5``, ``XNOR2xp5``, ``AOI21xp5`` and the like) are allowed from
release 1.1's second release run on: the kit flow keeps them out without giving a reason, and
with them synthesis mapped 5,744 um2 of standard cells against 7,158 um2 (trial 5 of
runs/release-1.1-trials.rst). The delay cells ``HB1xp67`` to ``HB4xp67`` are on the list, so
that only hold repair uses them.

Global placement
================

``flow/gpl.tcl`` swaps every flop for its scan twin, removes the buffers that the mapper
inserted for fan-out on its own load model (9,049 ``BUFx2``, 660 um2), and places the design
with timing-driven net weights at a target density of 0.60. Buffers that drive or are driven
by a port stay, because a constant output would otherwise share one tie net with the others.
Placement repair then buffers again where the placed wires need it. Each of the placer's two
timing iterations rebuffers the whole netlist on a copy and throws it away (about ten minutes
each), so CI places the same netlist without them into ``build/flow/ci`` (``GPL_TIMING_DRIVEN=0``)
and runs its scan, early and floorplan checks on that database.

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
3. Each chain is ordered one clock net at a time, nearest neighbour first within each net,
   starting from its ``scan_in`` port and going on to the net with the nearest flop. Flops
   behind different clock gates see their edges tens of picoseconds apart, and in a trial with
   a plain nearest-neighbour order 911 of the 1,074 scan inputs that needed hold buffers sat
   where the chain crossed from one gate's flops to another's.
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

Each SRAM clock pin sits behind a clock gate (Specification, section Test and clock gating).
The tree builder would give the gates and the macros behind them a tree of their own, so the
gates' clock pins are disconnected before the tree is built. A store bank's gate drives three
macros that stand in three columns up to 50 um apart, so the stage first copies each bank's
gate once for each of its macros; the copies share the enable and the test enable. After the
tree is built, each gate is swapped to ``ICGx5`` in SLVT, and a ``BUFx16f`` just outside the
macro's halo beside the pin drives the pin, so that the gate drives only a buffer input. The
stage then times options for the gate's clock and takes the one whose macro arrival is
nearest the middle of the registers' arrivals, at least 10 ps before the latest register and
with at most 60 ps of slew at the gate's clock pin (the clock pin limit at TT, on the SS
estimate):

* the four tree nets with a pin nearest the macro, the gate beside that pin;
* the four nearest nets that feed other clock buffers, the gate beside their pin or beside the
  macro's buffer;
* where none of those lands in time with a clean slew, the six nearest such nets through a
  ``BUFx12f`` of the gate's own, beside their pin or halfway to the macro in the gate's
  column, with the gate beside the macro's buffer.

In the release 1.2 run nine gates hung on the first-level net ``clknet_1_1_0`` (the two at
the top of the east columns through a buffer of their own) and two on third-level nets, and
the macros' clocks came to 290.8 to 320.3 ps against the registers' 270.3 to 329.9 ps
(estimated at SS). Routed, the earliest and latest sinks at both corners are registers.
Release 1.1 fed each gate from the input of one of the four leaf buffers nearest its macro.
In its second release run the four macros at the tops of the east columns arrived 11 to 29 ps
after the latest register once routed (303.5 to 321.1 ps against 292.2 ps at SS), because no
leaf stands near them, and set the skew over the requirements' 80 ps. Placed at the pin with a
leaf net's 40 um stub, in an earlier trial, a gate saw 380 ps of slew. A gate is slower than a
buffer, and the macros' inputs need 50 ps of hold, so the macros should not arrive with the
late registers.

The core reset synchronizer's second flop (``u_core_reset.sync_reg``) starts the design's
longest paths: its synchronous reset fans out through the units' enable logic to thousands
of registers. The tree builder put it at the end of a crowded leaf (342.2 ps estimated at SS,
306 ps routed in trial 2 of release 1.1, against 259 ps for the earliest register routed), and
those paths were the worst at every stage of that trial: -21.3 ps after repair at global route
and -7.0 ps after the ECO. After the SRAM gates are hung, the stage tries one buffer of its
own (``BUFx2`` to ``BUFx12f``) beside the nearest pin of each of the three nets above the
flop's leaf, and a ``BUFx12f`` there followed by a second buffer beside the flop, and takes
the option with the earliest edge that comes at least 5 ps after the earliest register's on
the placement estimate and has at most 45 ps of slew at the flop's clock pin. Routing brings a
branch from an upper net in earlier than the registers' leaves: in the second release run of
1.1, whose stage allowed the flop 10 ps before the earliest register, a branch estimated 8 ps
before it was routed 19 ps before it and set the earliest sink. On trial 2's scan database the
flop moved to ``BUFx12f`` and ``BUFx4f`` on the first-level net, and repair at global route then
ended at +7.1 ps of setup instead of -21.3 ps. The flop's data input comes from the
synchronizer's first stage with nothing between, so that path keeps most of the cycle. Its
scan input gets hold repair like any other.

After the tree is built, the constraints are read again with ``::clock_tree_built`` set, so
the port budgets count from the mean clock arrival at the registers. Repair then runs at the
slow (SS) and fast (FF) corners together, with the macros' one view at both: electrical
repair, setup repair, and hold repair with a margin of 10 ps. Hold repair, here and at the
later stages, may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which give several
times a ``BUFx2``'s delay for their area; electrical and setup repair keep them out. On the
same clock tree this took the hold buffers from 1,680 to 897 and their area from 122.5 to
91.4 um2 (trial runs of release 1.1). Detailed placement legalizes the new cells.

The ``SI`` pins keep an unconditional hold check in the cell library, so the functional
constraints also time and repair the shift paths from one flop to the next.

ECO on the routed database
==========================

``flow/route_spef.tcl`` extracts the routed database's parasitics in a session of its own,
because extraction drops the router's patches from the database it runs on (an ECO trial
that extracted in its own session left the detailed router at 796,753 markers halfway
through its first pass). ``flow/eco.tcl`` then reads the routed database and that SPEF at
both corners and repairs slew and capacitance with a margin of 10%, setup with a margin of
15 ps and hold with a margin of 10 ps. Setup repair keeps every cell's footprint (threshold
flavour swaps), since a gate clone that an earlier form of the stage placed on estimated wires
took 142 ps once routed. Where a path stays under the setup margin after that and has at
least 20 ps of wire to one input on a net of eight loads or more, that input gets a
``BUFx12f`` of its own beside the net's driver, so the long wire carries one load. In the
release 1.1 run the footprint repair left ``pc_req_ready`` at -0.9 ps: the core reset's
fan-out reached the output's AND gate over 81 um of a 55-load net, with 70 ps of wire and
210 ps of slew. New nets have no parasitics until they are routed, so the final extraction
judges the gain. Only new and resized cells move in legalisation. The
wiring of every net whose pins, cells or places changed is taken out, and the changes are
routed incrementally. The stage writes that database as ``eco_repaired.odb`` and
``flow/eco_route.sh`` runs the detailed router on it in a session of its own
(``flow/eco_route.tcl``), which writes ``eco.odb``. The router can stop with DRT-1231 (a pin
without an access point) on a net that the repair did not touch, beside a cell that
legalisation moved: trial 2 of release 1.1 stopped so at ``sta_aid[53]_reg/SE`` in the
router's third pass. The script then starts a new session on the repaired database with the
wiring of the nets on every pin named so far taken out, up to four attempts, and stops the
flow on any other failure. Every net keeps its route guides in the database, so the router
routes those nets from them. Run again in the same session instead, the router routed the
whole die anew (16,725 markers after its first pass against 632 in the first attempt).
The final stage fills the timing round's database.

Fix stage on the routed ECO
===========================

The ECO repairs against the routed parasitics, but the nets that it adds have none until they
are routed, and the flow's repair reads only the slow and fast corners. In the release 1.1
run's first sign-off, one of the ECO's hold buffers (``hold14608``, an ``HB4xp67`` on the
address of bank 0's three macros) had 384.5 ps of slew at SS against 320 ps, and 14 of the
15 registers behind ``clkbuf_4_12_0`` of the store's write-word gate saw up to 63.7 ps of clock
slew at TT against the sign-off's 60 ps, since that buffer stood about 50 um from them.
``flow/eco_fix_check.tcl`` extracts the routed ECO in a session of its own at the typical
corner and lists each clock buffer that drives a register clock pin over 55 ps there.
``flow/eco_fix.tcl`` then reads the ECO database with that extraction at both corners, puts a
``BUFx6f`` beside the driver of each net with a pin over its slew limit, moves each listed
leaf clock buffer to the middle of its sinks, legalizes only those cells, takes out the wiring of
the changed nets and writes ``fix/eco_repaired.odb``, which ``flow/eco_route.sh`` routes as in
the ECO stage. On the release database the check found exactly the two cases that the
sign-off had found. A listed buffer that also drives clock buffers stays where it is, and its
registers get a ``BUFx4f`` leaf of their own in their middle: in the second release run of 1.1
a third-level buffer moved to the middle of its sinks made ``u_regs.u_req_sync.meta_reg``
8.6 ps earlier than every other register but the synchronizer.

Timing round on the fixed ECO
=============================

The fix stage moves clock buffers and adds slew buffers after the last timing repair, and the
ECO's own new nets were repaired without parasitics. In the first release run of 1.1 the
sign-off read setup +4.8 ps at SS, where the ECO's slew buffer ``load_slew14573`` on the core
reset's fan-out drove ``clone14494`` over 60 um of a 61-load net (78 ps of wire), and hold
+3.8 ps at FF, where the moved clock buffer of the ``cmp_new`` registers made their clock
earlier. The ``eco_timing`` stage copies the fixed database to ``timing/eco.odb`` and
extracts it with ``flow/eco_fix_check.tcl``, which also lists the clock buffers over 55 ps at
TT. ``flow/eco_timing.tcl`` reads it with that extraction at both corners and

* buffers each net with a pin over its slew limit and moves each listed clock buffer, as the
  fix stage does;
* repairs setup with cells of the same footprint to a margin of 20 ps, then gives a late load
  on a long net of many loads a driver of its own, as the ECO does;
* repairs hold with the delay cells to a margin of 12 ps.

The margins sit above release 1.0's +12.7 ps and +9.8 ps, the release's floor. The Liberty
files carry no footprints, so a footprint-keeping repair may still size a cell up to a wider
one; resized cells therefore move in legalisation with the new ones (a trial that held them
stopped in legalisation with ``clone14494`` over its neighbour). ``flow/eco_route.sh`` routes
the changes as in the ECO stage. On the first release run's fixed database, the round resized
11 cells and added one delay cell chain, routed in one attempt with no marker, and its own
extraction read setup +21.4 ps at SS and hold +11.1 ps at FF (trial 4 of
runs/release-1.1-trials.rst).

The three stages on the routed database share their steps in ``flow/eco_common.tcl``: the
routed nets' signatures, legalisation of the changed cells, taking out the changed nets'
wiring, the slew buffer, the clock buffer move and the late-load split.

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

Second release run of 1.1
-------------------------

The release 1.1 RTL through the flow at 9e95619 (small cells, timing round), in one build
folder that started empty (runs/release-1.1-second-run.rst). It is not released: the clock
tree script fails at SS with 102.6 ps of skew against 80 ps.

======================= ========== ========= ========= ==========================================
Stage                   Wall time  Setup SS  Hold FF   Result
======================= ========== ========= ========= ==========================================
synthesis to placement  19 min     -20.3     -         51,556 cells, 51%
scan stitching          2 min      -         -         8 chains, 7,240 flops
clock tree              10 min     +7.5      +9.9      52% of the core with macros
global route            6 min      +6.5      +10.0     454,229 um, no overflow
detailed route          54 min     +18.2     -12.1     no marker after the 7th iteration, 358,844 um
ECO                     42 min     -123.8    +9.5      109 hold cells, 47 slew buffers; routed in
                                                       the 2nd attempt
fix stage               27 min     -         -         2 clock buffers moved; no marker
timing round            28 min     +21.4     +11.7     6 delay cells buffered, 3 flavour swaps
fill, final views, GDS  4 min      +21.4     +11.7     every row site filled
======================= ========== ========= ========= ==========================================

Slack is read as in the first release run's table below, except that the ECO row is the
extraction of the ECO's routed database. The sign-off (by hand, without ``--record``) passed
every check but ``record``, with 6,992.8 um2 of standard cells and 359,673 um of wire.

Release 1.1 run
---------------

The release 1.1 RTL through the flow as committed at 45007d6 (runs/release-1.1.rst), in one
build folder that started empty. Wall times are from the stages' output files; the ECO's ran
beside a scratch copy of the same stage and took longer for it.

======================= ========== ========= ========= ==========================================
Stage                   Wall time  Setup SS  Hold FF   Result
======================= ========== ========= ========= ==========================================
synthesis to placement  15 min     -5.9      -         50,604 cells, 55%
scan stitching          2 min      -         -         8 chains, 7,240 flops
clock tree              7 min      +10.4     +10.0     911 hold buffers, 56%
global route            4 min      +7.1      +10.0     479,183 um, no overflow
detailed route          45 min     -51.4     -8.4      no marker after the 7th iteration, 380,616 um
ECO                     76 min     +5.4      +9.8      34 flavour swaps, 1 split load, 69 hold
                                                       buffers; routed in the 3rd attempt
fix stage               28 min     +4.8      +3.8      1 slew buffer, 1 clock buffer moved; no marker
fill, final views, GDS  5 min      +4.8      +3.8      every row site filled
======================= ========== ========= ========= ==========================================

Slack is in ps as in the table below; the detailed route row is the ECO's reading of the
routed extraction before repair. The sign-off then read +4.8 ps of setup at SS and +3.8 ps of
hold at FF. On the routed and extracted database the clock tree report gives 331.1 ps of
insertion and 78.3 ps of skew at SS and 230.2 ps and 60.5 ps at FF, SRAM clock pins included;
the earliest sink at SS is the core reset synchronizer (252.8 ps), whose early clock is
deliberate. The SLVT share is 1.6% (856 of 52,329 standard cells).

Closure run
-----------

The figures below are the closure run's (runs/closure-run.rst), the frozen RTL
through the flow as committed. The earlier passes are runs/backend-first-pass.rst and
runs/backend-second-pass.rst.

======================= ========== ========= ========= ==========================================
Stage                   Wall time  Setup SS  Hold FF   Result
======================= ========== ========= ========= ==========================================
placement repair        3 min      -1.6      -         58,744 cells, 56%
scan stitching          3 min      -2.1      -         8 chains, 7,238 flops
clock tree              11 min     +10.0     +8.1      1,450 hold buffers, 57%
global route            9 min      +9.2      +10.0     no overflow
detailed route          86 min     -         -         no marker after the 4th iteration
ECO                     43 min     +12.7     +9.8      88 hold buffers, 3 cells resized, no marker
fill, final views, GDS  8 min      +12.7     +9.8      every row site filled
======================= ========== ========= ========= ==========================================

Slack is in ps: placement estimates up to the clock tree, the global route's parasitics at
global route, and the flow's own extraction from the ECO on (the ECO row gives the final
extraction after it). Global routing used 44% of M2, 35% of M3, 28% of M4 and 17% or less
above.

On the routed and extracted database the clock tree report gives 319.5 ps of insertion and
70.4 ps of skew at SS and 228.8 ps and 65.4 ps at FF, SRAM clock pins included, and the
SLVT share is 1.1% (664 of 61,086 standard cells).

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

The misses of the first whole sign-off run are closed by the closure run: the stacked store
macros stand 0.096 um apart and the router ends with no marker, the macro grid's stacks keep
two cut columns, the flow's constraints free the test pins so that the repairs see the scan
enable tree and the reset pins' hold, and the ECO is a stage of the flow. Detailed routing
stops after 16 iterations and reached no marker in five.
