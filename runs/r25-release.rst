R25: the ECO's clock detours, rounds and hot spots
==================================================

R25 is ``make signoff`` in a clean clone of commit 396951b with an empty ``build/``, started at 02:51. Its stages to the route stage read the files of 396951b, which are those of R24b. Three ECO changes were written while it routed, each from a cause found on R24's layout, and the clone was fast-forwarded to them during its detailed route (9e5578f at 03:54, 29c6c1b at 04:25); none of them touches a file that a stage before the ECO reads. Its make run was stopped at 04:41 in its ECO, before the router, when its detailed route had ended with no marker and so left the hot spot of 29c6c1b empty, and started again at 04:44 at ff533af: every stage up to the route stage was up to date, and the ECO ran from its start. The clone was pulled to 964bd37 at 05:56, which changes only the Makefile's last stages, ``flow/final.tcl`` and the runs table, while that ECO ran on the files of ff533af. The ECO was stopped at 06:12 in its marker round (below). Two copies of the clone, without the ECO's files, went on from its route stage:

* R25r, at 40c13a3, ``make signoff ECO_ROUNDS=0``: the views and the sign-off of the route stage's layout.
* R25e, from 7434346 to 56df8b7, ECO round 1 with the hot spots that R25's ECO had shown, then ``make signoff ECO_ROUNDS=1``: the views and the sign-off of round 1's layout.
* R25f, a copy of R25e's clone after its round 1 at 56df8b7, ``make signoff``: ECO round 2, the views and the sign-off. Its figures are release 1.0's.

Changes, each from a cause
--------------------------

