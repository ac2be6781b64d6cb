R34: the RTL fixes of the register port, the seam buffer and the header hold, judged at the first global route
==============================================================================================================

The RTL changed after R32 in four places, each with a bench case that fails on the old RTL (``doc/verification.rst``):

* The register port clears its acknowledge synchronizer with a ``clk_cfg`` synchronizer of ``rst_core_n``, so an access cut by a core reset is performed after the release and ``cfg_ack`` never rises during the reset (afab1c9).
* A beat that makes a resolve due holds the next header in that same cycle (afab1c9).
* The seam buffer preloads the first words of every bottom band into its prefetch FIFO through the macros' write-through, and reads on after them, so a swath with few records loses no cycle (afab1c9 to a4e15fa).
* The FIFO holds six words, so a swath narrower than the stored band loses no cycle at a row end that pops two words, and a two-word swath after a band of four words or more reads its second row from preloaded entries 4 and 5.

No run of this record reached a routed layout, so there is no layout picture and no sign-off. Every run below is ``make signoff`` or ``make build/hosta_sst/6_1_repaired.odb`` in a clean clone on one machine (15 cores), stopped at or after the first global route. L0 replays the release netlist of d5fee91 with the same flow.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Seam buffer (um2, synthesis)
     - After the tree (ns)
     - First global route
   * - L0
     - d5fee91 (R32's netlist)
     - 59,334
     - -0.153
     - 5 overflows, 41.0% usage, -3.578 ns
   * - R34a
     - afab1c9 (preload by a band-data mux, six words)
     - not kept
     - +0.040
     - stopped before the route
   * - R34b
     - b128b9e (and the capture bypass)
     - 79,162
     - -1.406 (width compares to the fetch address, 55 levels)
     - stopped before the route
   * - R34c
     - a2d6095 (geometry registered from the header at the port)
     - not kept
     - -0.006
     - 62,997 overflows, 77.2%, -25.341 ns
   * - R34d
     - 0bcd626 (preload by write-through, five words, bypass)
     - 64,926
     - +0.082
     - 1,902 overflows, 42.3%, -11.577 ns; 17,023 at the second route
   * - X1
     - 0bcd626 with the geometry registered in the input side
     - 60,231
     - +0.066
     - 4,007 overflows, 44.7%, -19.947 ns
   * - X2
     - d5fee91's seam buffer, with the register-port and header fixes
     - 59,334
     - +0.110
     - 0 overflows, 40.3%, -4.212 ns
   * - X3
     - 0bcd626 without the capture bypass
     - 64,063
     - +0.054
     - 105 overflows, 41.0%, -2.981 ns (164 after the first repair)
   * - X4
     - 0bcd626 without the preload
     - 63,682
     - -0.006
     - 24,299 overflows, 62.3%, -34.230 ns
   * - R34e
     - e5ca902 (six words, entries 4 and 5 preloaded, no bypass)
     - 73,536
     - -1.276 (skid register to the first read position, 49 levels)
     - 54,196 overflows, 70.6%, -47.176 ns
   * - R34f
     - a4e15fa (first read position on three bits, next read pointer registered)
     - 76,447
     - -0.031
     - 27,633 overflows, 63.5%, -33.600 ns
   * - X5
     - a4e15fa with the seam fence packed at 70% instead of 60%
     - 76,447
     - -0.856
     - 12,458 overflows, 57.3%, -19.302 ns

X3 is the only netlist with the new seam buffer that routes like R32's, and it is functionally short: without the bypass and with five words it loses a cycle on the narrower-swath cases. The bypass (taking the next word's first pixel from the capture register) and the sixth word with its preloaded entries each turn the first route from about a hundred overflows into thousands. The overflow lies across the south band between the seam and record macros (y 300 to 500 um), most of it in zero-capacity gcells over those macros, and demand rises from 41% to 57 to 77% of the resources, so the design is longer everywhere and not in one channel.

Where the wire comes from, on R34f against X3:

