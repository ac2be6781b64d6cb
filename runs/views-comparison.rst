Hand-off views: timing models against the routed block
=======================================================

Every figure here comes from the routed database of run R08 (``final/hosta_sst.odb``, written before extraction). Its detailed routing stopped after the first pass with router markers left, and it misses setup at the slow corner. The figures show how the views are made and how far the models follow the block. They are no sign-off figures for the block. The views were written by ``flow/final.tcl`` and ``flow/timing_model.tcl`` with the Makefile's environment on a copy of that database, and the arcs were compared by ``scripts/compare_timing_model.sh`` (``make compare-models``).

Cause
-----

The R08 Liberty views were written from the functional SDC, and every corner read the one nominal SPEF. ``write_timing_model`` sets port delays, loads and derates aside, but keeps a driving cell. The ``sg13g2_buf_2`` that the functional SDC puts on every input, the clock ports included, therefore went into every arc. Driving the clock pin's net, it added about 0.35 ns at the slow corner to the insertion delay and to every clock-to-output arc, and took as much off every setup arc. The chip's own last clock stage would then be counted twice. The fast view also carried the nominal wire capacitance, not the smaller one that sign-off reads at that corner.

Fix
---

* The models are written from their own SDC (``constraints/hosta_sst.model.sdc``). It holds the two clocks, propagated, and the functional case settings, and has no driving cell, load, derate, uncertainty or port delay.
* ``flow/final.tcl`` extracts once with the kit's rules and writes three SPEFs. The nominal one serves the typical corner. For slow and fast every capacitance is scaled by 1.12 and 0.88, the spread that sign-off applies to the kit's nominal rules, and the resistance is kept. The nets of the nominal SPEF are identical to those of the typical SPEF from R08's sign-off run.
* Each corner's model reads its own SPEF, in a session of its own as before.
* ``flow/check_lef.py`` now holds the abstract to the layout's outline, the pin edges and layers, the TopMetal1 supply pins and the obstructions, and the GDS stream stops on a second top cell or any shape on TopVia2 or TopMetal2. Both make ``flow/final.tcl`` fail. A copy of the abstract with one pin moved to TopMetal2 and the TopMetal1 obstruction removed gave three ``LEF ERROR`` lines, and a DEF with one supply strap moved to TopMetal2 gave ``STREAM ERROR shapes on layer 134/0``. The R08 abstract already had its supply pins on TopMetal1 and passed unchanged.
* The netlist is written with and without supply connections (``hosta_sst.pg.v`` and ``hosta_sst.v``).

.. code-block:: text

   [INFO RCX-0045] Extract 43193 nets, 272018 rsegs, 272018 caps, 453164 ccs
   LEF VDD: 25 TopMetal1 straps
   LEF VSS: 25 TopMetal1 straps
   LEF abstract 2009.76 x 1256.1 um, 363 signal pins on their edges, obstructions on Metal1 to TopMetal1, TopMetal2 free
   STREAM wrote hosta_sst.gds, top cell hosta_sst, nothing on TopMetal2, 348 cells

Before and after
----------------

Rising-edge values read from the Liberty views. The clock-to-output arc is at the table's first load (1 fF).

.. list-table::
   :header-rows: 1

   * - Arc (ns)
     - Slow, R08 view
     - Slow, now
     - Fast, R08 view
     - Fast, now
   * - ``clk_core`` insertion, earliest sink
     - 1.772
     - 1.375
     - 0.785
     - 0.579
   * - ``clk_core`` insertion, latest sink
     - 2.880
     - 2.534
     - 1.363
     - 1.103
   * - ``s_axis_pix_tdata[0]`` setup
     - -1.172
     - -0.838
     - -0.534
     - -0.371
   * - ``s_axis_pix_tdata[0]`` hold
     - 1.280
     - 0.946
     - 0.573
     - 0.409
   * - ``clk_core`` to ``m_axis_blob_tvalid``
     - 2.952
     - 2.438
     - 1.289
     - 1.018

Models against the block
------------------------

At each corner OpenSTA timed the routed database with the corner's SPEF and the model SDC, and then the corner's model alone in a wrapper netlist with the same SDC. The compared ports get a zero budget, so that the worst setup and hold slack from an input read as its setup and hold arc, and the arrival at an output as its clock-to-output arc. Two outputs also carry the functional SDC's load. Neither side has derates or uncertainty. Insertion is OpenSTA's clock latency report, with the model's internal latency included.

.. list-table::
   :header-rows: 1

   * - Arc (ns)
     - Slow, block
     - Slow, model
     - Typical, block
     - Typical, model
     - Fast, block
     - Fast, model
   * - ``s_axis_pix_tdata[0]`` setup
     - -0.838
     - -0.838
     - -0.546
     - -0.546
     - -0.371
     - -0.371
   * - ``s_axis_pix_tdata[0]`` hold
     - 0.973
     - 0.973
     - 0.618
     - 0.618
     - 0.425
     - 0.425
   * - ``m_axis_blob_tready`` setup
     - 1.088
     - 1.088
     - 0.566
     - 0.566
     - 0.256
     - 0.256
   * - ``cfg_wdata[0]`` setup
     - 0.224
     - 0.224
     - 0.127
     - 0.127
     - 0.065
     - 0.065
   * - ``cfg_req`` hold
     - -0.495
     - -0.495
     - -0.301
     - -0.301
     - -0.202
     - -0.202
   * - ``clk_core`` to ``s_axis_pix_tready``
     - 3.448
     - 3.448
     - 2.109
     - 2.109
     - 1.334
     - 1.334
   * - ``clk_core`` to ``m_axis_blob_tvalid``
     - 2.833
     - 2.833
     - 1.765
     - 1.766
     - 1.146
     - 1.146
   * - ``clk_core`` to ``m_axis_blob_tdata[1]``, 30 fF
     - 2.651
     - 2.650
     - 1.667
     - 1.666
     - 1.105
     - 1.104
   * - ``clk_cfg`` to ``cfg_rdata[1]``, 20 fF
     - 0.900
     - 0.898
     - 0.570
     - 0.568
     - 0.374
     - 0.372
   * - ``clk_core`` insertion, earliest and latest
     - 1.375, 2.534
     - 1.375, 2.534
     - 0.875, 1.639
     - 0.875, 1.639
     - 0.579, 1.103
     - 0.579, 1.103
   * - ``clk_cfg`` insertion, earliest and latest
     - 0.293, 0.311
     - 0.293, 0.311
     - 0.187, 0.209
     - 0.187, 0.209
     - 0.128, 0.149
     - 0.128, 0.149

All 28 compared arcs at each corner agree within 2 ps. The loaded outputs differ most, because the model's table replaces the routed net with the load alone. The earliest ``clk_core`` sink is an SRAM clock pin, which the macro branch clocks ahead of its capture registers.

Not checked
-----------

* ``make views`` and ``make compare-models`` ran in a separate build folder on the copied R08 database, with the routed database taken as up to date (``make -o``). They rebuilt the kit set-up, every view and the sky130 reference netlist, and ended without error. No run from a clean checkout was made, and the sky130 netlist was not put through the testbench.
* The slow and fast SPEFs were not compared with sign-off's own, which scale the capacitance unit in place of the values.
* The models cover the functional mode. ``scan_en`` and ``scan_mode`` carry no arcs, and no shift-mode model was written.
* No flat timing of a chip with the block was run, so the models have not been held against flat timing across the boundary.
