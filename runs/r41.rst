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

On X22's global-route database (the same placement) the cells that overlap the box x 995 to 1,040, y 290 to 345 um are 227, of 2,433 um2 in the box's 2,475 um2 (a cell across the edge counted whole): 49 ``sg13g2_a22oi_1``, 40 ``sg13g2_buf_1``, 19 ``sg13g2_inv_1``, 18 ``sg13g2_xnor2_1``, 18 ``sg13g2_xor2_1``, 15 ``sg13g2_nand4_1`` and 14 ``sg13g2_dlygate4sd3_1`` among them. The box x 1,110 to 1,140, y 295 to 350 um holds 139 such cells of 1,843 um2 (17 of them ``sg13g2_dlygate4sd3_1`` hold buffers). The nets with the most of X24's pass-12 markers at (1,000, 590) um are nine-pin nets of ``sg13g2_buf_1`` fanout buffers (``fanout9898``, ``fanout9852``, ``fanout8783``, ``fanout8682``) and two union queue nets. The spots are full rows of the union queue's gates, fanout buffers and hold buffers, with no free site between them for pin access.

.. figure:: r41-groute.png

   The global-route stage's database that R41 routes (X22's), from the stage's own picture: macros in red, the fences' cells in the bands between them, the union queue and the comparator in the centre column.

.. figure:: r41-markers.png

   R41's 65 markers after the detailed route's pass 20 (``flow/marker_map.py`` on ``7_1_droute_drc.rpt``): 62 in the centre and the bands, 3 on a column of power vias. Fences in blue, macros in green, TopMetal1 strap columns in grey, Metal2 markers red and Metal4 markers yellow.

Route stage
-----------

The route stage (``flow/route.tcl``) started at 12:03 and removed no stray diodes. Its first marker round routed again the 27 nets that hold the 65 markers, with the router bounded at 30 passes. It went back up to 446 markers and came down by optimization passes to 85 after its pass 7 (1 to 13 minutes a pass), then held at 60 for three passes on guide tiles; pass 11, its first on stubborn tiles, took 13 minutes and left 2, and pass 13, the next on stubborn tiles, left none. Three antenna rounds followed (48, 3 and 1 diodes; 611, 95 and 15 markers after their first passes, each routed to 0), and a fourth after the last marker round. The stage ended at 13:13, 70 minutes after its start, with 0 markers and one antenna violation that it reported: ``stored_pixels[101]`` at ``u_compare.g2145/D``, a Metal4 ratio of 223.74 against 200, whose diode each round placed 25 um from the other pins of its net and the next round took out again as stray.

Two probes on copies of ``7_1_droute.odb`` ran beside the route stage, each at 6 threads with a marker report after each pass:

- P13c called the router again on the database as it stood. It counted 65 after passes 0 to 2 (optimization passes), 57 after passes 3 and 4 (guide tiles), and 53 after pass 5 (stubborn tiles, 29 minutes) and pass 6 (guide tiles).
- P13m first moved the 23 ``sg13g2_dlygate4sd3_1`` hold buffers within 10 um of a marker (376 um2) towards the drivers of their inputs, at least 15 um from every marker, legalized them with every other cell locked (18 of them left the markers' boxes), and routed their 46 nets again. It counted 618, 464, 503, 452, 450, 342, 316, 224, 215 and 207 markers after passes 0 to 9, all optimization passes.

Both were stopped when the route stage had ended at 0 markers. Moving the hold buffers gave the router 46 more nets to route in the same spots and kept it in optimization passes; it is not a way to shorten the tail.

Sign-off of the route stage's layout (R41r)
--------------------------------------------

The ECO's first round did not fit before the record had to be written, so R41's ``make`` was stopped when it reached the ECO (13:13), and ``make signoff ECO_ROUNDS=0`` ran in the same clone at the lowest priority: the views from the route stage's layout (1 minute 30 seconds), the sign-off command on both configurations and the project's own scripts, done at 13:40. This is the first sign-off of a layout of the current RTL. It is the layout before the ECO, whose rounds repair setup, slew, capacitance, clock slew, port skew and the macro clock leads, so it is not a release candidate.

.. figure:: r41-routed.png

   R41's routed layout before the ECO (the views' own picture): signal routing in red and green over the bands and the centre column.

``signoff run signoff/hosta_sst.toml`` gave SIGNOFF FAIL: 24 checks passed; antenna, slack and clocks failed; electrical and goals were open on listed items. From its log and reports:

