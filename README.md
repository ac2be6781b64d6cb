# Hosta-SST

Hosta-SST is the swath-seam stitcher of a wafer inspection ASIC. The detector images the wafer in swaths that overlap by two rows and labels defect blobs inside each swath. This block joins the blobs that cross each seam with a union-find over two SRAM label tables, merges their bounding box, pixel count, peak and region set at one root, and sends one record for every finished blob. It is built on IHP SG13G2 at 120 MHz with eight SRAM macros, and kept on sky130 as a synthesized reference from the same RTL.

![Routed layout of run R25f after its two ECO rounds](runs/r25-routed.png)

**Status: release 1.0 is not signed off.** Its figures come from R25f (`runs/r25-release.rst`): `make signoff` of commit 56df8b7 run from R25's route stage, that is, the two ECO rounds, the views, the sign-off command and the project's own scripts. R25 is `make signoff` in a clean clone of commit 396951b; it was fast-forwarded during its detailed route to ECO changes that no stage before the ECO reads, and R25f, a copy of its clone, went on from its route stage at 56df8b7, so every stage of R25f read the files of its commit. Signoff fails on setup in `func` (-1.431 ns, 63 endpoints) and port skew at the slow corner (0.568 ns), with slew and capacitance at 10 and 7 pins at slow; hold at every corner, setup in `shift`, clock slew, routing, antennas, the kit's DRC deck, LVS, IR drop, power, gate simulation and equivalence pass, and so do the project's clock and floorplan checks with the density misses listed. Every miss stands in `signoff/pending` with its figure.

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

