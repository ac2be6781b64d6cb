R13: cloned clock gates, a second global-route repair, the release run
======================================================================

R13 is the netlist of R12 (RTL of commit de89a5e, no RTL change since) with the flow changes below, run as the release: one ``make signoff`` from a clean clone of commit 8b18c1d, with an empty ``build/``. Before its ECO stage started, the clone was fast-forwarded to commit 496731a, which changes only that stage, and the content stamps left every earlier stage as it was. Slow corner, ``func`` mode, 8 threads up to global route and 14 for detailed routing. Four earlier starts stopped: one on RSZ-2008 in timing-driven placement, one in the antenna stage, which read a congestion report that a route without overflow does not write, and two that were stopped in global route to take in fixes of the ECO stage.

What changed, and why
---------------------

* Clock gates. In R12 the worst path started at the comparator's second stage, which was clocked at 2.64 ns, against 1.92 ns at the union queue's ``held_mask`` that it feeds (global-route parasitics). Synthesis gives each enable one gate, the widest of them clocked 442 registers, and the tree builder put a four-level tree of its own behind each gate that it could not balance with the register tree. It also gave the register tree two delay buffers (0.37 ns) towards those branches. Each gate with more than 6 registers is now cloned per compact group of up to 6 (``flow/clock_gates.tcl``), and the tree is built on ``clk_core`` and ``clk_cfg`` only, so every gate is a sink of the one tree and drives its registers directly.
* A second repair after the second global route. In R12 nothing repaired the nets that the second route lengthened, and the antenna stage read a ``nor4_1`` on the worst path driving 0.168 pF with a 4.3 ns slew (0.241 pF and 4.7 ns extracted). The repair now runs again on the second route's parasitics, and the design is routed a third time.
* One router call to its end. In R12 a second call from pass 4's wires counted 2,695 markers at its start where pass 4 had ended at 1,347.
* ECO stage. Tried on R12's pass-4 layout, its legalization failed (DPL-0036) on seven upsized comparator registers with every other cell locked, and its router stopped on DRT-1010 (non-orthogonal wires). Nothing is locked now, and every wire whose path turns at an extended point is rerouted, because the router's reader pairs such a path's start with the point after the turn. A router stop passes the routed database on unchanged.

Tried and not taken:

* Timing-driven global placement stopped in its resizer with RSZ-2008 (``buffering pin u_regs.g163/Y: wire step options empty``), with and without keeping the resizer's changes.
* A rotation that folds the 24 slots onto the 16 entries first and then turns a 16-wide ring saves 570 of 18,267 generic cells of the union queue, but 112 more cells came out of technology mapping, so it was left out.

Placement and tree
------------------

Placement is R12's (same netlist and settings): +0.040 ns after repair on placement parasitics. The worst slack by unit, from the new table of ``place_timing.rpt``:

.. code-block:: text

   unit              slack levels  endpoint
   u_compare         0.041     24  u_compare.first_lanes[23]_reg/D
   u_input           0.128     33  u_input.swath_left[9]_reg/D
   u_equiv           0.130     27  u_equiv.merge_into_label[0]_reg/D
   u_union_queue     0.239     21  u_union_queue.held_mask[19]_reg/D
   u_merge           0.525     21  u_merge.result[20]_reg/D
   u_resolve         1.057      9  u_resolve.m_axis_blob_tdata[40]_reg/D

The resolver keeps more than 1 ns at placement; the union queue does not (0.239 ns, 21 levels on the filter loop).

The 28 gates became 408. Clock arrivals at the registers after the tree, placement parasitics, ``sg13g2_buf_2`` at the pin:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean (ns)
     - Latest (ns)
   * - behind a clock gate
     - 2,443
     - 1.922
     - 2.486
   * - on the tree directly
     - 2,296
     - 1.891
     - 2.130

The latest gated registers are the comparator's first and second stages, behind two of the gates whose groups are spread. After the global-route repair the tree holds 676 buffers and dummy loads (12,924 um2) against 1,275 (32,044 um2) in R12, and the 380 clones add 11,700 um2.

Global route
------------

.. code-block:: text

   first route          Total 1185955 472314 39.83%   0 / 0 / 0
   TIMING global route before repair WNS -1.644 ns TNS -100.589 ns
   second route         Total 1185955 482831 40.71%   2 / 0 / 5
   TIMING second global route before its repair WNS -1.294 ns TNS -19.021 ns
   third route          Total 1185955 482719 40.70%   2 / 0 / 9
   TIMING global-route parasitics WNS -0.176 ns TNS -1.170 ns

