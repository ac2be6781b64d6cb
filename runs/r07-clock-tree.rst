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
