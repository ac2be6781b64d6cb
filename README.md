# Hosta-SST

Hosta-SST is the swath-seam stitcher of a wafer inspection ASIC. The detector images the wafer in swaths that overlap by two rows and labels defect blobs inside each swath. This block joins the blobs that cross each seam with a union-find over two SRAM label tables, merges their bounding box, pixel count, peak and region set at one root, and sends one record for every finished blob. It is built on IHP SG13G2 at 120 MHz with eight SRAM macros, and kept on sky130 as a synthesized reference from the same RTL.

![Routed layout, run R08](runs/r08-layout.png)

**Status: not signed off.** The RTL and the testbench pass, and the design has been taken to a routed GDS and through a whole sign-off run in both modes (run R08). That run fails: detailed routing was stopped after its first pass with 31,597 router markers, so routing, DRC and LVS fail, and setup misses by 2.650 ns at the slow corner in the union queue's `held_mask` logic. The misses, with their figures, stand in `signoff/pending` and in the table below. The views in `build/hosta_sst/final/` are fit for floorplanning the chip, not for its sign-off.

## RTL freeze and outline

The RTL was frozen at commit 58d7255, and the outline is fixed from the measured area of that netlist. After the freeze an RTL change is made in `rtl/` like any other, when a report, a review or a failing test gives its reason, and the outline and pin sides stay as frozen. An ECO script on the frozen database is kept for a change that is asked for as an ECO, and none has been.

Changes after the freeze:

| Change | Reason |
|---|---|
| Union queue: a routed stage after the counted beat, last-four selects held as pixel flags, separate filter compares for the counted beat and the recent pairs | Setup failed after routing (R08, -2.650 ns) on the compaction and on `held_mask` logic of 36 to 39 levels, which had passed at placement (+0.115 ns in R06) |
| Resolver: a found stage between the table read and the held entry | The walk set compare drove the 84-register held load in one cycle and led the failing paths after the tree (R08) |

The outline at the freeze:

| Figure | Value |
|---|---|
| Die | 2,009.76 x 1,256.10 um (1.6:1), 2,524,460 um2 |
| Core | 1,889.76 x 1,179.36 um, 2,228,707 um2 |
| Margins | 70.08 um west, 49.92 um east, 37.80 um south, 38.94 um north |
| Macros | 8, 1,201,915 um2 |
| Standard cells entering placement | 544,200 um2 (scan flops in, no fill) |
| Utilization at the floorplan | 53.0% (cells over core less macros) |

## Targets against results

Each figure names the run or commit that made it; the runs are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_core` setup, slow corner, func | WNS >= 0 at 8.333 ns | -2.650 ns, 964 endpoints (union queue `held_mask` to `counted_last_older`) | R08 sign-off |
| `clk_core` setup, slow corner, shift | WNS >= 0 at 40 ns | -0.054 ns, 6 endpoints (register port crossing bound) | R08 sign-off |
| Hold, fast corner, func and shift | >= 0 | -0.011 ns, 3 endpoints (seam bank 0 data pins) | R08 sign-off |
| `clk_core` insertion delay | <= 2.7 ns at every sink | 3.024 ns worst, 2.577 ns mean (slow corner, nominal SPEF) | R08, `scripts/check_clocks.tcl` |
| Macro clock lead | 0.3 to 0.6 ns before the capture registers | 0.756 to 0.854 ns after routing (0.39 to 0.53 ns with placement parasitics) | R08, `scripts/check_clocks.tcl` |
| Clock slew at typical | <= 150 ps | 277.76 ps at 14 of 4,237 clock pins | R08 sign-off |
| `clk_cfg` | 25 ns, 11 ns port budgets | met in both modes | R08 sign-off |
| Band throughput (`band_px_per_cycle`) | >= 8.0 | 8.000 | bench `workload`, R08 sign-off |
| Union service (`union_interval`) | <= 4.0 cycles | 4.000 | bench `workload`, R08 sign-off |
| Size | about 31,000 cells, 8 macros | 30,008 logic cells, 8 macros | R08 sign-off |
| Utilization | 53% at the floorplan | 53.0% (61.6% after the tree and repair) | R08 |
| Global-route overflow | 0 | 24 | R08 |
| Detailed route | no markers | 31,597 markers after the first pass (mostly Metal2 and Metal3 shorts); 13,812 in signoff's own router check | R08 |
| Antennas | none | 28 nets | R08 sign-off |
| Slew, capacitance and fanout | within Liberty and SDC limits | 178 slew, 77 capacitance and 2 fanout pins over at the slow corner | R08 sign-off |
| Static IR drop | <= 2% per rail | 0.11% VDD, 0.10% VSS (feed points of an assumed chip grid) | R08 sign-off |
| DRC, LVS | clean | DRC: 5,061 markers, all on metal and via rules (M2.b 4,371, M5.b 330, M4.b 160, M3.b 155), front end and wells clean; LVS: 1,483 shorts at router shorts, ports, devices and opens pass | R08 sign-off |
| Power, workload | recorded | 23.6 mW at the typical corner (sum of signoff's instance table) | R08 sign-off |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 control | R08 sign-off |
| Coverage | 90% lines and branches | 99.46% lines, 98.99% branches | R08 sign-off |
| Gate simulation, IHP synthesized and final netlists | all runs pass | 24 of 24 | R08 sign-off |
| Equivalence, RTL against final netlist | proved | passed (scan held off) | R08 sign-off |
| Scan shift, every chain of the final netlist | passes | 9 chains, 518 to 519 and 86 flops, pass | R08, `tests/scan` |
| Four-state run of the final netlist | no control output unknown after reset | pass | R08, `tests/xprop` |
| sky130 reference netlist through the bench | passes | all twelve runs pass from three random starts and all ones | sky130 sign-off |

Open items stand in `signoff/pending` with their figures. `runs/signoff.csv` holds the main figures of the R08 sign-off run, written by `signoff run --record`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the kit wrappers |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated stimulus and expected records (`model/gen_cases.py`), and the bad inputs of the project's own checks |
| `tests/scan/`, `tests/xprop/` | the scan shift simulation and the four-state Icarus run of a netlist |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the GDS stream script |
| `scripts/` | the CI and sign-off drivers, the floorplan and clock checks, and the IR feed-point writer |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the run table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), Python 3 and the IHP SG13G2 and sky130 kits under `$PDK_ROOT`. The flow reads the IHP platform files of OpenROAD-flow-scripts under `$FLOW_HOME` for its technology set-up and extraction rules. The layout pictures need ImageMagick (`magick`, Debian package `imagemagick`).

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: case check, signoff lock, design, bench, coverage and mutants, the flow through global placement with the floorplan check, and signoff's early run |
| `make synth` | IHP synthesis with the cell count by unit (`DEPTH=N` overrides the queue depth) |
| `make synth-sky130` | the sky130 reference netlist |
| `make place`, `make cts`, `make groute`, `make route` | the flow up to that stage, each stage from the one before |
| `make views` | GDS, DEF, netlist, LEF, SPEF and one Liberty view per corner in `build/hosta_sst/final/` |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both configurations, and the project's own scripts with their bad inputs (`scripts/signoff.sh`) |
| `tests/scan/run.sh NETLIST DIR` | the scan shift simulation through every chain of a netlist |
| `tests/xprop/run.sh NETLIST DIR` | the four-state Icarus run of an IHP netlist |

`build/` holds every generated file and can be deleted at any time.
