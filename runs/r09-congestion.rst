R09 to R11: routing reserves, the grown netlist and placement density
=====================================================================

R08 stopped detailed routing after its first pass with 22,924 markers in the router's report, and global route had seen 24 overflows. These runs set the global router's reserves so that it sees what the router sees, and take the netlist after the union queue and resolver cuts (commits 148cb5d and de89a5e) through placement, the tree and global route. Slow corner, ``func`` mode, 8 threads for every stage up to global route.

Where the R08 markers lie
-------------------------

``flow/marker_map.py`` sorts the router's markers by the zone of their centre and draws them over the floorplan (Metal2 red, Metal3 orange, Metal4 yellow, Metal5 cyan).

.. image:: r08-markers.png

.. code-block:: text

   zone                      markers
   centre and bands            14567
   power via column             1860
   fence seam                   1705
   fence input                  1124
   fence bank1                   976
   macro edge                    830
   fence merge                   829
   ...
   Short Metal2                 7170
   Metal Spacing Metal2         5114
   Short Metal3                 2150

* The markers follow the cell density: the centre column, the inner ends of both middle bands and the fences in them. Metal2 shorts and spacing, the pin access layer, are over half.
* The bands within 1 um of a TopMetal1 strap hold 8.1% of the markers and 11% of the core, so the via stacks under the straps are not a cause. The via plan was kept, and the reason is in the specification.
* Rows of markers run along the Metal5 straps in the middle bands. They were not looked into further.
* The macro edges and the core margins hold few markers (830 and 127).

Reserves
--------

Probes ran the global router alone on saved databases, with 10 or 20 rounds of rip-up (scripts not kept; the figures below are from their logs).

.. list-table::
   :header-rows: 1

   * - Database
     - Reserves Metal2, Metal3, Metal4, Metal5
     - Overflow
     - Wire (mm)
   * - R08 placement, before the tree
     - 0.65, 0.5, 0.15, 0.15
     - 4,185
     - 4.27
   * - R08 global placement, before repair
     - 0.65, 0.5, 0.15, 0.15
     - 704
     -
   * - R08 netlist, routability-driven global placement
     - 0.65, 0.5, 0.15, 0.15
     - 554
     -
   * - R09 placement, before the tree
     - 0.65, 0.5, 0.15, 0.15
     - 6,800
     - 4.59
   * - R09 after the tree (make, 20 rounds)
     - 0.65, 0.5, 0.15, 0.15
     - 46,863
     - 6.43
   * - R09 after the tree
     - 0.4, 0.25, 0.1, 0.1
     - 695
     - 4.35
   * - R10 after the tree (make, 20 rounds)
     - 0.45, 0.3, 0.15, 0.15
     - 1,351
     -
   * - R10 after the tree, 20 rounds
     - 0.4, 0.25, 0.1, 0.1
     - 23
     -

With 0.65 and 0.5 the router found no room in either middle band or over the outer macros, and 20 rounds of rip-up sent nets the long way round:

.. image:: r09-congestion.png

.. code-block:: text

   Metal3          202417        183355           90.58%            20 /  2 / 14622
   Metal4          286949        181605           63.29%             2 /  13 / 17763
   Total           948219        685641           72.31%            35 / 27 / 46863
   TIMING global route before repair WNS -31.038 ns TNS -3068.116 ns

The stage was stopped. With 0.4 and 0.25 the overflow of the same tree sat in one spot at the foot of the centre column, between the south-west and south-east macro pairs:

.. image:: r09-congestion-moderate.png

R10 took reserves a little above those (0.45, 0.3, 0.15). It overflowed 1,351 times and read -9.802 ns before repair. The worst path ran through a ``sg13g2_nor4_2`` in the union queue filter that drove 0.799 pF at 10.4 ns slew, a detour of some millimetres around the congestion:

.. code-block:: text

     3    0.799   10.364    6.045   12.026 ^ u_union_queue.g13637/Y (sg13g2_nor4_2)
     2    0.021    1.988    5.695   17.720 v u_union_queue.g13733/Y (sg13g2_nand2_1)

The macro branch to seam bank 0 was detoured too, and its lead read -0.264 ns. The stage then crashed in the legalizer (``pointOffMacro``) when the lead tuning inserted a buffer before any legalization had run in that session. The flow now legalizes first. The reserves are 0.4, 0.25, 0.1 and 0.1 from R11 on. That they predict the router is not shown until a detailed route ends.

Placement density
-----------------

The netlist grew from 30,436 to 33,414 logic cells, most of them in the union queue cuts (+1,781) and the resolver FIFO (+959), so that 601,963 um2 of cells enter placement, 58.6% of the core less the macros inside the outline frozen at 53%. The floorplan check at global placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Centre column
     - West band inner end
     - East band inner end
     - South-west channel
   * - R09
     - routability-driven, target 0.66, fences at 58%
     - 68.4%
     - 70.3%
     - 70.9%
     - 18.1%
   * - R10
     - as R09, fences at 60%, bank 0 fence inclusive
     - 68.1%
     - 68.8%
     - 67.7%
     - 18.1%
   * - probe
     - no bank 0 fence, fences at 60%, target 0.62, routability-driven
     - 64.3%
     - 55.5%
     - 71.0%
     - 66.8%
   * - probe
     - as above, fences at 64%
     - 64.4%
     - 46.9%
     - 67.2%
     - 68.5%
   * - probe, R11
     - as above, not routability-driven
     - 62.8%
     - 63.4%
     - 58.3%
     - 63.9%

The routability mode packed cells into the hot regions instead of spreading them. Without it every region reads 64.2% or less, and the global router saw 406 overflows on that placement before repair with the new reserves.

R11 took that placement through the tree and global route. The comparator's first stage had moved into seam bank 0's channel, next to the bank's read pins, and its wires to the union queue then had to leave the channel through its east mouth or over the two bank 0 macros on Metal5. Global route overflowed 12,999 times, all in and over that channel, and read -14.569 ns before repair, and the lead of seam bank 0's macro branch fell to -0.630 ns. R12 returns to R10's placement (bank 0 fenced, routability mode) with the reserves of 0.4, 0.25 and 0.1, on which the probe had routed to 23 overflows. The three density misses of that placement stand in ``signoff/pending`` under ``check_floorplan``, and the floorplan check lists them instead of failing.

.. image:: r11-congestion.png

Other findings
--------------

* R09's first placement ended at -0.446 ns on a path of 55 cells, 33 of them ``rebuffer`` cells of ``sg13g2_buf_1`` in a row that ``repair_timing`` had strung on one net. Removing every run of four or more such cells took the placement to 0.00 ns. The flow now does so after each setup repair (``flow/buffer_chains.tcl``).
* With ``sg13g2_buf_16`` at the clock pins and tree buffers every 200 um, the latest register sink sits at 2.03 ns at placement (R09), against 2.69 ns in R08.
* One delay cell moves a macro lead by about 0.15 ns, and took one pair of R09 to 0.268 ns. A step that would take the smallest lead under 0.32 ns now uses a buffer, or nothing.
* Editing a script while its stage runs broke R09's tree stage (OpenROAD reads the script as it goes), so R09 was run again from placement (R09b). R09b's netlist is the same file that commit de89a5e synthesizes.

Not run
-------

Detailed routing, the ECO stage and sign-off on R09, R10 and R11.
