# Hosta-SST

Hosta-SST is the swath-seam stitcher of a wafer inspection ASIC. The detector images the wafer in swaths that overlap by two rows and labels defect blobs inside each swath. This block joins the blobs that cross each seam with a union-find over two SRAM label tables, merges their bounding box, pixel count, peak and region set at one root, and sends one record for every finished blob. It is built on IHP SG13G2 at 120 MHz with eight SRAM macros, and kept on sky130 as a synthesized reference from the same RTL.

![Routed layout of run R24 after its route stage](runs/r24-routed.png)

**Status: release 1.0 is not signed off.** Its figures come from R24, `make signoff` in a clean clone of commit 8239943 that was fast-forwarded to 52df7ec before the route stage and the ECO, the only stages that read the files changed between the two, so that every stage read the files of 52df7ec (`runs/r24-release.rst`). R24 ran from synthesis to sign-off in one make run: a detailed route of 21 passes to 1 marker, a route stage that cleared it and left 0 antenna violations, an ECO that took setup from -1.913 ns to -0.324 ns but stopped with 2 router markers and so passed the route stage's layout on, and the views, the sign-off command and the project's own scripts on that layout. Signoff fails on setup (-1.913 ns in `func`, -0.698 ns on the crossing bound in `shift`), clock slew (157.11 ps at 6 pins), port skew (0.698 ns) and, as listed misses, slew and capacitance; routing, antennas, the kit's DRC deck, LVS, hold at every corner, IR drop, power, gate simulation and equivalence pass. R23, `make signoff` of commit f90e563 untouched from start to end, gave the same verdict with worse figures (`runs/r23-release.rst`). Every miss stands in `signoff/pending` with its figure.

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