* **Clock tree nets routed round the macros** (9e5578f, ``flow/eco.tcl``). On R24's route-stage layout ten register-tree nets of 220 to 380 um half perimeter were routed 590 to 1,420 um round the ends of the macro rows, since the macros take Metal1 to Metal4 and Metal5 over them is closed to signals; the latest register (2.809 ns) sat behind four of them. With the ten ``sg13g2_buf_8`` drivers swapped for ``sg13g2_buf_16`` on R24's extracted wires (a script outside the flow, slow corner), the latest register came 0.243 ns earlier (2.809 to 2.566 ns) and ``u_resolve.m_axis_blob_tdata[48]_reg``, the port register that set the port skew, 0.226 ns earlier. The ECO now does this to every tree net routed over twice its half perimeter and over 400 um, before it measures the macro leads. R25's route-stage layout had the same ten nets (679 to 1,602 um routed).
* **Second ECO round** (9e5578f, ``Makefile``, ``flow/eco.tcl``). R24's sizer ended at +0.024 ns on its estimates and its repaired layout extracted at -0.324 ns with 8 slew and 5 capacitance pins; round 2 (``7_eco2``) repairs what round 1's wires leave, only on a layout that round 1 repaired and routed clean. Each round writes its outcome to a ``.status`` file. ``ECO_ROUNDS=1`` stops after round 1 and ``ECO_ROUNDS=0`` writes the views from the route stage's layout (964bd37, 40c13a3).
* **Hot spots left alone** (29c6c1b, ff533af, 7434346, 3e7b2bf, 56df8b7). The places where a router left its last markers on this placement are listed in ``flow/eco_hot_spots.txt``, with the detailed route's own last markers and, on a retry, the markers of the failed attempt. At first every signal net with a pin on a cell within 30 um of one, and its cells, were do-not-touch for the ECO's repair; that stopped the resizer (R25e, below), and from 56df8b7 the repair runs freely and its changes on those nets are undone before the legalization. A round that ends on router markers is run once more from its input with its markers added, and a repair that stops passes the routed database on. The cell rounds of ff936ab are dropped (R24b's ended at 4 markers from 2).
* **The shift crossing bound**: R24's ``func`` setup report holds the same path, ``u_cfg_port.core_address[2]`` to ``u_regs.core_read_data[19]``, at the same -0.698 ns, behind the worst ``func`` path; the ECO reads ``func`` and so repairs it. The statement that only the shift constraints time it was wrong.

Trials on R24's layout
----------------------

Each ran beside R25 with a script outside the flow or with ``flow/eco.tcl`` on a copy of R24's route-stage layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - What
     - Router markers
     - Outcome
   * - region round
     - R24b's repaired layout with its 4 markers; the 79 nets of the 26 cells within 5 um of them lose their wires and are routed again (6 threads)
     - 902, 318, 309, 282, 238, 185, 162, 160 after passes 0 to 7 (35 min)
     - stopped; not kept
   * - ECO of 9e5578f
     - clock detours and the ECO as before; 245 cells, 634 nets routed again
     - 8,128 after pass 0, 1 after its 12 passes; marker round 56, 9, 8, 3, 3, then 1
     - stopped in its marker round; the marker at (1016.6, 220.8) um between ``_18507_`` and ``net9511``, both routed again for changes elsewhere on them, 6 um from R24's last detailed-route marker
   * - ECO of 29c6c1b
     - nets within 30 um of the detailed route's last marker left alone (536 nets, 1,523 cells); sizer +0.021 ns
     - 7,993 after pass 0, 12 after its 12 passes, 12 after its marker round, all at (822, 547) um on 4 nets
     - failed; repaired layout -0.360 ns, hold +0.049 ns, 8 slew and 6 capacitance pins

R25 to the route stage
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - R24
     - R25
   * - after the clock tree, placement parasitics
     - not recorded here
     - -0.153 ns, TNS -0.250 ns
   * - global route, before the first repair
     - -3.574 ns
     - -3.578 ns
   * - second global route, before its repair
     - -0.790 ns
     - -1.014 ns
   * - global-route parasitics after the antenna round
     - -0.569 ns
     - -0.372 ns, TNS -3.957 ns; 41 overflow in the congestion map (36 gcells)
   * - detailed route
     - 1 marker after 21 passes, 1 h 18 min
     - 29,222, 16,375, 15,506, 1,770, 893, 391, 235, 180, 136, 118, 86, 76, 63, 63, 3, 3 and 0 after passes 0 to 16, 1 h 9 min
   * - route stage
     - 0 markers, 40 diodes, 0 antennas
     - 0 markers, 45 diodes in one round, 0 antennas
   * - extracted, slow corner (ECO session)
     - setup -1.913 ns, hold +0.059 ns, slew 29, capacitance 9
     - setup -1.745 ns, hold -0.225 ns, slew 36, capacitance 9

R24 and R25 ran the same files to global route and differ from there, R25's global-route estimate being 0.2 ns better; the thread counts are pinned, and the cause of the difference was not found.

R25's ECO round 1 (ff533af)
---------------------------

The ECO found the same ten detoured tree nets as on R24's layout (679 to 1,602 um routed over 224 to 364 um of half perimeter) and upsized their drivers; the macro leads then read 0.204 to 0.206 ns (south-west pair), 0.976 to 0.998 ns (north-west), 0.625 to 0.636 ns (north-east) and 0.222 to 0.260 ns (south-east), and the retune took one delay cell off each south pair and added three and one to the north pairs. Nine clock gate clones were split and one leaf buffer upsized for clock slew at typical. The hot spots of ``flow/eco_hot_spots.txt`` (five points then) and of the detailed route (none) held 719 nets and 1,900 cells. The sizer ended at -0.252 ns on its estimates, with 221 cells new or resized and 527 nets routed again, none of them in a hot spot.

The bounded router counted 7,171, 1,402, 1,228, 498, 306, 165, 111, 81, 74, 74, 74, 27 and 27 markers after passes 0 to 12 (1 h 23 min; passes 8, 9 and 10 took 23, 23 and 14 minutes with one thread busy). All 27 lie between 808 and 846 um east and 561 and 584 um north, at the west band's inner end, whose density after the tree and repair is 81.6%, and 26 to 40 um from the 12 markers of the trial of 29c6c1b on R24's layout; 23 of them are Metal2 shorts between ``_16388_`` and ``net9578``. Its marker round counted 153 and 48 after its first two passes, and the run was stopped there at 06:12, since a round of 30 such passes and the retry after it would have run for hours more.

R25e: hot spots, and an ECO routed clean
----------------------------------------

A copy of R25's clone without its ECO files, fast-forwarded to 7434346, whose hot-spot list adds the west band's markers: 10 points, 1,619 nets and 4,097 cells. With those nets and cells do-not-touch, its repair_design stopped on RSZ-3006 (a buffer for the scan enable of a hot spot's register, whose cell was do-not-touch). At 79957bc only the nets were do-not-touch, and repair_timing stopped on ODB-0372 (it rebuffered ``u_compare.new_labels[2]_reg/Q`` and tried to take a pin off the do-not-touch net ``_17025_``). At 3e7b2bf a stopped repair passes the routed database on: ``make eco`` in that clone then ended round 1 with status "failed: repair stopped" and round 2 with "passed on", in 10 minutes.

At 56df8b7 the repair runs freely, without pin swaps, gate cloning or buffer removal in its setup repair, and its changes on the hot spots' nets are undone before the legalization. ``make eco ECO_ROUNDS=1`` in the clone, 06:39 to 07:06:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
     - Slew / capacitance pins, slow
   * - route-stage layout, extracted
     - -1.745
     - -0.225
     - 36 / 9
   * - after the repair, estimates for the new nets
     - +0.022
     - +0.029
     - 18 / 8
   * - after the undo (116 hot nets changed: 91 cells resized back, 40 new buffers out, 4 nets still changed)
     - -1.812
     - +0.029
     - 18 / 8
   * - repaired layout, extracted in a session of its own
     - -1.427
     - -0.263
     - 13 / 6

135 cells were new or resized and 317 nets routed again, 4 of them hot. The bounded router counted 3,644, 668, 680, 149, 51, 19, 19 and 0 markers after passes 0 to 7 (19 min 36 s in all), and one antenna round of 4 diodes routed clean (93, 2, 0). Round 1 ended "repaired" and passed its routed layout on. No clock driver read over 140 ps at typical after it. The undo showed why the hot spots matter to timing: the setup repair's gain lay on the hot spots' nets, that is, the worst paths run through the union queue's packed rows and the west band's inner end, where pin access is tightest.

Two runs went on from this layout: R25e, ``make signoff ECO_ROUNDS=1`` in the clone (07:07 to 07:36), and R25f, ``make signoff`` in a copy of it, with ECO round 2.

R25e's sign-off (signoff 1.6d) gave SIGNOFF OPEN: 26 checks passed, and slack, clocks and electrical failed only on listed items. Its figures against R25r's, the same layout before the ECO:

.. list-table::
   :header-rows: 1

   * - Item
     - R25r (route stage)
     - R25e (ECO round 1)
   * - setup, func, slow
     - -1.745 ns, 170 endpoints
     - -1.427 ns, 68 endpoints, ``u_compare.new_labels[63]`` to ``u_union_queue.held_mask[23]``
   * - setup, shift, slow
     - +0.048 ns
     - +0.921 ns
   * - hold, fast / typical / slow
     - -0.225 / -0.190 / -0.054 ns
     - -0.263 / -0.174 / +0.061 ns, worst ``u_input.band_data[47]_reg`` into seam bank 0's low macro (101 endpoints at fast)
   * - clock slew, typical
     - 147.14 ps
     - 139.95 ps
   * - port skew, clk_core, slow / typical
     - 0.786 / 0.548 ns
     - 0.568 ns (2 of 259) / passes
   * - insertion, clk_core (check_clocks)
     - 1.123 to 2.883 ns, fails
     - 1.417 to 2.638 ns, mean 1.906 ns, passes
   * - macro leads (check_clocks)
     - 0.284 to 1.132 ns, 8 of 10 pins fail
     - 0.358 to 0.470 ns, all pass
   * - slew and capacitance pins, slow
     - 36 and 9
     - 15 and 7
   * - DRC, LVS, antennas, routing, IR, power
     - pass, 29.81 mW
     - pass, IR 0.103%, 29.97 mW

The clock figures are the ECO's detour upsizing and lead retune at work: the latest register came 0.245 ns earlier and ``check_clocks`` passes. Hold got worse at fast on the ECO's new wires; its estimate had read +0.029 ns.


R25r: the route stage's layout signed off
-----------------------------------------

A copy of R25's clone without its ECO files, fast-forwarded to 40c13a3: ``make signoff ECO_ROUNDS=0``, 06:05 to 06:34. Signoff 1.6d gave SIGNOFF FAIL: 26 checks passed; failed slack and clocks; electrical open (listed).

.. list-table::
   :header-rows: 1

   * - Item
     - R24 (route-stage layout)
     - R25r
   * - setup, func, slow
     - -1.913 ns, 364 endpoints
     - -1.745 ns, 170 endpoints, ``u_compare.new_labels[30]`` to ``u_union_queue.held_mask[10]``
   * - setup, shift, slow
     - -0.698 ns (crossing bound)
     - +0.048 ns
   * - hold, fast / typical / slow
     - +0.059 ns
     - -0.225 / -0.190 / -0.054 ns, 79 / 8 / 1 endpoints, worst ``u_input.band_data[47]_reg`` into seam bank 0's low macro
   * - clock slew, typical
     - 157.11 ps at 6 pins
     - 147.14 ps, passes
   * - port skew, clk_core, slow / typical
     - 0.698 ns / passes
     - 0.786 ns (5 of 259) / 0.548 ns (2)
   * - slew and capacitance pins, slow
     - 29 and 9
     - 36 and 9
   * - insertion, clk_core (check_clocks)
     - 1.140 to 2.809 ns
     - 1.123 to 2.883 ns, mean 1.925 ns
   * - macro leads (check_clocks)
     - 0.638 to 1.080 ns failing
     - record macros 0.310 and 0.359 ns pass; seam bank 0 0.284 and 0.288, equivalence tables 0.723 and 0.734, seam bank 1 1.102 and 1.132 ns fail
   * - DRC, LVS, antennas, routing, IR, power
     - pass, 29.79 mW
     - pass, IR 0.103%, 29.81 mW
   * - mutants, coverage, gatesim, equivalence
     - 29/30, 17/20; 99.68/99.22%; 24/24; 6/6
     - the same

The final floorplan check listed nine density misses (input fence 72.3%, resolve 66.9%, merge 65.1%, bank 1 65.1%, seam 65.9%, centre column 78.3%, west band inner end 81.6%, east band inner end 70.9%, north-west channel 65.1%); bank 1 and the north-west channel were new against R24's row and failed R25r's check.

Excerpt of R25r's sign-off log::

    FAIL  slack        32 of 40 items passed, 107 s
    FAIL  clocks       14 of 18 items passed, 200 s
    OPEN  electrical   7 of 19 items passed, 100 s
    PASS  routing      6 of 6 items passed, 369 s
    PASS  lvs          11 of 11 items passed, 548 s
    PASS  drc          3 of 3 items passed, 1159 s
    SIGNOFF FAIL hosta_sst (not signed off): 26 passed; failed: slack, clocks; open: electrical

R25f: ECO round 2 and release 1.0
---------------------------------

A copy of R25e's clone after its round 1, ``make signoff`` at 56df8b7, 07:07 to 07:47. Round 2 read round 1's layout: setup -1.427 ns, hold -0.263 ns, slew 15 and capacitance 7 pins; macro leads 0.341 to 0.446 ns. Its sizer reached +0.022 ns setup and +0.021 ns hold on its estimates; 123 hot nets were changed and undone (92 cells resized back), 8 ``band_data`` nets stayed changed and were routed again. 123 cells new or resized, 244 nets routed again; the router counted 1,819, 290, 244, 25 and 0 after passes 0 to 4, and one antenna round of 2 diodes 102, 1 and 0. Repaired layout: setup -1.431 ns, hold +0.020 ns, slew 10, capacitance 7; "repaired".

Signoff 1.6d gave SIGNOFF FAIL: 26 checks passed, clocks and electrical failed only on listed items, and slack failed on setup (listed) and on the pending row for hold, under which nothing failed any more; that row is removed. The project's scripts all passed, the clock check included (insertion 1.416 to 2.639 ns, leads 0.360 to 0.470 ns) and the floorplan check with its nine density misses listed.

.. list-table::
   :header-rows: 1

   * - Item
     - R25r (route stage)
     - R25e (round 1)
     - R25f (round 2)
   * - setup, func, slow
     - -1.745 ns, 170 endpoints
     - -1.427 ns, 68
     - -1.431 ns, 63, ``u_compare.new_labels[63]`` to ``u_union_queue.held_mask[23]``
   * - setup, shift, slow
     - +0.048 ns
     - +0.921 ns
     - +0.921 ns
   * - hold, fast
     - -0.225 ns
     - -0.263 ns
     - +0.020 ns (typical +0.136, slow +0.270)
   * - port skew, slow
     - 0.786 ns
     - 0.568 ns
     - 0.568 ns, 2 of 259
   * - clock slew, typical
     - 147.14 ps
     - 139.95 ps
     - 139.96 ps
   * - insertion, clk_core
     - 2.883 ns
     - 2.638 ns
     - 2.639 ns
   * - macro leads
     - 0.284 to 1.132 ns
     - 0.358 to 0.470 ns
     - 0.360 to 0.470 ns
   * - slew / capacitance pins, slow
     - 36 / 9
     - 15 / 7
     - 10 / 7
   * - cell area, power
     - 683,728 um2, 29.81 mW
     - 685,003 um2, 29.97 mW
     - 686,681 um2, 29.98 mW

``signoff/pending`` takes R25f's figures: its rows for setup in ``func``, port skew, electrical and density stay; the rows for setup in ``shift``, clock slew, hold and the project's clock check are removed, since R25f passes them. With those rows, ``signoff run --only slack,clocks,electrical`` on R25f's layout read all three open, none failed, and a full ``signoff run signoff/hosta_sst.toml`` on R25f's files gave SIGNOFF OPEN: 27 checks passed; slack, clocks and electrical open.

Excerpt of R25f's sign-off log::

    OPEN  electrical   7 of 19 items passed, 99 s
    FAIL  slack        38 of 40 items passed, 100 s
            fail pending/hold/*: nothing fails under the pending row hosta_sst:slack:hold/*: remove the row
            fail setup/func/slow_1p08V_125C: -1.4306 ns (at least 0), u_compare.new_labels[63]_reg/Q to u_union_queue.held_mask[23]_reg/D; 63 of 10794 endpoints miss
    OPEN  clocks       15 of 16 items passed, 183 s
    SIGNOFF FAIL hosta_sst (not signed off): 26 passed; failed: slack; open: clocks, electrical

.. image:: r25-routed.png

What is left
------------

* Setup in ``func``: the worst paths run through the hot spots, where the ECO's changes are undone. The cause is the density at the west band's inner end (82.0%) and in the union queue's packed rows; placement must leave room there before the ECO can repair those paths.
* Port skew at slow (0.568 ns): a tree whose branches follow the channels between the macro rows is not yet written.
* Slew and capacitance at 10 and 7 pins, seam bank 1's macro inputs among them.
* R24 and R25 differ from global route on with the same files and pinned thread counts; the cause was not found.
