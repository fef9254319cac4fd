# Dalhousie-BFM

Dalhousie-BFM is the beamforming feedback manager of a 4x4 Wi-Fi 6 access point radio. It
sounds up to eleven stations, unpacks their compressed beamforming reports from the MAC,
rebuilds each tone's 4x2 steering matrix with two Givens engines, keeps the matrices in a
store of nine SRAM macros and serves them to the transmit precoder with a fixed latency of
four clock edges. The block is hardened as one flat ASAP7 macro for a 941 ps core clock
(1.0625 GHz at SS, 0.63 V, 100 C), about 50,000 cells and ten SRAM macros, and is placed
three times in the SoC.

![Placed layout](doc/floorplan_place.png)

The block is **not signed off**. The function is complete and passes the sign-off tool's
function checks, and the layout has been placed, scan-stitched and clock-tree built, but
detailed routing has not converged yet, so no GDS and no whole sign-off run exist. The open
items are listed below and in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput: four MU two-column reports stored | 2,400 cycles at two engines | 1,995 cycles | `signoff run --only bench`, run `test=workload` |
| Engines (cell count nearest 50,000) | 1 to 3 | 2 (48,594 logic cells; 34,303 at one, 62,378 at three) | `make synth`, runs/synthesis-size.rst |
| Testbench runs | all pass | 12 of 12, and all 12 on the synthesized netlist from four starts | `signoff run --only bench`, `--only gatesim` (synthesized netlist) |
| Line and branch coverage | 90% | 99.1% lines, 98.4% branches | `signoff run --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 (one more proved equivalent) and 20 of 20 | `signoff run --only mutants` |
| Core clock | 941 ps at SS | placed: WNS +31.6 ps, TNS 0, no SLVT cells; +0.5 ps after the tree and global route of the first back-end pass | `make scan` in a clean clone (runs/runs.rst, place 4); runs/backend-first-pass.rst |
| Setup and hold uncertainty | 28 ps and 10 ps | in the constraints | `constraints/func.sdc` |
| Port budgets | MAC 424 ps, precoder 376 ps, register port 2.0 ns | in the constraints | `constraints/func.sdc` |
| Clock insertion delay and skew | 350 ps and 80 ps | 355.1 ps and 53.4 ps at SS, 235.4 ps and 44.0 ps at FF, on placement-estimated parasitics (not yet from a routed, extracted database) | `scripts/clock_tree_report.tcl`, runs/backend-first-pass.rst |
| SLVT share of cells | 32% | 1.9% after the clock tree and its repair | `scripts/slvt_share.tcl` on the clock tree database |
| Static IR drop per rail | 3% | not measured by sign-off yet | |
| Starting utilization | 53% | 53.0% | `make floorplan` |

Figures that rest on the abstract SRAM views (fixed 218 ps read, 50 ps setup and hold, one
view for every corner) are estimates.

## Building and testing

The test command is:

    make check

It runs the reference model's tests, regenerates the bench vectors and compares them with the
committed ones, runs the sign-off tool's lock, design, bench and mutant checks on the RTL,
takes the design through synthesis, floorplan, power grid, placement and scan stitching, runs
the tool's early checks on the stitched database, and holds it to the floorplan and scan
targets (utilization, macro legality and orientation, channels, pin sides, routing layers,
eight chains of one clock each).

`make signoff` rebuilds the block from a clean checkout to GDS and runs the whole sign-off
and the project's own post-layout scripts. It has not completed yet: detailed routing had not
converged when this was written (see Open items).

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
| Detailed routing | has not converged: 38,934 violations after the first pass with via stacks as wide as the M9 straps, 17,310 after narrowing the stacks; the rest is M2 pin access in dense rows (runs/backend-first-pass.rst) |
| GDS, final netlist, SPEF, LEF and Liberty views | not built yet, since routing has not finished |
| Whole sign-off run | not run yet; lock, design, bench, coverage, mutants, size and gate-level simulation of the synthesized netlist pass, and structure, crossings and equivalence pass on the scan-stitched database |
| Clock insertion delay at SS | 355.1 ps against 350 ps on estimated parasitics |
| Static IR drop | not measured by sign-off yet |

The design is one flat level, so there is no flat timing across a hierarchy to check.
