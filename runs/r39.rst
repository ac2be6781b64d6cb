R39: where R38's markers stood, and the resolver's fence packed to 72%
=====================================================================

R38 (``runs/r37.rst``) stopped in detailed routing with 1,212 markers after pass 8, at 8 to 17 minutes a pass with about two of the router's 14 threads busy. This record finds where those last markers stood and why, judges floorplans of the current RTL (a4e15fa's netlist) at placement and global route, and adopts one: the resolver's fence packed to 72%.

Where R38's last markers stood
------------------------------

X18 ran R38's detailed route once more on X8's global-route database, at 12 threads and with a marker report after every pass (``detailed_route -drc_report_iter_step 1``), in its own folder. Its counts after passes 2 to 6 equal R38's (18,400, 4,440, 2,586, 1,962, 1,669), and it was stopped in pass 7. The markers in bins of 50 um, from its reports:

.. code-block:: text

   pass   markers   x 950 to 1,150, y 150 to 350 um   west band, x 700 to 850, y 500 to 650 um
   3       4,440    2,646                              538
   4       2,586    1,828                              310
   5       1,962    1,577                              267
   6       1,669    1,328                              263

Four fifths of the last markers lie at the foot of the centre column, between the seam fence and the record macros, and 526 of pass 6's stand in one bin of 50 um (x 1,000 to 1,050, y 300 to 350 um), which lost 8 markers from pass 5 to pass 6. 785 of pass 6's markers are Metal2 shorts and 426 Metal2 spacing. In X8's global-route database the 30 by 20 um spot at x 1,025 to 1,055, y 325 to 345 um holds 57 cells of 651 um2 (counted by their lower left corners) in its 600 um2: 15 ``sg13g2_xnor2_1``, 12 ``sg13g2_a22oi_1``, 11 ``sg13g2_buf_1`` and 6 ``sg13g2_dlygate4sd3_1`` among them. The nets with the most markers around it are the union queue's, two of them fanout nets of nine pins (``fanout9468``, ``fanout9676``). The box x 950 to 1,150, y 150 to 400 um holds 38,772 um2 of cells after detailed placement, 41,167 after the tree and 42,597 at the antenna stage, in the box's 50,000 um2.

The cause is in global placement. The placer takes the cells outside the fences as one region, finds the target of 0.66 too low for that region's free area (GPL-0302), and raises it to 0.81 (the placement log of X6, whose tree X8 and R38 route). Bins of the centre column may then fill to 81% before repair and the tree add their cells, while the upper centre column holds bins of 62%.

Floorplans judged at placement and global route
-----------------------------------------------

