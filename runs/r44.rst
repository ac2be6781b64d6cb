R44: the current RTL from an empty build, with the resolver's fence at 71%
=========================================================================

R44 is ``make signoff`` of the current RTL in a clean clone with an empty ``build/``. R41's databases, from which the ECO runs R41e and R43 had started (``runs/r43.rst``), were no longer on the machine, so every stage ran again. The clone was started at 21:23 at 0945b52, stopped in global-placement repair, and started again at 21:33 at c7229d0, whose only change to the flow is the resolver's fence (below). Synthesis (45 s) and the sky130 netlist were not redone by the restart, since their inputs were unchanged.

The resolver's fence at 71%
---------------------------

The ``check_floorplan`` row of ``signoff/pending`` again names R32's final figures first, so they are the limits of the floorplan check. X22's floorplan, which R41 ran, packs the resolver's fence to 72%, and the fence reads 67.9% at global placement, above R32's 67.0%; the flow check of ``make ci`` would then fail on it. f73c044 packs the fence to 71% (``flow/floorplan.tcl``): the fence grows from 81,172 to 82,290 um2 (west edge from x 1,507 to 1,500 um), and the rows outside the fences from 70.4% to 70.6% filled by the central cells at the floorplan. On R44's global placement the check reads 67.0% in the fence and passes with five listed items; at 72% (the first start at 0945b52) it read 67.9% there.

Stages up to the route stage
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures (from the stage logs)
   * - floorplan to clock tree
     - 21:36
     - placement WNS -0.006 ns; after the tree +0.095 ns; the placer's target for the central cells 0.78, as in X22
   * - global-route stage
     - 22:03
     - overflows 0, 0, 26, 46 and 105 in its five routes (X22: 2, 2, 36, 53, 83); WNS -3.494 ns at the first route, -0.610 ns at the second before its repair, -6.548 ns on global-route parasitics after the third (X22: -2.689 ns); wirelength 4.63 m at the fourth route and 4.81 m at the fifth
   * - detailed route
     - 23:34
     - 0 markers after 21 passes, 1 h 31 min at 14 threads
   * - route stage
     - 23:45
     - no marker; three antenna rounds of 48, 1 and 1 diodes and one more after them; one antenna violation left, ``net11094``, whose diode each round placed 28 um from the other pins of its net and the next round took out as stray

The density figures of the antenna stage (``6_2_antennas.log``): input fence 72.7%, resolve fence 76.7%, merge fence 65.6%, bank 1 fence 65.0%, seam fence 76.2%, centre column 81.4%, west band inner end 82.4%, east band inner end 75.3%. Bins of 40 by 40 um with 85% or more of their area in cells, each cell counted in the bin of its centre: 91 after the tree and 118 at the antenna stage.

The worst paths on global-route parasitics after the third route are the comparator's stored labels into the union queue's ``held_mask`` (``u_compare.stored_labels[9]`` to ``held_mask[3]``, 25 levels). On that path ``u_union_queue.g14383`` (``sg13g2_nor3_1``) drives 0.452 pF at a slew of 8.7 ns: the third route sent its net round the packed foot of the centre column. After the second repair the same paths read -0.610 ns.

.. figure:: r44-congestion.png

   The global-route stage's congestion map (the stage's own picture): overflow along the seam fence's west edge in the west middle band, and at the mouth of the merge channel.

Detailed route
--------------

The markers after each pass and the time of each, from ``7_1_droute.log``:

.. code-block:: text

   pass   markers   minutes   kind            pass   markers   minutes   kind
   0      31,624    10.6      optimization    11        110     8.3      optimization
   1      17,954     7.7      optimization    12         80     5.2      optimization
   2      16,251     8.0      optimization    13         11     0.4      guide tiles
   3       3,347    10.3      optimization    14          5     0.2      guide tiles
   4       1,465     5.5      optimization    15          5     0.1      guide tiles
   5         776     5.3      optimization    16          2     1.4      stubborn tiles
   6         561     4.7      optimization    17          2     1.2      optimization
   7         314     3.4      optimization    18          2     0.0      guide tiles
   8         179     4.0      optimization    19          1     0.7      stubborn tiles
   9         178     7.5      optimization    20          0     0.0      guide tiles
   10        127     4.5      optimization