Each figure names the run that made it; the runs and their commits are in `runs/runs.rst`. "R25f" is the sign-off of `make signoff` at commit 56df8b7 from R25's route stage; "R25r" is the sign-off of the same route-stage layout without the ECO. R08 ran the netlist of commit 58d7255, R12 to R25 that of commit de89a5e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_core` setup, slow corner, func | WNS >= 0 at 8.333 ns | -1.431 ns, 63 endpoints, comparator's second stage into the union queue filter (R25r, route stage: -1.745 ns; R24: -1.913 ns) | R25f |
| `clk_core` setup, slow corner, shift | WNS >= 0 at 40 ns | passes, +0.921 ns (R25r: +0.048 ns on the register-port crossing bound; R24: -0.698 ns) | R25f |
| Hold, every corner, func and shift | >= 0 | passes, +0.020 ns at fast (R25r: -0.225 ns) | R25f |
| `clk_core` insertion delay | <= 2.7 ns at every sink | passes, 2.639 ns latest (`u_resolve.buffer[3][22]_reg`), mean 1.906 ns, slow corner, `sg13g2_buf_2` at the pin (R25r: 2.883 ns) | R25f, `scripts/check_clocks.tcl` |
| Macro clock lead | 0.3 to 0.6 ns before the capture registers | passes, 0.360 to 0.470 ns at all ten macro clock pins (R25r: 0.284 to 1.132 ns) | R25f, `scripts/check_clocks.tcl` |
| Clock slew at typical | <= 150 ps | passes, 139.96 ps worst (R24: 157.11 ps at 6 pins) | R25f |
| Port skew, `clk_core` | <= 0.5 ns | 0.568 ns at slow, 2 of 259 port registers; passes at typical (R25r: 0.786 ns) | R25f |
| Band throughput (`band_px_per_cycle`) | >= 8.0 | 8.000 | bench `workload` |
| Union service (`union_interval`) | <= 4.0 cycles | 4.000 | bench `workload` |
| Walk rate with ready high | one record a cycle (specification) | 511 roots in 510 cycles | bench case `walk_rate` |
| Size | about 31,000 cells, 8 macros | 33,016 cells (signoff's count), 8 macros | R25f |
| Utilization | 53% at the floorplan, fixed at RTL freeze | 53.0% at the freeze; 58.6% inside the frozen outline after the cuts; 686,681 um2 of cells on the final layout | R08, R16, R25f |
| Local density | below 65% in every region | 65.3% centre column and 66.5% west band inner end at global placement (R16); on the final layout input fence 73.5%, resolve fence 67.0%, merge fence 66.0%, bank 1 fence 65.3%, seam fence 66.0%, centre column 78.5%, west band inner end 82.0%, east band inner end 70.9%, north-west channel 65.3% (`scripts/check_floorplan.tcl`) | R16, R25f |
| Global-route overflow | 0 | 41 in the congestion map after the third route (36 gcells) | R25 |
| Detailed route | no markers | signoff's router check passes; 0 markers after the detailed route's 17 passes (1 h 9 min); the ECO's rounds routed clean after 8 and 5 passes | R25, R25f |
| Antennas | none | pass, 0 violations (45 diodes in the route stage, 4 and 2 in the ECO's rounds) | R25f |
| Slew, capacitance and fanout | within Liberty and SDC limits | 10 slew and 7 capacitance pins over at the slow corner (R25r: 36 and 9); every port buffered | R25f |
| Static IR drop | <= 2% per rail | passes, 0.103% (feed points of an assumed chip grid) | R25f |
| DRC, LVS | clean | the kit's DRC deck clean, LVS clean | R25f |
| Power, workload | recorded | 29.98 mW | R25f |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 control | R25f |
| Coverage | 90% lines and branches | 99.68% lines, 99.22% branches | R25f |
| Gate simulation, IHP netlists | all runs pass | 24 of 24 (synthesized and final netlists) | R25f |
| Equivalence, RTL against final netlist | proved | passes (6 of 6 items); R19: 164 of 164 outputs and 4,739 of 4,739 registers proved equal | R25f, R19 sign-off |
| Scan shift, every chain of the final netlist | passes | 9 chains (581 and 582 flops, 86 on `clk_cfg`), pass; the broken copies are rejected | R25f, `tests/scan` |
| Four-state run of the final netlist | no control output unknown after reset | pass | R25f, `tests/xprop` |
| sky130 reference netlist through the bench | passes | all twelve runs pass from three random starts and all ones | sky130 sign-off (R08) |

## Closed and open

Changed since R24, each from a cause that R24's or R25's run named (`runs/r25-release.rst`; the changes up to R24, among them the Metal4 and Metal5 estimates from R22's extraction and the diodes in their gates' fences, are in `runs/r24-release.rst`):

* The ECO upsizes to `sg13g2_buf_16` the drivers of clock tree nets routed over twice their half perimeter round the macro rows, before it measures and retunes the macro leads (`flow/eco.tcl`). In R25f the latest register came from 2.883 to 2.639 ns, the leads into 0.360 to 0.470 ns, and the project's clock check passes.
* The ECO runs in two rounds, the second on the first's repaired and extracted layout, and writes each outcome to a `.status` file (`Makefile`); round 2 took hold from -0.263 to +0.020 ns at fast in R25f. `ECO_ROUNDS=1` and `ECO_ROUNDS=0` stop after round 1 or before the ECO.
* Hot spots: the ECO's routing ended on markers, every time, where pin access is tightest (the union queue's packed rows, and the west band's inner end at 82% density). The places where a router left its last markers are listed (`flow/eco_hot_spots.txt`, with the detailed route's own last markers and, on a retry, the failed attempt's), and the repair's changes on every net within 30 um of them are undone before routing (resized back, new buffers taken out). With this the ECO routed clean in both rounds of R25f. Do-not-touch nets stopped the resizer instead (RSZ-3006, ODB-0372), and a repair that stops now passes the routed database on.
* The crossing bound's path in `shift` is timed in `func` too, at the same figure, and the ECO repairs it there.

Open, with the figures above:

* Setup in `func` (-1.431 ns): the worst paths, from the comparator's second stage into the union queue's filter, run through the hot spots. The ECO's sizer reached +0.022 ns on its estimates, and undoing its changes on the hot spots' nets took that back to -1.43 ns. The cause is the density there: the west band's inner end holds 82.0% after the tree and repair, against 65%, and the packed rows leave no pin access for a net routed again.
* Port skew at the slow corner (0.568 ns, 2 port registers, the worst `u_resolve.m_axis_blob_tdata[48]_reg`): the register tree's branch to the resolver runs through ten tree nets routed 3.0 to 4.5 times their half perimeter round the macro rows. The ECO's upsizing took 0.22 ns off; a tree whose branches follow the channels is not yet written.
* Slew and capacitance at 10 and 7 pins at slow, among them seam bank 1's data inputs at every corner.
* Density: nine regions over 65% after the tree and repair, up to 82.0% at the west band's inner end and 78.5% in the centre column.

## Release 1.0

Release 1.0 is R25f at commit 56df8b7, and it is **not signed off**. R25 ran `make signoff` from a clean clone to its route stage with the fast-forwards named in its record, and R25f ran `make signoff` at 56df8b7 in a copy of that clone from there to the end (two ECO rounds, the views, the sign-off command on both configurations and the project's own scripts); every figure in the targets table marked R25, R25r or R25f was checked against those runs. Signoff's verdict was SIGNOFF FAIL: on setup and port skew, which are listed, and on the pending row for hold that R25r had needed and R25f no longer does, since removed. With the release commit's pending rows, a full `signoff run signoff/hosta_sst.toml` on R25f's files (07:57 to 08:16) gave SIGNOFF OPEN: 27 checks passed, and slack, clocks and electrical failed only on listed items. That is not signed off, and `signoff run --release` was not run. The misses, each with its best figure and cause, are those under "Open" above and in `signoff/pending`.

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
| `make place`, `make cts`, `make groute`, `make droute`, `make route`, `make eco` | the flow up to that stage, each stage from the one before (`droute` is the detailed route alone, `route` its antenna rounds and fill, `eco` the ECO's two rounds) |
| `make views` | GDS, DEF, netlists with and without supplies, LEF, SPEF per corner, SDC by mode and one Liberty view per corner in `build/hosta_sst/final/`, and the sky130 reference netlist |
| `make compare-models` | a few arcs of each Liberty view against the routed block's own timing |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both configurations, and the project's own scripts with their bad inputs (`scripts/signoff.sh`); `ECO_ROUNDS=1` writes the views after ECO round 1, `ECO_ROUNDS=0` from the route stage's layout |
| `tests/scan/run.sh NETLIST DIR` | the scan shift simulation through every chain of a netlist |
| `tests/xprop/run.sh NETLIST DIR` | the four-state Icarus run of an IHP netlist |

`build/` holds every generated file and can be deleted at any time.
