R17: R16's routed layout through the route stage's antenna rounds and the ECO
==============================================================================

R17 takes R16's detailed route (zero markers, ``r16-release.rst``) on through the later stages. It is ``make signoff`` in R16's clone after that clone was fast-forwarded to commit 2a3aeaf, which moved the detailed route into a stage of its own (``flow/droute.tcl``, the route stage's first half unchanged). R16's route log and marker report were renamed to the new stage's names, the new stage's stamp was written by make, and its database was touched to stand as made, so make began at the antenna rounds. The ECO ran at nice 10 beside the release run R18. R17 was stopped in the ECO's detailed route; it made no views and ran no sign-off.

Route stage: antenna rounds
---------------------------

``check_antennas`` counted 31 nets (33 pins) after the router. In each of three rounds ``repair_antennas`` stopped in its own legalization (DPL-0036, one diode, ``ANTENNA_204``), the router ran again (about 5 minutes) and the same 31 nets were counted. The stage ended with 31 antenna nets and no marker, 16 minutes after its start.

The cause is the diode placer's legalization, not the router. The route stage now puts one ``sg13g2_antennanp`` beside each violated gate pin itself (``flow/diodes.tcl``), legalizes the diodes with every other cell fixed, and routes the diode nets again with their old guides (``flow/reroute.tcl``). Run on R16's routed database in a scratch folder (4 threads, commit 7baa244): 33 diodes, largest move 89 um, router 635, 47, 41, 0 markers in four passes, and ``check_antennas`` then counted 0 nets, in one round.

Routed timing before the ECO
----------------------------

The ECO extracts the routed layout in a session of its own and reads the extraction with sign-off's corner factors (C_UNIT 1.12 slow, 0.88 fast). On R16's layout, func mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before the ECO
     - After the ECO's repair, before its router (old wires for unchanged nets)
   * - Setup, slow corner
     - -2.671 ns (1,489 endpoints), ``u_union_queue.held_mask[0]_reg/D``
     - -0.107 ns (1 endpoint), same endpoint
   * - Hold, fast corner
     - -0.038 ns
     - +0.049 ns after 3 hold buffers
   * - Slew, capacitance, fanout
     - 147 pins, 67 pins, 12 nets
     - 100 slew and 106 capacitance violations found by ``repair_design``; 36 cells resized and 75 buffers put in 184 nets
   * - Macro clock leads
     - south west 0.207 to 0.213 ns, north west 1.027 to 1.036 ns, north east 0.335 to 0.383 ns, south east 0.235 to 0.261 ns
     - one delay cell less at the south pairs, three more at the north west pair

Setup repair resized 455 cells (all up) and swapped pins on 58; it added no buffer. These figures are the ECO's own; signoff's items were not run on R16's or R17's layout.

The ECO's router
----------------

514 cells new or resized, 1,072 nets routed again: 991 kept their guides with one more at each pin, 81 new nets got the box of their pins. Markers after each pass (14 threads at nice 10, beside R18's detailed route):

.. code-block:: text

   pass   0     1     2     3     4     5     6     7     8     9    10
   R17 18,594 4,965 4,686 2,876 2,543 2,479 2,317 2,239 2,035 1,991 1,833

Passes from the fourth on took 20 to 31 minutes each; R17 was stopped after pass 10, 3 h 15 min into the router.

Cause. The ECO of commit 7baa244 was run again on R17's route-stage database in a scratch folder, stopped after pass 3 (6 threads): 3,033 markers, of which 1,439 are Metal4 shorts. 639 of those are with macro obstructions and 655 with supply nets, and they belong to about 75 nets, ``net12656`` to ``net12731``: the nets behind ``repair_design``'s new buffers. Each had the box of its pins as its guide, and a long-wire buffer stands up to 570 um from its loads (``wire12700`` at x 310 um, y 938 um, driving a seam buffer mux at x 864 um, y 493 um), so the box covers the seam bank macros and the router went straight across them on Metal4. Marker map after pass 3 (``r17-eco-markers.png``): 1,395 markers over macros, 1,195 in the centre and bands, 285 in the power via columns.

.. image:: r17-eco-markers.png
   :width: 100%

Fix (commit 1741246): a new net takes the guides of the net that feeds its driver, which is the global-route corridor of the net that the repair split. On the same database, with that ECO stopped after pass 3 again (8 threads), all 86 new nets took such guides and none fell back to a box, and the router's markers fell as below:

.. code-block:: text

   pass                              0      1      2      3
   box guides (R17's database)   19,666  5,404  4,867  3,033   Metal4 shorts after pass 3: 1,439
   inherited guides              13,804  3,219  2,698  1,100   Metal4 shorts after pass 3:   155

After pass 3 with inherited guides, 812 of the 1,100 markers lie in the centre and bands (620 Metal2 shorts and spacing), 109 over macros, most of them over one east record macro, and 70 in the power via columns (``r17-eco-markers-fixed.png``). The west seam bank macros are clear.

.. image:: r17-eco-markers-fixed.png
   :width: 100% A rerouted net's pin guide is also taken from the pin's shapes now (commit a9618b3); with the cell outline, a net at a macro pin had a guide over the whole macro. That change alone, run to pass 3, left the Metal4 shorts as they were (1,884 after pass 2, R17 1,845).

Tried on the way and recorded
-----------------------------

* The ECO's lock step locked only 20 cells in R17. The route stage leaves nearly every cell FIRM (42,557 FIRM, 139 PLACED before the ECO's legalization), and the legalizer already holds FIRM cells fixed, so only new and resized cells moved (25 cells, up to 98.8 um). The lock step now prints the status count.