R41's detailed route on X22's placement counted 4,090, 2,321 and 789 after passes 3, 4 and 8, and 65 after pass 20, in 3 h 30 min. Here the count fell below 200 by pass 8, the router turned to guide tiles after pass 12 with 80 markers, and it ended clean.

Sign-off of the route-stage layout (R44r)
-----------------------------------------

When the route stage had ended, a copy of the clone ran ``make signoff ECO_ROUNDS=0`` at the lowest priority (23:45 to 00:11), beside R44's ECO: the views from the route stage's layout, the sign-off command on both configurations and the project's own scripts. It is the layout before the ECO, so it is not a release candidate.

``signoff run signoff/hosta_sst.toml`` gave SIGNOFF FAIL: 23 checks passed; antenna, slack and clocks failed; electrical and goals were open on listed items. From its report:

.. code-block:: text

   check        R44r (route stage)                                         R41r (route stage, resolver at 72%)
   setup func   -9.791 ns at slow, 151 of 11,109 endpoints, 179.8 ns in    -4.891 ns, 271 endpoints, 102.7 ns
                all, u_compare.stored_labels[9] to u_union_queue.held_mask[3];
                -1.949 ns at typical (8 endpoints)
   setup shift  passes                                                     -0.156 ns
   hold         -0.098 ns at fast (14 endpoints), -0.016 ns at typical,    +0.053 ns
                u_merge.result[61] to record bank 0's A_DIN[61]
   slew         149 pins at slow (u_union_queue.g14384/B 11.22 ns), 28     52, 7, 1
                at typical, 12 at fast
   capacitance  43 pins at slow (fanout9443/X 664.8 fF), 33, 27            16, 8, 7
   clock slew   151.07 ps at typical, 6 pins                               166.44 ps
   port skew    0.670 ns at slow (u_input.port_beat[56])                   0.806 ns
   antenna      1 net: net11094 at seam bank 0 high's A_DIN[56], Metal4     1 net
                277.08 against 200

The net that ``u_union_queue.g14383`` drives (``_20271_``, three pins) is routed 2,418 um over a half perimeter of 286 um, and makes the 11.22 ns slew at ``g14384/B``: the detour of the global route's last pass, which the detailed route followed.

The sky130 configuration gave SIGNOFF PARTIAL, open only on its listed gatesim row. The project's own scripts passed 8 of 11 (the sign-off command on IHP, the clock check and the floorplan check failed): the scan shift through every chain, the four-state run, the timing views against the block and the three bad inputs passed. The clock check failed on insertion (2.871 ns at ``u_compare.new_labels[60]_reg``, against 2.7 ns) and on the clock leads of seam bank 0 (0.656 and 0.660 ns), seam bank 1 (1.018 and 1.098 ns) and both equivalence tables (0.628 to 0.661 ns), against 0.3 to 0.6 ns. The floorplan check failed on five densities against R32's figures, the row's limits: resolve fence 76.7%, seam fence 76.2%, centre column 81.5%, west band inner end 82.4% and east band inner end 75.3% (the other four within R32's).

.. figure:: r44r-routed.png

   R44's route-stage layout (the views' own picture of R44r).

Detours of the last global route
--------------------------------

The route-stage layout holds 100 signal nets routed more than three times their half perimeter and 200 um beyond it (92 beyond 500 um, 52 beyond 1,000 um), against the box of their pins plus 10% a pin (from ``7_route.odb``). 82 of the 92 run through a die margin, the strips between the core and the die edge that hold no cells: 43 through the west margin alone, 16 through the south and east margins, 8 through the east alone, 8 through the south and west, and 7 through three margins or the north and west. The worst-path net above goes from the foot of the centre column down into the south margin, east to x 1,980 um and back. The global route's guides on the antenna-stage database show the same: 292 nets whose guides reach 200 um or more beyond the box of their pins, 94 by 500 um and 10 by 1,000 um. Those detours come from the stage's last route, after the second setup and hold repair; its wirelength is 4.81 m, against 4.63 m in the route before, and no repair follows it.

