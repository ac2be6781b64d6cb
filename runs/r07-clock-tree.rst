R07 and R08: clock tree and repair after the tree
===================================================

Both runs start from the placed design of commit 58d7255 (R06 placement; R08 with ``scan_en`` and ``scan_mode`` timed as live inputs) and add the clock tree, the macro clock branch, timing repair at both corners and global route with repair. Slow corner for setup and fast corner for hold, ``func`` mode, 8 threads.

R07: the first tree
-------------------

The register tree was built with ``sg13g2_buf_16`` as root and as the largest tree buffer, and the tree builder used it almost everywhere: 1,127 of its buffers were ``sg13g2_buf_16``, about 51,000 um2 of cells, or 9% on top of the placed logic. Most leaves fall inside the fenced regions. The 184 that fell in the central column fence of the seam buffer pushed its cells along the column to make room:

.. code-block:: text

   total displacement     167933.0 u
   max displacement          171.7 u
   delta HPWL                    6 %

The column holds the links between the two seam channels and the centre, and after the shuffle many of them crossed the south macro row. Global route then ended with 10,707 overflow, all between y = 300 and 500 um over ``u_seam_buffer.u_bank0_high`` and ``u_merge.u_record1``, against 1 without the tree (R06). Setup before repair was -10.540 ns.

R08: smaller tree buffers, closed column, hold buffers at the ports
-------------------------------------------------------------------

Three changes were made:

* Tree buffers are ``sg13g2_buf_4`` and ``sg13g2_buf_8``, with ``sg13g2_buf_16`` only at the root, and leaf clusters use ``sg13g2_buf_4``.
* New cells that fall in the seam column are legalized into the open centre beside it, not adopted by its fence. Displacement after the tree fell to 41,731 um (HPWL +2%).
* Hold repair puts a buffer at each pixel input, because the registers behind the port are clocked about 0.15 ns after the mean arrival that the input delays refer to. Those buffers lie at the port, outside the core, and were adopted by no fence. The legalizer found no site for 59 of them within its reach (DPL-0036). Cells outside the core are now adopted by the nearest fence, like cells over a macro.

The macro branch needed three or four delay cells for each pair. The leads measured by the flow (early arrivals, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Pair
     - Delay cells
     - Lead (ns)
   * - south-west (seam bank 0)
     - 3
     - 0.503, 0.502
   * - north-west (seam bank 1)
     - 4
     - 0.395, 0.393
   * - north-east (equivalence tables)
     - 4
     - 0.421, 0.420, 0.405, 0.405
   * - south-east (record macros)
     - 3
     - 0.532, 0.531

Global route after the tree ended with 22 overflow, and setup before repair was -2.543 ns, led by the union queue (``held_mask``, 35 levels) and the resolver (``walk_set`` to ``held_record``).

Repair on the route's parasitics
--------------------------------

The first R08 attempt repaired design rules, then legalized and called an incremental route of the changed nets. That route ran for over 25 minutes on one thread without ending and was stopped. The flow now repairs setup and hold on the first route's parasitics, legalizes, and routes the whole design again. Setup repair on those parasitics reported +0.010 ns, and hold repair one endpoint at -0.012 ns. The second route ended with 24 overflow.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R06 (no tree)
     - R07
     - R08
   * - Tree buffers ``sg13g2_buf_16``
     - none
     - 1,127
     - 236
   * - Displacement after the tree
     - none
     - 167,933 um
     - 41,731 um
   * - Global-route overflow
     - 1
     - 10,707
     - 22 (24 after repair)
   * - Setup before repair at global route
     - -5.232 ns
     - -10.540 ns
     - -2.543 ns
   * - Setup after the tree, placement parasitics
     - not built
     - -0.603 ns
     - -0.187 ns

Detailed route (R08)
--------------------

Detailed routing of the R08 global route did not converge in the time that this run had. At 8 threads the first pass took 25 minutes and ended with 24,264 markers, and the second pass with about 23,000, so the repair passes were barely gaining. At 14 threads a pass took 16 to 18 minutes. The run was stopped, and the flow now keeps the result of the first pass (``-droute_end_iter 0``), places fill and streams the GDS, so that sign-off could be run on a routed layout. Antennas are reported and not repaired in this state.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 24264 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 90% with 22954 violations.

The first pass at 14 threads (17 minutes 45 seconds, 2 hours 46 minutes of CPU time) left these markers, most of them shorts on Metal2 and Metal3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31597.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0   5114      0    161      0    165      0     25
   Recheck             43      0   3222      0   2035      0   1241      0    792
   Short                0     40  12250     71   5148      7    566      4    709
   Total wire length = 3493115 um.
   Total number of vias = 325566.

The markers point back to congestion that global route reports only as 24 overflow. The global-route layer adjustments (0.3 on Metal2, 0.15 on Metal3 and 0.1 above) leave the detailed router too little room. The next run should route globally with more reserve on Metal2 and Metal3, and the west band's inner end (73.0% after repair) and the input fence (71.0%) should come down below 65%.

Sign-off of R08
---------------

``signoff run signoff/hosta_sst.toml -j 12 --record`` ran on the routed database and GDS of R08, both modes, all three corners. The project's own scripts ran on the final netlist and database. Results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings
     - pass (mutants 29 of 30, control 17 of 20; coverage 99.46% lines, 98.99% branches; gatesim 24 of 24)
   * - placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, power, ir
     - pass (IR drop 0.11% on VDD and 0.10% on VSS at the assumed chip feed points)
   * - slack
     - setup ``func`` slow -2.650 ns (964 endpoints, 701.8 ns in all), led by ``u_union_queue.held_mask[12]`` to ``counted_last_older[1][3]``; setup ``shift`` slow -0.054 ns (6 endpoints on the register port crossing bound); hold -0.011 ns in both modes at 3 data pins of seam bank 0
   * - clocks
     - clock slew at typical 277.76 ps against 150 ps at 14 of 4,237 clock pins
   * - electrical
     - 178 slew, 77 capacitance and 2 fanout pins over at the slow corner (the worst slew 4.313 ns at ``wire7286/A``; ``clkbuf_0_clk_cfg`` drives 16)
   * - antenna
     - 28 nets, the worst ratio 350.96 against 200
   * - routing
     - 13,812 router markers, mostly Metal2 shorts (5,505) and spacing (4,813), and Metal3 shorts (2,534)
   * - lvs
     - 1,483 shorts, every one at a router short; ports, devices and opens pass
   * - drc
     - 5,061 markers in nine metal and via rules (M2.b 4,371, M5.b 330, M4.b 160, M3.b 155, M5.e 12, V1.a 14, M2.c1 10, M2.a 6, M2.d 3), all at router markers; the front-end, well and extra decks found nothing else (the deck run took 44 minutes); density was not checked
   * - ``scripts/check_clocks.tcl``
     - insertion 3.024 ns at ``u_merge.result[6]_reg/CLK`` (mean 2.577 ns) against 2.7 ns; macro leads 0.756 to 0.854 ns against 0.3 to 0.6 ns
   * - ``tests/scan/run.sh``, ``tests/xprop/run.sh``, ``scripts/check_floorplan.tcl`` (final)
     - pass; each of their bad inputs is rejected

The clock figures moved most from placement to the routed layout. With placement parasitics the register tree reached 2.44 ns and the macro leads were 0.39 to 0.53 ns. With the wires of the first routing pass, many of them detoured around shorts, the register tree got slower by about 0.5 ns while the macro branch, on few and short nets, moved little. The lead should be tuned again on the routed clock nets once routing converges, and the tree needs about 0.3 ns less insertion.
