# Dalhousie-BFM

Dalhousie-BFM is the beamforming feedback manager of a 4x4 Wi-Fi 6 access point radio. It
sounds up to eleven stations, unpacks their compressed beamforming reports from the MAC,
rebuilds each tone's 4x2 steering matrix with two Givens engines, keeps the matrices in a
store of nine SRAM macros and serves them to the transmit precoder with a fixed latency of
four clock edges. The block is hardened as one flat ASAP7 macro for a 941 ps core clock
(1.0625 GHz at SS, 0.63 V, 100 C), about 50,000 cells and ten SRAM macros, and is placed
three times in the SoC.

![Routed layout](runs/layout_routed.png)

The routed layout of release 1.2 (the release 1.2 run's final database): wiring on M3 to M7 in
pale colours and the M9 supply straps in grey, with the floorplan drawn over it. The store's
nine SRAM macros stand in three-high columns on the east, each framed and named by bank and
slice, and the report buffer stands at the north. Each coloured outline encloses the area
where most of a unit's named registers lie. The precoder and the register port are too small
to outline. Drawn from the GDS and the database by `make picture` (flow/route_image.py).

**Release 1.2** is the layout of the release 1.2 run at e4243fc (runs/release-1.2.rst). Its
RTL mends one rule of the Specification, section Slots: a report whose station entry is
invalidated (a STA_CFG write that changes the AID or clears ENABLE) after its AID lookup and
before its start reaches the slot manager no longer commits to that entry. A write up to the
report's first body beat drops it, and a later one abandons it. An entry invalidated on a
round's first edge is no longer awaited by that round. The late invalidation bench
(`tb/bfm_invalidate_tb.sv`) fails on the RTL before the mend and passes on it at two and three
engines (its two report cases also at one). The flow is release 1.1's second release run's (the kit's small cells, a timing
round after the fix stage) with a clock tree stage that hangs each SRAM clock gate where its
macro's clock lands among the registers' and keeps the reset synchronizer's branch no earlier
than the earliest register. On that layout `make signoff SIGNOFF_ARGS=--record` ended
`SIGNOFF PASS bfm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record` in both modes at SS, TT and FF, with the project's own post-layout scripts passing
on the same database, and `signoff run signoff/bfm.toml --release` ended `SIGNOFF PASS bfm: 30 passed; not applicable: frozen, antenna, rebuilt, levels`.
It meets every target of the requirements, including the 80 ps clock skew at SS that the
second release run of 1.1 missed, and the release's power, area, wire and hold targets. It
misses one release target: setup slack at SS is +5.6 ps against release 1.0's +12.7 ps (Open
items).

**Release 1.1** (commit 0fa7aa1, flow 45007d6, runs/release-1.1.rst) added clock gates for the
SRAM macros and for the register groups that the workload seldom writes, with their tests
(design review finding R11), and a flow with timing-driven placement, scan chains ordered by
clock net, delay cells for hold, an earlier clock for the core reset synchronizer, an ECO that
routes in sessions of its own and a fix stage on the routed ECO. It was signed off
(`SIGNOFF PASS`, 29 and 30 passed) and missed three of its own targets: standard-cell area, and
setup and hold against release 1.0's margins. A second release run with the small cells met
them but failed the requirements' clock skew at SS (102.6 ps) and was not released
(runs/release-1.1-second-run.rst).

**Release 1.0** (commit 4b01ddc, runs/release-1.0.rst) is signed off on the closure run's layout
(runs/closure-run.rst). Each release stays buildable from its commit.

| Figure | Release 1.0 | Release 1.1 | Release 1.2 | Target |
|---|---|---|---|---|
| Total power at TT, `test=workload` | 87.5 mW | 55.4 mW | 54.3 mW | at most 75.0 mW |
| SRAM power from their Liberty | 32.8 mW | 4.6 mW | 4.6 mW (the sign-off adds 40 mW more, 4 mW a macro) | at most 20.0 mW |
| Standard-cell power | 14.7 mW | 10.7 mW | 9.7 mW | at most 14.7 mW |
| Standard-cell area (`cell_area_um2`) | 8,190 um2 | 7,867 um2 | 7,000 um2 | at most 7,700 um2 |
| Wire length | 525,420 um | 380,818 um | 363,370 um | at most 450,000 um |
| Setup slack at SS | +12.7 ps | +4.8 ps | +5.6 ps (**missed**) | no less than +12.7 ps |
| Hold slack at FF | +9.8 ps | +3.8 ps | +11.9 ps | no less than +9.8 ps |
| Clock skew at SS, SRAM clock pins included | 70.4 ps | 78.3 ps | 72.7 ps | at most 80 ps |

