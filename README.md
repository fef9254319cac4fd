# Dalhousie-BFM

Dalhousie-BFM is the beamforming feedback manager of a 4x4 Wi-Fi 6 access point radio. It
sounds up to eleven stations, unpacks their compressed beamforming reports from the MAC,
rebuilds each tone's 4x2 steering matrix with two Givens engines, keeps the matrices in a
store of nine SRAM macros and serves them to the transmit precoder with a fixed latency of
four clock edges. The block is hardened as one flat ASAP7 macro for a 941 ps core clock
(1.0625 GHz at SS, 0.63 V, 100 C), about 50,000 cells and ten SRAM macros, and is placed
three times in the SoC.

![Routed layout](runs/layout_routed.png)

The routed layout of release 1.1 (the release 1.1 run's final database): wiring on M3 to M7 in
pale colours and the M9 supply straps in grey, with the floorplan drawn over it. The store's
nine SRAM macros stand in three-high columns on the east, each framed and named by bank and
slice, and the report buffer stands at the north. Each coloured outline encloses the area
where most of a unit's named registers lie. The precoder and the register port are too small
to outline. Drawn from the GDS and the database by `make picture` (flow/route_image.py).

**Release 1.0** (commit 4b01ddc, runs/release-1.0.rst) is signed off: on the closure run's
layout, `make signoff` ended `SIGNOFF PASS bfm: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, record` in both modes at SS, TT and FF, the project's own post-layout scripts
all pass on the same routed, extracted database, and `signoff run signoff/bfm.toml --release`
ended `SIGNOFF PASS bfm: 30 passed; not applicable: frozen, antenna, rebuilt, levels`
(runs/closure-run.rst). Release 1.0 stays buildable from its commit, and the targets table
below gives its figures.

**Release 1.1** is the layout of the release 1.1 run, with the flow of commit 45007d6
(runs/release-1.1.rst): the RTL with clock gates for the SRAM macros and for the register
groups that the workload seldom writes (runs/rtl-freeze.rst, from the baseline in
runs/power-area-baseline.rst), tests for the gates (design review finding R11), and a flow with
timing-driven placement, scan chains ordered by clock net, delay cells for hold, an earlier
clock for the core reset synchronizer, an ECO that routes in sessions of its own and a fix
stage on the routed ECO. On that layout `make signoff` ended `SIGNOFF PASS bfm: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, record` in both modes at SS, TT and FF, with the
project's own post-layout scripts passing on the same database; and `signoff run
signoff/bfm.toml --release` on the same database ended `SIGNOFF PASS bfm: 30 passed; not
applicable: frozen, antenna, rebuilt, levels`. It meets the power, SRAM power, cell power and
wire targets of the release and misses three: standard-cell area, and setup and hold against
release 1.0's margins (Open items). Trial runs are recorded in runs/release-1.1-trials.rst.

**A second release run** (runs/release-1.1-second-run.rst) took the same RTL through the flow
with the kit's small cells in mapping and repair and a timing round after the fix stage. Its
layout meets all three missed targets (6,993 um2 of standard cells, setup +21.4 ps at SS,
hold +11.7 ps at FF) and every sign-off check but `record` (which compares with release 1.1's
figures), but the project's clock tree script fails at SS: 102.6 ps of skew against the
requirements' 80 ps, between the reset synchronizer's early clock and the last SRAM clock.
It is not released. The flow at the head of `main` is that run's: `make signoff` there stops
at the clock tree check. Release 1.1 is rebuilt from its release commit, 0fa7aa1.

| Figure | Release 1.0 | Release 1.1 | Release 1.1 target |
|---|---|---|---|
| Total power at TT, `test=workload` | 87.5 mW | 55.4 mW | at most 75.0 mW: met |
| SRAM power from their Liberty | 32.8 mW | 4.6 mW (the sign-off adds 40 mW more, 4 mW a macro) | at most 20.0 mW: met |
| Standard-cell power | 14.7 mW | 10.7 mW: clock network 2.8, registers 4.5, other logic 3.4 | at most 14.7 mW: met |
| Standard-cell area (`cell_area_um2`) | 8,190 um2 | 7,867 um2 | at most 7,700 um2: **missed** |
| Wire length | 525,420 um | 380,818 um | at most 450,000 um: met |
| Setup slack at SS | +12.7 ps | +4.8 ps | no less than 1.0's: **missed** |
| Hold slack at FF | +9.8 ps | +3.8 ps | no less than 1.0's: **missed** |
| Requirements' targets, outline, locked limits | met, SIGNOFF PASS | met, SIGNOFF PASS in both modes | met |

Figures are the release 1.1 run's sign-off (`runs/signoff.csv`); release 1.0's are its sign-off
run 2.

## Targets

### Release 1.1

Figures on the layout are from the release 1.1 run (runs/release-1.1.rst): the sign-off run
that ends `make signoff SIGNOFF_ARGS=--record` at 45007d6, whose main figures are in
`runs/signoff.csv`, and the project's own scripts in the same make run.

| Target | Limit | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Throughput: four MU two-column reports stored | 2,400 cycles at two engines | 1,995 cycles | 1,995 cycles |
| Testbench runs | all pass | all pass on the RTL, and on the synthesized and final netlists (`bench`, `gatesim`) | 12 of 12, same |
| Line and branch coverage | 90% | 99.2% and 98.8% | 99.1% and 98.8% |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 (survivors under Open items) | 27 of 30 and 20 of 20 |
| Core clock, setup | 941 ps at SS | +4.8 ps at SS (core reset fan-out into engine 0's lane registers); shift mode +793.1 ps | +12.7 ps |
| Hold | 0 ps at every corner, both modes | +3.8 ps at FF in both modes (`cmp_new` into bank 1's write data), +17.2 ps at TT | +9.8 ps |
| Slew, capacitance, fanout | Liberty's | no pin over at any corner in either mode | same |
| Routing | no marker | no marker, open or short | same |
| DRC | no class beyond a stock block's | passes on 166 distinct windows of 330 over five draws; 20,738 markers in 16 rules that stock blocks also break are not judged (whole run's draw) | 132 windows over two draws |
| LVS | clean | passes (metal and vias traced to every pin; the kit has no device-level deck) | same |
| Port budgets | MAC 424 ps, precoder 376 ps, register port 2.0 ns | in the constraints; port skew 28.8 ps against 47.1 ps at SS | 36.8 ps |
| Clock insertion and skew | 350 ps and 80 ps | 331.1 / 78.3 ps at SS, 230.2 / 60.5 ps at FF, routed and extracted, SRAM clock pins included (`scripts/clock_tree_report.tcl`); the earliest sink at SS is the core reset synchronizer, given an early clock | 319.5 / 70.4 ps SS, 228.8 / 65.4 ps FF |
| Clock pin slew at TT | 60 ps | 46.4 ps | passed |
| SLVT share of cells | 32% | 1.6% (856 of 52,329 standard cells) | 1.1% |
| Static IR drop per rail | 3% | 1.13% on VDD (7.9 mV), 1.49% on VSS (10.4 mV); each SRAM macro at its Liberty power plus 4 mW (an estimate) | 1.87% and 2.04% |
| Power | (reported) | 55.4 mW at TT on the workload run: 10.7 mW in the standard cells, 4.6 mW from the SRAM macros' Liberty and 40 mW that the sign-off adds at 4 mW a macro (an estimate) | 87.5 mW |
| Outline | 3:2 die at 53% starting utilization, at most 29,810.1 um2 | die 211.410 x 140.940 um, core 200.610 x 130.140 um, 55.8% used at the end | same outline |
| Scan chains | eight, one clock each | 8 chains (7 x 1,022 to 1,023 flops on `clk_core`, 82 on `clk_reg`), shift simulation passes on the final netlist | same |
| Control outputs after each reset | never unknown | no unknown in the four-state simulation | same |
| CI time | about 20 minutes | 12.6 minutes in a clean clone beside the release run's first stages (commit 58ccc11) | 17.1 minutes |

The named risk paths have +525.3 ps (the store's three-bank read mux, an estimate), +37.1 ps
(the change total's accumulate loop) and +4.8 ps (the engines' lanes, now on the reset
fan-out) of setup slack at SS (`scripts/risk_paths.tcl` in the release 1.1 run).

### Release 1.0

The table gives release 1.0. Figures on the layout are from the closure run at commit 3eb60be: `make gds` and then
`make signoff SIGNOFF_ARGS=--record` in one build folder that started empty this session
(runs/closure-run.rst). "Sign-off run 2" is that make target's `signoff run signoff/bfm.toml
-j 8 --record`, whose main figures were in `runs/signoff.csv` at release 1.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput: four MU two-column reports stored | 2,400 cycles at two engines | 1,995 cycles | sign-off run 2, bench run `test=workload` |
| Engines (cell count nearest 50,000) | 1 to 3 | 2 (48,594 logic cells; 34,303 at one, 62,378 at three) | `make synth`, runs/synthesis-size.rst |
| Testbench runs | all pass | 12 of 12 on the RTL, and on the synthesized and final netlists from four starts | sign-off run 2, `bench` and `gatesim` |
| Line and branch coverage | 90% | 99.1% of lines (930 of 938), 98.8% of branches (425 of 430) | sign-off run 2, `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 (one more proved equivalent) and 20 of 20; the three survivors are listed under Open items | sign-off run 2, `mutants` |
| Core clock, setup | 941 ps at SS | worst setup slack +12.7 ps at SS (`u_slots.head_index[0]` into `retrigger_valid`); shift mode +807 ps | sign-off run 2, `slack`; runs/closure-setup.rst |
| Hold | 0 ps at every corner, both modes | worst hold slack +9.8 ps at FF in both modes (into an `SI` pin of the store's data buffer), +16.4 ps in the shift mode at TT | sign-off run 2, `slack`; runs/closure-hold-slew.rst |
| Slew, capacitance, fanout | Liberty's | no pin over at any corner in either mode; worst slew 284.7 ps at SS and 263.4 ps at FF against 320 ps | sign-off run 2, `electrical` |
| Routing | no marker | no marker, open or short; the router ended with none | sign-off run 2, `routing`; runs/closure-routing.rst |
| DRC | no class beyond a stock block's | passes on the 66 of 330 windows that the deck sampled, and on another 66 drawn with `--seed 2`; 23,646 markers in 15 rules that stock blocks also break are not judged | sign-off run 2, `drc`; runs/closure-drc.rst |
| LVS | clean | passes: the GDS's metal and vias traced to every pin, no open or short (the kit has no device-level deck) | sign-off run 2, `lvs` |
| Setup and hold uncertainty | 28 ps and 10 ps | in the constraints; `sdc` passes | sign-off run 2, `sdc` |
| Port budgets | MAC 424 ps, precoder 376 ps, register port 2.0 ns | in the constraints; `sdc` and `clocks` pass; port skew 36.8 ps against 47.1 ps at SS | sign-off run 2 |
| Clock insertion delay and skew | 350 ps and 80 ps | 319.5 ps and 70.4 ps at SS, 228.8 ps and 65.4 ps at FF, routed and extracted, SRAM clock pins included | `scripts/clock_tree_report.tcl` in `make signoff` |
| SLVT share of cells | 32% | 1.1% (664 of 61,086 standard cells) | `scripts/slvt_share.tcl` in `make signoff` |
| Static IR drop per rail | 3% | 1.87% on VDD (13.1 mV) and 2.04% on VSS (14.3 mV), fed over the 20 and 21 M9 pins; the sign-off gives each cell its workload power and each SRAM macro its Liberty power plus 4 mW (7.0 mW a store macro, 9.9 mW the report buffer, an estimate) | sign-off run 2, `ir` |
| Power | (reported) | 87.5 mW at TT on the workload run: 14.7 mW in the standard cells (clock network 4.3, registers 6.6, other logic 3.8), 32.8 mW from the ten SRAM macros' Liberty (2.99 mW a store macro, 5.85 mW the report buffer) and 40 mW that the sign-off adds at 4 mW a macro (an estimate); runs/power-area-baseline.rst | sign-off run 2, `power` |
| Outline | 3:2 die at 53% starting utilization, at most 29,810.1 um2 | die 211.410 x 140.940 um (1.5000:1, 29,796.1 um2), core 200.610 x 130.140 um at 53.00% | floorplan stage; `scripts/check_floorplan.tcl` on the final database; sign-off run 2, `goals` |
| Scan chains | eight, one clock each | 8 chains (7 x 1,022 to 1,023 flops on `clk_core`, 82 on `clk_reg`), shift simulation passes on the final netlist | `scripts/scan_shift_sim.sh` in `make signoff` |
| Control outputs after each reset | never unknown | no unknown in the four-state simulation | `scripts/xcheck.sh` in `make signoff` |
| CI time | about 20 minutes | 17.1 minutes in a clean clone on an idle machine, 21.3 minutes beside a sign-off run | runs/ci-time.rst |

Figures that rest on the abstract SRAM views (fixed 218 ps read, 50 ps setup and hold, one
view for every corner) are estimates. The named risk paths have +544.2 ps (the store's
three-bank read mux, an estimate), +100.3 ps (the change total's accumulate loop) and
+13.7 ps (the engines' multiply lanes) of setup slack at SS (runs/closure-setup.rst).

## RTL freeze

The RTL is frozen at the content of `rtl/` as of commit 6d81355. The frozen RTL measures
7,236.8 um2 of standard cells (48,594 logic cells at two engines) and 6,601.1 um2 of macros.
At 53% starting utilization over the core and a 3:2 die, that gives a core of
200.610 x 130.140 um and a die of 211.410 x 140.940 um (29,796.1 um2, under the 29,810.1 um2
goal). The core holds three store macros stacked with the 0.096 um gaps that M4 spacing
needs, so the store stands in three-high bit-slice columns (design review finding R10).
Neither whole sign-off run called for an RTL change; a reset distribution change prepared
against the first run's setup paths was not needed once the closure run's worst paths moved
elsewhere (runs/rtl-freeze.rst).

## Building and testing

The test command is:

    make check

It runs the reference model's tests, regenerates the bench vectors and compares them with the
committed ones, runs the sign-off tool's lock, design, bench, coverage and mutant checks on the
RTL, takes the design through synthesis, floorplan, power grid and global placement (without
the timing iterations that the full flow's placement runs), stitches the scan chains on the
globally placed database, runs the tool's early checks on it, and holds
it to the floorplan and scan targets (utilization, 3:2 die, macro legality, orientation and
stacking gap, channels, pin sides, routing layers, eight chains of one clock each). In a
fresh clone with an empty `HOME`, `.ci/run` took 17.1 minutes on an idle machine and 21.3
minutes beside a sign-off run (runs/ci-time.rst).

`make signoff` rebuilds the block from a clean checkout to GDS: placement, scan stitching, the
clock tree, global and detailed routing, an ECO stage on the routed database, a fix stage on
the routed ECO (slew of the ECO's new nets, clock slew at the typical corner), a timing round
on the fixed ECO (setup and hold on its own extraction), fill and the GDS (3 hours 15 minutes
to the GDS in the second release run of 1.1, most of it in the detailed routes). At the head
of `main` it stops at the clock tree script (Open items, Release 1.1 clock skew).
It then runs the project's own post-layout scripts (the floorplan check on the final database,
clock insertion and skew at SS and FF, SLVT share, the scan shift simulation on the final
netlist, the four-state reset check and the risk-path report), writes the hand-off views
(`make views`, listed in the integration guide) and runs the whole
`signoff run signoff/bfm.toml`. It stops at the first step that fails.

The sign-off command `signoff` is the project's sign-off: only its SIGNOFF PASS signs the
block off. The project's own scripts cover only what it does not measure.

The project needs these tools on the machine: the sign-off command `signoff`, OpenROAD, Yosys
with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module,
GNU make and Python 3 with pytest (installed by `.ci/run`). The ASAP7 platform files are used
where the installed flow keeps them (`$FLOW_HOME/platforms/asap7`); none is copied into the
repository.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, top `bfm` |
| `tb/` | top-level testbench and simulation models of the kit cells and macros |
| `model/` | Python reference model, its tests and the vector generator |
| `tests/cases/` | generated bench vectors (do not edit by hand) |
| `tests/xcheck/` | four-state reset check (Icarus) |
| `constraints/` | SDC for the functional and scan shift modes, and the flow's own constraints |
| `flow/` | Tcl flow over Yosys and OpenROAD, one script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, back end, integration guide, design review |
| `runs/` | runs table and records of runs that decided something |

## Open items

Nothing that the sign-off judges is open on release 1.1. Release 1.1 misses three of its own targets (area, setup and hold against 1.0); the second release run meets them on a layout that misses the requirements' clock skew at SS, so it is not released. Both are listed below with the limits of what was run:

| Item | Status |
|---|---|
| DRC coverage | The deck runs on a sample of 66 of the die's 330 windows. On the release 1.1 layout five draws passed (the whole run's and `--seed 2` to `--seed 5`), which `scripts/drc_windows.py` counts as 166 distinct windows; the other 164 were not checked. Release 1.0 had two draws, 132 windows. |
| SRAM views | The store and report buffer macros are the kit's abstract views (fixed read time, setup and hold, one view for every corner, no layout, 4 mW each), so paths into and out of them, the power and the static drop are estimates. |
| Hold margin at the top | Hold is met by +3.8 ps at FF inside the block (release 1.1; 9.8 ps in 1.0). Flat timing of a block inside its top can read a few ps worse, so the SoC's own flat run must check the paths into and out of each copy (integration guide, section Hand-off views). |
| Mutant survivors | Release 1.0: 3 of 30 survived (`u_extractor.keep_2`, a lane reset seen only through `u_store.compare_valid`, a lane's `a_group` bit); its README said that tb/README.rst traced them, which it did not. On the 1.1 RTL, 4 of 30 and 1 of 20 in control logic survive (`keep_2`, the `compare_valid` reset, and three in the report buffer's clock gates that change only its clock pins while a port is idle); tb/README.rst, section Mutant survivors, traces each. |
| Reset distribution | A registered copy of the core reset for each unit was prepared against sign-off run 1's worst paths but not taken: it moves the core's release by a cycle, which the bench's reset model rejects, and the closure run's worst paths are elsewhere (runs/rtl-freeze.rst, runs/closure-setup.rst). |
| Flat timing across a hierarchy | not applicable: the design is one flat level |
| Release 1.1 run | Signed off and released (runs/release-1.1.rst). Made in one build folder that started empty, in three parts: after its ECO stage (one endpoint at -0.9 ps) and after its first sign-off (`electrical` and `clocks` failed), the flow was changed and `make signoff` redid the stages whose inputs had changed (runs/release-1.1.rst). |
| Release 1.1 area | **Missed** by release 1.1: 7,867 um2 of standard cells at sign-off against the 7,700 um2 target (8,190 in 1.0). Three attempts: power recovery by `repair_timing -recover_power` did not finish a pass in 20 minutes; the kit flow's area script mapped more logic (runs/release-1.1-trials.rst); the kit's small cells (476936d) gave 6,993 um2 at sign-off in the second release run, whose layout fails the clock skew (below), so no released layout has it yet. |
| Release 1.1 SRAM clocks | The gated SRAM clocks arrive with the late registers (the latest sink at FF on the routed trial), so the SRAM inputs still take hold buffers. An earlier SRAM clock needs a branch of its own from the tree's upper levels (runs/release-1.1-trials.rst). |
| Release 1.1 ECO | The ECO's detailed route met DRT-1231 on a pin of an untouched net twice in the release run and routed in its third attempt (`flow/eco_route.sh`); in the second release run it met it once (`g_engine[1].u_givens.matrix[726]_reg/SE`) and routed in its second. Each attempt finds one more such pin, each costing a route of about 20 minutes, and the stage stops after four; a fourth attempt that routes every net again from its guides was written but not run or committed. |
| Release 1.1 hold | **Missed** by release 1.1 against release 1.0: +3.8 ps at FF against +9.8 ps (a pass of the sign-off's 0 ps); the fix stage's clock buffer move made the `cmp_new` clocks earlier and nothing repaired hold after it. The timing round after the fix stage (3840440) read +11.1 ps on its own extraction of release 1.1's layout (trial 4, not signed off) and gave +11.7 ps at sign-off in the second release run, whose layout fails the clock skew. |
| Flow code | `flow/eco.tcl` and `flow/eco_fix.tcl` repeated each other's net signatures, legalisation and rewiring; the three stages on the routed database now share them in `flow/eco_common.tcl` (3840440), first run in the second release run. |
| Release 1.1 setup | **Missed** by release 1.1 against release 1.0: +4.8 ps at SS against +12.7 ps (a pass of the sign-off's 0 ps): the ECO's slew buffer on the core reset's fan-out drove a long wire that the ECO could not see. The timing round read +21.4 ps on its own extraction of release 1.1's layout (trial 4, not signed off), and the second release run ended at +21.4 ps at sign-off, after the round buffered six of the ECO's delay cells that drove long wires (one path at -123.8 ps), on a layout that fails the clock skew. |
| Release 1.1 clock skew | The second release run's layout has 102.6 ps of skew at SS against 80 ps (`scripts/clock_tree_report.tcl`; 73.0 ps at FF). The reset synchronizer's own early branch came out 10.8 ps before the next sink once routed (the clock tree stage estimated it 8 ps before the earliest register), the fix stage's move of a third-level clock buffer made `u_regs.u_req_sync.meta_reg` early, and without both the skew is still 83.2 ps: four SRAM clock pins (bank 1 slices 1 and 2, bank 2 slices 1 and 2) arrive at 303.5 to 321.1 ps, against 292.2 ps for the latest register and 281 to 295 ps for the other seven SRAM pins. A later synchronizer clock costs the reset fan-out its setup (+0.4 ps with RVT branch buffers). The clock tree stage has to balance the SRAM branches and choose the synchronizer's branch on routed figures; not tried. |
