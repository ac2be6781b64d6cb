R23: one make signoff of one commit, with the new tree
=======================================================

R23 is ``make signoff`` in a clean clone of commit f90e563 with an empty ``build/``, started at 21:21:37 and not touched until it ended at 23:53, 2 h 32 min later. It is the first run in which every stage, the ECO, the views, the sign-off command and the project's own scripts ran from one commit. It was also the first detailed route of the tree of ce160ae and of the global route of fa0b032. The release verdict of f90e563 is therefore R23's: not signed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis to the tree
     - 21:25:38
     - setup +0.074 ns after placement repair, -0.153 ns after the tree (placement estimates)
   * - global route and antenna stage
     - 21:35:36
     - -1.348 ns before the first repair, -0.580 ns before the second, -0.404 ns (TNS -17.1) after the third route; overflow 5, 4, 4, 0 and 4; 11 stray diodes removed
   * - detailed route (14 threads)
     - 22:24:02
     - 28,593, 16,173, 15,632, 2,145, 988, 433, 223, 176, 123, 62, 42, 42, 2 and 0 markers after passes 0 to 13, in 48 min
   * - route stage
     - 22:26:21
     - one diode round (39 diodes, one removed as stray at 25 um), markers 587, 43, 29, 0; 0 antenna violations
   * - ECO
     - 23:27:41
     - see below; the route stage's layout was passed on
   * - final, views, sign-off, own scripts
     - 23:53
     - SIGNOFF FAIL

Density after the tree and repair: input fence 71.5%, resolve fence 66.6%, seam fence 65.9%, centre column 77.7%, west band inner end 80.7%, east band inner end 70.7%.

ECO
---

The ECO read the routed layout, extracted with sign-off's corner factors:

.. code-block:: text

   ECO routed: setup -2.934 ns, hold -0.093 ns, slew 143, capacitance 56, fanout 5
   ECO macro lead south_west: 0.530 to 0.536 ns
   ECO macro lead north_west: 0.729 to 0.766 ns
   ECO macro lead north_east: 0.631 to 0.641 ns
   ECO macro lead south_east: 0.620 to 0.665 ns

``repair_design`` resized 38 cells and added 56 buffers; ``repair_timing`` upsized 345 cells and ended at -0.019 ns; 8 hold buffers. Delay cells went into three macro branches. 405 new or resized cells were legalized and 980 nets lost their wires. The router's 12 passes counted 11,466, 2,327, 1,938, 776, 453, 237, 170, 158, 100, 58, 39 and 39 markers (4 at its final check), from 22:32 to 23:12. A marker round on the 6 nets of those markers counted 102, 28, 14, 11, 11, 8, 8 and then 7 up to its pass 30, so the ECO stopped with 7 markers and passed the route stage's layout on. On the repaired layout the ECO read setup -1.038 ns, hold +0.021 ns, 87 slew and 47 capacitance pins.

We looked at both misses on the kept database (``7_eco_markers.odb``):

* The 7 markers lie at three places, and at two of them ``check_placement`` reports overlaps: six cells that the ECO had upsized were FIRM, so the legalization left them in place over their neighbours (``u_compare.g2918``, a ``sg13g2_nor4_2``, over ``u_union_queue.g9730`` and a register; ``fanout11999`` over ``fanout11998``). The router cannot clear a short between overlapping pins. Fixed in commit d2f7e2e: the cells that the legalization is given are made PLACED first, and the ECO checks the placement before it routes.
* The worst path after the repair runs through ``fanout13270``, a ``sg13g2_buf_1`` that ``repair_design`` had added, driving 0.217 pF at 1.37 ns. New nets have no extracted wires, so the sizer saw that buffer drive bare pins. Fixed in commit 52df7ec: new nets carry a wire load from their pins' span while the sizer runs. On R23's layout the sizer then ends at -0.194 ns with 394 cells upsized.

Sign-off
--------

``signoff run signoff/hosta_sst.toml`` on the route-stage layout: **SIGNOFF FAIL**, 26 groups pass (routing, antenna, DRC with the kit's deck, LVS, IR, power 29.79 mW, gatesim, equivalence and the rest).

.. list-table::
   :header-rows: 1

   * - Item
     - R23
     - R22 sign-off
   * - setup, func, slow
     - -2.934 ns, 496 endpoints (``u_compare.new_labels[59]`` to ``u_union_queue.held_mask[18]``)
     - -2.916 ns, 447 endpoints
   * - setup, shift, slow
     - -0.495 ns, 1 endpoint (``u_cfg_port.core_address[2]`` to ``u_regs.core_read_data[19]``)
     - passes
   * - hold, fast
     - -0.093 ns, 4 endpoints (``u_union_queue.routed_slots[2]`` to ``pending_open[22]/SCD``)
     - +0.034 ns
   * - clock slew, typical
     - 158.25 ps at 6 pins, one clock gate clone of six registers
     - 304.04 ps at 15 pins
   * - port skew, ``clk_core``
     - 0.666 ns, 2 of 259 port registers
     - passes
   * - antennas
     - pass
     - 1 net
   * - slew and capacitance, slow
     - 143 and 56 pins
     - 137 and 66 pins

``scripts/check_clocks.tcl`` (slow SPEF): ``clk_core`` insertion 1.253 to 2.760 ns, mean 1.895 ns, at ``u_resolve.buffer[3][22]_reg`` against 2.7 ns; register skew 1.116 ns, with the middle 90% of the registers within 0.622 ns. The tree had given 1.912 ns at most on placement estimates. Six of the eight macro leads are over 0.6 ns (0.653 to 0.806 ns), since the ECO's retune did not land. ``scripts/check_floorplan.tcl`` on the final layout fails on the resolve fence (66.6%), which the pending row did not list; the other density misses are listed. Scan, the four-state run, the timing models and every bad input pass.

.. image:: r23-routed.png