Figures are each release's sign-off (`runs/signoff.csv` holds release 1.2's) and the project's
clock tree script in the same `make signoff`.

## Targets

### Release 1.2

Figures on the layout are from the release 1.2 run (runs/release-1.2.rst): the sign-off run
that ends `make signoff SIGNOFF_ARGS=--record` at e4243fc, whose main figures are in
`runs/signoff.csv`, and the project's own scripts in the same make run.

| Target | Limit | Release 1.2 | Release 1.1 |
|---|---|---|---|
| Throughput: four MU two-column reports stored | 2,400 cycles at two engines | 1,995 cycles | 1,995 cycles |
| Testbench runs | all pass | all pass on the RTL, and on the synthesized and final netlists (`bench`, `gatesim`); the late invalidation bench's three cases pass at two and three engines | all pass |
| Line and branch coverage | 90% | 99.2% and 98.8% (938 of 946 lines, 425 of 430 branches) | 99.2% and 98.8% |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 (one more proved equivalent) and 19 of 20 (survivors under Open items) | 26 of 30 and 19 of 20 |
| Core clock, setup | 941 ps at SS | +5.6 ps at SS, an input port path (`mac_desc_ready` into `mac_desc_valid_raw_reg`); registers alone +9.6 ps (the flow's final extraction, `cmp_old[157]` into the change monitor); shift mode +815.0 ps | +4.8 ps |
| Hold | 0 ps at every corner, both modes | +11.9 ps at FF in both modes (`g_engine[0]` matrix into the store's data buffer), +18.4 ps at TT | +3.8 ps at FF |
| Slew, capacitance, fanout | Liberty's | no pin over at any corner in either mode; worst slew 289 ps at SS against 320 ps | no pin over |
| Routing | no marker | no marker, open or short; the router ended with none in its 5th iteration | no marker |
| DRC | no class beyond a stock block's | passes on 128 distinct windows of 330 over three draws (the whole run's, `--seed 2` and `--seed 3`); 22,212 markers in 15 rules that stock blocks also break are not judged (whole run's draw) | 166 windows over five draws |
| LVS | clean | passes (metal and vias traced to every pin; the kit has no device-level deck) | passes |
| Port budgets | MAC 424 ps, precoder 376 ps, register port 2.0 ns | in the constraints; port skew 29.0 ps against 47.1 ps at SS | 28.8 ps |
| Clock insertion and skew | 350 ps and 80 ps | 304.0 / 72.7 ps at SS, 211.8 / 61.5 ps at FF, routed and extracted, SRAM clock pins included (`scripts/clock_tree_report.tcl`); the earliest sink is `u_change_monitor.magnitude[7]` behind the change monitor's gate, the latest `cmp_old[50]` | 331.1 / 78.3 ps SS, 230.2 / 60.5 ps FF |
| Clock pin slew at TT | 60 ps | 50.9 ps (`cmp_new[131]`) | 46.4 ps |
| SLVT share of cells | 32% | 3.5% (1,887 of 54,378 standard cells) | 1.6% |
| Static IR drop per rail | 3% | 1.13% on VDD (7.9 mV), 1.85% on VSS (12.9 mV); each SRAM macro at its Liberty power plus 4 mW (an estimate) | 1.13% and 1.49% |
| Power | (reported) | 54.3 mW at TT on the workload run: 9.7 mW in the standard cells, 4.6 mW from the SRAM macros' Liberty and 40 mW that the sign-off adds at 4 mW a macro (an estimate) | 55.4 mW |
| Outline | 3:2 die at 53% starting utilization, at most 29,810.1 um2 | die 211.410 x 140.940 um, core 200.610 x 130.140 um (the frozen RTL's 53%), this netlist's synthesized cells fill 47.32% of the core | same outline |
| Scan chains | eight, one clock each | 8 chains (chains 0 to 6 of 1,022 or 1,023 flops on `clk_core`, 82 on `clk_reg`, 7,240 flops), shift simulation passes on the final netlist | same counts |
| Control outputs after each reset | never unknown | no unknown in the four-state simulation | same |
| CI time | about 20 minutes | 12.9 minutes in a clean clone beside the release 1.2 run's detailed route (commit e4243fc) | 12.6 minutes |

The named risk paths have +336.9 ps (the store's three-bank read mux, an estimate), +66.8 ps
(the change total's accumulate loop) and +22.4 ps (the engines' lanes, on the core reset's
fan-out) of setup slack at SS (`scripts/risk_paths.tcl` in the release 1.2 run).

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
elsewhere (runs/rtl-freeze.rst). Release 1.2 changes `bfm_unpacker`, `bfm_sequencer` and their
connection in `bfm` (c49c749) to mend the late invalidation; the outline stays the frozen RTL's,
and the floorplan check holds the netlist to it.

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
fresh clone with an empty `HOME`, `.ci/run` took 12.9 minutes at e4243fc beside the release
1.2 run's detailed route (runs/ci-time.rst).

`make signoff` rebuilds the block from a clean checkout to GDS: placement, scan stitching, the
clock tree, global and detailed routing, an ECO stage on the routed database, a fix stage on
the routed ECO (slew of the ECO's new nets, clock slew at the typical corner), a timing round
on the fixed ECO (setup and hold on its own extraction), fill and the GDS (3 hours 2 minutes from the
clock tree to the GDS in the release 1.2 run, most of it in the SRAM gates' options and the
detailed routes, and 38 minutes more from the GDS to the sign-off's verdict).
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

Nothing that the sign-off judges is open on release 1.2, and it meets every target of the
requirements. It misses one release target (setup against release 1.0), and these limits of
what was run stand:

| Item | Status |
|---|---|
| DRC coverage | The deck runs on a sample of 66 of the die's 330 windows. On the release 1.2 layout three draws passed (the whole run's, `--seed 2` and `--seed 3`), which `scripts/drc_windows.py` counts as 128 distinct windows; the other 202 were not checked. Release 1.1 had five draws (166 windows). |
| SRAM views | The store and report buffer macros are the kit's abstract views (fixed read time, setup and hold, one view for every corner, no layout, 4 mW each), so paths into and out of them, the power and the static drop are estimates. |
| Hold margin at the top | Hold is met by +11.9 ps at FF inside the block. Flat timing of a block inside its top can read a few ps worse, so the SoC's own flat run must check the paths into and out of each copy (integration guide, section Hand-off views). |
| Mutant survivors | On the release 1.2 RTL, 3 of 30 and 1 of 20 in control logic survive: `u_extractor.keep_2` stuck at 0, the report buffer's read gate enable stuck at 1, and a lane reset and `write_open` stuck in the report buffer's write gate enable, the last two changing only its clock pin while a port is idle; tb/README.rst, section Mutant survivors, traces the same kinds on the 1.1 RTL. |
| Bench harness | The late invalidation bench repeats the slot reuse bench's clocks, port wiring and register tasks (about 110 lines, found by `duplicates`); each bench is a top of its own in the sign-off's extra benches, and no shared include was written. |
| Late invalidation bench | The round start case sweeps only a write that clears ENABLE. A write that changes the AID one edge before the round start and one on the start edge look the same at the ports, so that variant is not swept. |
| Reset distribution | A registered copy of the core reset for each unit was prepared against sign-off run 1's worst paths but not taken: it moves the core's release by a cycle, which the bench's reset model rejects, and the closure run's worst paths are elsewhere (runs/rtl-freeze.rst, runs/closure-setup.rst). |
| Flat timing across a hierarchy | not applicable: the design is one flat level |
| ECO detailed route | The ECO's detailed route has met DRT-1231 (a pin with no access point) on a pin of an untouched net in earlier runs and routed on a later attempt (`flow/eco_route.sh`, up to four). In the release 1.2 run it met it once (`u_sequencer.pending[3]_reg/SE`) and routed in its second attempt. |
| Release 1.2 setup | **Missed**: +5.6 ps at SS at sign-off against release 1.0's +12.7 ps (a pass of the sign-off's 0 ps). The worst path is the input `mac_desc_ready` into `mac_desc_valid_raw_reg` within the MAC's 424 ps budget; the worst register path reads +9.6 ps, from `cmp_old` (the latest clock) through an ECO delay cell into the change monitor (the earliest clock). The timing round repaired to 20 ps on its estimate and read +9.6 ps once routed; no further round was run (runs/release-1.2.rst). Release 1.1 missed the same target after three attempts. |
| Release 1.1 | Release 1.1 (0fa7aa1) missed its area, setup and hold targets, each after three attempts (runs/release-1.1-trials.rst, runs/release-1.1-second-run.rst); release 1.2 meets area and hold. Its second release run missed the requirements' clock skew at SS (102.6 ps) with release 1.1's clock tree stage; release 1.2's stage meets it (72.7 ps). |