The first route had no overflow (R12: 23), and the third route leaves 9 single overflows at the west band's inner end beside the seam fence.

.. image:: r13-congestion.png

After the third route the eight worst endpoints are ``scan_en`` to scan-enable pins of the input unit (-0.176 ns). The flow leaves ``scan_en`` free so that shift paths get hold repair, and sign-off holds it at 0 in ``func``. The worst functional path is in the input unit at -0.015 ns, and the union queue filter (-1.551 ns in R12) is no longer among the 20 worst.

Cells after the tree and repairs: 691,408 um2, 67.3% of the core less the macros (R12: 700,912 um2, 68.3%). Hold buffers 561 (R12: 854).

.. code-block:: text

   input fence              65670 um2 of cells in     88156 um2, density  74.5%
   resolve fence            65351 um2 of cells in     97509 um2, density  67.0%
   equiv fence              31542 um2 of cells in     49355 um2, density  63.9%
   merge fence              40098 um2 of cells in     59620 um2, density  67.3%
   bank0 fence              13592 um2 of cells in     54914 um2, density  24.8%
   bank1 fence              45090 um2 of cells in     66681 um2, density  67.6%
   seam fence               52102 um2 of cells in     78489 um2, density  66.4%
   centre column           283112 um2 of cells in    366168 um2, density  77.3%
   west band inner end      74980 um2 of cells in     91490 um2, density  82.0%
   east band inner end      31718 um2 of cells in     43080 um2, density  73.6%

At 67.3% overall, no placement can hold every region under 65% after the tree and repair: that needs at least 24,000 um2 less of cells, before any spread between regions.

Detailed route
--------------

The router ran to its end in one call at 14 threads, in 1 h 55 min, and left no marker. R12 had stood at 1,347 after pass 4.

.. list-table::
   :header-rows: 1

   * - Pass
     - R13 markers
     - R12 markers
   * - 0
     - 28,248
     - 29,646
   * - 1
     - 15,753
     - 17,082
   * - 2
     - 15,425
     - 15,854
   * - 3
     - 2,154
     - 2,776
   * - 4
     - 848
     - 1,347
   * - 5 to 8
     - 459, 370, 239, 142
     - not run
   * - 9 to 14
     - 122, 40, 23, 23, 6, 0
     - not run

``check_antennas`` then found 30 nets over the ratio. One round of ``repair_antennas`` put in 38 diodes and 3 jumpers, and the router routed the block again.

.. image:: r13-layout.png

The picture is the layout after the router's end, before the antenna rounds.

Sign-off items on the routed layout
-----------------------------------

``final.tcl`` wrote the views of the router's output (``7_1_droute.odb``, before the antenna rounds) in a separate clone, and ``signoff run signoff/hosta_sst.toml --only parasitics,corners,sdc,constrained,exceptions,slack,clocks,electrical,antenna,routing -j 4`` ran on them, both modes, three corners:

.. code-block:: text

   PASS  parasitics, corners, sdc, constrained, exceptions
   routing: every item passes (the pending row is removed)
   fail setup/func/slow_1p08V_125C: -2.4912 ns, u_compare.new_labels[14]_reg/Q to u_union_queue.held_mask[4]_reg/D; 391 of 10424 endpoints miss
   fail setup/shift/slow_1p08V_125C: -0.56352 ns, u_cfg_port.core_address[2]_reg/Q to u_regs.core_read_data[19]_reg/D; 1 endpoint
   fail hold/func/fast_1p32V_m40C: -0.12137 ns, u_merge.result[59]_reg/Q to u_merge.u_record0.u_macro/A_DIN[59]; 68 endpoints
   fail hold/func/slow_1p08V_125C: -0.058946 ns, 4 endpoints; hold/func/typ_1p20V_25C: -0.071509 ns, 17 endpoints
   fail slew/func/typ_1p20V_25C: 819.32 ps (at most 150), u_compare.lane_valid[0]_reg/CLK; 1131 of 4739 pins over
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.92561 ns (at most 0.5), u_compare.first_stored_labels[85]_reg/CLK
   fail slew/func/slow_1p08V_125C: 171 pins over; capacitance/func/slow_1p08V_125C: 65 pins over
   fail nets: 30 nets break an antenna rule, worst ratio 315.30

The worst setup path starts at a gated register of the comparator, clocked at 2.29 ns against 1.87 ns at ``held_mask``, and then runs through a register output, two ``sg13g2_buf_1`` fanout buffers, an ``inv_1`` and a ``nor4_2`` that each drive 100 to 190 fF, about 1 ns apiece. Global route read the same logic as met, so its wire estimate in the filter's region is some 2 ns short. The clock slew misses sit behind the gate clones: ``sg13g2_slgcp_1`` is the kit's only gate size, and six registers on routed wires are more than it drives within 150 ps.

