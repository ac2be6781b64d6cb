Hosta-SST integration notes
===========================

Hosta-SST is delivered to the chip build as a hardened IHP SG13G2 block. This note lists what the chip team needs to place it, feed it and time it. Figures that rest on a run name that run.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - File under ``build/hosta_sst/final/``
   * - GDS
     - ``make views`` (KLayout stream of the routed DEF with the kit's cell and SRAM layouts)
     - ``hosta_sst.gds``
   * - LEF abstract
     - ``make views`` (``write_abstract_lef``)
     - ``hosta_sst.lef``
   * - Liberty (slow, typical, fast)
     - ``make views``, one OpenROAD session per corner
     - ``hosta_sst_slow.lib``, ``hosta_sst_typ.lib``, ``hosta_sst_fast.lib``
   * - Netlist
     - ``make views``
     - ``hosta_sst.v``
   * - SPEF
     - ``make views``, nominal extraction rules of the platform
     - ``hosta_sst.spef``
   * - SDC (``func``, ``shift``)
     - ``constraints/``, copied
     - ``hosta_sst.func.sdc``, ``hosta_sst.shift.sdc``
   * - sky130 reference netlist
     - ``make synth-sky130``, typical Liberty only
     - ``build/sky130/synth.v``

The views of run R08 come from a layout whose detailed routing stopped after four passes with markers left, and whose setup misses at the slow corner (see ``signoff/pending``). They are fit for floorplanning the chip, not for its sign-off. The Liberty views are written from the functional SDC, which sets a driving cell on every input, so each arc carries that cell's delay.

Clocks and resets
-----------------

``clk_core`` must be driven from the same root as the detector and classifier blocks. The block's own insertion delay is at most 2.7 ns at the slow corner, macro clock pins included. ``clk_cfg`` is asynchronous to ``clk_core``. Both resets may be asserted asynchronously, and each is released inside the block through a synchronizer in its own clock domain.

Power
-----

The block's power pins are its TopMetal1 straps, 2.2 um wide, in VDD and VSS pairs every 75.6 um across the core. TopMetal2 is left free for the chip grid. The static IR drop inside the block must stay within 2% per rail, and the chip grid carries its own share of the drop on top of that.

The block's drop is analysed with feed points where we assume the chip grid lands. The assumed grid has TopMetal2 straps running east to west, one VDD and one VSS strap in every 150 um, with VDD at 50 um and VSS at 125 um above the die's south edge. Each crossing of a chip strap with a block strap of the same net is one feed point. ``scripts/power_sources.tcl`` writes the points into ``signoff/hosta_sst.power.toml`` from the routed database. A chip grid with a wider pitch than this gives the block a larger drop than the sign-off figure, so the chip team must keep the pitch at 150 um or below, or rerun the analysis with its own points.

Wrapper mapping
---------------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - IHP SG13G2
     - sky130 reference
   * - ``sst_sram_1p_512x64``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, BIST pins inactive, ``A_DLY`` high
     - two ``sky130_sram_2kbyte_1rw1r_32x512_8`` side by side, port 0 only
   * - ``sst_sram_2p_512x32``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A reads, port B writes
     - one ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 writes, port 1 reads
   * - ``sst_clock_gate``
     - ``sg13g2_slgcp_1``, ``SCE`` on ``scan_en``
     - ``sky130_fd_sc_hd__sdlclkp_1``
   * - ``sst_sync``
     - two ``sg13g2_dfrbp_1``
     - two ``sky130_fd_sc_hd__dfrtp_1``

The sky130 macro reads after the falling edge and holds its data only until the next rising edge. The RTL captures every SRAM output at the first edge after the read, so both kits give the same cycle behaviour.
