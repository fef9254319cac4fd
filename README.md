# Dalhousie-BFM

Dalhousie-BFM is the beamforming feedback manager of a 4x4 Wi-Fi 6 access point radio. It
sounds up to eleven stations, unpacks their compressed beamforming reports from the MAC,
rebuilds each tone's 4x2 steering matrix with two Givens engines, keeps the matrices in a
store of nine SRAM macros and serves them to the transmit precoder with a fixed latency of
four clock edges. The block is hardened as one flat ASAP7 macro for a 941 ps core clock
(1.0625 GHz at SS, 0.63 V, 100 C), about 50,000 cells and ten SRAM macros, and is placed
three times in the SoC.

![Routed layout](runs/layout_routed.png)

The routed layout of the second pass: wiring on M3 (green) to M7, the M9 supply straps as
outlines, the store's nine SRAM columns on the east and the report buffer at the north.
Drawn from the GDS by `make picture` (flow/route_image.py).

The block is **not signed off**. The RTL is frozen (runs/rtl-freeze.rst). The frozen RTL has
been taken through the committed flow to a routed, filled and extracted layout with a GDS,
and a whole `signoff run` was made on it in both modes at the slow, typical and fast corners
(runs/backend-second-pass.rst, runs/signoff-first-run.rst). That run ended SIGNOFF FAIL:
four checks fail (routing, drc, slack and electrical), each miss now listed in
`signoff/pending` with its figure, and the other 25 checks pass or have nothing to judge. The project's own post-layout scripts all pass on the same layout.

## Targets

