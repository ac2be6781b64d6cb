# Hosta-SST

Hosta-SST is the swath-seam stitcher of a wafer inspection ASIC. The detector images the wafer in swaths that overlap by two rows and labels defect blobs inside each swath. This block joins the blobs that cross each seam with a union-find over two SRAM label tables, merges their bounding box, pixel count, peak and region set at one root, and sends one record for every finished blob. It is built on IHP SG13G2 at 120 MHz with eight SRAM macros, and kept on sky130 as a synthesized reference from the same RTL.

![Layout of run R12 after detailed-route pass 4](runs/r12-layout.png)

**Status: not signed off, and release 1.0 has not been made.** The RTL passes its testbench, coverage and mutant bars. After the RTL freeze the union queue and the resolver were cut for timing and the resolver got a record FIFO, which grew the netlist to 58.6% of the frozen outline's core. Run R12 takes that netlist through global route with 67 overflows and -1.551 ns of setup on global-route parasitics, and its detailed route went from 29,646 markers after the first pass to 1,347 after pass 4 (R08: 22,924 after its only pass). The router's continuation from there was stopped for time. Sign-off's timing, clock, electrical and antenna items were run on R12's pass-4 layout; the last whole sign-off run is R08, on the netlist before the cuts, and its figures for DRC, LVS, IR drop and power describe that older design. Every miss stands in `signoff/pending` with its figure.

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

Each figure names the run that made it; the runs and their commits are in `runs/runs.rst`. R08 ran the netlist of commit 58d7255, R12 that of commit de89a5e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_core` setup, slow corner, func | WNS >= 0 at 8.333 ns | -4.540 ns, 447 endpoints, union queue filter loop, on the unconverged pass-4 wires (R12); -1.551 ns on global-route parasitics (R12) | R12 sign-off items |
| `clk_core` setup, slow corner, shift | WNS >= 0 at 40 ns | -0.098 ns, 1 endpoint, register-port crossing bound of 8.333 ns | R12 sign-off items |
| Hold, fast corner, func and shift | >= 0 | -0.051 ns, 6 endpoints (seam buffer to comparator scan inputs) | R12 sign-off items |
| `clk_core` insertion delay | <= 2.7 ns at every sink | 3.116 ns latest, 2.399 ns mean, routed, slow corner, `sg13g2_buf_2` at the pin (R12); 3.024 ns (R08) | R12, R08 `scripts/check_clocks.tcl` |
| Macro clock lead | 0.3 to 0.6 ns before the capture registers | 0.445 to 0.576 ns at six pins, 0.73 ns at seam bank 0's pair, routed | R12 `scripts/check_clocks.tcl` |
| Clock slew at typical | <= 150 ps | 471.98 ps at 73 of 4,739 clock pins; port skew 0.512 ns at one register against 0.5 ns | R12 sign-off items |
| Band throughput (`band_px_per_cycle`) | >= 8.0 | 8.000 | bench `workload` |
| Union service (`union_interval`) | <= 4.0 cycles | 4.000 | bench `workload` |
| Walk rate with ready high | one record a cycle (specification) | 511 roots in 510 cycles | bench case `walk_rate` |
| Size | about 31,000 cells, 8 macros | 33,414 logic cells, 8 macros | synthesis of de89a5e |
| Utilization | 53% at the floorplan, fixed at RTL freeze | 53.0% at the freeze; 58.6% inside the frozen outline after the cuts (68.3% after the tree and repair) | R08, R12 |
| Local density | below 65% in every region | 68.1% centre column, 68.8% and 67.7% band inner ends at global placement; up to 82.6% after repair | R12 |
| Global-route overflow | 0 | 67 after repair (reserves 0.4, 0.25, 0.1) | R12 |
| Detailed route | no markers | 1,347 after pass 4 (29,646 after pass 0), in three dense spots of the centre; 1,269 in signoff's router check | R12 |
| Antennas | none | 33 nets, worst ratio 218.03, no antenna round run | R12 sign-off items |
| Slew, capacitance and fanout | within Liberty and SDC limits | 283 slew and 86 capacitance pins over at the slow corner | R12 sign-off items |
| Static IR drop | <= 2% per rail | 0.11% VDD, 0.10% VSS (feed points of an assumed chip grid) | R08 sign-off |
| DRC, LVS | clean | DRC 5,061 markers, LVS 1,483 shorts, all at router markers | R08 sign-off |
| Power, workload | recorded | 23.6 mW at the typical corner | R08 sign-off |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 control | bench of 2f10ee2 |
| Coverage | 90% lines and branches | 99.68% lines, 99.22% branches | bench of 2f10ee2 |
| Gate simulation, IHP netlists | all runs pass | 24 of 24 | R08 sign-off |
| Equivalence, RTL against final netlist | proved | passed (scan held off) | R08 sign-off |
| Scan shift, every chain of the final netlist | passes | 9 chains, pass | R08, `tests/scan` |
| Four-state run of the final netlist | no control output unknown after reset | pass | R08, `tests/xprop` |
| sky130 reference netlist through the bench | passes | all twelve runs pass from three random starts and all ones | sky130 sign-off (R08) |

## Closed and open

Closed since R08:

* The union queue's `held_mask` logic and compaction, and the resolver's held load, are cut in the RTL. A review of the changed specification (DR-20 to DR-28) found a halved walk rate, which the record FIFO restored, and the bench covers the resolve order and the walk rate.
* The clock tree reaches its latest register sink at 2.02 ns after the tree instead of 2.69 ns, and the `clk_cfg` root keeps the fanout limit.
* The kit's extraction rules are copied as a file and read by every stage. The hand-off views have their own model SDC without a driver, one session a corner, and are compared with the block's own timing.
* Global-route reserves that the router's first passes bear out, a marker map by zone, and a detailed route that goes on to its end when few markers are left.

Open, with the figures above:

* Setup in the union queue filter's one-cycle loop (compares against three sets of earlier pairs, then the survivor mask), 25 to 32 levels on routed wires.
* Density: the netlist grew inside the frozen outline, and no placement met both 65% everywhere and a routable global route (R11).
* Detailed routing has not been run to its end on the current design, so DRC, LVS, antenna repair and a whole sign-off run on it are not yet done.
* The clock ports carry `sg13g2_buf_2` as the locked limits fix, which adds about 0.35 ns to every insertion figure.

## Release 1.0

Release 1.0 has not been made. It needs one `make signoff` from a clean checkout of the current design, and that run has not been made. The hand-off views build with `make views` (built on R08's database during development, see `runs/views-comparison.rst`).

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
| `make place`, `make cts`, `make groute`, `make route`, `make eco` | the flow up to that stage, each stage from the one before |
| `make views` | GDS, DEF, netlists with and without supplies, LEF, SPEF per corner, SDC by mode and one Liberty view per corner in `build/hosta_sst/final/`, and the sky130 reference netlist |
| `make compare-models` | a few arcs of each Liberty view against the routed block's own timing |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both configurations, and the project's own scripts with their bad inputs (`scripts/signoff.sh`) |
| `tests/scan/run.sh NETLIST DIR` | the scan shift simulation through every chain of a netlist |
| `tests/xprop/run.sh NETLIST DIR` | the four-state Icarus run of an IHP netlist |

`build/` holds every generated file and can be deleted at any time.