Each probe ran the flow of 1d76f50 with the change named, from the floorplan through the global-route stage, at the project's pinned thread counts. "Hot bins" counts bins of 40 by 40 um that hold 85% or more of their area in cells after the tree (X8: 123; L0, R32's netlist: 71). The centre figure is the share of rows outside the fences that the central cells fill at the floorplan (X8: 73.0%). Overflows are those of the stage's routes in order, as far as the probe ran.

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Centre
     - Placer's target
     - Hot bins
     - Overflows
     - WNS at the first route (ns)
   * - X8
     - none (5926910, X6's tree)
     - 73.0%
     - 0.81
     - 123
     - 47, 62, 131, 138, 130
     - -2.682
   * - X12
     - input and resolver fences at 68%
     - 69.6%
     - 0.77
     - 89
     - 97, 154, 1,152
     - -4.278
   * - X12b
     - X12 with no critical nets
     - 69.6%
     - 0.77
     - 89
     - 93, 141, 991, 149, 178
     - -3.005 (antenna stage -2.102)
   * - X13
     - input and resolver fences at 72%
     - 68.3%
     - 0.76
     - 86
     - 168, 160
     - -7.050
   * - X13b
     - X13 with no critical nets
     - 68.3%
     - 0.76
     - 86
     - 161, 990, 1,252, 1,049
     - -7.539
   * - X14
     - input and resolver fences at 72%, seam fence at 65%
     - 69.3%
     - 0.77
     - 87
     - 117, 161
     - -4.020
   * - X15
     - resolver fence at 72%, seam fence at 60%
     - 72.8%
     - 0.81
     - 97
     - 54, 88, 950, 796
     - -4.410
   * - X16
     - input fence at 55%, resolver fence at 72%, seam fence at 60%
     - 74.1%
     - 0.82
     - 112
     - 79, 159, 1,024, 1,305, 1,679
     - -3.518
   * - X17
     - seam fence at 60%
     - 75.5%
     - 0.84
     - 124
     - 1,472, 2,327
     - -15.664
   * - X19
     - an exclusive fence for the comparator over the west band's inner end
     - 75.7%
     - 0.83
     - not counted
     - 17,239
     - -53.211
   * - X20
     - X19 with the resolver fence at 72%
     - 72.4%
     - 0.80
     - not counted
     - 16,703
     - -25.960
   * - X22
     - resolver fence at 72%
     - 70.4%
     - 0.78
     - 90
     - 2, 2, 36, 53, 83
     - -3.324 (antenna stage -2.689)
   * - X23
     - resolver fence at 72%, merge fence shortened to 68%
     - 69.2%
     - 0.75
     - 90
     - 9, 42, 171, 167, 149
     - -3.832 (antenna stage -2.417)

What the probes show:

- The large overflows are routes sent over the macros, whose gcells have no capacity on any signal layer. 855 of X12's 1,152, 563 of X15's 950, 432 of X16's 1,024, 783 of X17's 1,472 and 15,191 of X19's 17,239 lie over a macro, against 18 of X8's final 130.
- Where they are not over the macros, X8's overflows lie on two columns of gcells in the west band: 52 of its final 130 at x 763 um and 43 at x 835 to 850 um, where the TopMetal1 straps' via stacks down to the Metal1 rails take horizontal tracks in every row. 1,120 nets cross the line x = 763 um (353 of them the union queue's own), and 1,177 the line x = 845 um.
- Packing the input fence denser (X12, X13) cools the centre (86 to 89 hot bins) but gives the freed rows to the west band's inner end, west of the seam fence, and the routes then overflow at those strap columns and spill over the macros.
- A wider seam fence (X15 to X17) takes rows from the centre column and raises the placer's target.
- With the comparator fenced in the west band's inner end (X19, X20), the union queue has 75.7% of the remaining rows, and the first route sent thousands of nets across the macros.
- The resolver's fence packed to 72% (X22) gives 16,251 um2 of rows to the east band's inner end, east of the seam fence and beside the union queue, and leaves the west band as it was.

Cell padding for pin access was tried in X21: one free site to the right of each union queue logic cell (15,265 cells, 27,697 um2), and then of every ``sg13g2_xnor2_1``, ``xor2_1``, ``a22oi_1``, ``a221oi_1``, ``nand4_1`` and ``nor4_1``. The first detailed placement after global placement crashed in both forms (signal 11 in ``dpl::PlacementDRC::checkPadding``), so padding was not judged, and the placer's target read 0.81 with the padding set, so global placement did not count it.

X22
---

X22 ran the stages from the floorplan to the antenna stage with the resolver's fence packed to 72% and nothing else changed. Its global-route stage gave 2, 2, 36, 53 and 83 overflows in its five routes (X8: 47, 62, 131, 138, 130), 9 of the last 83 over a macro; the rest lie in the west band at x 700 to 900 um and at the foot of the centre column, as in X8. The antenna stage read -2.689 ns (TNS -35.1 ns) on global-route parasitics, against X8's -1.495 ns, on the same path family: ``u_compare.stored_labels[82]`` to ``u_union_queue.held_mask[23]`` (25 levels), then the queue's ``counted_stored_labels`` to ``held_mask``. The densities there: centre column 82.3% (X8: 83.1%), west band inner end 82.5% (85.0%), resolver fence 78.3%, seam fence 76.6%. Bins of 40 um at 85% or more: 90 after the tree (X8: 123) and 130 at the antenna stage (X8: 137). The box x 950 to 1,150, y 150 to 400 um holds 37,395 um2 of cells after detailed placement (X8: 38,772) and 42,776 at the antenna stage (X8: 42,597), 2,923 um2 of them hold buffers (X8: 784).

X24 is X18's command on X22's antenna-stage database (12 threads, a marker report after each pass), started at 06:12 beside R39's detailed route:

.. code-block:: text

   pass   markers   elapsed   foot of the centre column   west band   stuck bin (x 1,000, y 300)
          X24 (X18)           X24 (X18)                   X24 (X18)   X24 (X18)
   0      32,806 (34,089)
   1      18,046 (19,958)
   2      17,925 (18,400)
   3       4,094 (4,440)      1,711 (2,646)    460 (538)   316 (807)
   4       2,326 (2,586)      1,247 (1,828)    330 (310)   248 (563)
   5       1,523 (1,962)        884 (1,577)    188 (267)   104 (534)
   6       1,154 (1,669)
   7         970
   8         789
   9         597                                             113
   10        314
   11        206
   12        165                                              43

X24's passes 3 to 7 took 4.5 to 8 minutes each, against R39's 8 to 12 for the same passes on X8's database; from pass 8 on it ran at the lowest priority beside R40's first passes and took 8 to 14 minutes. X18 was stopped after pass 6, so the figures in brackets end there (R39: 1,402, 1,212 and 1,124 after passes 7 to 9). After pass 12, 160 of X24's 165 markers are on Metal2, and 153 lie in five bins: x 1,000 to 1,050 um at y 250 to 350 um (79), x 1,100 um at y 300 um (28) and x 950 to 1,050 um at y 550 um, in the middle band at the seam fence's east edge (46). The markers no longer gather in one bin: after pass 5 the most in a bin of 50 um is 157 (x 1,100, y 300 um), and the foot of the centre column holds 58% of them (X18: 80%).

X22 is adopted: ``flow/floorplan.tcl`` packs the resolver's fence to 72% and keeps the input fence at 60%. The comments of ``flow/floorplan.tcl`` were rewritten for the change after X22 ran; the commands are X22's. At global placement the resolver's fence reads 67.9% in ``scripts/check_floorplan.tcl``, above the 67.0% that the pending row listed from R32's final check, so the row now names X22's figure first.

R39
---

R39 is ``make signoff`` of 1d76f50 in a copy of the checkout from X8's databases, as R38 was, started at 04:25 so that X8's layout would be routed further than R38's 9 passes. Its detailed route (14 threads) gave 34,089, 19,958, 18,400, 4,440, 2,586, 1,962, 1,669, 1,402, 1,212 and 1,124 markers after passes 0 to 9 at 8 to 14 minutes a pass, and 36 minutes for pass 9 with X24 and the probes beside it. It was stopped at 07:00 in pass 10 for the run of the adopted floorplan.

R40
---

R40 is ``make signoff`` of 1fe026e (the adopted floorplan) in a clean clone, started at 07:04 with X22's databases up to the antenna stage copied into its ``build/`` and their stage stamps written from 1fe026e's files; X22's flow differs from 1fe026e only in the comments of ``flow/floorplan.tcl``. Its detailed route at 14 threads repeats X24's counts pass for pass (32,806, 18,046, 17,925, 4,094, ... 789 after pass 8, 4 to 9 minutes a pass). It was still in detailed routing when this record was written, and its route stage, ECO, views and sign-off had not run.

Not run in this record: a detailed route to the end, the route stage, the ECO, the views and the sign-off on any of these layouts.
