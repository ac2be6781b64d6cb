# Hosta-SST

Hosta-SST is the swath-seam stitcher of a wafer inspection ASIC. The detector images the wafer in swaths that overlap by two rows and labels defect blobs inside each swath. This block joins the blobs that cross each seam with a union-find over two SRAM label tables, merges their bounding box, pixel count, peak and region set at one root, and sends one record for every finished blob. It is built on IHP SG13G2 at 120 MHz with eight SRAM macros, and kept on sky130 as a synthesized reference from the same RTL.

![Routed layout of run R32 after its two ECO rounds](runs/r32-routed.png)

**Status: not signed off, and the current RTL has no layout.** The RTL changed after the latest release run, R32 (`runs/r32.rst`, commit f61e87d): the register port now performs an access that a core reset cuts after the release, a beat that makes a resolve due holds the next header in that cycle, and the seam buffer preloads the first words of each bottom band and holds six words, so that narrow and record-less swaths lose no cycle (see the table below). The bench passes on it. Laid out with the flow of R32, its first global route overflowed 27,633 times (R34f, `runs/r34.rst`), against 5 for the RTL before, because the placement stage's legalization after repair emptied the middle of the seam fence and spread the design around it. That came from repair buffers that the fence adopted while they stood outside it, and the flow now moves them in (8382cf5); with the seam fence also packed at 70% (dbb1522) the first global route gives 56 overflows (X6). With 1% of the nets routed as critical (5926910) the global-route stage ends at 130 overflows and -1.495 ns (X8), but detailed routing does not converge within a session: R38 still had 1,212 markers after pass 8 and was stopped (`runs/r37.rst`). Four fifths of its last markers stood at the foot of the centre column, where the placer packed the union queue's logic to 100% in places. With the resolver's fence packed to 72% (X22, `runs/r39.rst`) that spot clears: the global-route stage ends at 83 overflows and -2.689 ns, and in a detailed-route trial (X24) the markers after pass 5 are 1,523 against 1,962, and 165 after pass 12 (R39, on X8's layout: 1,124 after pass 9). R40, `make signoff` of the adopted floorplan, was in detailed routing at the time of writing. No layout of the current RTL has yet been routed or signed off. The layout figures below are R32's, of the RTL before these changes. R32 gave SIGNOFF OPEN: it failed only on listed items, setup in `func` (-1.005 ns, 55 endpoints) and slew and capacitance (6 and 1 pins at slow, 2 and 1 at typical and at fast); hold at every corner, setup in `shift`, the clock checks (port skew included), routing, antennas, the kit's DRC deck, LVS, IR drop, power, gate simulation and equivalence passed, and so did the project's own scripts. Every miss stands in `signoff/pending` with its figure. The union service misses its target on a bridging seam (4.500 cycles a union), which is listed there as well.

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