``scripts/check_clocks.tcl`` on the slow SPEF of the same views:

.. code-block:: text

   clk_core insertion (late) min 1.369 mean 2.177 max 3.288 ns, worst sink u_compare.first_new_labels[69]_reg/CLK
   PASS offset: u_equiv.u_table0.u_macro/A_CLK ... offset 0.503 ns, window 0.3 to 0.6 ns
   PASS offset: u_equiv.u_table1.u_macro/A_CLK ... offset 0.457 ns, window 0.3 to 0.6 ns
   FAIL offset: u_merge.u_record0.u_macro/A_CLK ... offset 0.274 ns, window 0.3 to 0.6 ns
   FAIL offset: u_seam_buffer.u_bank0_high.u_macro/A_CLK ... offset 0.248 ns, window 0.3 to 0.6 ns
   FAIL offset: u_seam_buffer.u_bank1_high.u_macro/A_CLK ... offset 1.061 ns, window 0.3 to 0.6 ns

The mean insertion fell from 2.399 ns (R12) to 2.177 ns, and the latest sink is again a comparator register behind a gate clone. The ECO stage measured the leads on the extracted wires of the final route with its own procedure (``flow/macro_lead.tcl``: 0.09 ns at the two south pairs, 0.95 ns at the north-west pair, 0.48 to 0.52 ns at the north-east pair), took two delay cells off each south pair and added three to the north-west pair.

ECO and the rest of the release run
-----------------------------------

The ECO stage read the extracted wires of the routed layout (after the antenna rounds) as ``setup -1.790 ns, hold -0.354 ns, slew 81, capacitance 28, fanout 5``, retuned three macro pairs, and repaired 245 cells. 1,683 nets lost their wires, and no wire needed removal for the router's reader, since extraction now runs in its own session. That route began again from the router's first pass over the whole block, and at 60% of it counted 34,168 markers, more than the route stage's own first pass (28,248), so the ECO costs about as much as the route itself (about two hours here). The run was stopped during that first pass, because the session had no time left for the rest of the route, the views and the sign-off run. The repaired figures, the views, the sign-off run with DRC, LVS, IR drop and power, and the project's own scripts on the final layout are therefore not in this record.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - R13
   * - Clock gates
     - 28
     - 408 (380 clones)
   * - Cells after the tree and repair
     - 700,912 um2 (68.3%)
     - 691,408 um2 (67.3%)
   * - Global-route overflow
     - 23 first route, 67 after repair
     - 0 first route, 9 after the third
   * - Setup on global-route parasitics
     - -1.551 ns
     - -0.176 ns (-0.015 ns on functional paths)
   * - Router markers
     - 1,347 after pass 4 (stopped)
     - 0 after pass 14
   * - Setup, extracted, before the ECO
     - -4.540 ns (pass-4 wires)
     - -2.491 ns
   * - Clock slew at typical
     - 471.98 ps at 73 pins
     - 819.32 ps at 1,131 pins
   * - Mean and latest ``clk_core`` sink, routed
     - 2.399 and 3.116 ns
     - 2.177 and 3.288 ns
   * - Antenna nets after the route stage
     - 33 (no round run)
     - 1 after three rounds

Next
----

* Group each gate's registers by distance, not by count. On the routed layout the 408 gate nets span 63 um (median) and up to 725 um (``u_compare.first_clk_clone5``, 1.195 ns of slew at the slow corner; ``u_compare.second_clk``, 698 um and 1.383 ns), because halving a scattered set by count leaves its outliers together. A cap on each group's extent, with a leaf buffer behind a gate whose group stays wide, should bring clock slew and the comparator's late gated sinks back inside the limits. Tried at the tree stage on R13's placement only: a cap of 100 um (width plus height) gives 580 gates (172 more, about 5,300 um2), and 40 um gives 1,085 (about 20,900 um2 more). Neither has been routed.
* Repair the filter's compare nets on extracted parasitics, or register the held-beat compares one stage earlier, since global route reads them about 2 ns short.
* Cut cell area by at least 24,000 um2, or the density target stays out of reach inside the frozen outline.
* Keep the ECO's reroute small: 1,683 nets rerouted in the dense centre restarted the whole route. Repairing more before detailed routing, on parasitics that match extraction better, leaves the ECO less to do.
