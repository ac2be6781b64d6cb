R16: shared ties and span-capped clock gates on the platform's estimates, the release run
========================================================================================

R16 is the netlist of R13 (RTL of commit de89a5e) with shared tie cells, clock gate groups capped in span, and the platform's parasitic estimates, run as the release: one ``make signoff`` in a clean clone of commit 9a9daca with an empty ``build/``, 8 threads up to global route and 14 for detailed routing.

What changed, and why
---------------------

* Tie cells are shared after global placement (R15, ``flow/ties.tcl``): 4,851 of 6,042 removed, 35,207 um2.
* Clock gate groups are split by span as well as by count (R14, ``flow/clock_gates.tcl``): 734 gates.
* Placement, the tree and global route estimate parasitics with the platform's values again. The calibrated estimates of R14 and R15 made the first global route overflow 30 to 44 times, and the third 736 to 1,183 times (``r15-shared-ties.rst``).

Placement and tree
------------------

Setup after placement repair is +0.074 ns (placement estimate); by unit, from ``place_timing.rpt``:

.. code-block:: text

   unit              slack levels  endpoint
   u_compare         0.074     27  u_compare.first_lanes[23]_reg/D
   u_union_queue     0.122     21  u_union_queue.held_mask[0]_reg/D
   u_input           0.142     29  u_input.band_data[27]_reg/D
   u_equiv           0.203     25  u_equiv.merge_from_label[2]_reg/D
   u_seam_buffer     0.246      9  u_seam_buffer.g_entry[4].word[75]_reg/SCE
   u_resolve         0.455      8  u_resolve.buffer[2][74]_reg/SCE
   u_merge           0.538     21  u_merge.result[20]_reg/D

Density at global placement (``scripts/check_floorplan.tcl`` on ``4_1_global.odb``): centre column 65.3%, west band inner end 66.5%, east band inner end 64.9% (R13: 68.1%, 68.8% and 67.7%). The first two stay listed misses; the east band's passes.

After the tree: -0.113 ns (TNS -0.133 ns). Macro leads after the tree stage's tuning: 0.332 to 0.444 ns.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Route
     - Overflow (max H / max V / total)
     - Setup before the repair that follows
   * - first
     - 2 / 0 / 7
     - -2.495 ns (TNS -117.4)
   * - second, after the first repair
     - 1 / 0 / 1
     - -0.471 ns (TNS -2.1)
   * - third, after the second repair
     - 1 / 0 / 4
     - -0.314 ns (TNS -8.0), not repaired

Hold after the second repair: -0.001 ns at ``u_seam_buffer.capture0[116]_reg/SCD`` (fast corner). The worst setup paths after the third route are the union queue filter's compares from the comparator (``u_compare.new_labels[2]`` to ``u_union_queue.held_mask[0]``, -0.314 ns, 29 levels) and the input unit's band words into its held beat (-0.158 ns, 41 levels). Congestion map: ``r16-congestion.png``.

Cells take 669,251 um2 after the tree and repair, 65.2% of the core less macros (R13: 691,408, 67.3%): centre column 77.3%, west band inner end 80.5%, east band inner end 71.4%, input fence 70.0%.

Detailed route
--------------

One router call at 14 threads, from 17:26 to 19:56 (2 h 30 min). Markers after each pass:

.. code-block:: text

   pass    0      1      2     3    4    5    6    7    8    9   10   11   12   13   14   15   16   17   18
   R16 28,572 16,478 15,074 2,561 996  591  424  328  219  153   98   62   62   16    7    7    2    2    0
   R13 28,248 15,753 15,425 2,154 848  459  370  239  142  122   40   23   23    6    0

The router ended with no marker, four passes and 35 minutes later than R13. ``check_antennas`` then counted 31 nets (R13: 30), and the route stage began its first antenna round. The run was stopped there for the landing: it made no views, ran no ECO and no sign-off, so no timing, clock or electrical figure of R16's routed layout is measured. Its ECO stage would have been that of commit 9a9daca, the one with the incremental global route whose guides stalled the router (``r14-calibrated.rst``).