Three trials ran the global-route stage again on a copy of R44's tree database (X25 to X25c):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to ``flow/global_route.tcl``
     - Overflow, first route
     - WNS and TNS at the first route
     - Outcome
   * - X25
     - every die margin without capacity on Metal2 to Metal5 (``set_global_routing_region_adjustment`` 1.0), except along each edge's port pins and 20 um beyond them
     - 14,670
     - -6.676 ns, -2,365 ns
     - stopped at the first route: the west band's traffic and the seam channels need the west margin
   * - X25b
     - the south and east margins alone, as X25
     - 855
     - -4.081 ns, -1,018 ns
     - stopped at the first route
   * - X25c
     - 5% critical nets in every route, in place of 1%
     - 0 (then 3, 28, 52 and 97)
     - -3.282 ns, -567 ns
     - antenna stage: -2.557 ns and -12.05 ns on global-route parasitics (R44: -6.548 ns and -88.34 ns); guides 200, 500 and 1,000 um beyond their pins' box on 250, 66 and 3 nets (R44: 292, 94 and 10)

R44's first route reads -3.494 ns and -539.2 ns. With 5% of the nets critical, the global router gives more of the union queue's and the comparator's nets preference in its congestion passes, so the last route leaves them where the route before had them. X25c's worst path at the antenna stage is ``u_compare.stored_labels[87]`` to ``u_union_queue.held_mask[23]`` (-2.557 ns), then -1.408 ns; its densities are within 0.8 points of R44's. X25c's detailed route and route stage were started at 00:58 in its folder, at a lower priority than R44's ECO. Its detailed route counted 31,858, 17,915, 16,727, 2,813, 1,408, 1,065, 688, 512, 250, 209 and 95 markers after passes 0 to 10, then 57 down to 29 on guide tiles, and 13 after pass 20, its last (02:25, 1 h 27 min); R44's ended at 0. Its route stage, whose marker rounds took those 13 (a first round routed 6 nets again), was stopped at 02:54 before it ended; ``7_1_droute.odb`` stands in X25c's folder. The change is not in the flow: it is judged here at the global route and the detailed route only.

ECO round 1
-----------

The round started at 23:45 from the route stage's database. Its extraction read setup -9.791 ns, hold -0.098 ns, 149 slew, 43 capacitance and 16 fanout pins at slow. Before the sizer it made these fixes:

- Twelve tree nets routed 2.3 to 5.1 times their half perimeter (``clkbuf_leaf_193_clk_core`` 1,720 um over 762 um), whose drivers became ``sg13g2_buf_16``.
- Seam bank 1's clock leads read 0.869 to 0.926 ns, so three delay cells went onto its macro clock branch; the other three pairs read 0.318 to 0.510 ns and were left.
- The port register ``u_input.port_beat[56]``, 0.474 ns over the registers' mean arrival, found no tree net within 150 um to move to, so the port skew was left.
- Two diodes for the route stage's antenna violations.
- Clock drivers over 140 ps at typical: nine clock gates split in two, ``clkbuf_leaf_193_clk_core`` (an ``sg13g2_buf_16`` at 452.4 ps) split by its twin, and two leaf buffers sized up.

The detailed route's end left no marker, so the round had no hot spot. The sizer reached -5.915 ns on its estimates, and the long-net split of 37 nets -4.091 ns, with 50 slew and 31 capacitance pins estimated. 549 new or resized cells were legalized and 1,098 nets routed again. The router's markers after each pass: 14,104, 3,159, 2,525, 912, 617, 505, 423, 351, 256, 127, 114 and 35 after passes 0 to 11 (2 to 10 minutes a pass), and 9 after pass 12, its last. A marker round routed the two nets that hold them again (``_16923_`` and ``net9783``): 39 after its first pass, then 16, 16, 11 and 9, where it stayed until the router stopped after 22 passes. All nine are one Metal2 short and its spacing markers between those two nets at (833.2, 598.7) um, in the west band's inner end beside the seam fence. The repaired database extracted at setup -2.393 ns, hold +0.002 ns, 16 slew, 7 capacitance and 1 fanout pin at slow, but a layout with markers is not passed on, so it was kept as ``7_eco_markers.odb`` and the round was run again with the nine markers as hot spots (126 nets held) from 01:08. In that attempt the sizer's changes on 26 of those nets were undone (32 cells sized back), which left the same estimates (-4.091 ns after the split); 517 cells were legalized and 1,053 nets routed again. Its router counted 13,104, 2,780, 2,194, 628, 323, 228, 97, 93 and 93 markers after passes 0 to 8, and 0 after pass 9, a pass on stubborn tiles of 22 minutes. Three antenna rounds followed (2, 1 and 1 diodes, each routed to 0 markers), and the attempt ended at 02:18 with the round ``repaired``: its extraction read setup -2.384 ns, hold -0.001 ns, 16 slew, 7 capacitance and 2 fanout pins at slow, one antenna violation by the router's own check, and 9 clock drivers over 140 ps at typical.