Figures on the layout are from the second pass (runs/backend-second-pass.rst) and its whole
sign-off run, "sign-off run 1" below (`signoff run signoff/bfm.toml -j 8 --record`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput: four MU two-column reports stored | 2,400 cycles at two engines | 1,995 cycles | sign-off run 1, bench run `test=workload` |
| Engines (cell count nearest 50,000) | 1 to 3 | 2 (48,594 logic cells; 34,303 at one, 62,378 at three) | `make synth`, runs/synthesis-size.rst |
| Testbench runs | all pass | 12 of 12 on the RTL, and on the synthesized and final netlists from four starts | sign-off run 1, `bench` and `gatesim` |
| Line and branch coverage | 90% | 99.1% lines (930 of 938), 98.8% branches (425 of 430) | sign-off run 1, `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 (one more proved equivalent) and 20 of 20 | sign-off run 1, `mutants` |
| Core clock, setup | 941 ps at SS | worst setup slack +1.7 ps at SS (reset fan-out into engine 0's context registers) | sign-off run 1, `slack` |
| Hold | 0 ps at every corner | **missed**: -2.2 ps at FF in the functional mode (one endpoint into the report buffer macro); -6.8 ps at FF and -1.0 ps at TT in the shift mode (reset pins into their synchronizers) | sign-off run 1, `slack` |
| Slew | Liberty's | **missed**: 10 scan-enable pins of `clk_reg` registers at 330 ps against 320 ps at FF | sign-off run 1, `electrical` |
| Routing | no marker | **missed**: 6 M4 spacing markers, where the stacked store macros abut | sign-off run 1, `routing`; runs/backend-second-pass.rst |
| Setup and hold uncertainty | 28 ps and 10 ps | in the constraints; `sdc` passes | sign-off run 1, `sdc` |
| Port budgets | MAC 424 ps, precoder 376 ps, register port 2.0 ns | in the constraints; `sdc` and `clocks` pass | sign-off run 1 |
| Clock insertion delay and skew | 350 ps and 80 ps | 311.0 ps and 56.1 ps at SS, 218.4 ps and 52.6 ps at FF, routed and extracted, SRAM clock pins included | `scripts/clock_tree_report.tcl` on `build/flow/final.odb` |
| SLVT share of cells | 32% | 0.9% (468 of 54,082 standard cells) | `scripts/slvt_share.tcl` on `build/flow/final.odb` |
| Static IR drop per rail | 3% | 2.03% on VDD (14.2 mV), 1.83% on VSS, fed over the 20 M9 strap pins of each net | sign-off run 1, `ir` |
| Power | (reported) | 87.2 mW at TT on the workload run (41.3 mW internal, 1.4 mW leakage) | sign-off run 1, `power` |
| Starting utilization | 53% | 53.0% (core 197.910 x 132.030 um, die 208.710 x 142.830 um) | `make floorplan`, runs/rtl-freeze.rst |
| Scan chains | eight, one clock each | 8 chains (7 x 1,022 to 1,023 flops on `clk_core`, 82 on `clk_reg`), shift simulation passes on the final netlist | `scripts/scan_shift_sim.sh` |
| Control outputs after each reset | never unknown | no unknown in the four-state simulation | `scripts/xcheck.sh` |

Figures that rest on the abstract SRAM views (fixed 218 ps read, 50 ps setup and hold, one
view for every corner) are estimates.

## RTL freeze

The RTL is frozen at the content of `rtl/` as of commit 6d81355. The frozen RTL measures
7,236.8 um2 of standard cells (48,594 logic cells at two engines) and 6,601.1 um2 of macros;
at 53% starting utilization and 3:2 that gives a core of 197.910 x 132.030 um and a die of
208.710 x 142.830 um (29,810 um2, held by a goal in `signoff/bfm.toml`). The core is taller
than the 130 um that three stacked store macros need, so the store stands in three-high
bit-slice columns (design review finding R10). The first whole sign-off run called for no RTL
change. A later RTL change needs a reason from a report, a review finding or a failing test
(runs/rtl-freeze.rst).

## Building and testing

The test command is:

    make check

It runs the reference model's tests, regenerates the bench vectors and compares them with the
committed ones, runs the sign-off tool's lock, design, bench and mutant checks on the RTL,
takes the design through synthesis, floorplan, power grid, placement and scan stitching, runs
the tool's early checks on the stitched database, and holds it to the floorplan and scan
targets (utilization, macro legality and orientation, channels, pin sides, routing layers,
eight chains of one clock each).

`make signoff` rebuilds the block from a clean checkout to GDS (about three hours on this
machine, most of it detailed routing), runs the project's own post-layout scripts (clock
insertion and skew at SS and FF, SLVT share, the scan shift simulation on the final netlist,
the four-state reset check), writes the hand-off views (`make views`: an abstract LEF and a
Liberty model for SS and for FF, each corner in a session of its own) and then runs the whole
`signoff run signoff/bfm.toml`. It stops at the first step that fails, so with the misses
listed under Open items the sign-off run ends FAIL until they are mended.

The sign-off command `signoff` is the project's sign-off: only its SIGNOFF PASS signs the
block off. The project's own scripts cover only what it does not measure.

The project needs these tools on the machine: the sign-off command `signoff`, OpenROAD, Yosys
with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with
pytest (installed by `.ci/run`). The ASAP7 platform files are used where the installed flow
keeps them (`$FLOW_HOME/platforms/asap7`); none is copied into the repository.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, top `bfm` |
| `tb/` | top-level testbench and simulation models of the kit cells and macros |
| `model/` | Python reference model, its tests and the vector generator |
| `tests/cases/` | generated bench vectors (do not edit by hand) |
| `tests/xcheck/` | four-state reset check (Icarus) |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Tcl flow over Yosys and OpenROAD, one script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, design review |
| `runs/` | runs table and records of runs that decided something |

## Open items

| Item | Status |
|---|---|
| Routing markers | 6 M4 spacing markers: each upper store macro's `rd_out[0]` pin lies 0.048 um above its bottom edge, and the columns stack the macros with no gap, so the pin stands too close to the obstruction of the macro below. The fix is a gap of one row between stacked macros in the floorplan (runs/backend-second-pass.rst); it needs a whole new run. |
| DRC | 85 markers of M7.W.2 (M7 wider than 640 nm horizontally) around the report buffer macro, in the 63 of 315 windows that the deck sampled: a query of the power grid database finds 2,720 M6-M7 and M7-M8 vias of the macros' grid with eight cut columns, 830 nm of M7, over the report buffer and all three store columns, while the core grid's stacks are held to two cut columns. The fix is the same two-column limit on the macro grid's connection; it needs a whole new run. |
| Hold at FF | functional mode -2.2 ps (one endpoint into the report buffer macro); shift mode -6.8 ps at FF and -1.0 ps at TT on the reset pins into their synchronizers, which the flow's repair (functional constraints only) does not see |
| Slew at FF | 10 `SE` pins on the scan enable tree at 330 ps against 320 ps; the tree was repaired on placement estimates |
| ECO stage | `flow/eco.tcl`, run after `flow/route_spef.tcl` (each with `openroad -no_init -no_splash -exit`; no make rule yet), repairs the routed database and adds hold buffers for the shift mode's reset pins. Its first trial failed because it extracted parasitics in its own session, which drops the router's patches (796,753 markers). The second routed back to the store's six markers in 38 minutes, and `signoff run --only slack,electrical,routing` on a filled copy passed slack in both modes at every corner, but the ten scan-enable slews stayed. It is not yet a stage of the flow, so the whole sign-off run's figures above are without it (runs/signoff-first-run.rst). |
| Detailed routing time | the router ran all 64 iterations (113 minutes on eight threads) although it stood at six markers from the seventh; a cap on the iterations waits for the next whole run |
| Flat timing across a hierarchy | not applicable: the design is one flat level |
| Duplicated setup | the clock tree, global route, finish and ECO scripts repeat the same two-corner library and constraint setup and slack report (the duplicates tool lists six such pairs); one shared procedure waits for the next whole run, since a change to the shared scripts reruns every stage |

The design is one flat level, so there is no flat timing across a hierarchy to check.
