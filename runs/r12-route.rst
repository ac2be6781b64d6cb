R12: the grown netlist routed in detail
=======================================

R12 is the netlist of commit de89a5e (union queue and resolver cuts, resolver FIFO) with R10's placement settings (routability mode, seam bank 0 fenced, sized fences at 60%) and global-route reserves of 0.4 on Metal2, 0.25 on Metal3 and 0.1 above. It ran by make from commit 44342f3 through the global-route repair, and the antenna stage and detailed routing ran from commits 0e06a17 and 727975b (``make -o build/hosta_sst/6_groute.odb route``, so that the changed SDC did not restart the run). The SDC up to the global-route repair put a ``sg13g2_buf_16`` at the clock ports. From the antenna stage on it has ``sg13g2_buf_2`` there, as the locked limits fix. That moves the clock insertion figures and nothing that placement or routing reads. Slow corner, ``func`` mode, 8 threads up to global route and 14 for detailed routing.

Placement and tree
------------------

.. image:: r12-placement.png

* 601,963 um2 of cells enter placement, 58.6% of the core less the macros. After the tree and the repairs 700,912 um2, 68.3%.
* Density after global route: centre column 78.6%, west band inner end 82.6%, east band inner end 73.0%, input fence 77.0%, merge fence 70.6%. Only seam bank 0's fence (26.6%), the equivalence and seam fences (63.9%, 63.4%) are under 65%. At global placement the three open areas read 68.1%, 68.8% and 67.7% (listed in ``signoff/pending``).
* Clock tree, placement parasitics: register sinks from 0.65 to 2.02 ns with the ``sg13g2_buf_16`` port driver. Macro leads 0.36 to 0.45 ns after two or three delay cells a pair.
* Setup after the tree -0.218 ns (placement parasitics). Hold +0.02 ns at the fast corner after 289 hold buffers.

Global route
------------

.. code-block:: text

   Metal2          209678        107897           51.46%             0 /  0 /  0
   Metal3          301990        171760           56.88%             2 /  0 / 12
   Metal5          365207        111131           30.43%             2 /  0 / 11
   Total          1185955        481458           40.60%             4 /  0 / 23
   TIMING global route before repair WNS -2.669 ns TNS -117.586 ns

After repair and a second route the overflow was 67, and the antenna stage read setup at -1.551 ns (TNS -21.050 ns) with the ``sg13g2_buf_2`` clock drivers. The worst paths by class, on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Levels
     - Path
   * - comparator to union queue filter
     - -1.551
     - 29
     - ``u_compare.new_labels[25]`` to ``u_union_queue.held_mask[6]``
   * - union queue filter loop
     - -0.507
     - 30
     - ``u_union_queue.held_mask[23]`` to ``held_mask[23]``
   * - union queue advance to filter
     - -0.799
     - 32
     - ``u_union_queue.requests_ready`` to ``held_mask[20]``

The filter's one-cycle loop (label compares against the held beat, the counted beat's last four pairs and the recent pairs, then the survivor mask) is the path that the cuts left in place. Its compares fan each new label out to 36 comparators across the union queue region.

On global-route parasitics the leads of the south-west and south-east macro pairs fell to 0.12 and 0.02 ns, because their branches run some 800 um from the clock pin and the routes are longer than the estimate. The tuning then only added cells, so these pairs kept their delay cells. It now removes them as well, and the ECO stage retunes on extracted wires. R12 predates both changes.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers at its end
   * - 0
     - 29,646
   * - 1
     - 17,082
   * - 2
     - 15,854
   * - 3
     - 2,776
   * - 4
     - 1,347

The first pass took 13 minutes at 14 threads and each repair pass 10 to 12. Pass 3, where the router widens its rip-up, took the count from 15,854 to 2,776. R08's first pass, on less reserve, had left 22,924. With 1,347 markers after pass 4 the stage went on in a second router call from the routed wires. That call's own check counted 2,695 markers at its start, 2,687 after its pass 2 and 2,368 after its pass 3, and its passes took 2 to 10 minutes each on 3 to 4 busy threads. It was stopped there, because a router call writes nothing until it ends and the session had no time left for the rest of its passes. The layout after pass 4 was made again by the committed route stage with ``ROUTE_STOP_AT_FOURTH=1`` in a scratch folder (``build/r12b``), to give the views and a sign-off run on the current design.

The layout after pass 4
-----------------------

.. image:: r12-layout.png

