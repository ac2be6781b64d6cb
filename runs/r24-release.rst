R24: estimates from the extraction, and the ECO's last markers
==============================================================

R24 is ``make signoff`` in a clean clone of commit 8239943 with an empty ``build/``, started at 22:11:53 beside R23. Its two changes from R23 were judged at global route in the estimate trial below and in R22's layout:

* Metal4 and Metal5 capacitance in the estimates from a fit to R22's extraction (``flow/kit_setup.tcl``).
* Each antenna diode joins the fence of the gate that it protects (``flow/diodes.tcl``, ``flow/antennas.tcl``).

Three ECO changes followed while it routed, each from a cause found in R23's ECO, and the clone was fast-forwarded to them before its route stage and ECO began (d2f7e2e at 23:30, 52df7ec at 23:50). Only the route stage and the ECO read the changed files, and the route stage's change (FIRM cells freed in the locked legalization) touches only the cells that it is given. Then R24b, below, redid the ECO and the stages after it in a copy of the clone at ff936ab.

Why the estimates changed
-------------------------

On R22's routed layout, setup read -2.916 ns on the extraction and -0.279 ns on the global-route estimate. The worst path crossed from the comparator into the union queue over 330 to 550 um, and every net on it held 1.5 to 2 times its estimated capacitance (``new_labels[39]`` 0.166 pF against 0.089 pF, a ``sg13g2_nor4_2`` 0.261 pF with 3.4 ns of slew). We compared the global-route estimate, written as SPEF, with the extraction net by net, by routed length:

.. list-table::
   :header-rows: 1

   * - Routed length
     - Nets
     - Extracted / estimated capacitance (typical)
     - Share on Metal5
   * - 20 to 100 um
     - 7,771
     - 0.866
     - 1%
   * - 100 to 300 um
     - 4,232
     - 1.082
     - 10%
   * - 300 to 600 um
     - 1,589
     - 1.362
     - 33%
   * - 600 to 1,000 um
     - 594
     - 1.495
     - 46%
   * - over 1,000 um
     - 324
     - 1.463
     - 46%

A least-squares fit of each net's extracted capacitance to its routed length by layer gave 0.164, 0.185, 0.193 and 0.189 fF/um on Metal2 to Metal5 (nets of 200 um or more without the via term: 0.189, 0.191, 0.211, 0.194), where the platform's estimate gives 0.169, 0.183, 0.166 and 0.086 fF/um. The long nets that carry the worst paths run half their length on Metal5, which the estimate took at less than half its capacitance. R14 had scaled every layer by 1.25 and congested the centre; this change corrects the two layers that are wrong.

Estimate trial and R24 to global route
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Global route
     - R23 (platform estimate)
     - Trial on R23's tree (4 threads)
     - R24
   * - before the first repair
     - -1.348 ns
     - -3.578 ns
     - -3.574 ns
   * - before the second repair
     - -0.580 ns
     - -1.014 ns
     - -0.790 ns
   * - after the third route (TNS)
     - -0.404 ns (-17.1)
     - -0.372 ns (-4.0)
     - -0.569 ns (-9.1)
   * - overflow, routes 1 to 5
     - 5, 4, 4, 0, 4
     - 5, 10, 9, 15, 41
     - 5, 0, 15, 4, 34
   * - input fence / centre column / west band inner end
     - 71.5 / 77.7 / 80.7%
     - 72.3 / 78.3 / 81.5%
     - 74.0 / 78.3 / 81.8%

The route stage's extraction then read -1.913 ns where R23's read -2.934 ns, with 29 slew and 9 capacitance pins over at the slow corner where R23 had 143 and 56.

Detailed route and route stage
------------------------------