Each figure names the run that made it; the runs and their commits are in `runs/runs.rst`. "R24" is the sign-off of R24's make run on its route-stage layout (the ECO did not land). R08 ran the netlist of commit 58d7255, R12 to R24 that of commit de89a5e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_core` setup, slow corner, func | WNS >= 0 at 8.333 ns | -1.913 ns, 364 endpoints, comparator's second stage into the union queue filter (R23: -2.934 ns); -0.324 ns on the ECO's repaired layout, which kept 2 router markers | R24 |
| `clk_core` setup, slow corner, shift | WNS >= 0 at 40 ns | -0.698 ns on the register-port crossing bound of 8.333 ns, 1 endpoint (R23: -0.495 ns, R22 passes) | R24 |
| Hold, every corner, func and shift | >= 0 | passes, +0.059 ns (R23: -0.093 ns) | R24 |
| `clk_core` insertion delay | <= 2.7 ns at every sink | 2.809 ns latest (`u_resolve.buffer[3][22]_reg`), mean 1.905 ns, slow corner, `sg13g2_buf_2` at the pin (R23: 2.760 ns) | R24, `scripts/check_clocks.tcl` |
| Macro clock lead | 0.3 to 0.6 ns before the capture registers | 0.638 to 1.080 ns at the equivalence tables, record macro 1 and seam bank 1, the rest within the window, before the ECO's retune | R24, `scripts/check_clocks.tcl` |
| Clock slew at typical | <= 150 ps | 157.11 ps at 6 of 4,739 clock pins, one clock gate clone (R22: 304.04 ps at 15) | R24 |
| Port skew, `clk_core` | <= 0.5 ns | 0.698 ns, 2 of 259 port registers (R22 passes) | R24 |
| Band throughput (`band_px_per_cycle`) | >= 8.0 | 8.000 | bench `workload` |
| Union service (`union_interval`) | <= 4.0 cycles | 4.000 | bench `workload` |
| Walk rate with ready high | one record a cycle (specification) | 511 roots in 510 cycles | bench case `walk_rate` |
| Size | about 31,000 cells, 8 macros | 33,016 cells (signoff's count), 8 macros | R24 |
| Utilization | 53% at the floorplan, fixed at RTL freeze | 53.0% at the freeze; 58.6% inside the frozen outline after the cuts; 685,360 um2 of cells on the final layout | R08, R16, R24 |
| Local density | below 65% in every region | 65.3% centre column and 66.5% west band inner end at global placement (R16); after the tree and repair input fence 74.0%, resolve fence 66.9%, merge fence 65.0%, seam fence 66.0%, centre column 78.3%, west band inner end 81.8%, east band inner end 70.9% (`scripts/check_floorplan.tcl`) | R16, R24 |
| Global-route overflow | 0 | 5 at the first route, 34 at the third | R24 |
| Detailed route | no markers | signoff's router check passes; 1 marker after the detailed route's 21 passes, 0 after the route stage's marker round | R24 |
| Antennas | none | pass, 0 violations after one diode round (R22: 1 net) | R24 |
| Slew, capacitance and fanout | within Liberty and SDC limits | 29 slew and 9 capacitance pins over at the slow corner (R23: 143 and 56); every port buffered | R24 |
| Static IR drop | <= 2% per rail | passes (feed points of an assumed chip grid); R19: 0.115% VDD, 0.092% VSS | R24, R19 sign-off |
| DRC, LVS | clean | the kit's DRC deck clean, LVS clean | R24 |
| Power, workload | recorded | 29.79 mW | R24 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 control | R24 |
| Coverage | 90% lines and branches | 99.68% lines, 99.22% branches | R24 |
| Gate simulation, IHP netlists | all runs pass | 24 of 24 (synthesized and final netlists) | R24 |
| Equivalence, RTL against final netlist | proved | passes (6 of 6 items); R19: 164 of 164 outputs and 4,739 of 4,739 registers proved equal | R24, R19 sign-off |
| Scan shift, every chain of the final netlist | passes | 9 chains (581 and 582 flops, 86 on `clk_cfg`), pass; the broken copies are rejected | R24, `tests/scan` |
| Four-state run of the final netlist | no control output unknown after reset | pass | R24, `tests/xprop` |
| sky130 reference netlist through the bench | passes | all twelve runs pass from three random starts and all ones | sky130 sign-off (R08) |

## Closed and open

Changed since R22, each from a cause that R22's, R23's or R24's run named:

* The global-route estimates take Metal4 and Metal5 capacitance from a fit to R22's extraction, 0.193 and 0.189 fF/um where the platform gives 0.166 and 0.086 (`flow/kit_setup.tcl`). Long nets, which run half their length on Metal5, had held 1.5 times their estimate, and the routed layout read -2.9 ns where global route read -0.3 ns. R24's route-stage layout read -1.913 ns where R23's read -2.934 ns, with 29 slew pins over where it had 143.
* Each antenna diode joins the fence of the gate that it protects (`flow/diodes.tcl`, `flow/antennas.tcl`). R22's last antenna net had its diode carried 84 um out of the seam fence in every round; R23 and R24 end with no antenna violation.
* The ECO splits clock gate clones and upsizes tree buffers whose clock pins read over 140 ps at typical, judged in a session that loads the typical corner (`flow/clock_slew.tcl`).
* The locked legalization frees the FIRM cells that it is given, and the ECO checks the placement before it routes (`flow/reroute.tcl`, `flow/eco.tcl`). In R23's ECO six upsized FIRM cells had stayed over their neighbours, and the router ended on the shorts at their pins.
* New nets carry a wire load from their pins' span while the ECO's sizer runs. In R23 a new buffer drove 0.217 pF unseen, and setup read -1.038 ns after the repair where the sizer had ended at -0.019 ns.
* After its marker rounds the ECO moves the cells under the last few markers (cell rounds), and extracts the repaired layout in a session of its own (commit ff936ab). Not yet in a make run to its end.
* The pending floorplan row names each density item under its own key, so that the CI placement check lists its misses again.

Open, with the figures above:

* The ECO has not yet landed. R24's took setup to -0.324 ns and slew and capacitance to 8 and 5 pins on its repaired layout, but kept 2 Metal2 markers between packed `sg13g2_a22oi_1` pins in the union queue's rows. R24b, the ECO and later stages of R24 redone at ff936ab, moved those seven cells in a cell round; its router counted 343 markers after its first pass and ended its 30 passes at 4, more than the 2 it began with, so the ECO again passed the route stage's layout on (`runs/r24-release.rst`).
* Setup in `func` (-1.913 ns on the route-stage layout): the comparator-to-union-queue paths of 25 to 27 levels across 330 to 550 um.
* The crossing bound in `shift` (-0.698 ns): timed only by sign-off's shift constraints, which the ECO does not read.
* Clock insertion (2.809 ns) and port skew (0.698 ns): the register tree's branch to the resolver zigzags across record macro 1, and 14 tree nets are routed 2.5 to 4 times their pins' half perimeter round the macros. The tree builder clusters sinks without regard to the macros between them.
* Clock slew (157.11 ps at 6 pins), the macro leads and slew and capacitance at 29 and 9 pins, which the ECO repairs on its layout but which did not land.
* Density: up to 81.8% at the west band's inner end and 78.3% in the centre column after the tree and repair, against 65%.

## Release 1.0

Release 1.0 is R24 at commit 52df7ec, and it is **not signed off**. R24 ran `make signoff` from a clean clone to the end (every level to GDS, the sign-off command on both configurations, the project's own scripts and the views) with the fast-forwards named above, and every figure in the targets table marked R24 was checked against that run. Signoff's verdict is SIGNOFF FAIL, so `signoff run --release` was not run. The misses, each with its best figure and cause, are those under "Open" above and in `signoff/pending`.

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
| `make place`, `make cts`, `make groute`, `make droute`, `make route`, `make eco` | the flow up to that stage, each stage from the one before (`droute` is the detailed route alone, `route` its antenna rounds and fill) |
| `make views` | GDS, DEF, netlists with and without supplies, LEF, SPEF per corner, SDC by mode and one Liberty view per corner in `build/hosta_sst/final/`, and the sky130 reference netlist |
| `make compare-models` | a few arcs of each Liberty view against the routed block's own timing |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both configurations, and the project's own scripts with their bad inputs (`scripts/signoff.sh`) |
| `tests/scan/run.sh NETLIST DIR` | the scan shift simulation through every chain of a netlist |
| `tests/xprop/run.sh NETLIST DIR` | the four-state Icarus run of an IHP netlist |

`build/` holds every generated file and can be deleted at any time.
