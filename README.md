# Hosta-SST

Hosta-SST is the swath-seam stitcher of a wafer inspection ASIC. The detector images the wafer in swaths that overlap by two rows and labels defect blobs inside each swath. This block joins the blobs that cross each seam with a union-find over two SRAM label tables, merges their bounding box, pixel count, peak and region set at one root, and sends one record for every finished blob. It is built on IHP SG13G2 at 120 MHz with eight SRAM macros, and kept on sky130 as a synthesized reference from the same RTL.

![Layout of run R13 after detailed routing](runs/r13-layout.png)

**Status: not signed off, and release 1.0 has not been made.** The RTL passes its testbench, coverage and mutant bars. Run R13, one `make signoff` from a clean clone of commit 8b18c1d (fast-forwarded to 496731a before its ECO stage, see below), routed the full design to zero router markers for the first time: 28,248 markers after the first pass, none after pass 14, and signoff's router check passes on it. Cloned clock gates and a second global-route repair took setup on global-route parasitics from -1.551 ns (R12) to -0.015 ns on functional paths. On the extracted wires of the routed layout, before the ECO, setup still fails by -2.491 ns on the union queue filter's compare paths, where weak cells drive 100 to 190 fF, and the clock gate clones, which drive their registers directly, break the 150 ps clock slew limit at 1,131 pins. Density stays over 65% in the centre. The release run was stopped in its ECO stage's detailed route, before its views and sign-off, so the figures below come from signoff's items run on the routed layout, and DRC, LVS, IR drop and power are still R08's, on the netlist before the cuts. Every miss stands in `signoff/pending` with its figure.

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

Each figure names the run that made it; the runs and their commits are in `runs/runs.rst`. R08 ran the netlist of commit 58d7255, R12 and R13 that of commit de89a5e. "R13 routed" is signoff's items run on R13's layout after detailed routing, before its antenna rounds and ECO.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_core` setup, slow corner, func | WNS >= 0 at 8.333 ns | -2.491 ns, 391 endpoints, comparator's second stage into the union queue filter (R13 routed); -0.015 ns on functional paths at global route (R13) | R13 routed |
| `clk_core` setup, slow corner, shift | WNS >= 0 at 40 ns | -0.564 ns, 1 endpoint, register-port crossing bound of 8.333 ns | R13 routed |
| Hold, every corner, func and shift | >= 0 | -0.121 ns at the fast corner, 68 endpoints (merge results into the record macros); -0.059 ns slow, -0.072 ns typical | R13 routed |
| `clk_core` insertion delay | <= 2.7 ns at every sink | 3.288 ns latest (comparator's first stage behind a gate clone), 2.177 ns mean, slow corner, `sg13g2_buf_2` at the pin | R13 routed, `scripts/check_clocks.tcl` |
| Macro clock lead | 0.3 to 0.6 ns before the capture registers | 0.46 to 0.50 ns at the equivalence tables; 0.24 to 0.27 ns at seam bank 0 and the record macros, 1.04 to 1.06 ns at seam bank 1, before the ECO's retune | R13 routed, `scripts/check_clocks.tcl` |
| Clock slew at typical | <= 150 ps | 819.32 ps, 1,131 of 4,739 clock pins, behind the gate clones; port skew 0.926 ns at 3 of 259 port registers against 0.5 ns | R13 routed |
| Band throughput (`band_px_per_cycle`) | >= 8.0 | 8.000 | bench `workload` |
| Union service (`union_interval`) | <= 4.0 cycles | 4.000 | bench `workload` |
| Walk rate with ready high | one record a cycle (specification) | 511 roots in 510 cycles | bench case `walk_rate` |
| Size | about 31,000 cells, 8 macros | 33,414 logic cells, 8 macros | synthesis of de89a5e |
| Utilization | 53% at the floorplan, fixed at RTL freeze | 53.0% at the freeze; 58.6% inside the frozen outline after the cuts (67.3% after the tree and repair) | R08, R13 |
| Local density | below 65% in every region | 68.1% centre column, 68.8% and 67.7% band inner ends at global placement; up to 82.0% after repair | R13 |
| Global-route overflow | 0 | 0 at the first route, 9 after the third | R13 |
| Detailed route | no markers | 0 after pass 14; signoff's router check passes | R13 |
| Antennas | none | 1 net after three antenna rounds (30 before them) | R13 `check_antennas` |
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

Closed since R12:

* Detailed routing runs to its end in one call and leaves no marker (R13, 14 passes in 1 h 55 min at 14 threads), and signoff's router check passes. Three antenna rounds took 30 nets to one.
* Each clock gate with more than 6 registers is cloned per group before the tree, so gated registers are no longer clocked 0.72 ns after the others at the tree stage (1.922 ns mean against 1.891 ns). On routed wires the clones open the clock slew miss below.
* Global route starts without overflow, and a second repair after the second route takes setup on global-route parasitics to -0.015 ns on functional paths.
* The ECO stage's two stops on R12's layout are fixed at their cause: legalization no longer locks the unchanged cells (DPL-0036), and extraction runs in a session of its own, because in the ECO's session it rewrote 2,442 nets into wires that the router's reader misread (DRT-1010). Its route on R12's layout then ran past the point of the earlier stop. No ECO run has ended yet.

Open, with the figures above:

* Setup on extracted wires in the union queue filter's compare paths (the comparator's second stage into `held_mask`), which global route underestimates by about 2 ns.
* Clock slew behind the clock gate clones, which drive up to 6 registers with the kit's only gate size, and the insertion and port skew of the comparator's gated stages.
* Hold at the merge unit's record macros, the shift-mode crossing bound, slew and capacitance pins, and one antenna net.
* Density: 67.3% of the core after the tree and repair, so no region split can hold all under 65%.
* The ECO's detailed route restarts the whole block from the router's first pass (34,168 markers at 60% of it on R13), so an ECO costs about as long as the route stage.
* DRC, LVS, IR drop, power, gate simulation and equivalence on the current netlist, and the project's own scripts on its final layout: the release run did not reach them.

## Release 1.0

Release 1.0 has not been made. The release run (R13) is `make signoff` in a clean clone of commit 8b18c1d with an empty `build/`. Before its ECO stage started, the clone was fast-forwarded to commit 496731a, which changes only the ECO stage (`flow/eco.tcl`, the new `flow/extract.tcl` and its line in the `Makefile`), so the stages before it were not rebuilt. It routed to zero markers and was stopped in the ECO stage's detailed route, so it made no views and ran no sign-off. The design misses the items in `signoff/pending`, so release 1.0 would not be signed off even with that run complete.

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
