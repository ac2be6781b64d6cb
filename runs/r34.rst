R34: the RTL fixes of the register port, the seam buffer and the header hold, judged at the first global route
==============================================================================================================

The RTL changed after R32 in four places, each with a bench case that fails on the old RTL (``doc/verification.rst``):

* The register port clears its acknowledge synchronizer with a ``clk_cfg`` synchronizer of ``rst_core_n``, so an access cut by a core reset is performed after the release and ``cfg_ack`` never rises during the reset (afab1c9).
* A beat that makes a resolve due holds the next header in that same cycle (afab1c9).
* The seam buffer preloads the first words of every bottom band into its prefetch FIFO through the macros' write-through, and reads on after them, so a swath with few records loses no cycle (afab1c9 to a4e15fa).
* The FIFO holds six words, so a swath narrower than the stored band loses no cycle at a row end that pops two words, and a two-word swath after a band of four words or more reads its second row from preloaded entries 4 and 5.

No run of this record reached detailed routing, so there is no layout picture and no sign-off. Every run below is ``make signoff`` or ``make build/hosta_sst/6_1_repaired.odb`` in a clean clone on one machine (15 cores), stopped at or after the first global route. L0 replays the release netlist of d5fee91 with the same flow.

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

Before the legalization only seam cells stand in the fence's middle (1,451 cells between y 500 and 800 um, all placed, none fixed), and the rows there are whole. The legalization moves them out to both ends of the fence, at the flow's displacement limit and at the default alike (7.3 um on average, 248.8 um at most), and leaves the middle at 12 to 35%. The legalization alone on the global placement, without the repair, moves nothing. So the spreading is the legalizer's handling of the seam group after repair, not a lack of room: the fence holds its cells at 60%. Why it empties the middle was not found. The next steps are to legalize the seam group on its own before the central cells, or with the repair's new cells kept out of the group, and to see whether the eviction follows the sixth FIFO word. Neither was tried.

The RTL at a4e15fa is functionally complete: the bench passes (16 of 16 items), coverage reads 99.70% of lines and 99.44% of branches, and the bench catches 27 of 30 mutants and 18 of 20 in control logic. It has no layout, so R32 remains the latest layout, of the RTL before these changes.

Lines from the reports:

.. code-block:: text

   L0   6_1_groute.log  Total  1172980  480559  40.97%   2 /  0 /     5
   X3   6_1_groute.log  Total  1172980  480690  40.98%   5 /  4 /   105
   R34f 6_1_groute.log  Total  1172980  744209  63.45%  31 / 20 / 27633
   R34f 4_2_repair.log  average displacement 7.3 u, max displacement 248.8 u
   X3   4_2_repair.log  average displacement 1.6 u, max displacement 105.8 u