The 1,347 markers of pass 4 lie in three spots, all in the densest open areas: the foot of the centre column between the south macro pairs (the global router's hot spot), the centre column at the height of the middle bands, and the inner end of the west band. No fence, macro edge or core margin holds any.

.. image:: r12-markers.png

.. code-block:: text

   zone                      markers
   centre and bands             1303
   power via column               44
   Short Metal2                  778
   Metal Spacing Metal2          433
   Short Metal3                   73

``check_antennas`` counts 33 nets over the ratio. No antenna round ran on this layout.

``scripts/check_clocks.tcl`` on the slow-corner SPEF of this layout, with ``sg13g2_buf_2`` at the clock pins:

.. code-block:: text

   clk_core insertion (late) min 1.049 mean 2.399 max 3.116 ns, worst sink u_input.swath_last_reg/CLK
   FAIL insertion: clk_core max 3.116 ns at u_input.swath_last_reg/CLK, cap 2.7 ns at every sink
   PASS offset: u_equiv.u_table0.u_macro/A_CLK ... offset 0.550 ns, window 0.3 to 0.6 ns
   PASS offset: u_merge.u_record0.u_macro/A_CLK ... offset 0.445 ns, window 0.3 to 0.6 ns
   FAIL offset: u_seam_buffer.u_bank0_high.u_macro/A_CLK ... offset 0.734 ns, window 0.3 to 0.6 ns
   FAIL offset: u_seam_buffer.u_bank0_low.u_macro/A_CLK ... offset 0.728 ns, window 0.3 to 0.6 ns
   PASS offset: u_seam_buffer.u_bank1_high.u_macro/A_CLK ... offset 0.576 ns, window 0.3 to 0.6 ns

Six of eight macro clock pins lead by 0.445 to 0.576 ns. Seam bank 0's pair leads by 0.73 ns, after its global-route estimate had read 0.12 ns, so the global-route stage no longer tunes leads and the ECO stage retunes them on extracted wires. The latest sink is 0.4 ns over the cap. About 0.3 ns of that is the ``sg13g2_buf_2`` at the pin, and the rest is the tree, which routing lengthened by about 0.8 ns at the latest sink (2.02 ns after the tree with ``sg13g2_buf_16`` at the pin).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R12
   * - Logic cells (synthesis)
     - 30,436
     - 33,414
   * - Utilization at the floorplan
     - 53.0%
     - 58.6%
   * - Global-route overflow after repair
     - 24 (reserves 0.3, 0.15, 0.1)
     - 67 (reserves 0.4, 0.25, 0.1)
   * - Setup on global-route parasitics
     - -1.159 ns
     - -1.551 ns
   * - Router markers
     - 22,924 after pass 0 (stopped)
     - 1,347 after pass 4
   * - Latest ``clk_core`` sink, routed, slow corner
     - 3.024 ns
     - 3.116 ns
   * - Macro leads, routed
     - 0.756 to 0.854 ns
     - 0.445 to 0.734 ns
   * - Antenna nets
     - 28
     - 33

Sign-off items on the pass-4 layout
-----------------------------------

``signoff run signoff/hosta_sst.toml --only parasitics,corners,sdc,constrained,exceptions,slack,clocks,electrical,antenna,routing -j 12`` on the final views of ``build/r12b`` (copied into ``build/hosta_sst/final``), both modes, three corners:

.. code-block:: text

   PASS  parasitics, corners, sdc, constrained, exceptions
   fail setup/func/slow_1p08V_125C: -4.5399 ns, u_compare.new_labels[25]_reg/Q to u_union_queue.held_mask[8]_reg/D; 447 of 10044 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.050844 ns, u_seam_buffer.g_entry[4].word[105]_reg/Q to u_compare.lane_valid[18]_reg/SCD; 6 endpoints
   fail setup/shift/slow_1p08V_125C: -0.097738 ns, u_cfg_port.core_address[2]_reg/Q to u_regs.core_read_data[19]_reg/D; 1 endpoint
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.51185 ns (at most 0.5), u_seam_buffer.capture0[113]_reg/CLK
   fail slew/func/typ_1p20V_25C: 471.98 ps (at most 150), u_compare.first_lanes[21]_reg/CLK; 73 of 4739 pins over
   fail slew/func/slow_1p08V_125C: 283 pins over; worst u_union_queue.g13702/A 6.164 ns
   fail capacitance/func/slow_1p08V_125C: 86 pins over; worst u_seam_buffer.capture0[97]_reg/Q 590.2 fF
   fail nets: 33 nets break an antenna rule, worst ratio 218.03
   routing: Short/Metal2 710, Metal_Spacing/Metal2 428, Short/Metal3 71, Short/Metal4 28, Metal_Spacing/Metal3 15, Metal_Spacing/Metal4 12, Short/Metal5 5

The setup figure is on the wires of a layout with 1,347 open markers and no ECO. The filter loop, which read -1.551 ns on global-route parasitics, reads -4.540 ns extracted, and the worst slew pins are in the same filter logic, so the detours around the dense centre cost more than the global router saw.

Not run on R12: the ECO stage (the layout has not converged), DRC, LVS, IR drop, power, the Liberty views, gate simulation, equivalence and a whole sign-off run.
