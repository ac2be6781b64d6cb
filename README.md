# Hosta-SST

Hosta-SST is the swath-seam stitcher of a wafer inspection ASIC. The detector images the wafer in swaths that overlap by two rows and labels defect blobs inside each swath. This block joins the blobs that cross each seam with a union-find over two SRAM label tables, merges their bounding box, pixel count, peak and region set at one root, and sends one record for every finished blob. It is built on IHP SG13G2 at 120 MHz with eight SRAM macros, and kept on sky130 as a synthesized reference from the same RTL.

![Routed layout of run R22 after its route stage, before the ECO](runs/r22-routed.png)

**Status: not signed off, and release 1.0 has not been made.** The RTL passes its testbench, coverage and mutant bars. R22, `make signoff` in a clean clone of commit d52fd3e carried to 8c94ae7 before the stages that read the changed files, went from synthesis to a routed layout with 0 router markers: 15 minutes to global route, a detailed route bounded at 21 passes (1 h 9 min, 5 markers; an unbounded first call had been stopped after 58 minutes) and a route stage of 31 minutes that cleared the markers in one marker round. Signoff on that route-stage layout, before the ECO, passes routing, LVS, the kit's DRC deck, hold at every corner, port skew, IR drop, power, gate simulation, equivalence and the shift crossing bound, and `scripts/check_clocks.tcl` measures a `clk_core` insertion of 2.634 ns against 2.7 ns; it fails on setup (-2.916 ns, 447 endpoints), one antenna net (ratio 201.01 against 200), clock slew (304.04 ps at 15 pins), slew and capacitance at 137 and 66 pins, the macro leads before the ECO's retune, and density (`runs/r22-release.rst`). R22's ECO sized the setup miss to -0.001 ns on the extracted wires, but its bounded router left 244 markers, 173 of them on one net whose rerouting guide crossed a macro; with that guide fixed (`flow/reroute.tcl`), a replay of the ECO on the same layout left 14 markers after the 12 passes, and was stopped in its first marker round at the landing, so the ECO has not yet ended on a routed layout. The tree and global-route changes since R22 (`flow/cts.tcl`, `flow/global_route.tcl`) are judged at global route only. Every miss stands in `signoff/pending` with its figure.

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