* Global placement is alike. The FIFO entries stand in the seam fence in both (centroids about 900, 620 um, spread over the fence's height), and the half-perimeter wirelength of the nets that the FIFO entries drive is 19,564 um against 17,027 um.
* The placement stage's design repair and legalization move the cells by 7.3 um on average (at most 248.8 um), against 1.6 um (105.8 um) in X3 and 1.5 um in L0. After it, the FIFO-driven nets measure 66,375 um against 17,086 um, the other seam buffer nets 318,968 um against 186,799 um, and the whole design 3.23 m against 2.90 m after the tree.
* The seam fence is sized from its group's area at 60%, and grew from 111 um to 135 um wide into the centre column. At placement the west band's inner end read 80.7% against 76.4%, and the centre column 73.2% against 71.4%. X5 kept the fence at 116 um (70%), and the legalization still moved cells by 5.5 um on average, with 12,458 overflows.

The placement stage's steps were replayed one by one on R34f's global placement, with the cell area measured in 100 um bins of the seam fence's height:

.. code-block:: text

   y (um)                    0  100  200  300  400  500  600  700  800  900 1000 1100
   after the port buffers   32   75   69   65   62   58   66   65   57   46   70   77
   after repair_design      35   84   73   68   65   61   69   68   60   49   74   81
   after legalization       36   84   98   92   78   12   35   24   80   86   85   84

Before the legalization only seam cells stand in the fence's middle (1,451 cells between y 500 and 800 um, all placed, none fixed), and the rows there are whole. The legalization moves them out to both ends of the fence, at the flow's displacement limit and at the default alike (7.3 um on average, 248.8 um at most), and leaves the middle at 12 to 35%. The legalization alone on the global placement, without the repair, moves nothing. So the spreading is the legalizer's handling of the seam group after repair, not a lack of room: the fence holds its cells at 60%. The cause and the fix follow.

The RTL at a4e15fa is functionally complete: the bench passes (16 of 16 items), coverage reads 99.70% of lines and 99.44% of branches, and the bench catches 27 of 30 mutants and 18 of 20 in control logic. It has no layout, so R32 remains the latest layout, of the RTL before these changes.

The fix and its runs
--------------------

Eleven repair buffers over seam bank 1 had been adopted by the seam fence while they still stood outside it. The legalizer's search failed for them, and its fallback packed the whole group against both ends of the fence. ``adopt_new_cells`` now moves every group cell inside its fence before the legalization (8382cf5). Replayed on R34f's repaired placement, it moved 408 cells inside, the legalization moved the cells 1.3 um on average, and the fence's middle kept 61 to 69%.

* R35, ``make signoff`` of 8382cf5: +0.052 ns after the tree, and 1,495 overflows at the first global route (-11.644 ns). The overflow lay in the south band between the seam and record macros, mostly on the capture registers' and the comparator's nets. It grew to 2,080 after the first repair, 11,631 at the second route and 13,418 after its repair, so the run was stopped.
* X6, 8382cf5 with the seam fence packed at 70% (116 um wide in place of 135 um, so the centre column keeps its rows): +0.073 ns after the tree, and 56 overflows and -2.621 ns at the first global route (R32: 34 and -3.578 ns). It gave 70 after the first repair, 182 at the second route with -2.168 ns, 169 after its repair with +0.060 ns on the estimate, and 1,015 at the third route. The jump at the third route came after a repair that changed little (107 cells resized, 19 buffers, 0.3 um average legalization), and its cause was not looked for.
* R36 was ``make signoff`` of dbb1522 (the 70% fence) in the project's own checkout. Its stages up to the global-route repair were copied from X6, which ran the same files, and were not run again, so R36 started at the antenna stage. That stage's diode legalization stopped on DPL-0036, and the stage reported -12.866 ns on global-route parasitics, with 1,015 overflows in 557 gcells. The run was stopped before detailed routing, because the design was far from that stage's entry condition.

At global placement the 70% fence reads 65.7% in the floorplan check, a listed miss under R32's 66.0%, and the west band's inner end 69.0%.

R36's congestion map after the third route (overflow in yellow, orange and red; macros green, fences blue). The overflow sits at the inner east corners of seam banks 0 and 1 and across the west band's inner end between them. That is the comparator and union-queue area, which R32 already packed to 82%. Routes spill from there over the macro corners, where capacity is zero (717 of the 1,015 overflows).

.. image:: r36-congestion.png
   :alt: R36 congestion map after the third global route

Lines from the reports:

.. code-block:: text

   L0   6_1_groute.log  Total  1172980  480559  40.97%   2 /  0 /     5
   X3   6_1_groute.log  Total  1172980  480690  40.98%   5 /  4 /   105
   R34f 6_1_groute.log  Total  1172980  744209  63.45%  31 / 20 / 27633
   R34f 4_2_repair.log  average displacement 7.3 u, max displacement 248.8 u
   X3   4_2_repair.log  average displacement 1.6 u, max displacement 105.8 u