R44's ``make`` was stopped once round 1 had ended, so that round 1's layout could be signed off before the record was due. The stop came while the round's last check (the clock drivers on the repaired wires) still ran, after the round had written ``7_eco.odb``, and ``make`` deleted that file as the target of an interrupted recipe. The round writes ``7_eco_repaired.odb`` before its extraction and then only places fill, connects the supplies, checks the placement, counts antenna violations and reports the port buffers before it writes ``7_eco.odb``. Those steps, taken from ``flow/eco.tcl``, were run once more on ``7_eco_repaired.odb`` in a script outside the repository, which wrote ``7_eco.odb`` again (02:19; 1 antenna violation and the same 97 ports without a buffer as the round's own log).

Sign-off after ECO round 1 (R44s)
---------------------------------

A copy of R44's clone, with ``7_eco.odb`` written again as above, ran ``make signoff ECO_ROUNDS=1`` from 02:19 to 02:44: the views from round 1's layout, the sign-off command on both configurations and the project's own scripts. ECO round 2 did not run. ``signoff run signoff/hosta_sst.toml`` gave SIGNOFF FAIL: 23 checks passed; antenna and clocks failed; slack, electrical and goals were open on listed items. From its report:

.. code-block:: text

   check        R44s (ECO round 1)                                   R44r (route stage)      R32 (release 1.1)
   setup func   -2.384 ns at slow, 28 of 11,118 endpoints, 18.69 ns  -9.791 ns, 151          -1.005 ns, 55
                in all, u_compare.stored_labels[11] to
                u_union_queue.held_mask[3]
   setup shift  +0.341 ns                                            passes                  +0.931 ns
   hold         +0.034 ns at fast                                    -0.098 ns               +0.021 ns
   slew         20 pins at slow (u_union_queue.g14384/B 5.684 ns),   149, 28, 12             6, 2, 2
                9 at typical, 2 at fast (seam bank 0 high's A_DIN[55])
   capacitance  8 pins at slow (u_seam_buffer.g824/Y 568.6 fF), 5, 3 43, 33, 27              1, 1, 1
   clock slew   175.74 ps at typical, 3 pins                          151.07 ps, 6 pins       139.64 ps
                (u_union_queue.routed_slots[11])
   port skew    0.609 ns at slow (u_input.port_beat[56])              0.670 ns                0.406 ns
   antenna      1 net: net11094 at seam bank 0 high's A_DIN[56],      1 net                   clean
                Metal4 278.80 against 200
   routing, DRC deck, LVS, equivalence, gate simulation, IR, power: pass
   power        31.18 mW; 33,716 cells by signoff's count            30.91 mW                29.95 mW

Setup in ``func`` is the only slack item that misses, and it is listed, so the slack check is open; it is 1.379 ns worse than R32's listed figure. The worst path still runs through ``u_union_queue.g14383``'s net, which round 1 did not route again. The sky130 configuration gave SIGNOFF PARTIAL, open only on its listed gatesim row. The project's own scripts passed 8 of 11: the scan shift through every chain, the four-state run, the timing views against the block and the three bad inputs passed; the sign-off command on IHP, the clock check and the floorplan check failed. The clock check failed on insertion (2.766 ns at ``u_seam_buffer.capture0[19]_reg``, against 2.7 ns) and on three macro clock leads: seam bank 0 at 0.614 and 0.615 ns, and seam bank 1's low macro at 0.272 ns, against 0.3 to 0.6 ns; the three delay cells that round 1 put on bank 1's branch moved its high macro to 0.343 ns and its low one below the window. The floorplan check failed on eight densities against R32's figures: resolve fence 76.7%, merge fence 66.2%, bank 1 fence 65.6%, seam fence 76.6%, centre column 82.0%, west band inner end 83.2%, east band inner end 75.6% and north-west channel 65.6%; the input fence (73.4%) is within R32's 73.5%. ``runs/signoff.csv`` is this run's ``--record`` output, written by the sign-off command.

.. figure:: r44s-routed.png

   R44's layout after ECO round 1 (the views' own picture of R44s).

Not in this record
------------------

- ECO round 2 on R44's layout, and a sign-off after it. R44's folder holds ``7_eco.odb`` for it.
- X25c's route stage (stopped), ECO and sign-off.
