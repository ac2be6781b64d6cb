# Hosta-SST

Hosta-SST is the swath-seam stitcher of a wafer inspection ASIC. The detector images the wafer in swaths that overlap by two rows and labels defect blobs inside each swath. This block joins the blobs that cross each seam with a union-find over two SRAM label tables, merges their bounding box, pixel count, peak and region set at one root, and sends one record for every finished blob. It is built on IHP SG13G2 at 120 MHz with eight SRAM macros, and kept on sky130 as a synthesized reference from the same RTL.

![Routed layout of run R32 after its two ECO rounds](runs/r32-routed.png)

**Status: not signed off. The current RTL's layout after ECO round 1 (R44s) fails sign-off.** The RTL changed after release 1.1 (R32, `runs/r32.rst`, commit f61e87d): the register port now performs an access that a core reset cuts after the release, a beat that makes a resolve due holds the next header in that cycle, and the seam buffer preloads the first words of each bottom band and holds six words, so that narrow and record-less swaths lose no cycle (see the table below). The bench passes on it, and since 8ad65ae it also times every register access against the latest acknowledge that the interface note gives. The last layout whose sign-off failed only on listed items is R32's, release 1.1 at f61e87d, and it holds the four faults that these changes mend: a register write that `rst_core_n` cuts is acknowledged and lost, a swath narrower than the one before loses a cycle, a swath with fewer than three records stalls after its header, and a header after a last swath can be taken before that swath's resolve has ended. The layout figures below are R32's, with R44s's beside them where the current RTL's layout was measured. The current RTL was laid out again from an empty `build/` as R44 at c7229d0 (`runs/r44.rst`), with the resolver's fence packed to 71%, so that the floorplan check holds R32's figures at global placement. Its detailed route ended clean in 1 h 31 min and its route stage with one antenna net. The sign-off of that layout before the ECO (R44r) gave SIGNOFF FAIL: setup in `func` -9.791 ns (151 endpoints), on nets that the global route's last pass sent up to 2 mm round the die margins, hold -0.098 ns at fast, 149 slew and 43 capacitance pins at slow, clock slew 151 ps at typical, port skew 0.670 ns and one antenna net failed or stayed open; setup in `shift`, routing, the kit's DRC deck, LVS, equivalence, gate simulation, IR drop and power passed. The project's clock check failed on insertion and on the clock leads of four macro pairs, and the floorplan check on five densities against R32's figures. ECO round 1 on it left 9 router markers at one spot, was run again with them as hot spots and routed clean (its database was written again from the round's own repaired database after stopping R44's `make` deleted it, as `runs/r44.rst` describes), and the sign-off of that layout (R44s, `make signoff ECO_ROUNDS=1`, without round 2) gave SIGNOFF FAIL: one antenna net (Metal4 ratio 278.80 against 200), clock slew 175.74 ps at typical (3 pins) and port skew 0.609 ns failed; setup in `func` -2.384 ns (28 endpoints, 1.379 ns worse than R32's listed figure), 20 slew and 8 capacitance pins at slow stayed open on listed items; hold at every corner, setup in `shift` (+0.341 ns), routing, the kit's DRC deck, LVS, equivalence, gate simulation, IR drop and power passed. The project's clock check failed on insertion (2.766 ns) and on three macro clock leads, and the floorplan check on eight densities against R32's figures. These are misses of the current RTL's layout, and the figures in `runs/r44.rst` stand for it. A trial with 5% of the nets critical in the global route (X25c) read -2.557 ns on global-route parasitics after the stage's last route, against R44's -6.548 ns. R32 gave SIGNOFF OPEN: it failed only on listed items, setup in `func` (-1.005 ns, 55 endpoints) and slew and capacitance (6 and 1 pins at slow, 2 and 1 at typical and at fast); hold at every corner, setup in `shift`, the clock checks (port skew included), routing, antennas, the kit's DRC deck, LVS, IR drop, power, gate simulation and equivalence passed, and so did the project's own scripts. Every miss stands in `signoff/pending` with its figure. The union service misses its target on a bridging seam (4.500 cycles a union), which is listed there as well.

## RTL freeze and outline

The RTL was frozen at commit 58d7255, and the outline is fixed from the measured area of that netlist. After the freeze an RTL change is made in `rtl/` like any other, when a report, a review or a failing test gives its reason, and the outline and pin sides stay as frozen. An ECO script on the frozen database is kept for a change that is asked for as an ECO, and none has been.

Changes after the freeze:

| Change | Reason |
|---|---|
| Union queue: a routed stage after the counted beat, last-four selects held as pixel flags, separate filter compares for the counted beat and the recent pairs | Setup failed after routing (R08, -2.650 ns) on the compaction and on `held_mask` logic of 36 to 39 levels, which had passed at placement (+0.115 ns in R06) |
| Resolver: a found stage between the table read and the held entry | The walk set compare drove the 84-register held load in one cycle and led the failing paths after the tree (R08) |
| Register port: the acknowledge synchronizer is also cleared by a `clk_cfg` synchronizer of `rst_core_n` (afab1c9) | An access whose acknowledge was crossing when the core reset asserted was acknowledged during the reset and lost (bench case `access_in_core_reset`) |
| Input side: a beat that makes a resolve due holds the next header in its own cycle (afab1c9) | A header offered just after a last swath's final beat was taken before that swath's resolve (case `header_after_last`) |
| Seam buffer: the first four words of each bottom band, and for a band of four words or more its second row's first two, are written through the macros into the prefetch FIFO; the FIFO holds six words; the swath geometry is registered from the header at the port (afab1c9 to a4e15fa) | A swath with fewer than three records after another, and a swath narrower than the stored band, lost one to three cycles at the port (cases `few_records`, `narrower_swath`) |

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

The bench, coverage and mutant figures are of the current RTL (commit a4e15fa) and the bench of 8ad65ae; the layout figures are of the RTL before the changes above, which R12 to R33 ran. The current RTL's layout, R44's after ECO round 1 at c7229d0, was signed off as R44s and failed (`runs/r44.rst`); its figures stand beside R32's in the table, marked R44s. Each figure names the run that made it; the runs and their commits are in `runs/runs.rst`. "R32" is `make signoff` in a clean clone of commit f61e87d (01:19 to 06:11, beside other runs); R33, a clean clone of 9b8e1e0, wrote the same databases byte for byte up to the route stage (`runs/r32.rst`). "R29" is `make signoff` in a clean clone of commit bb9f663 (14:53 to 19:03), release 1.0. "R26" is `make signoff` in a clean clone of commit baf1a9b, the release before the ECO changes of 4149e2d, 15b6361 and 4a0de43; it gave R25f's figures to the last digit (R25f: `make signoff` of 56df8b7 from R25's route stage, the same flow). "R25r" is the sign-off of R25's route-stage layout without the ECO. R08 ran the netlist of commit 58d7255, R12 to R33 that of commit de89a5e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_core` setup, slow corner, func | WNS >= 0 at 8.333 ns | R44s: missed, -2.384 ns, 28 endpoints, `u_compare.stored_labels[11]` to `u_union_queue.held_mask[3]`; R32: -1.005 ns, 55 endpoints, union queue count register into a clock-gate enable (R29: -0.924 ns; R26: -1.431 ns; route stage: -1.745 ns) | R44s, R32 |
| `clk_core` setup, slow corner, shift | WNS >= 0 at 40 ns | R44s: passes, +0.341 ns; R32: passes, +0.931 ns (R29: +0.921 ns; R25r: +0.048 ns on the register-port crossing bound; R24: -0.698 ns) | R44s, R32 |
| Hold, every corner, func and shift | >= 0 | R44s: passes, +0.034 ns at fast; R32: passes, +0.021 ns at fast, seam bank 0's `A_DIN[30]` (R29: +0.020 ns; route stage: -0.225 ns) | R44s, R32 |
| `clk_core` insertion delay | <= 2.7 ns at every sink | R44s: missed, 2.766 ns at `u_seam_buffer.capture0[19]_reg`; R32: passes, 2.639 ns latest (`u_resolve.buffer[3][22]_reg`), mean 1.907 ns, slow corner, `sg13g2_buf_2` at the pin (R25r: 2.883 ns) | R44s, R32, `scripts/check_clocks.tcl` |
| Macro clock lead | 0.3 to 0.6 ns before the capture registers | R44s: missed at three pins, seam bank 0 at 0.614 and 0.615 ns and bank 1's low macro at 0.272 ns, the other seven within; R32: passes, 0.359 to 0.467 ns at all ten macro clock pins (R29: 0.359 to 0.471 ns; R25r: 0.284 to 1.132 ns) | R44s, R32, `scripts/check_clocks.tcl` |
| Clock slew at typical | <= 150 ps | R44s: missed, 175.74 ps at 3 pins; R32: passes, 139.64 ps worst (R29: 139.96 ps; R24: 157.11 ps at 6 pins) | R44s, R32 |
| Port skew, `clk_core` | <= 0.5 ns | R44s: missed, 0.609 ns at slow (`u_input.port_beat[56]`); R32: passes, 0.406 ns at slow (`u_input.s_axis_pix_tready_reg`), 0.326 ns at typical, 0.265 ns at fast (R29: 0.415 ns at slow; R26: 0.568 ns) | R44s, R32 |
| Band throughput (`band_px_per_cycle`) | >= 8.0 | 8.000; every swath of the cases `narrower_swath` and `few_records` at one beat a cycle from its header to `tlast` | bench `workload` and the cases |
| Union service (`union_interval`) | <= 4.0 cycles, any kind of union | missed: 4.500 on a bridging seam, where every second union links two newer roots after a hop (5 cycles in the merger); 4.000 on the root-root backlog | bench `workload` with `bridging_seam` |
| Register access, latest `cfg_ack` | the interface note: by the 6th `clk_cfg` edge after `cfg_req`, the 10th after the previous `cfg_ack` rose, the 5th after `rst_core_n` and the 11th after `rst_cfg_n` rise, whichever is latest | every timed access of the twelve runs within it (1,837 of 1,838, one withdrawn inside `rst_cfg_n`), worst margin 0 edges in `reset_core` with `access_in_core_reset`; a sweep of clock phases with a copy of the bench reached each bound and none beyond (`doc/verification.rst`) | bench, `make ci` on 8ad65ae |
| Walk rate with ready high | one record a cycle (specification) | 511 roots in 510 cycles | bench case `walk_rate` |
| Size | about 31,000 cells, 8 macros | R44s: 33,716 logic cells (signoff's count); R32: 32,986 logic cells (signoff's count; 33,016 at synthesis), 8 macros; the current RTL synthesizes to 34,361 logic cells and 518,916 um2 (R32's RTL: 502,886 um2) | R44s, R32, R34f |
| Utilization | 53% at the floorplan, fixed at RTL freeze | 53.0% at the freeze; 58.6% inside the frozen outline after the cuts; 687,275 um2 of cells on the final layout | R08, R16, R32 |
| Local density | below 65% in every region | R44s: eight of the nine regions above R32's figures, up to 83.2% at the west band's inner end and 82.0% in the centre column; R32: 65.3% centre column and 66.5% west band inner end at global placement (R16); on the final layout input fence 73.5%, resolve fence 67.0%, merge fence 66.0%, bank 1 fence 65.4%, seam fence 66.0%, centre column 78.6%, west band inner end 82.3%, east band inner end 70.9%, north-west channel 65.4% (`scripts/check_floorplan.tcl`) | R44s, R16, R32 |
| Global-route overflow | 0 | R44s: 105 after the stage's last route; R32: 41 in the congestion map after the third route (36 gcells) | R44s, R32 |
| Detailed route | no markers | R44s: signoff's router check passes; 0 markers after 21 passes (1 h 31 min); ECO round 1 clean on its second attempt; R32: signoff's router check passes; 0 markers after the detailed route's 17 passes (54 min at 14 threads); ECO round 1 left 10 markers and was run again with them as hot spots, clean; round 2 clean | R44s, R32 |
| Antennas | none | R44s: missed, 1 net (Metal4 278.80 against 200 at seam bank 0 high's `A_DIN[56]`); R32: pass, 0 violations (45 diodes in the route stage; two diode rounds in ECO round 1, three in round 2) | R44s, R32 |
| Slew, capacitance and fanout | within Liberty and SDC limits | R44s: 20 slew and 8 capacitance pins over at slow, 9 and 5 at typical, 2 and 3 at fast; fanout passes; R32: 6 slew and 1 capacitance pin over at the slow corner, 2 and 1 at typical, 2 and 1 at fast; fanout passes (R29: 8 and 7; R26: 10 and 7; route stage: 36 and 9); every port buffered | R44s, R32 |
| Static IR drop | <= 2% per rail | R44s: passes, 0.089%; R32: passes, 0.103% (feed points of an assumed chip grid) | R44s, R32 |
| DRC, LVS | clean | R44s: the kit's DRC deck (862 rules) and LVS clean; R32: the kit's DRC deck clean (862 rules), LVS clean (80,630 instances, 44,004 nets) | R44s, R32 |
| Power, workload | recorded | R44s: 31.18 mW; R32: 29.95 mW | R44s, R32 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 control (R32's RTL: 29 and 17); each of the five survivors changes nothing at the ports that the interface note forbids, as `doc/verification.rst` explains | `signoff run --only lock,design,bench,coverage,mutants` on a4e15fa, and `make ci` on 8ad65ae with the acknowledge check |
| Coverage | 90% lines and branches | 99.70% lines, 99.44% branches (R32's RTL: 99.68% and 99.22%) | the same run |
| Gate simulation, IHP netlists | all runs pass | R44s: 24 of 24; R32: 24 of 24 (synthesized and final netlists) | R44s, R32 |
| Equivalence, RTL against final netlist | proved | R44s: 164 of 164 outputs and 4,928 of 4,928 registers proved equal to the RTL; R32: passes: 164 of 164 outputs and 4,739 of 4,739 registers proved equal | R44s, R32 |
| Scan shift, every chain of the final netlist | passes | R44s: 9 chains, pass; R32: 9 chains (581 and 582 flops, 86 on `clk_cfg`), pass; the broken copies are rejected | R44s, R32, `tests/scan` |
| Four-state run of the final netlist | no control output unknown after reset | R44s: pass; R32: pass | R44s, R32, `tests/xprop` |
| sky130 reference netlist through the bench | passes | all twelve runs pass from three random starts and all ones | sky130 sign-off (R08) |

## Open items

* Layout of the current RTL. The floorplan packs the resolver's fence to 71%, so that its rows join the east band's inner end beside the union queue and the fence stays within R32's 67.0% at global placement (R44, `runs/r44.rst`; X22 at 72%, `runs/r39.rst`). R44's detailed route ended at 0 markers after 21 passes in 1 h 31 min at 14 threads, against R41's 65 markers after 3 h 30 min on X22's placement, and its route stage in 11 minutes; the stages from an empty `build/` to the route stage took 2 h 12 min. Setup on R44's routed layout reads -9.791 ns (R44r): the global-route stage's last route, after its second repair, sends some of the union queue's and the comparator's nets up to 2 mm round the macros through the die margins, and no repair follows it. 5% of the nets critical in every global route, in place of 1%, halved those detours and read -2.557 ns on global-route parasitics (trial X25c); that change is not in the flow yet, since its detailed route had not ended. ECO round 1 on R44's layout left 9 router markers at one spot and was run again with them as hot spots, clean; its sign-off (R44s) fails on one antenna net, clock slew and port skew, and misses setup, slew, capacitance, insertion, three macro clock leads and eight densities beyond R32's listed figures. ECO round 2 and a sign-off after it have not run; R44's folder holds round 1's database for them. A run that stops continues from its last stage, since each stage is stamped by the content of its inputs.
* Setup in `func`: -1.005 ns on R32's layout (55 endpoints), from the union queue's count registers through its filter cells in the west band's inner end to its mask registers and clock-gate enables, on `sg13g2_buf_1` fanout buffers whose routed loads came out 1.07 to 1.36 times their global-route estimate. On the current RTL the comparator's stored labels into the union queue's `held_mask` read -4.891 ns on R41's route-stage layout (R41r) and -9.791 ns on R44's (R44r), where the worst net runs 2,418 um over a half perimeter of 286 um. What is left beyond the ECO is an RTL change that brings the comparator's labels and the queue's count nearer their loads, or more area than the frozen outline gives (`signoff/pending`).
* Slew and capacitance: 6 slew and 1 capacitance pins at slow on R32's layout, on `wire13533`, a long-wire buffer of global-route repair on a net routed 2.06 mm, which each ECO round's own repair changes and the long-net split therefore leaves, and on seam bank 1's `A_DIN[50]` and `A_DIN[46]`, whose split buffer stands beside the driver.
* Density: nine regions over 65% on R32's final layout, up to 82.3% at the west band's inner end; its 687,275 um2 of cells fill 66.9% of the core less macros, so no placement holds every region under 65% at this cell area. R32's final figures are the limits of the floorplan check (`signoff/pending`). The current RTL's layouts miss five of them: on R44's route-stage layout the resolver's fence reads 76.7%, the seam fence 76.2%, the centre column 81.5%, the west band's inner end 82.4% and the east band's inner end 75.3% (R44r), and on R41's 78.3%, 76.6%, 82.3%, 82.5% and 76.3% (R41r).
* sky130 gate simulation (`tool:` row in `signoff/pending`): signoff's gatesim check runs the sky130 synthesized netlist through the bench and passes those 12 items, then stops on its final-netlist item, which asks for a routed database (`files.odb`) that a synthesized reference does not have. No own check stands in, since there is no routed sky130 netlist to simulate. Nineteen tries with signoff 1.6d, the last on c7229d0's netlist with gatesim alone, gave the same.
* Union service on a bridging seam: 4.500 cycles a union against 4.0, since every second union there links two newer roots after a hop, which takes five cycles in the merger.

The runs and what each decided are in `runs/runs.rst` and the run records beside it.

## Releases

| Release | Run | Commit | Result |
|---|---|---|---|
| none | R44s, `make signoff ECO_ROUNDS=1` in a copy of R44's clone after ECO round 1, R44 being `make signoff` in a clean clone with an empty `build/` (`runs/r44.rst`) | c7229d0, the current RTL | SIGNOFF FAIL: 23 checks passed; antenna (1 net) and clocks (clock slew, port skew) failed; setup in `func` (-2.384 ns), slew and capacitance open on listed items at figures worse than R32's; the sky130 configuration SIGNOFF PARTIAL, open only on its listed gatesim row; the project's own scripts 8 of 11 (clock check and floorplan check failed) |
| 1.1 | R32, `make signoff` in a clean clone with an empty `build/`, 01:19 to 06:11 (`runs/r32.rst`) | f61e87d, the RTL before the changes listed above | SIGNOFF OPEN: 27 checks passed, and setup in `func`, slew and capacitance failed only on listed items; the sky130 configuration SIGNOFF PARTIAL, open only on its listed gatesim row; the project's own scripts 11 of 11 |
| 1.0 | R29, `make signoff` in a clean clone with an empty `build/`, 14:53 to 19:03 (`runs/r29-release.rst`) | bb9f663 | SIGNOFF OPEN: 27 checks passed, and setup in `func`, slew and capacitance failed only on listed items; the sky130 configuration SIGNOFF PARTIAL on its listed gatesim row; the project's own scripts 11 of 11 |

Neither release is signed off, and `signoff run --release` was run for neither. Release 1.1 (R32, f61e87d) is the last finished layout, and it holds the four faults that the status above lists; the current RTL has no release. The ten hot-spot points that the ECO of R24 to R32 read belong to the placement of that RTL and are kept outside the build, in `flow/archive/eco_hot_spots_r22_r25.txt`; they run at commit f61e87d, or as `ECO_HOT_LIST` in a trial.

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
| `flow/archive/` | inputs of earlier layouts that the build no longer reads, each naming the commit at which it runs |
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
| `make eco ECO_HOT_REACH=5 ECO_HOT_LIST=FILE ECO_THREADS=4` | the ECO for a trial on a copy of a layout, with another hot-spot reach in um, another hot-spot list or another router thread count; release runs leave all three unset (10 um, `flow/eco_hot_spots.txt`, 14 threads); `flow/archive/eco_hot_spots_r22_r25.txt` is the list of the placement that R24 to R32 ran; the stage's stamp holds its files and not these settings, so remove `build/hosta_sst/7_eco*` first |
| `tests/scan/run.sh NETLIST DIR` | the scan shift simulation through every chain of a netlist |
| `tests/xprop/run.sh NETLIST DIR` | the four-state Icarus run of an IHP netlist |

The floorplan check (`scripts/check_floorplan.tcl`) passes a miss only where the `check_floorplan` row of `signoff/pending` names its whole subject, such as `density: centre column`, and the measured figure is no worse than the listed one; the first figure of a subject in the row is its limit. `make check-floorplan-bad` shows it failing on a pin moved to the wrong edge and on two bad pending files.

`build/` holds every generated file and can be deleted at any time.
