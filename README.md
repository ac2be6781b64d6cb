# Hosta-SST

Hosta-SST is the swath-seam stitcher of a wafer inspection ASIC. The detector images the wafer in swaths that overlap by two rows and labels defect blobs inside each swath. This block joins the blobs that cross each seam with a union-find over two SRAM label tables, merges their bounding box, pixel count, peak and region set at one root, and sends one record for every finished blob. It is built on IHP SG13G2 at 120 MHz with eight SRAM macros, and kept on sky130 as a synthesized reference from the same RTL.

![Routed layout of run R25r, the route stage's layout of R25](runs/r25-routed.png)

**Status: release 1.0 is not signed off.** Its figures come from R25r (`runs/r25-release.rst`). R25 is `make signoff` in a clean clone of commit 396951b, fast-forwarded during its detailed route to the ECO changes of this release, which no stage before the ECO reads. Its ECO was stopped with 27 router markers left after its bounded router, and R25r, a copy of its clone at commit 40c13a3, ran `make signoff ECO_ROUNDS=0`: the views, the sign-off command and the project's own scripts on the route stage's layout. At the release commit the ECO stops in the resizer on R25's layout and passes that same layout on (R25e's `make eco` at commit 3e7b2bf), so `make signoff` signs off the layout that R25r signed off. Signoff fails on setup in `func` (-1.745 ns), hold at every corner (-0.225 ns at fast) and port skew (0.786 ns), with slew and capacitance listed; routing (0 markers after the detailed route's 17 passes), antennas, the kit's DRC deck, LVS, setup in `shift`, clock slew, IR drop, power, gate simulation and equivalence pass. Every miss stands in `signoff/pending` with its figure.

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

Each figure names the run that made it; the runs and their commits are in `runs/runs.rst`. "R25r" is the sign-off of R25's route-stage layout (`make signoff ECO_ROUNDS=0` at commit 40c13a3). R08 ran the netlist of commit 58d7255, R12 to R25 that of commit de89a5e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_core` setup, slow corner, func | WNS >= 0 at 8.333 ns | -1.745 ns, 170 endpoints, comparator's second stage into the union queue filter (R24: -1.913 ns); -0.324 ns on R24's ECO layout, which kept 2 router markers | R25r |
| `clk_core` setup, slow corner, shift | WNS >= 0 at 40 ns | passes, +0.048 ns on the register-port crossing bound of 8.333 ns (R24: -0.698 ns) | R25r |
| Hold, every corner, func and shift | >= 0 | -0.225 ns at fast, 79 endpoints, -0.190 ns at typical, -0.054 ns at slow; worst from `u_input.band_data[47]_reg` into seam bank 0's low macro (R24: passes, +0.059 ns) | R25r |
| `clk_core` insertion delay | <= 2.7 ns at every sink | 2.883 ns latest (`u_resolve.buffer[3][22]_reg`), mean 1.925 ns, slow corner, `sg13g2_buf_2` at the pin (R24: 2.809 ns) | R25r, `scripts/check_clocks.tcl` |
| Macro clock lead | 0.3 to 0.6 ns before the capture registers | 0.284 to 1.132 ns: record macros 0.310 and 0.359 ns, seam bank 0 0.284 and 0.288 ns, equivalence tables 0.723 and 0.734 ns, seam bank 1 1.102 and 1.132 ns, before the ECO's retune | R25r, `scripts/check_clocks.tcl` |
| Clock slew at typical | <= 150 ps | passes, 147.14 ps worst (R24: 157.11 ps at 6 pins) | R25r |
| Port skew, `clk_core` | <= 0.5 ns | 0.786 ns at slow, 5 of 259 port registers, 0.548 ns at typical (R24: 0.698 ns) | R25r |
| Band throughput (`band_px_per_cycle`) | >= 8.0 | 8.000 | bench `workload` |
| Union service (`union_interval`) | <= 4.0 cycles | 4.000 | bench `workload` |
| Walk rate with ready high | one record a cycle (specification) | 511 roots in 510 cycles | bench case `walk_rate` |
| Size | about 31,000 cells, 8 macros | 33,016 cells (signoff's count), 8 macros | R25r |
| Utilization | 53% at the floorplan, fixed at RTL freeze | 53.0% at the freeze; 58.6% inside the frozen outline after the cuts; 683,728 um2 of cells on the final layout | R08, R16, R25r |
| Local density | below 65% in every region | 65.3% centre column and 66.5% west band inner end at global placement (R16); after the tree and repair input fence 72.3%, resolve fence 66.9%, merge fence 65.1%, bank 1 fence 65.1%, seam fence 65.9%, centre column 78.3%, west band inner end 81.6%, east band inner end 70.9%, north-west channel 65.1% (`scripts/check_floorplan.tcl`) | R16, R25r |
| Global-route overflow | 0 | 41 in the congestion map after the third route (36 gcells) | R25 |
| Detailed route | no markers | signoff's router check passes; 0 markers after the detailed route's 17 passes (1 h 9 min), none left for the route stage | R25 |
| Antennas | none | pass, 0 violations after one diode round of 45 diodes | R25r |
| Slew, capacitance and fanout | within Liberty and SDC limits | 36 slew and 9 capacitance pins over at the slow corner (R24: 29 and 9); every port buffered | R25r |
| Static IR drop | <= 2% per rail | passes, 0.103% (1.23 mV; feed points of an assumed chip grid) | R25r |
| DRC, LVS | clean | the kit's DRC deck clean, LVS clean | R25r |
| Power, workload | recorded | 29.81 mW | R25r |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 control | R25r |
| Coverage | 90% lines and branches | 99.68% lines, 99.22% branches | R25r |
| Gate simulation, IHP netlists | all runs pass | 24 of 24 (synthesized and final netlists) | R25r |
| Equivalence, RTL against final netlist | proved | passes (6 of 6 items); R19: 164 of 164 outputs and 4,739 of 4,739 registers proved equal | R25r, R19 sign-off |
| Scan shift, every chain of the final netlist | passes | 9 chains (581 and 582 flops, 86 on `clk_cfg`), pass; the broken copies are rejected | R25r, `tests/scan` |
| Four-state run of the final netlist | no control output unknown after reset | pass | R25r, `tests/xprop` |
| sky130 reference netlist through the bench | passes | all twelve runs pass from three random starts and all ones | sky130 sign-off (R08) |

## Closed and open

Changed since R24, each from a cause that R24's or R25's run named (`runs/r25-release.rst`; the changes up to R24, among them the Metal4 and Metal5 estimates from R22's extraction and the diodes in their gates' fences, are in `runs/r24-release.rst`):

* The ECO upsizes to `sg13g2_buf_16` the drivers of clock tree nets routed over twice their half perimeter round the macro rows, before it measures the macro leads (`flow/eco.tcl`). On R24's wires the ten such drivers, upsized, brought the latest register 0.243 ns earlier and the port register that sets the port skew 0.226 ns earlier. Not yet landed.
* The ECO runs in two rounds, the second on the first's repaired layout, and writes each outcome to a `.status` file; `ECO_ROUNDS=1` and `ECO_ROUNDS=0` stop after round 1 or before the ECO (`Makefile`).
* The ECO leaves alone every net within 30 um of a place where a router left its last markers on this placement (`flow/eco_hot_spots.txt`, the detailed route's last markers, and on a retry the failed attempt's markers), and a round that ends on markers is tried once more. The cell rounds are dropped.
* A repair that stops passes the routed database on instead of ending the make run.
* The crossing bound's path in `shift` is timed in `func` too, at the same figure, and the ECO repairs it there. R25r passes it in both modes.

Open, with the figures above:

* The ECO has not yet landed. On R24's and R25's layouts its routing left markers where the union queue's packed rows and the west band's inner end hold the tightest pin access (R24: 2, R25: 27 after 12 passes, of which passes 8 to 10 took 14 to 23 minutes each on one thread), and marker rounds did not clear them. With the nets round those places do-not-touch, the resizer stopped on them (RSZ-3006 with the cells do-not-touch too, ODB-0372 with the nets alone), so the ECO passes the route stage's layout on. The next step is to let the repair run freely and undo its changes on those nets before routing.
* Setup in `func` (-1.745 ns on the route-stage layout): the comparator-to-union-queue paths of 25 to 27 levels across 330 to 550 um. R24's ECO reached -0.324 ns on its layout with markers.
* Hold at every corner (-0.225 ns at fast) on R25's route-stage layout, into seam bank 0's data inputs, which the ECO's hold repair would take.
* Clock insertion (2.883 ns), port skew (0.786 ns) and the macro leads: the register tree's branch to the resolver runs through ten tree nets routed 3.0 to 4.5 times their half perimeter round the macro rows. The tree builder clusters sinks without regard to the macros between them.
* Slew and capacitance at 36 and 9 pins at slow.
* Density: up to 81.6% at the west band's inner end and 78.3% in the centre column after the tree and repair, against 65%; the same region holds the ECO's last markers in R25.

## Release 1.0

Release 1.0 is R25r at commit 40c13a3, and it is **not signed off**. R25 ran `make signoff` from a clean clone to its route stage with the fast-forwards named in its record, and R25r ran `make signoff ECO_ROUNDS=0` in a copy of that clone to the end (the views, the sign-off command on both configurations and the project's own scripts); every figure in the targets table marked R25 or R25r was checked against those runs. The commits after 40c13a3 change only the ECO, which on R25's layout now passes that same layout on. Signoff's verdict is SIGNOFF FAIL, so `signoff run --release` was not run. The misses, each with its best figure and cause, are those under "Open" above and in `signoff/pending`.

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
