R22: release run with a bounded detailed route
===============================================

R22 is ``make signoff`` in a clean clone of commit d52fd3e with an empty ``build/``, on a machine that had been replaced since R21, started at 15:38. Two fast-forwards followed, each before the first stage that reads a changed file, so that every stage ran the files of the commit that the clone stood at when the stage began:

* to c5b29ce at 15:40, during global placement: the ECO's bounded router (``flow/eco.tcl``, ``flow/diodes.tcl``). The stages that had run read no changed file.
* to 8c94ae7 at 16:51, after stopping the detailed route in its pass 16: the detailed route bounded at 21 passes (``-droute_end_iter 20``) and the route stage's bounded rounds (``flow/droute.tcl``, ``flow/route.tcl``). ``make`` then redid the detailed route and every stage after it, and kept every stage before it.

R22 is therefore not one ``make signoff`` of one commit, but every stage read the same files as it would at 8c94ae7: the files that changed between d52fd3e and 8c94ae7 are read only by stages that began after the fast-forward that brought them. The figures below are read from the run's own logs and reports.

Up to global route
------------------

Synthesis to the end of global route took 14 minutes 34 seconds (15:38:46 to 15:53:20, by the times of the files that each stage wrote), beside a sky130 synthesis and sign-off run of three minutes and, from the global route on, the tree trials below at low priority: synthesis 27 s, floorplan and grid 6 s, placement 2 min 3 s, the tree 2 min 27 s, the three global routes with their repairs 8 min 56 s, the antenna stage 35 s. R21 took 33 minutes for the same stages.

Every figure up to the detailed route is R21's, to the picosecond and the marker: setup +0.074 ns after placement repair and -0.063 ns after the tree; -1.578 ns before the first global-route repair, -1.136 ns before the second and -0.279 ns (TNS -1.3) after the third route; overflow 9 at the third route; 17 stray diodes removed; 65.7% of the core less macros; density 77.5% in the centre column, 81.1% at the west band's inner end, 71.5% at the east band's inner end, 70.6% in the input fence, 66.0% in the seam fence and 19.9% in the bank 0 fence. R20 and R21 differed from the first global-route repair on (runs/r21-release.rst); R21 and R22, on different machines, did not.

Detailed route
--------------

The first call, at d52fd3e's flow (no bound), counted 28,409, 16,686, 15,463, 2,400, 1,205, 647, 443, 320, 220, 163, 98, 46, 39, 39, 6 and 6 markers after passes 0 to 15, R21's counts, and was stopped in pass 16, 58 minutes after its start (15:53 to 16:51). R21's router had cleared its last 6 markers only 2 h 10 min later, at about 2 minutes a pass.

The second call, at 8c94ae7's flow, gave the same counts to pass 15 and 5 after each of passes 16 to 20, and ended after pass 20 in 1 h 9 min at 14 threads (16:52 to 18:01), beside the tree trials at low priority (below). The 5 markers are Metal2 shorts at two cell pins in the union queue's rows of the centre column: ``net8026`` at pin B1 of ``u_union_queue.g13432`` (``sg13g2_a22oi_1``, at 1,012 and 221 um) against ``net9335``, and ``_15106_`` at pin B1 of ``u_union_queue.g10115`` (at 977 and 569 um) against ``net6957``.

Route stage
-----------

The route stage (8c94ae7) began at 18:01. No stray diode was left. One marker round routed the four nets of the 5 markers again: 47, 9, 9, 5 and 5 markers after passes 0 to 4, 2 after passes 5 to 12 and **0** after pass 13, in about 14 minutes. Four diode rounds followed: 50 diodes (3 carried 43 to 84 um from their nets and removed again; 789, 67, 45 and 0 markers), 2 diodes (42, 6, 6, 0), 1 (12, 1, 0) and 1 (12, 1, 0). The stage ended at 18:32 with **0 router markers** and one antenna violation, on ``u_seam_buffer.capture0[35]``, whose diode the locked legalization carried 84 um away in each round, so it was removed each time. The ECO adds a diode for it.

ECO
---