The detailed route (22:27 to 23:46, beside R23's ECO and sign-off) ran its 21 passes to 1 marker: 29,387, 16,983, 15,545, 2,534, 1,081, 628, 348, 288, 256, 244, 75, 66, 66, 13, 11, 11, 5, 5, 5, 1 and 1. The route stage cleared it in one marker round (94, 15, 2, 2, 0) and placed 40 diodes in one round (687, 20, 18, 0 markers), none of them carried out of its fence; it ended at 23:56 with 0 markers and 0 antenna violations. At the global route's antenna stage 93 diodes joined their gates' fences and 16 were still removed as stray.

ECO of 52df7ec
--------------

.. code-block:: text

   ECO routed: setup -1.913 ns, hold 0.059 ns, slew 29, capacitance 9, fanout 6
   ECO macro lead north_west: 0.995 to 1.026 ns, north_east: 0.731 to 0.742 ns
   ECO clock slew: 13 clock gate clones split, clkbuf_leaf_161_clk_core to sg13g2_buf_8
   ECO wire loads on 53 new nets
   repair_timing: 197 cells upsized, ended at +0.024 ns
   ECO 237 new or resized cells, 614 nets routed again
   router: 7,860, 1,620, 1,443, 562, 376, 186, 111, 76, 59, 59, 44, 44 after passes 0 to 11; 2 at its end
   marker round on 4 nets: 77, 9, 11, 4, 4, ... 2
   ECO after repair: setup -0.324 ns, hold 0.057 ns, slew 8, capacitance 5, fanout 0

The placement check passed. The two markers are Metal2 short and spacing between pins of packed ``sg13g2_a22oi_1`` cells in the union queue's rows at (1,009, 223) and (1,037, 218) um, where R22's detailed route had also left its last markers. The marker round routed their nets again into the same two, so the ECO passed the route stage's layout on. Commit ff936ab adds up to two cell rounds, which legalize the cells under the last markers again with a free site on both sides and route their nets again, and extracts the repaired layout in a session of its own (the in-session extraction had left the kept layout unreadable by the router: a trial of the cell round on it read 1,067 nets as diagonals and was stopped).

Sign-off of R24's make run
--------------------------

The layout that sign-off read is the route stage's.

.. list-table::
   :header-rows: 1

   * - Item
     - R24
     - R23
   * - setup, func, slow
     - -1.913 ns, 364 endpoints (``u_compare.new_labels[54]`` to ``u_union_queue.held_mask[19]``)
     - -2.934 ns, 496 endpoints
   * - setup, shift, slow
     - -0.698 ns, 1 endpoint, the crossing bound (``u_cfg_port.core_address[2]`` to ``u_regs.core_read_data[19]``)
     - -0.495 ns
   * - hold, every corner
     - passes, +0.059 ns
     - -0.093 ns
   * - clock slew, typical
     - 157.11 ps at 6 pins
     - 158.25 ps at 6 pins
   * - port skew, ``clk_core``
     - 0.698 ns, 2 of 259 port registers
     - 0.666 ns
   * - slew and capacitance, slow
     - 29 and 9 pins
     - 143 and 56 pins
   * - routing, antennas, DRC, LVS, IR, power
     - pass (29.79 mW)
     - pass

``scripts/check_clocks.tcl``: ``clk_core`` insertion 1.140 to 2.809 ns (mean 1.905) with the latest sink at ``u_resolve.buffer[3][22]_reg``, register skew 1.186 ns; macro leads of the equivalence tables, record macro 1 and seam bank 1 at 0.638 to 1.080 ns. ``scripts/check_floorplan.tcl``: resolve fence 66.9% and merge fence 65.0% not listed.

Clock insertion and port skew
-----------------------------

The latest sinks sit behind four register-tree buffers that drive 0.23 to 0.28 pF each on the routed wires, against 0.059 to 0.065 pF on the estimate after the tree. The buffers did not move after the tree (``clkbuf_3_4_0`` at y = 529 um, ``clkbuf_4_8_0`` at 306 um, ``clkbuf_5_17_0`` at 514 um, ``clkbuf_6_34__f`` at 306 um): the branch zigzags between the merge fence south of record macro 1 and the resolve fence north of it. Macros block Metal1 to Metal4, and Metal5 over them is closed to signals (``flow/pdn.tcl``), so each of these nets goes round the macro. On R24's routed layout 14 register-tree nets are routed 2.5 to 4 times their pins' half perimeter (``clknet_2_1_0_clk_core_regs`` 1,422 um for 363 um). The tree builder clusters its sinks without regard to the macros between them. A clock estimate raised to the extraction's 0.189 fF/um built the same tree (latest sink 2.065 ns against 2.065 ns for R24's own tree read with that estimate), so the cause is the topology, not the estimate; that change was not kept. The crossing bound in shift mode is timed only by sign-off's shift constraints, which the ECO does not read.

R24b: the ECO with cell rounds
------------------------------

R24b is R24's clone copied after its make run and fast-forwarded to ff936ab, with ``make signoff`` started again at 00:52. The route stage ran again, since its stamp holds ``flow/reroute.tcl``, and repeated R24's to the marker and the diode. The ECO repeated R24's to its marker round (2 markers). Its first cell round moved the seven cells under the two markers (``u_union_queue.g13428`` to ``g13431``, ``g9336``, ``g9337`` and ``fanout8061``) with a free site on both sides and routed their 25 nets again:

.. code-block:: text

   343, 197, 167, 142, 142, 137, 137, 137, 137, 137, 89, 38, 38, 6, 6, 6, then 4 up to pass 29

at about a minute a pass. With 4 markers left where the round began with 2, no second cell round ran, and the ECO passed the route stage's layout on, as R24's had (repaired layout: setup -0.324 ns, hold +0.057 ns). R24b's sign-off of that layout was stopped at the landing. Moving cells inside the packed union queue rows disturbs their neighbours' pins as much as it frees the two. What is left to try is a cell round that moves the cells to the nearest rows with free sites beside them, or a sizing repair that leaves those rows alone.