.. code-block:: text

   check        R41r (route stage, current RTL)                            R32 (release 1.1, after the ECO)
   setup func   -4.891 ns, 271 of 11,129 endpoints, 102.7 ns in all,       -1.005 ns, 55 endpoints
                u_compare.stored_labels[82] to u_union_queue.held_mask[23]
   setup shift  -0.156 ns, 1 endpoint, u_cfg_port.core_address[4] to        +0.931 ns
                u_regs.core_read_data[20]
   hold         +0.053 ns at fast                                           +0.021 ns
   slew         52 pins at slow (u_union_queue.g9907/B 6.693 ns), 7 at      6, 2, 2
                typical, 1 at fast (bank 1's A_DIN[46])
   capacitance  16 pins at slow (u_seam_buffer.g851/Y 639.8 fF), 8, 7     1, 1, 1
   clock slew   166.44 ps at typical, 7 pins (u_merge.into_label[0])       139.64 ps
   port skew    0.806 ns at slow (u_input.port_beat[116]), 0.516 at typ    0.406 ns
   antenna      1 net: stored_pixels[101] at u_compare.g2145/D, Metal4      clean
                223.74 against 200
   routing, DRC deck, LVS, equivalence, gate simulation, IR, power: pass   pass
   power        30.99 mW; cell area 716,425 um2                            29.95 mW; 687,275 um2

The sky130 configuration gave SIGNOFF PARTIAL, open only on its listed gatesim row. The project's own scripts passed 8 of 11: the scan shift through every chain of the final netlist, the four-state run, the timing views against the block and the three bad inputs passed; the clock check failed on insertion (2.927 ns at ``u_seam_buffer.capture0[89]_reg``, against 2.7 ns) and on seam bank 1's two clock leads (1.139 and 1.099 ns, against 0.3 to 0.6 ns); the floorplan check failed on the nine density figures, each worse than the pending row then listed. The pending row now names R41r's figures first, and the check passes on this layout with them listed (run again after the change).

ECO round 1 on this layout read the same figures from its own extraction (setup -4.891 ns, hold +0.046 ns, 52 slew and 16 capacitance pins) and found eleven detoured tree nets and bank 1's clock leads at 0.945 to 0.964 ns. In R41e's round 1 the detailed route's last 65 markers, which the route stage's marker round had since cleared, held 724 nets as hot spots; the sizer reached -1.231 ns on its estimates, and undoing its changes on 99 of those nets (93 cells sized back) gave back -4.205 ns, so the worst paths run through the foot of the centre column where those markers stood. Its round 1 and round 2, the views and the sign-off (``make signoff`` with both rounds) were started at 13:13 in a copy of the clone (R41e), at the lowest priority, and had not ended when this record was written.

ECO hot-spot list
-----------------

The ten points of the ECO's hot-spot list were markers of an ECO or a detailed route on the placement of de89a5e's netlist (R22 to R25). On X22's global-route database a 10 um reach round them holds 579 nets, and X24's 165 markers after pass 12 lie within 20 um of three of them (7, 1 and 1 markers). b6da61e therefore gives the ECO an empty list for the current placement, so that its hot spots are the detailed route's last markers and, on a retry, the markers of the failed attempt; the old list is kept outside the build as ``flow/archive/eco_hot_spots_r22_r25.txt``. A list of the 22 clusters of X24's pass-12 markers was weighed too: with the same reach it holds 1,330 nets on that database, more than twice the old list's, and it was not adopted.

The sky130 gate simulation
--------------------------

``signoff run signoff/hosta_sst_sky130.toml --only gatesim`` (signoff 1.6d) on b6da61e's sky130 netlist still stops with "the configuration has no files.odb", so its ``tool:`` row stands.

What the run shows
------------------

- The adopted floorplan routes clean: 65 markers after the detailed route's 21 passes and 0 after the route stage, against R38's 1,124 after pass 9 on X8's layout, which was stopped. Routing, the kit's DRC deck and LVS pass on it (R41r).
- The router's time goes to the last few hundred markers at the foot of the centre column, on one or two threads. A release from an empty ``build/`` then needs about 1 h 30 min to the antenna stage, 3 h 30 min of detailed routing, the route stage (70 minutes here), up to two ECO rounds of about an hour each, and about 30 minutes of views and sign-off.
- That is more than eight hours from an empty ``build/`` to sign-off. Each stage is stamped by the content of its inputs, so a run that stops continues from the last database written; R41's folder holds every stage up to ``7_route.odb``.
- Setup on the routed layout is -4.891 ns, against -2.689 ns on global-route parasitics (X22) and R32's -1.745 ns before its ECO; the worst path is the comparator's stored labels into the union queue's ``held_mask``, as at global route.
- The cause of the slow tail is the same as R38's, only smaller: rows at the foot of the centre column filled by the union queue's gates, its fanout buffers and the hold buffers of global-route repair.

Not in this record: the ECO's rounds and the sign-off after them (R41e).