The ECO (c5b29ce's ``flow/eco.tcl``, the first with a bounded router) began at 18:32. Its reading of the routed layout, extracted with sign-off's corner factors, func mode:

.. code-block:: text

   setup -2.916 ns, hold +0.034 ns, slew 137 pins, capacitance 66 pins, fanout 6 nets
   macro leads: south west 0.338 to 0.342 ns, north west 0.847 to 0.865 ns,
                north east 0.407 to 0.450 ns, south east 0.254 to 0.282 ns

``repair_design`` resized 37 cells and added 61 buffers on 182 nets; ``repair_timing`` found 1,253 failing endpoints and upsized 421 cells with 50 pin swaps, and ended at -0.001 ns on the extracted wires of the layout before the repair (3 endpoints left); no hold repair was needed. Two delay cells went into the north-west macro branch and one came out of the south-east one, and one diode was added for the route stage's antenna violation. The locked legalization placed 468 new or resized cells, and 1,037 nets lost their wires.

The router, bounded at 12 passes, counted 14,504, 3,293, 2,916, 1,261, 822, 715, 680, 560, 513, 473, 425 and 409 markers after passes 0 to 11 (244 in its final check), at 3 to 7 minutes a pass, from 18:37 to 19:45. Its first marker round routed the 33 nets of those markers again and counted 1,406, 811 and 865 after its first three passes. The ECO was stopped there at 19:53, because the marker rounds could not end in time for sign-off before the landing, and its marker map showed why they would not clear:

.. list-table::
   :header-rows: 1

   * - Markers after the ECO's pass 12 (244)
     - Count
   * - ``net13016``, Metal4 shorts across seam bank 0's low macro (with its obstructions and its ``VDD`` and ``VSS`` pins)
     - 173
   * - 32 other nets, 1 to 14 markers each, all at x 700 to 900 um and y 500 to 700 um (the centre column at the seam fence's west edge): 54 on Metal2, 12 on Metal3, 5 on Metal4
     - 71

``net13016`` joins ``wire13042/X`` (``sg13g2_buf_1``), east of the macro at (863, 122) um, to ``wire12447/A`` at (83, 240) um in bank 0's channel; its global route ran round the macro through the south margin and the west margin. The ECO upsized ``wire13042`` and the locked legalization carried it 112 um west, off its old guides. ``reroute_nets`` then joined its pin box with the whole of the nearest old guide, a 929 um Metal3 guide in the south margin, and the joined box, 943 by 117 um on Metal1 to Metal5, lay over the macro; the router took the net straight across it. A marker round keeps the same guides, so it could not clear these markers. The ECO, replayed to its guides on the same layout with the join reaching only to the nearest point of the old guide (commit 2375a5c), gives the net a 14.7 um wide guide from the pin down to the old guide, east of the macro.

R22's make run was stopped with the ECO. Its later stages were not run by make.

Sign-off of the route-stage layout
----------------------------------

As for R19, the route stage's database was passed through the views and the sign-off in a scratch clone of 8c94ae7, with the run's ``build/`` copied in (times kept) and ``7_eco.odb`` a copy of ``7_route.odb``; ``make signoff`` there began at the final stage. ``scripts/signoff.sh`` was cut off after the sign-off command by a stop meant for R22's run, and its remaining steps ran from a copy of the script without the sign-off command line. Verdict of the sign-off command: ``SIGNOFF FAIL hosta_sst (not signed off): 24 passed; failed: antenna, drc, slack, clocks; open: electrical``. The drc and the hold and port-skew parts of slack and clocks fail only because their pending rows (R19's figures) had nothing left to hold; they are removed.

.. list-table::
   :header-rows: 1

   * - Item
     - R22 route-stage layout, before the ECO
     - R19 route-stage layout
   * - routing
     - **passes** (6 of 6)
     - passes
   * - antenna
     - 1 net, ``u_seam_buffer.capture0[35]`` on Metal4 at ``u_seam_buffer.g910/A1``, ratio 201.01 against 200
     - passes
   * - lvs
     - **clean**
     - clean
   * - drc, the kit's deck
     - **clean** (the strap offset fix of dbea60f; R19 307 M5.b)
     - 307 M5.b
   * - setup, func, slow
     - -2.916 ns, 447 of 10,785 endpoints, ``u_compare.new_labels[39]`` to ``u_union_queue.held_mask[14]``
     - -3.943 ns, 450 endpoints
   * - setup, shift
     - passes
     - passes
   * - hold, every corner, both modes
     - **passes** (+0.034 ns)
     - -0.103 ns fast
   * - clock slew, typical
     - 304.04 ps at 15 of 4,739 clock pins (``u_seam_buffer.previous_pixel[11]_reg/CLK``)
     - 347.5 ps at 104
   * - port skew
     - **passes**
     - 0.856 ns slow
   * - electrical
     - slow corner 137 slew pins (worst 4.009 ns) and 66 capacitance pins (worst 570 fF), 6 and 31 at typical, 5 and 8 at fast; every port buffered
     - 127 and 57 at slow; 325 ports without a buffer
   * - IR, power (29.99 mW), gatesim, equivalence, crossings, coverage, mutants, bench, macros, structure, sdc
     - pass
     - pass
   * - ``check_clocks`` (own script, slow SPEF, ``sg13g2_buf_2`` at the pin)
     - insertion **2.634 ns passes** (``u_input.last_word[4]_reg``), register skew 0.812 ns; macro leads 0.268 and 0.296 ns at the record macros, 0.891 and 0.910 ns at seam bank 1, before the ECO's retune
     - insertion 3.082 ns; leads 1.085 to 1.091 ns at seam bank 1
   * - ``check_floorplan`` at the final stage
     - passes with 5 listed misses: input fence 70.6%, seam fence 66.0%, centre column 77.5%, west band inner end 81.1%, east band inner end 71.5%
     - 68.2%, 65.7%, 71.4% (three regions)

Scan (nine chains, 581 and 582 flops, 86 on ``clk_cfg``), xprop, the timing models, and the bad-input cases for scan, clocks, xprop and floorplan passed; the sky130 configuration gave ``SIGNOFF PARTIAL`` with its gatesim item open on the ``tool:`` row as before. ``runs/signoff.csv`` holds this sign-off's figures.

.. image:: r22-routed.png
   :width: 100%

The route stage's routed layout, as the views stage of the scratch sign-off clone drew it (``final/layout.png``).

Tree trials on R22's placement
------------------------------

While R22's detailed route ran, the tree stage was run again at low priority from R22's ``4_place.odb`` in a scratch folder, and each result measured with ``scripts/check_clocks.tcl`` on placement estimates (slow corner, ``sg13g2_buf_2`` at the clock pins). R22's own tree, after the tree stage's repair: latest ``clk_core`` sink 2.336 ns, earliest 1.459 ns, register skew 0.617 ns.

The latest sinks were behind one level-6 buffer of the register tree, ``clkbuf_6_11__f_clk_core_regs`` at (243, 506) um, 5.5 um north of seam bank 0's high macro (x 70 to 855 um, y 309 to 500 um), which drove five leaf buffers 520 to 740 um east of it (0.44 ns of wire delay into each leaf). The branch point looks to have been moved off the macro by the builder's obstruction-aware mode; the trial without that mode below bears this out but does not show it directly. The pin's ``sg13g2_buf_2`` drove 0.128 pF (0.347 ns, 0.414 ns of slew), because the two ``clk_core`` tree roots stood 310 and 520 um from the pin, at the centre of their sinks.

.. list-table::
   :header-rows: 1

   * - Trial (after ``flow/cts.tcl`` alone)
     - ``clk_core`` earliest / mean / latest (ns)
   * - R22's tree
     - 1.477 / 1.851 / 2.296
   * - gate clones clustered as 8 within 80 um (``-macro_clustering_*``)
     - 1.368 / 1.863 / 2.373
   * - roots moved under the clock pins
     - 1.303 / 1.674 / 2.113
   * - roots moved, and gate clones clustered as above
     - 1.192 / 1.645 / 2.115
   * - roots moved, obstruction-aware mode off
     - 1.303 / 1.679 / **1.859**
   * - roots moved, register clusters without a diameter bound
     - 1.303 / 1.679 / 2.063
   * - roots moved, ``-balance_levels``
     - 1.303 / 1.674 / 2.113
   * - roots moved, obstruction-aware mode off, latency buffer removed
     - 1.245 / 1.636 / 1.856

The fifth trial became the flow (commit ce160ae). Through the branch and the tree stage's repair it gives a latest sink of 1.912 ns (R22: 2.336 ns), register skew 0.353 ns (0.617 ns), macro leads 0.396 to 0.458 ns, and -0.153 ns of setup on placement estimates (R22: -0.063 ns, the same 39-level path from ``u_seam_buffer.read_pointer[1]``). Its global route stopped on RSZ-0074 in the first repair: ``repair_design`` had put a fanout buffer on a port's input net, whose route then reached 3 of its 4 pins. With the design routed again after each ``repair_design`` (commit fa0b032), the trial read -2.286 ns before the first repair (R22: -1.578 ns), -0.356 ns before the second (-1.136 ns) and -0.283 ns after the third route (-0.279 ns), overflow 3 at the third route (9), 65.9% of the core less macros (65.7%), centre column 77.7% (77.5%), west band inner end 80.8% (81.1%). Neither change has been routed in detail.

ECO replay with the guide fix
-----------------------------

The ECO of commit 2375a5c (the guide join of ``flow/reroute.tcl`` fixed) was run again on R22's ``7_route.odb`` in a scratch folder, from 20:12, beside the landing work. Its extraction, repair and legalization gave the same figures as R22's ECO (-2.916 ns read, 468 new or resized cells, 1,037 nets routed again). Markers after each of the bounded router's passes:

.. code-block:: text

   pass             0      1      2      3    4    5    6    7    8    9   10   11   final check
   R22's ECO   14,504  3,293  2,916  1,261  822  715  680  560  513  473  425  409   244
   replay      13,594  3,054  2,509    993  574  447  301  199  131  117   35   14    14

The replay's first marker round, on the 10 nets of the 14 markers, was running at the landing and was stopped, so this ECO has no end and no timing after its routing either. It shows that the join over the macro was the cause of the markers that did not fall in R22's ECO.