Each figure names the run that made it; the runs and their commits are in `runs/runs.rst`. R08 ran the netlist of commit 58d7255, R12 to R22 that of commit de89a5e. "R22 sign-off" is signoff on the views of R22's route-stage database in a scratch clone of 8c94ae7, before the ECO. "R13 routed" is signoff's items run on R13's layout after detailed routing, before its antenna rounds and ECO; "R18 sign-off" and "R19 sign-off" are signoff on the views of that run's route-stage database in a scratch clone, before the ECO.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_core` setup, slow corner, func | WNS >= 0 at 8.333 ns | -2.916 ns, 447 endpoints, comparator's second stage into the union queue filter, before the ECO (R19: -3.943 ns); -0.001 ns after R22's ECO sizing on the wires before its repair, whose router did not end | R22 sign-off, R22 ECO |
| `clk_core` setup, slow corner, shift | WNS >= 0 at 40 ns | passes, the register-port crossing bound of 8.333 ns included | R22 sign-off |
| Hold, every corner, func and shift | >= 0 | passes at every corner, +0.034 ns at the fast corner, before the ECO (R19: -0.103 ns) | R22 sign-off |
| `clk_core` insertion delay | <= 2.7 ns at every sink | 2.634 ns latest (`u_input.last_word[4]_reg`), slow corner, `sg13g2_buf_2` at the pin, passes (R19: 3.082 ns); the tree of ce160ae gives 1.912 ns where R22's tree gave 2.336 ns on placement estimates, not yet routed | R22 sign-off, `scripts/check_clocks.tcl`; R22 tree trials |
| Macro clock lead | 0.3 to 0.6 ns before the capture registers | 0.891 and 0.910 ns at seam bank 1, 0.268 and 0.296 ns at the record macros, the rest within the window, before the ECO's retune | R22 sign-off, `scripts/check_clocks.tcl` |
| Clock slew at typical | <= 150 ps | 304.04 ps at 15 of 4,739 clock pins (R19: 347.5 ps at 104); port skew passes (R19: 0.856 ns) | R22 sign-off |
| Band throughput (`band_px_per_cycle`) | >= 8.0 | 8.000 | bench `workload` |
| Union service (`union_interval`) | <= 4.0 cycles | 4.000 | bench `workload` |
| Walk rate with ready high | one record a cycle (specification) | 511 roots in 510 cycles | bench case `walk_rate` |
| Size | about 31,000 cells, 8 macros | 33,414 logic cells, 8 macros | synthesis of de89a5e |
| Utilization | 53% at the floorplan, fixed at RTL freeze | 53.0% at the freeze; 58.6% inside the frozen outline after the cuts; 65.2% after the tree and repair with shared ties (R13: 67.3%) | R08, R16 |
| Local density | below 65% in every region | 65.3% centre column and 66.5% west band inner end at global placement, east band inner end 64.9% (R13: 68.1%, 68.8%, 67.7%); at the final layout input fence 70.6%, seam fence 66.0%, centre column 77.5%, west band inner end 81.1%, east band inner end 71.5% (`scripts/check_floorplan.tcl`) | R16, R22 sign-off |
| Global-route overflow | 0 | 2 at the first route, 10 at the second, 9 at the third (violations in the congestion report) | R22 |
| Detailed route | no markers | signoff's router check passes; 5 markers after the detailed route's 21 passes, 0 after the route stage's first marker round | R22 sign-off, R22 |
| Antennas | none | 1 net, ratio 201.01 against 200 (`u_seam_buffer.capture0[35]`), whose diode the locked legalization carried 84 um away in each round (R19: passes) | R22 sign-off |
| Slew, capacitance and fanout | within Liberty and SDC limits | 137 slew and 66 capacitance pins over at the slow corner before the ECO; every port buffered | R22 sign-off |
| Static IR drop | <= 2% per rail | passes (feed points of an assumed chip grid); R19: 0.115% VDD, 0.092% VSS | R22 sign-off, R19 sign-off |
| DRC, LVS | clean | LVS clean; the kit's DRC deck clean (R19: 307 M5.b, fixed in the strap offsets since) | R22 sign-off |
| Power, workload | recorded | 29.99 mW (R19: 29.81 mW) | R22 sign-off |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 control | bench of 2f10ee2 |
| Coverage | 90% lines and branches | 99.68% lines, 99.22% branches | bench of 2f10ee2 |
| Gate simulation, IHP netlists | all runs pass | 24 of 24 (synthesized and final netlists) | R22 sign-off |
| Equivalence, RTL against final netlist | proved | passes (6 of 6 items); R19: 164 of 164 outputs and 4,739 of 4,739 registers proved equal | R22 sign-off, R19 sign-off |
| Scan shift, every chain of the final netlist | passes | 9 chains (581 and 582 flops, 86 on `clk_cfg`), pass; the broken copies are rejected | R22 sign-off, `tests/scan` |
| Four-state run of the final netlist | no control output unknown after reset | pass | R22 sign-off, `tests/xprop` |
| sky130 reference netlist through the bench | passes | all twelve runs pass from three random starts and all ones | sky130 sign-off (R08) |

## Closed and open

Changed since R21, each from a cause that R21's or R22's run named:

* The detailed route ends after pass 20 (`flow/droute.tcl`), and the route stage first routes again the nets that hold the last markers; every router call of the route stage is bounded at 30 passes (`flow/route.tcl`). R21's router had spent 2 h 10 min clearing its last 6 markers; R22's route stage cleared its 5 in one round of 14 passes.
* The ECO's router is bounded at 12 passes, followed by up to four marker rounds and one bounded diode round; a layout left with markers is not passed on (`flow/eco.tcl`). Not yet ended on a routed layout.
* A rerouted net's pin guide reaches to the nearest point of its nearest old guide, not over the whole guide (`flow/reroute.tcl`): R22's ECO routed one net across seam bank 0's low macro through such a guide. A replay of R22's ECO with it left 14 markers after the router's 12 passes where R22's left 244.
* The tree is built without the obstruction-aware mode and its root buffers stand under the clock pins (`flow/cts.tcl`): latest sink 1.912 ns where R22's tree gave 2.336 ns, register skew 0.353 ns where it gave 0.617 ns, on placement estimates after the tree stage. Judged at global route only.
* Global route routes the design again after each `repair_design` (`flow/global_route.tcl`), since the new tree's first repair stopped on RSZ-0074 on a net whose route no longer reached its new buffer.

Changed since R18's route stage, each from a cause that R18's sign-off or R19's router named:

* Signals are kept off Metal5 over each SRAM, under the macro grid's supply pairs (`flow/pdn.tcl`).
* Diodes that a legalization carried away from the pins they protect are removed, before the detailed route (`flow/antennas.tcl`), in the route stage and in each diode round (`flow/diodes.tcl`). In R18 and R19 one such diode, 214 um from its net's other pins across seam bank 1's high macro, held every last router marker.
* The route and ECO stages route again, in up to two rounds, the nets that hold the last 200 markers or fewer (`flow/reroute.tcl`).
* The power grid's Metal5 straps lie on their centre line midway between the rails: set at their lower edge, each lay 0.18 um from the next rail's via stack (307 M5.b).
* Placement repair puts a `sg13g2_buf_2` on every input and output that switches (`flow/port_buffers.tcl`): sign-off counted 325 unbuffered ports.
* A clock gate clone's box shrinks with its register count, 61 um for six registers up to 80 um for four or fewer (`flow/clock_gates.tcl`).
* The broken scan chain case takes a flop whose D a logic gate drives, so that its broken copy fails for the reason that the case names.

Changed from R16 to R18:

* The detailed route is a stage of its own (`flow/droute.tcl`, `make droute`), so that a change to the antenna rounds or the fill does not route the block again.
* The route stage places its own antenna diodes (`flow/diodes.tcl`), legalized with every other cell fixed, and routes the diode nets again; R19's route stage took its antenna violations to 0 in two rounds.
* In the ECO, a net behind a new buffer takes the guides of the net that feeds the buffer (`flow/eco.tcl`).

Changed from R13 to R16:

* Tie cells are shared after global placement, up to 8 loads within 60 um (`flow/ties.tcl`): 4,851 of 6,042 ties and 35,207 um2 go. At global placement the east band inner end now passes at 64.9%, and the centre column (65.3%) and west band inner end (66.5%) are just over 65% (R16).
* Clock gate groups are split by span (80 um half perimeter) as well as by count, so that no clone drives registers spread over hundreds of microns (R13: up to 725 um, 819 ps of clock slew). 734 gates in R16. On R18's routed layout they left 327.89 ps at 85 clock pins (R18 sign-off).
* The ECO reads the extraction with sign-off's corner factors (-2.563 ns on R13's layout, where sign-off read -2.491 ns), keeps registers at their size so that every unchanged cell stays locked in legalization (1,072 rerouted nets where R13's ECO had 1,683), and runs no incremental global route, whose guides stalled its router's first pass. On R13's layout its router then passed its first pass and went from 20,128 to 2,552 markers in four more passes before it was stopped (`runs/r14-calibrated.rst`).
* The cause of the gap between global-route and extracted timing is measured: on R13 the slow extraction held 1.25 times the estimate's total capacitance (1.12 of it sign-off's corner factor). Scaling the estimates to match made repair congest the centre (R14, R15), so the flow keeps the platform's values and leaves the gap to the ECO.

Open, with the figures above:

* Setup on extracted wires (-2.916 ns on R22's route-stage layout, -0.279 ns on its global route): the ECO's sizing reaches -0.001 ns on the wires before its repair (R22), and no ECO router has run to its end. R22's left 244 markers after its 12 passes, 173 of them on one net through a guide over a macro; with the guide fixed, a replay left 14 and was stopped in its first marker round; R18's and R19's were stopped.
* The macro clock leads before the ECO's retune, clock slew (304.04 ps at 15 pins) and slew and capacitance at 137 and 66 pins, all on R22's route-stage layout, which the ECO is to repair.
* One antenna net on R22's layout (ratio 201.01 against 200), whose diode the locked legalization carried 84 um away in each of the route stage's rounds.
* Density: up to 81.1% at the west band's inner end and 77.5% in the centre column after the tree and repair (R22), against 65%.
* The R20 to R21 difference after the first global-route repair (runs/r21-release.rst) is not explained; R21 and R22 agreed to the marker.

## Release 1.0

Release 1.0 has not been made. No `make signoff` of one commit has run to its end on the current design. R22 began as `make signoff` in a clean clone of commit d52fd3e, was carried to c5b29ce and 8c94ae7 before the stages that read the changed files, routed clean, and was stopped in its ECO's first marker round. Signoff's items have run on the route-stage layouts of R18, R19 and R22 in scratch clones only. The design misses the items in `signoff/pending`, so release 1.0 would not be signed off even with a complete run.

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
