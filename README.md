# Hosta-SST

Hosta-SST is the swath-seam stitcher of a wafer inspection ASIC. The detector images the wafer in swaths that overlap by two rows and labels defect blobs inside each swath. This block joins the blobs that cross each seam with a union-find over two SRAM label tables, merges their bounding box, pixel count, peak and region set at one root, and sends one record for every finished blob. It is built on IHP SG13G2 at 120 MHz with eight SRAM macros, and kept on sky130 as a synthesized reference from the same RTL.

![Layout of run R13 after detailed routing](runs/r13-layout.png)

**Status: not signed off, and release 1.0 has not been made.** The RTL passes its testbench, coverage and mutant bars. R16, one `make signoff` from a clean clone of commit 9a9daca, routed to zero markers and was stopped in its antenna rounds. R17 carried R16's routed layout on by make: its three antenna rounds left the 31 antenna nets as they were (the kit's diode placer stopped on DPL-0036 each time), and the ECO read -2.671 ns of setup on the extracted wires, sized it to -0.107 ns, and its router did not converge (1,833 markers after 10 passes), because the nets behind its new buffers had guides across the seam bank macros. Both faults are fixed in the flow (own diodes, one round to zero antenna nets on R16's layout in a scratch run; new nets take the guides of the net that they split) and not yet run to the end. R18, `make signoff` in a clean clone of 2a3aeaf that was carried to commit 1741246 during its detailed route, reached 0 overflow at its third global route and -0.280 ns there; its router ended with 20 Metal5 shorts against the macro grid's supply stripes, one round of the flow's diodes took its 28 antenna nets to 0, and its ECO read -2.839 ns and -0.059 ns of hold on the extracted wires before it was stopped at the landing (`runs/r18-release.rst`). No run since R08 has reached sign-off, so the routed figures in the table below are still R13's, from signoff's items on R13's router output. Every miss stands in `signoff/pending` with its figure.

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

Each figure names the run that made it; the runs and their commits are in `runs/runs.rst`. R08 ran the netlist of commit 58d7255, R12 to R16 that of commit de89a5e. "R13 routed" is signoff's items run on R13's layout after detailed routing, before its antenna rounds and ECO.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_core` setup, slow corner, func | WNS >= 0 at 8.333 ns | -2.491 ns, 391 endpoints, comparator's second stage into the union queue filter (R13 routed); -2.671 ns on R16's routed layout as the ECO stage reads its extraction, -0.107 ns after the ECO's sizing, before its router; -0.314 ns at global route after the third route (R16), -0.280 ns (R18) | R13 routed, R16, R17, R18 |
| `clk_core` setup, slow corner, shift | WNS >= 0 at 40 ns | -0.564 ns, 1 endpoint, register-port crossing bound of 8.333 ns | R13 routed |
| Hold, every corner, func and shift | >= 0 | -0.121 ns at the fast corner, 68 endpoints (merge results into the record macros); -0.059 ns slow, -0.072 ns typical | R13 routed |
| `clk_core` insertion delay | <= 2.7 ns at every sink | 3.288 ns latest (comparator's first stage behind a gate clone), 2.177 ns mean, slow corner, `sg13g2_buf_2` at the pin | R13 routed, `scripts/check_clocks.tcl` |
| Macro clock lead | 0.3 to 0.6 ns before the capture registers | 0.46 to 0.50 ns at the equivalence tables; 0.24 to 0.27 ns at seam bank 0 and the record macros, 1.04 to 1.06 ns at seam bank 1, before the ECO's retune | R13 routed, `scripts/check_clocks.tcl` |
| Clock slew at typical | <= 150 ps | 819.32 ps, 1,131 of 4,739 clock pins, behind the gate clones; port skew 0.926 ns at 3 of 259 port registers against 0.5 ns | R13 routed |
| Band throughput (`band_px_per_cycle`) | >= 8.0 | 8.000 | bench `workload` |
| Union service (`union_interval`) | <= 4.0 cycles | 4.000 | bench `workload` |
| Walk rate with ready high | one record a cycle (specification) | 511 roots in 510 cycles | bench case `walk_rate` |
| Size | about 31,000 cells, 8 macros | 33,414 logic cells, 8 macros | synthesis of de89a5e |
| Utilization | 53% at the floorplan, fixed at RTL freeze | 53.0% at the freeze; 58.6% inside the frozen outline after the cuts; 65.2% after the tree and repair with shared ties (R13: 67.3%) | R08, R16 |
| Local density | below 65% in every region | 65.3% centre column and 66.5% west band inner end at global placement, east band inner end 64.9% (R13: 68.1%, 68.8%, 67.7%); up to 80.5% after repair | R16 |
| Global-route overflow | 0 | 7 at the first route, 1 at the second, 4 at the third (R13: 0, 5, 9) | R16 |
| Detailed route | no markers | 0 after pass 18 (R16); 0 after pass 14 and signoff's router check passes (R13) | R16, R13 |
| Antennas | none | 1 net after three antenna rounds (30 before them); 31 after R16's router and after R17's three rounds; 0 after one round of the flow's own diodes on R16's layout (scratch run) | R13, R16, R17 `check_antennas` |
| Slew, capacitance and fanout | within Liberty and SDC limits | 171 slew and 65 capacitance pins over at the slow corner | R13 routed |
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

Changed since R16:

* The detailed route is a stage of its own (`flow/droute.tcl`, `make droute`), so that a change to the antenna rounds or the fill does not route the block again.
* The route stage places its own antenna diodes: one `sg13g2_antennanp` beside each violated gate pin (`flow/diodes.tcl`), legalized with every other cell fixed, and the diode nets routed again with their old guides (`flow/reroute.tcl`). On R16's layout one round took 31 nets to 0 with no router marker (scratch run), where three rounds of `repair_antennas` had changed nothing (R17). The ECO adds diodes for any violation left before it, and runs one more round after its own route.
* In the ECO, a net behind a new buffer takes the guides of the net that feeds the buffer (`flow/eco.tcl`); with the box of its pins, the nets behind long-wire buffers ran across the seam bank macros and the ECO's router stalled at about 2,000 markers (R17, `runs/r17-routed-eco.rst`).

Changed from R13 to R16:

* Tie cells are shared after global placement, up to 8 loads within 60 um (`flow/ties.tcl`): 4,851 of 6,042 ties and 35,207 um2 go. At global placement the east band inner end now passes at 64.9%, and the centre column (65.3%) and west band inner end (66.5%) are just over 65% (R16).
* Clock gate groups are split by span (80 um half perimeter) as well as by count, so that no clone drives registers spread over hundreds of microns (R13: up to 725 um, 819 ps of clock slew). 734 gates in R16. Not yet measured on routed wires.
* The ECO reads the extraction with sign-off's corner factors (-2.563 ns on R13's layout, where sign-off read -2.491 ns), keeps registers at their size so that every unchanged cell stays locked in legalization (1,072 rerouted nets where R13's ECO had 1,683), and runs no incremental global route, whose guides stalled its router's first pass. On R13's layout its router then passed its first pass and went from 20,128 to 2,552 markers in four more passes before it was stopped (`runs/r14-calibrated.rst`).
* The cause of the gap between global-route and extracted timing is measured: on R13 the slow extraction held 1.25 times the estimate's total capacitance (1.12 of it sign-off's corner factor). Scaling the estimates to match made repair congest the centre (R14, R15), so the flow keeps the platform's values and leaves the gap to the ECO.

Open, with the figures above:

* Setup on extracted wires in the union queue filter's compare paths (the comparator's second stage into `held_mask`), to be closed by the ECO's sizing on the routed layout, which has not yet ended on one.
* Clock slew, insertion and port skew behind the clock gate clones on routed wires (R13's figures; R16's span-capped groups not yet measured after routing).
* Hold at the merge unit's record macros, the shift-mode crossing bound, slew and capacitance pins, and one antenna net (R13).
* Density: the centre column and the west band inner end at global placement, and every central region after the tree and repair (up to 80.5% in R16).
* DRC, LVS, IR drop, power, gate simulation and equivalence on the current netlist, and the project's own scripts on its final layout: no release run has reached them since R08.

## Release 1.0

Release 1.0 has not been made. No `make signoff` of one commit has run to its end on the current design. R16 (commit 9a9daca) was stopped in its antenna rounds; R18 began as `make signoff` in a clean clone of commit 2a3aeaf, was carried to later commits of the route and ECO stages while it ran, and was stopped in its ECO at the landing. The design misses the items in `signoff/pending`, so release 1.0 would not be signed off even with a complete run.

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