The bench, coverage and mutant figures are of the current RTL (commit a4e15fa); the layout figures are of the RTL before the changes above, which R12 to R33 ran. The changed RTL has no routed layout yet: R37 and R38 were stopped in detailed routing (`runs/r37.rst`). Each figure names the run that made it; the runs and their commits are in `runs/runs.rst`. "R32" is `make signoff` in a clean clone of commit f61e87d (01:19 to 06:11, beside other runs); R33, a clean clone of 9b8e1e0, wrote the same databases byte for byte up to the route stage (`runs/r32.rst`). "R29" is `make signoff` in a clean clone of commit bb9f663 (14:53 to 19:03), release 1.0. "R26" is `make signoff` in a clean clone of commit baf1a9b, the release before the ECO changes of 4149e2d, 15b6361 and 4a0de43; it gave R25f's figures to the last digit (R25f: `make signoff` of 56df8b7 from R25's route stage, the same flow). "R25r" is the sign-off of R25's route-stage layout without the ECO. R08 ran the netlist of commit 58d7255, R12 to R33 that of commit de89a5e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_core` setup, slow corner, func | WNS >= 0 at 8.333 ns | -1.005 ns, 55 endpoints, union queue count register into a clock-gate enable (R29: -0.924 ns; R26: -1.431 ns; route stage: -1.745 ns) | R32 |
| `clk_core` setup, slow corner, shift | WNS >= 0 at 40 ns | passes, +0.931 ns (R29: +0.921 ns; R25r: +0.048 ns on the register-port crossing bound; R24: -0.698 ns) | R32 |
| Hold, every corner, func and shift | >= 0 | passes, +0.021 ns at fast, seam bank 0's `A_DIN[30]` (R29: +0.020 ns; route stage: -0.225 ns) | R32 |
| `clk_core` insertion delay | <= 2.7 ns at every sink | passes, 2.639 ns latest (`u_resolve.buffer[3][22]_reg`), mean 1.907 ns, slow corner, `sg13g2_buf_2` at the pin (R25r: 2.883 ns) | R32, `scripts/check_clocks.tcl` |
| Macro clock lead | 0.3 to 0.6 ns before the capture registers | passes, 0.359 to 0.467 ns at all ten macro clock pins (R29: 0.359 to 0.471 ns; R25r: 0.284 to 1.132 ns) | R32, `scripts/check_clocks.tcl` |
| Clock slew at typical | <= 150 ps | passes, 139.64 ps worst (R29: 139.96 ps; R24: 157.11 ps at 6 pins) | R32 |
| Port skew, `clk_core` | <= 0.5 ns | passes, 0.406 ns at slow (`u_input.s_axis_pix_tready_reg`), 0.326 ns at typical, 0.265 ns at fast (R29: 0.415 ns at slow; R26: 0.568 ns) | R32 |
| Band throughput (`band_px_per_cycle`) | >= 8.0 | 8.000; every swath of the cases `narrower_swath` and `few_records` at one beat a cycle from its header to `tlast` | bench `workload` and the cases |
| Union service (`union_interval`) | <= 4.0 cycles, any kind of union | missed: 4.500 on a bridging seam, where every second union links two newer roots after a hop (5 cycles in the merger); 4.000 on the root-root backlog | bench `workload` with `bridging_seam` |
| Walk rate with ready high | one record a cycle (specification) | 511 roots in 510 cycles | bench case `walk_rate` |
| Size | about 31,000 cells, 8 macros | 32,986 logic cells (signoff's count; 33,016 at synthesis), 8 macros; the current RTL synthesizes to 34,361 logic cells and 518,916 um2 (R32's RTL: 502,886 um2) | R32, R34f |
| Utilization | 53% at the floorplan, fixed at RTL freeze | 53.0% at the freeze; 58.6% inside the frozen outline after the cuts; 687,275 um2 of cells on the final layout | R08, R16, R32 |
| Local density | below 65% in every region | 65.3% centre column and 66.5% west band inner end at global placement (R16); on the final layout input fence 73.5%, resolve fence 67.0%, merge fence 66.0%, bank 1 fence 65.4%, seam fence 66.0%, centre column 78.6%, west band inner end 82.3%, east band inner end 70.9%, north-west channel 65.4% (`scripts/check_floorplan.tcl`) | R16, R32 |
| Global-route overflow | 0 | 41 in the congestion map after the third route (36 gcells) | R32 |
| Detailed route | no markers | signoff's router check passes; 0 markers after the detailed route's 17 passes (54 min at 14 threads); ECO round 1 left 10 markers and was run again with them as hot spots, clean; round 2 clean | R32 |
| Antennas | none | pass, 0 violations (45 diodes in the route stage; two diode rounds in ECO round 1, three in round 2) | R32 |
| Slew, capacitance and fanout | within Liberty and SDC limits | 6 slew and 1 capacitance pin over at the slow corner, 2 and 1 at typical, 2 and 1 at fast; fanout passes (R29: 8 and 7; R26: 10 and 7; route stage: 36 and 9); every port buffered | R32 |
| Static IR drop | <= 2% per rail | passes, 0.103% (feed points of an assumed chip grid) | R32 |
| DRC, LVS | clean | the kit's DRC deck clean (862 rules), LVS clean (80,630 instances, 44,004 nets) | R32 |
| Power, workload | recorded | 29.95 mW | R32 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 control (R32's RTL: 29 and 17) | `signoff run --only lock,design,bench,coverage,mutants` on a4e15fa |
| Coverage | 90% lines and branches | 99.70% lines, 99.44% branches (R32's RTL: 99.68% and 99.22%) | the same run |
| Gate simulation, IHP netlists | all runs pass | 24 of 24 (synthesized and final netlists) | R32 |
| Equivalence, RTL against final netlist | proved | passes: 164 of 164 outputs and 4,739 of 4,739 registers proved equal | R32 |
| Scan shift, every chain of the final netlist | passes | 9 chains (581 and 582 flops, 86 on `clk_cfg`), pass; the broken copies are rejected | R32, `tests/scan` |
| Four-state run of the final netlist | no control output unknown after reset | pass | R32, `tests/xprop` |
| sky130 reference netlist through the bench | passes | all twelve runs pass from three random starts and all ones | sky130 sign-off (R08) |

## Closed and open

R29 ran the flow of R26 with three changes to the ECO, each from a cause found on R25's and R26's layouts and tried first on a copy of one (`runs/r26-release.rst`, `runs/r29-release.rst`):

* Port register leaves (4149e2d, `flow/eco.tcl`): a leaf buffer that clocks a port register more than 0.4 ns after the mean register arrival moves onto a tree net within 150 um whose registers arrive within 0.35 ns of it. The two late resolver output registers hung on a tree net whose driver the tree builder had put 250 um above them. Port skew at slow came from 0.568 ns (R26) to 0.415 ns (R29), and the item closed.
* Hot-spot reach (15b6361, `flow/eco.tcl`): the ECO undoes its changes on nets with a pin within 10 um of a hot spot, in place of 30 um, since the worst paths' nets were held only through far loads of the same fanout buffers. Setup in `func` came from -1.431 ns (R26) to -0.924 ns (R29).
* Antenna rounds (4a0de43, `flow/eco.tcl`): up to three diode rounds after the ECO's router, as in the route stage, in place of one. In R26c one round left a clock gate that the ECO had split at a Metal3 ratio of 961.5 against 200, and sign-off failed on it; in R29 the third round cleared the same pin and antennas pass.

Open, with the figures above:

* Setup in `func` (-0.924 ns in R29, 55 endpoints): the worst paths run from the comparator's second stage and the union queue's count registers through the queue's filter cells in the west band's inner end to its mask registers and clock-gate enables in the centre column, 330 to 550 um, on fanout buffers of the smallest size that global-route repair left on loads of 0.18 to 0.23 pF. Routed, the path's loads came out 1.07 to 1.36 times their global-route estimate (R25), and setup moves from -0.37 ns to -1.75 ns on the route-stage layout. The ECO's sizer reaches +0.026 ns on its estimates; undoing its changes on the nets that reach within 10 um of the router's hot spots, where pin access is tightest at 82% density, gives back -0.929 ns.
* Slew and capacitance at 8 and 7 pins at slow in R29: a long-wire buffer of global-route repair (`wire13533`, `sg13g2_buf_1`) drives a net routed 2.06 mm, which the resizer's own estimate takes for much shorter; four seam capture registers and two fanout buffers drive 302 to 374 fF; seam bank 1's data inputs `A_DIN[46]` and `A_DIN[50]` miss at every corner. A trial that split each such net by a buffer halfway to its far loads left 1 slew and 1 capacitance pin, but three of its buffers landed in the west band's hot spot and the router left 21 markers there (`runs/r29-release.rst`); it was not adopted.
* Density: nine regions over 65% after the tree and repair, up to 82.1% at the west band's inner end and 78.6% in the centre column. The final layout's 687,043 um2 of cells fill 66.9% of the core less macros, so no placement can hold every region under 65% at this cell area.
* Two runs of the same files have given one of two layouts from the global route on (R24, R27 and R30 against R25, R26, R29, R31 and R32). The cause was found beside R32 (`runs/r32.rst`) and is fixed in 9b8e1e0; see below.

After R29 (`runs/r30-r31.rst`):

* Long-net split (8e42c70, 8f0e5fd, `flow/long_nets.tcl`): after the hot-spot undo, the ECO gives each net that is over its slew or capacitance limit on the extracted wires an `sg13g2_buf_8` 15 um from its driver that drives its far loads; it keeps 20 um beyond the hot spots' reach and leaves nets whose guides cross a hot spot. The first form put the buffer halfway to the far loads, and in R30f one such net was routed over seam bank 1 on Metal4. On R30's layout (T1, round 1) it split six nets and routed clean, and round 1's extraction read 0 slew and 1 capacitance pin at slow, against 29 and 9 before the ECO. The sign-off of that layout (T1r1) found a fault of the step: each buffer and its net had one name, which a Verilog netlist cannot hold, so gate simulation, equivalence, power and IR could not read the final netlist; a5262c6 renames the buffers. T1b, the same layout and round at a5262c6, gave SIGNOFF OPEN (27 checks passed): setup in `func` -1.263 ns, hold +0.049 ns, 4 slew and 2 capacitance pins at slow (a seam bank input whose split net still misses, and two long-wire buffers that the round's own repair added), 1 and 1 at typical and at fast. It ran one ECO round on R24's layout outcome, so it is not one change apart from R29.
* Setup cause on R30's routed layout: the cells of the worst paths stand at the listed hot spots of the west band's inner end (`u_union_queue.g11144`, a `sg13g2_nand2_1` on a 280 um net, 2.5 um from one; `counted_count[0]` and the first cells of the clock-gate enable within 10 um of another). A reach of 5 um gave back as much as 10 um (T5), and without the list the router left 41 markers at those places (T0). The next step is a placement that keeps the union queue's filter and count registers out of the packed inner end; it was not tried.
* R31 (a clean clone of 8e42c70, pulled to 8f0e5fd before its ECO) ran its route stage as R29's to the digit and was stopped in its first ECO round, since its long-net buffers carried the naming fault; it gives no release figures. Release 1.0 stays R29's, and the ECO of the current commit has not yet been signed off in a clean run.

After R31 (`runs/r32.rst`):

* Two layouts from one set of files: found and fixed (9b8e1e0). The tree stage's `optimize_mirroring`, run in the process that had just legalized the repair's cells, mirrored one register (`u_resolve.buffer[2][55]_reg`) in seven of nine runs from one input and left it in two, with the database before it the same in every run; every route after it differed. It now runs in a process of its own (`flow/mirror.tcl`), where it gave one result in every run, and the tree stage's database came out byte for byte as R32's in five stage runs and in R33, a clean run of 9b8e1e0 whose databases equal R32's up to the route stage.
* Placement trials against the west band's packed inner end, each judged at the first global route: a partial placement blockage stops the placer beside the fences (it counts the blockage into every fence: GPL-0301); timing-driven placement stops on RSZ-2008 on nets of 20 to 491 loads, and with those nets kept from the resizer it gave 41,729 overflows (kept buffers) or 1,311 (virtual resizing) against 34, and -24.3 or -11.7 ns against -3.6 ns. None was adopted.
* R32, `make signoff` in a clean clone of f61e87d (the long-net split through both ECO rounds), gave SIGNOFF OPEN with 27 checks passed, and the project's own scripts passed. It ran R29's layout to the digit up to the route stage. Its ECO round 1 left 10 router markers among the union queue's packed cells in the centre column and beside the west band's listed hot spot (as R31 did), so the round was given up and run again with them as hot spots, which held more nets and cost slack: setup in `func` -1.005 ns (R29: -0.924 ns) on the same path. The long-net split brought slew and capacitance at slow from 8 and 7 pins to 6 and 1; what is left is `wire13533`, a net that each round's own repair changes and the split therefore leaves, and seam bank 1's `A_DIN[50]` and `A_DIN[46]`, single-load nets whose buffer beside the driver leaves the wire to the macro as long as before (2 slew pins at typical and at fast). These are the next changes to the step; neither was tried.

After R32 (`runs/r34.rst`):

* Register port, header hold and seam buffer: changed as listed under "RTL freeze and outline", each with a bench case that fails on the RTL before. The union service target is stated without a condition on the kind of union, and its miss on a bridging seam is listed.
* Layout of the changed RTL: not done. Every netlist with the complete seam buffer change overflowed the first global route (1,902 to 62,997 overflows) where R32's netlist gives 5; with the capture bypass and the sixth FIFO word taken out it gave 105 (X3), but then narrow swaths lose cycles. On R34f the placement stage's legalization after repair empties the middle of the seam fence (12 to 35% between y 500 and 800 um, from 61 to 69%) and packs its ends to 92 to 98%, which moves the cells 7.3 um on average (1.6 um in X3) and makes the FIFO's nets four times longer; the legalization alone, without the repair, moves nothing. A seam fence packed at 70% instead of 60% (X5) cut the overflow to 12,458. The cause was eleven repair buffers over seam bank 1 that the seam fence adopted while they stood outside it: the legalizer's search failed for them and its fallback packed the whole group. `adopt_new_cells` now moves every group cell inside its fence (8382cf5). With that fix and the seam fence at 70% (dbb1522), X6 read 56 overflows and -2.621 ns at the first global route, 182 at the second and 1,015 at the third. R36, `make signoff` of dbb1522 started from X6's stages, reached the antenna stage with those 1,015 overflows at the inner east corners of seam banks 0 and 1 and across the west band's inner end (-12.866 ns on global-route parasitics), and was stopped before detailed routing. The next step is to keep that junction's routing within capacity through the later global-route repairs; the record has the congestion map.
* Floorplan check: a listed miss now stands only under its own whole subject and at a figure no better than the listed one (`scripts/check_floorplan.tcl`), with two bad pending files that must fail in `make check-floorplan-bad`. The electrical pending rows name slew and capacitance only.

After R36 (`runs/r37.rst`):

* Global route: the router's own choice of critical nets (the 10% of worst slack) sent nets across the macros after the last repair, which gave R36's 1,015 overflows; routed again in a new process with the constraints, the same database gave 1,076, and with no critical nets 213. With none, the routes kept to 145 overflows (X7) but each route after a repair read 2 to 4 ns worse; with 1% of the nets (5926910), X8 read 130 overflows and -1.495 ns on global-route parasitics after the third route. On R32's netlist the stage with no critical nets gave 11 overflows against R32's 41.
* Detailed route of the changed RTL: not converging within a session. R37 (X7's databases, no critical nets) went from 26,222 markers after pass 0 to 3,277 after pass 6 at 14 to 17 minutes a pass, with about two of its 14 threads busy from pass 4, and was stopped in pass 7. R38 (X8's databases, 1%) went from 24,495 markers after pass 0 to 1,212 after pass 8, by 13 to 16% a pass from pass 5 at 8 to 17 minutes a pass, and was stopped in pass 9. R32's netlist routed to 0 markers in 17 passes and 54 minutes.
* The cause, as far as it was followed: the seam group grew by 17,458 um2 (47,116 to 64,574 um2 of cells at the floorplan), its fence took the rows from the centre column, where the comparator and the unfenced union queue stand, and the rows outside the fences went from 70.8% to 73.0% full at the floorplan. After the tree, 123 bins of 40 um hold 85% or more of their area in cells, against 71 for R32's netlist, 49 of the 65 new ones led by union queue cells. Packing the seam fence at 75% or 80% gave those rows back but filled the fence's own bins (X10, X11) and was not adopted. The union queue's cells stand along the whole height of the centre column, and the worst path crosses it twice in about 300 um hops.
* Not tried: a fence or a planned region for the union queue, and a smaller seam buffer. The outline is fixed by the requirements, so the layout must be found inside it.

After R38 (`runs/r39.rst`):

* Where R38's markers stood: X18 ran its detailed route again with a marker report after every pass. After pass 6, 1,328 of the 1,669 markers lay at the foot of the centre column (x 950 to 1,150, y 150 to 350 um) and 526 in one bin of 50 um, mostly Metal2 shorts and spacing among the union queue's pin-dense gates and fanout nets. The placer had raised the central cells' target density from 0.66 to 0.81 (GPL-0302).
* Floorplans judged at placement and global route (X12 to X17, X19, X20, X23): packing the input fence denser gives its rows to the west band, whose traffic then overflows at the TopMetal1 strap columns and spills over the macros; a wider seam fence takes rows from the centre column; a comparator fence over the west band's inner end made the first route send thousands of nets across the macros. Cell padding for pin access crashed the first detailed placement (X21). None was adopted.
* The resolver's fence is packed to 72% (X22): its rows join the east band's inner end beside the union queue, the placer's target is 0.78, the first two global routes give 2 overflows, and the stage ends at 83 (X8: 130) and -2.689 ns (X8: -1.495 ns). In X24, a detailed-route trial on X22's databases at 12 threads, the markers after passes 3 to 5 were 4,094, 2,326 and 1,523 (X18: 4,440, 2,586, 1,962) at 6 to 8 minutes a pass, and the stuck bin held 104 after pass 5 against 534. X24 reached 165 markers after pass 12, 153 of them in five bins at the foot of the centre column and in the middle band at the seam fence's east edge.
* The global-route timing is 1.2 ns worse than X8's at the antenna stage, on the same paths from the comparator into the union queue; the ECO has not yet been run on this layout.

## Release 1.1

Release 1.1 is R32 at commit f61e87d, and it is **not signed off**. R32 ran `make signoff` once in a clean clone with an empty `build/` (01:19 to 06:11, beside R33 and placement trials until 04:33): every level to GDS, both ECO rounds, the views, the sign-off command on both configurations and the project's own scripts. Every figure in the targets table marked R32 was checked against that run. Signoff gave SIGNOFF OPEN: 27 checks passed, and slack and electrical failed only on items listed in `signoff/pending`; the sky130 configuration gave SIGNOFF PARTIAL, open only on its listed gatesim row, which still asks for `files.odb`; the project's own scripts passed (11 of 11). That is not signed off, and `signoff run --release` was not run.

## Release 1.0

Release 1.0 is R29 at commit bb9f663, and it is **not signed off**. R29 ran `make signoff` once in a clean clone with an empty `build/` (14:53 to 19:03): every level to GDS, both ECO rounds, the views, the sign-off command on both configurations and the project's own scripts. Every figure in the targets table marked R29 was checked against that run. Signoff gave SIGNOFF OPEN: 27 checks passed, and slack and electrical failed only on items listed in `signoff/pending`; the sky130 configuration gave SIGNOFF PARTIAL, open only on its listed gatesim row; the project's own scripts passed (11 of 11). That is not signed off, and `signoff run --release` was not run. The misses, each with its best figure and cause, are those under "Open" above and in `signoff/pending`. The release before, R26 at commit baf1a9b, is recorded in `runs/r26-release.rst`.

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
| `make eco ECO_HOT_REACH=5 ECO_HOT_LIST=FILE ECO_THREADS=4` | the ECO for a trial on a copy of a layout, with another hot-spot reach in um, another hot-spot list or another router thread count; release runs leave all three unset (10 um, `flow/eco_hot_spots.txt`, 14 threads); `flow/archive/eco_hot_spots_r22_r25.txt` is the list of the placement that R24 to R32 ran; the stage's stamp holds its files and not these settings, so remove `build/hosta_sst/7_eco*` first |
| `tests/scan/run.sh NETLIST DIR` | the scan shift simulation through every chain of a netlist |
| `tests/xprop/run.sh NETLIST DIR` | the four-state Icarus run of an IHP netlist |

`build/` holds every generated file and can be deleted at any time.
