R41: the adopted floorplan's detailed route to its end
======================================================

R41 is ``make signoff`` of the adopted floorplan (the resolver's fence packed to 72%, ``runs/r39.rst``) in the clean clone in which R40 had run, started at 08:29 at commit 3d0deec and pulled to b6da61e at 08:59, during its detailed route. The stages up to the antenna stage are X22's databases, which R40 had copied in; ``make groute`` in the clone did nothing before the start, so their stamps matched 3d0deec's files. b6da61e changes only the ECO's hot-spot list (below), which no stage before the ECO reads.

R40, the same command at 1fe026e in the same clone, ran its detailed route from 07:03 into pass 10 (597 markers after pass 9) and then ended without writing a database.

Detailed route
--------------

The router ran 21 passes at 14 threads from 08:30 to 12:00 (3 h 30 min) and left 65 markers. The counts and the time of each pass, from ``7_1_droute.log``:

.. code-block:: text

   pass   markers   minutes      pass   markers   minutes
   0      23,468    6            11       206     14
   1      18,046    6            12       165      9
   2      17,925    6            13       165     14
   3       4,090    7            14       165     11
   4       2,321    6            15       162     16
   5       1,523    6            16       154     18
   6       1,154    5            17       309     13
   7         970    4            18        87     31
   8         789    9            19        66     about 3
   9         597    13           20        65     about 2
   10        314    13

Passes 1, 2 and 5 to 12 give X24's counts (``runs/r39.rst``); passes 0, 3 and 4 differ a little (X24, at 12 threads: 32,806, 4,094 and 2,326). From pass 8 on, the load average of the machine was about 1: one or two of the 14 threads worked on the last spots, and each pass took 9 to 31 minutes for under 800 markers. Passes 12 to 16 held at 154 to 165. The router's log names the kind of each pass: passes 0 to 18 were optimization passes over the whole die, and passes 19 and 20, after pass 18 had left 87 markers, worked on guide tiles round the markers (66 and 65 markers, about 2 to 3 minutes each). In each call seen here (this one, the route stage's first marker round and the probes below) the first passes were optimization passes; the router turned to guide tiles only later and with fewer than 100 markers standing (after pass 18 in this call, after pass 7 in the marker round), and to stubborn tiles after guide tiles had left the count as it was. The passes that held at about 160 markers were all optimization passes.

The 65 markers after pass 20, in bins of 50 um (``7_1_droute_drc.rpt``): 30 at x 1,000, y 300 um, 21 at x 1,100, y 300 um, 9 at x 1,000, y 250 um, and 5 elsewhere; 50 Metal2 shorts, 13 Metal2 spacing and 2 on Metal4. These are the foot of the centre column, where X24's markers also stayed longest.

.. figure:: r41-groute.png

   The global-route stage's database that R41 routes (X22's), from the stage's own picture: macros in red, the fences' cells in the bands between them, the union queue and the comparator in the centre column.

.. figure:: r41-markers.png

   R41's 65 markers after the detailed route's pass 20 (``flow/marker_map.py`` on ``7_1_droute_drc.rpt``): 62 in the centre and the bands, 3 on a column of power vias. Fences in blue, macros in green, TopMetal1 strap columns in grey, Metal2 markers red and Metal4 markers yellow. On X22's global-route database (the same placement) the cells that overlap the box x 995 to 1,040, y 290 to 345 um are 227, of 2,433 um2 in the box's 2,475 um2 (a cell across the edge counted whole): 49 ``sg13g2_a22oi_1``, 40 ``sg13g2_buf_1``, 19 ``sg13g2_inv_1``, 18 ``sg13g2_xnor2_1``, 18 ``sg13g2_xor2_1``, 15 ``sg13g2_nand4_1`` and 14 ``sg13g2_dlygate4sd3_1`` among them. The box x 1,110 to 1,140, y 295 to 350 um holds 139 such cells of 1,843 um2 (17 of them ``sg13g2_dlygate4sd3_1`` hold buffers). The nets with the most of X24's pass-12 markers at (1,000, 590) um are nine-pin nets of ``sg13g2_buf_1`` fanout buffers (``fanout9898``, ``fanout9852``, ``fanout8783``, ``fanout8682``) and two union queue nets. The spots are full rows of the union queue's gates, fanout buffers and hold buffers, with no free site between them for pin access.

Route stage
-----------

The route stage (``flow/route.tcl``) started at 12:03. It removed no stray diodes. Its first marker round routed again the 27 nets that hold the 65 markers.

The route stage's first marker round routes again the nets that hold the markers and runs the router for up to 30 passes (``flow/route.tcl``). Here it went back up to 446 markers and then down slowly, again on one or two threads: 446, 192, 170, 167, 162, 136, 101, 85, 60, 60 and 60 markers after its passes 0 to 10, 1 to 13 minutes a pass; pass 11, its first on stubborn tiles, took 13 minutes and left 2, and pass 12 left 2. The stage then has its antenna rounds, up to two more marker rounds and the fill ahead of it. It was still running when this record was written, so the route stage's figures, the ECO, the views and the sign-off are not in it.

Two probes on copies of ``7_1_droute.odb`` ran beside the route stage, each at 6 threads with a marker report after each pass:

- P13c called the router again on the database as it stood. It counted 65, 65, 65, 57 and 57 markers after passes 0 to 4 (three optimization passes, then two on guide tiles).
- P13m first moved the 23 ``sg13g2_dlygate4sd3_1`` hold buffers within 10 um of a marker (376 um2) towards the drivers of their inputs, at least 15 um from every marker, legalized them with every other cell locked (18 of them left the markers' boxes), and routed their 46 nets again. It counted 618, 464, 503, 452, 450, 342 and 316 markers after passes 0 to 6.

Neither came below the marker round's count within these passes: moving the hold buffers gave the router 46 more nets to route in the same spots.

ECO hot-spot list
-----------------

The ten points of the ECO's hot-spot list were markers of an ECO or a detailed route on the placement of de89a5e's netlist (R22 to R25). On X22's global-route database a 10 um reach round them holds 579 nets, and X24's 165 markers after pass 12 lie within 20 um of three of them (7, 1 and 1 markers). b6da61e therefore gives the ECO an empty list for the current placement, so that its hot spots are the detailed route's last markers and, on a retry, the markers of the failed attempt; the old list is kept outside the build as ``flow/archive/eco_hot_spots_r22_r25.txt``. A list of the 22 clusters of X24's pass-12 markers was weighed too: with the same reach it holds 1,330 nets on that database, most of them on the worst setup paths into the union queue, and it was not adopted.

The sky130 gate simulation
--------------------------

``signoff run signoff/hosta_sst_sky130.toml --only gatesim`` (signoff 1.6d) on b6da61e's sky130 netlist still stops with "the configuration has no files.odb", so its ``tool:`` row stands.

What the run shows
------------------

- The adopted floorplan routes: 65 markers after the detailed route's 21 passes, against R38's 1,124 after pass 9 on X8's layout, which was stopped.
- The router's time goes to the last few hundred markers at the foot of the centre column, on one or two threads. A release from an empty ``build/`` then needs about 1 h 30 min to the antenna stage, 3 h 30 min of detailed routing, the route stage (over 40 minutes here, not ended), up to two ECO rounds of about an hour each, and about 30 minutes of views and sign-off.
- That is more than eight hours from an empty ``build/`` to sign-off. Each stage is stamped by the content of its inputs, so a run that stops continues from the last database written; R41's folder holds every stage up to ``7_1_droute.odb``.
- The cause of the slow tail is the same as R38's, only smaller: rows at the foot of the centre column filled by the union queue's gates, its fanout buffers and the hold buffers of global-route repair.

Not run in this record: the end of the route stage, the ECO, the views, the sign-off and the project's own scripts on this layout.
