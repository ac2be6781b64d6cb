Hosta-SST runs
==============

Each row is one flow run of the full design on IHP SG13G2, func mode, slow corner (1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty). WNS and TNS are at the stage reached, with that stage's parasitic estimate. Area is the standard-cell area after repair. Runs that decided something have a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - 723f39c (depth 32)
     - global route
     - -0.583 placed, -11.150 routed
     - -6.5 placed, -650.7 routed
     - not run
     - 71,200
     - not run
     - 608,250
     - r01-first-placement
   * - R02
     - 723f39c + floorplan rework (depth 17)
     - global route
     - -0.578 placed, -7.129 routed
     - -10.85 placed, -2069.5 routed
     - not run
     - 39,223
     - not run
     - not recorded
     - r06-congestion-and-placement
   * - R03
     - as R02, wider core margins
     - global route
     - +0.054 placed, -5.517 routed
     - 0 placed, -1980.0 routed
     - not run
     - 7,146
     - not run
     - not recorded
     - r06-congestion-and-placement
   * - R04
     - as R03, shared seam logic fenced
     - global route
     - -0.228 placed, -3.891 routed
     - -1.12 placed, -873.4 routed
     - not run
     - 89
     - not run
     - not recorded
     - r06-congestion-and-placement
   * - R05
     - as R04, fences at 58%
     - global route
     - 0.000 placed, -4.243 routed
     - 0 placed, -1024.3 routed
     - not run
     - 128
     - not run
     - not recorded
     - r06-congestion-and-placement
   * - R06
     - 58d7255 RTL, flow of the floorplan rework commit (depth 16)
     - global route
     - +0.115 placed, -5.232 routed
     - 0 placed, -331.7 routed
     - not run
     - 1
     - not run
     - 544,200 at the floorplan (53.0%), 56.7% after repair
     - r06-congestion-and-placement
   * - R07
     - 58d7255 RTL, first clock tree (R06 placement)
     - global route
     - -0.603 after the tree, -10.540 routed before repair
     - -10.6 after the tree, not recorded routed
     - 0.03 ns after the tree, fast corner
     - 10,707
     - not run
     - not recorded
     - r07-clock-tree
   * - R08
     - 58d7255 RTL, flow of this record's commit
     - GDS and a whole sign-off run (first detailed-route pass only)
     - +0.110 placed, -0.187 after the tree, -1.159 routed globally, -2.650 at sign-off
     - 0 placed, -0.274 after the tree, -7.9 routed globally, -701.8 at sign-off
     - -0.011 ns at sign-off (3 endpoints)
     - 24
     - 5,061 (deck), 13,812 router markers
     - 544,200 at the floorplan (53.0%), 61.6% after the tree and repair
     - r07-clock-tree
   * - R09
     - de89a5e RTL, flow of 2b0ab46 (run again from placement as R09b after a script edit broke the tree stage)
     - global route, stopped
     - +0.080 placed, +0.108 after the tree, -31.038 routed before repair
     - 0 placed, 0 after the tree, -3068.1 routed before repair
     - not recorded
     - 46,863 (reserves 0.65, 0.5, 0.15)
     - not run
     - 601,963 at the floorplan (58.6%)
     - r09-congestion
   * - R10
     - flow of 592de0f
     - global route, crashed in the macro lead tuning
     - +0.040 placed, -0.218 after the tree, -9.802 routed before repair
     - 0 placed, -1.3 after the tree, -221.8 routed before repair
     - not recorded
     - 1,351 (reserves 0.45, 0.3, 0.15)
     - not run
     - 601,963 at the floorplan (58.6%)
     - r09-congestion
   * - R11
     - flow of 0d63ea4 (spread placement, no fence on seam bank 0)
     - global route, stopped
     - +0.096 placed, +0.073 after the tree, -14.569 routed before repair
     - 0 placed, 0 after the tree, -308.1 routed before repair
     - not recorded
     - 12,999 (reserves 0.4, 0.25, 0.1), all in and over seam bank 0's channel
     - not run
     - 601,963 at the floorplan (58.6%)
     - r09-congestion
   * - R12
     - de89a5e RTL, flow of 44342f3 to global route, route stage of 727975b
     - detailed route
     - +0.040 placed, -0.218 after the tree, -2.669 routed before repair, -1.551 after
     - 0 placed, -1.3 after the tree, -117.6 before repair, -21.1 after
     - +0.02 ns after the tree, fast corner
     - 23 before repair, 67 after (reserves 0.4, 0.25, 0.1)
     - 29,646 router markers after pass 0, 1,347 after pass 4
     - 601,963 at the floorplan (58.6%), 700,912 after the tree and repair (68.3%)
     - r12-route
   * - R13
     - de89a5e RTL, flow of 8b18c1d (clean clone, ``make signoff``), ECO stage of 496731a
     - detailed route to zero markers, ECO
     - +0.040 placed, +0.021 after the tree, -1.644 routed before repair, -0.176 after (-0.015 on functional paths), -2.491 extracted after routing
     - 0 placed, 0 after the tree, -100.6 before repair, -1.2 after
     - +0.02 ns after the tree; -0.121 ns extracted after routing, fast corner
     - 0 at the first route, 9 after the third
     - 0 router markers after pass 14; signoff's router check passes
     - 601,963 at the floorplan (58.6%), 691,408 after the tree and repair (67.3%)
     - r13-release
   * - R14
     - de89a5e RTL, flow of 135f03c (clean clone, ``make signoff``)
     - global route (stopped at the start of detailed route)
     - +0.060 after the tree, -1.785 routed before repair, -9.466 after the third route (calibrated estimate)
     - -401.1 before repair, -1,221.4 after the third route
     - -0.364 ns after repair, fast corner (scan shift path)
     - 62 at the first route, 125 at the second, 1,183 at the third
     - not run
     - 719,286 after the tree and repair (70.1%)
     - r14-calibrated
   * - R15
     - de89a5e RTL, flow of 547abd7 (clean clone, ``make signoff``)
     - global route (stopped at the start of detailed route)
     - -0.023 placed, +0.077 after the tree, -2.295 routed before repair, -6.368 after the third route (calibrated estimate)
     - -377.2 before repair, -230.7 after the third route
     - -0.265 ns after repair, fast corner (scan shift path)
     - 44 at the first route, 93 at the second, 736 at the third
     - not run
     - 688,187 after the tree and repair (67.0%)
     - r15-shared-ties
   * - R16
     - de89a5e RTL, flow of 9a9daca (clean clone, ``make signoff``)
     - detailed route to zero markers (stopped in its first antenna round)
     - +0.074 placed, -0.113 after the tree, -2.495 routed before repair, -0.314 after the third route
     - 0 placed, -0.1 after the tree, -117.4 before repair, -8.0 after the third route
     - -0.001 ns after repair, fast corner
     - 7 at the first route, 1 at the second, 4 at the third
     - 0 router markers after pass 18; 31 antenna nets before the antenna rounds
     - 669,251 after the tree and repair (65.2%)
     - r16-release
   * - R17
     - de89a5e RTL, R16's detailed route, later stages of 2a3aeaf (R16's clone, ``make signoff``)
     - ECO's detailed route (stopped after pass 10)
     - -2.671 routed and extracted before the ECO, -0.107 after its repair (old wires for unchanged nets)
     - -570.3 (endpoint TNS) routed before the ECO
     - -0.038 ns routed, +0.049 ns after the ECO's hold repair
     - R16's
     - 1,833 ECO router markers after pass 10; 31 antenna nets after three rounds
     - R16's, plus the ECO's 514 new or resized cells
     - r17-routed-eco
   * - R18
     - de89a5e RTL, clean clone of 2a3aeaf (``make signoff``), make restarted at 7baa244 during detailed route, fast-forwarded to 1741246 before the route stage
     - ECO's repair (stopped before its router); resumed in the next session at e8c28e5 and stopped in the ECO's router after pass 21 (85 markers)
     - +0.074 placed, -0.113 after the tree, -2.493 routed before repair, -0.280 after the third route, -2.839 routed and extracted, -0.165 after the ECO's sizing
     - -122.8 before repair, -3.3 after the third route
     - -0.059 ns routed and extracted, fast corner
     - 5 at the first route, 2 at the second, 0 at the third
     - 20 router markers after pass 63 (one net wired across a macro to a stray diode), 10 after the antenna round; 28 antenna nets, 0 after one round of the flow's diodes
     - 65.0% of the core less macros after the tree and repair
     - r18-release
   * - R18 sign-off
     - R18's route-stage database through the views and ``scripts/signoff.sh`` in a scratch clone of e8c28e5, no ECO
     - sign-off (SIGNOFF FAIL: routing, antenna; open: drc, lvs, slack, clocks, electrical)
     - -2.839 func, -0.211 shift (sign-off)
     - -298.9 (endpoint TNS, func)
     - -0.059 ns at the fast corner, both modes
     - R18's
     - router check 10 Metal5 shorts; kit deck 307 M5.b, all else clean; LVS 1 short
     - R18's
     - r18-release
   * - R19
     - de89a5e RTL, clean clone of b1b58fc (``make signoff``), fast-forwarded to 03d364b during detailed route, route stage started again at ea2623d
     - ECO's router (stopped at the landing)
     - +0.074 placed, -0.113 after the tree, -1.586 routed before repair, -1.286 after the third route, -3.943 routed and extracted
     - -57.0 before repair, -12.9 after the third route
     - -0.103 ns routed and extracted, fast corner
     - 5 at the first route, 0 at the second, 4 at the third
     - 2 router markers after the detailed route (one net wired across a macro to a stray diode); 0 markers and 0 antenna violations after the route stage
     - 65.0% of the core less macros after the tree and repair
     - r19-release
   * - R19 sign-off
     - R19's route-stage database through the views and ``scripts/signoff.sh`` in a scratch clone of ea2623d, no ECO
     - sign-off (SIGNOFF FAIL: slack, and stale pending rows for antenna and LVS; open: drc, clocks, electrical)
     - -3.943 func; shift passes (sign-off)
     - -329.4 (endpoint TNS, func)
     - -0.103 ns at the fast corner, both modes
     - R19's
     - router check passes; kit deck 307 M5.b, all else clean; LVS clean
     - R19's
     - r19-release
   * - R20
     - de89a5e RTL, clean clone of fae234d (``make signoff``)
     - detailed route (stopped at the landing after pass 0)
     - +0.074 placed, -0.063 after the tree, -1.578 routed before repair, -0.819 after the third route
     - -91.7 before repair, -4.9 after the third route
     - not measured
     - 2 at the first route, 1 at the second, 8 at the third
     - 28,586 router markers after pass 0
     - 65.5% of the core less macros after the tree and repair
     - r20-release
   * - R21
     - de89a5e RTL, clean clone of 08cbc73 (``make signoff``, flow files of fae234d), new machine
     - route stage, first antenna round (stopped at the landing)
     - +0.074 placed, -0.063 after the tree, -1.578 routed before repair, -0.279 after the third route
     - -91.7 before repair, -1.3 after the third route
     - not measured
     - 2 at the first route, 10 at the second, 9 at the third
     - 0 router markers at the detailed route's end (3 h 0 min at 14 threads)
     - 65.7% of the core less macros after the tree and repair
     - r21-release
   * - R22
     - de89a5e RTL, clean clone of d52fd3e carried to c5b29ce and 8c94ae7 before the stages that read the changed files (``make signoff``), new machine
     - ECO, first marker round (stopped); sign-off of the route-stage layout in a scratch clone of 8c94ae7
     - R21's to the third route (-0.279); -2.916 func on the extracted route-stage layout (sign-off); -0.001 after the ECO's sizing, before its routing
     - -196.5 endpoint TNS, func (sign-off)
     - +0.034 ns, every corner (sign-off)
     - R21's
     - 5 after the detailed route's 21 passes (1 h 9 min), 0 after one marker round; kit deck clean; LVS clean; 1 antenna net; ECO router 244 after 12 passes
     - 674,398 (sign-off)
     - r22-release
   * - R22 tree trials
     - R22's placement, flow of ce160ae and fa0b032 in a scratch folder
     - global route
     - -0.153 after the tree, -2.286 before the first repair, -0.356 before the second, -0.283 after the third route
     - -1.3 after the third route
     - not measured
     - 3 at the first route, 8 after the first repair_design, 7 at the second, 4 after the second repair_design, 3 at the third
     - not run
     - 65.9% of the core less macros after the tree and repair
     - r22-release
   * - R22 ECO replay
     - R22's route-stage layout, ECO of 2375a5c in a scratch folder
     - ECO, first marker round (stopped at the landing)
     - -2.916 read, -0.001 after the ECO's sizing, before its routing
     - not measured
     - not measured
     - not run
     - 14 markers after the ECO router's 12 passes (R22's ECO: 244)
     - R22's
     - r22-release
   * - R23
     - f90e563, clean clone (``make signoff``), not touched until its end
     - sign-off of the route-stage layout (ECO stopped with 7 markers and passed the route stage's layout on)
     - -1.348 before the first global-route repair, -0.404 after the third route; -2.934 func on the extracted layout (sign-off); -1.038 on the ECO's repaired layout with markers
     - -221.3 endpoint TNS, func (sign-off)
     - -0.093 ns at fast, 4 endpoints (sign-off)
     - 5, 4, 4, 0, 4
     - 0 after the detailed route's pass 13 (48 min); route stage 0; ECO 4 after its 12 passes, 7 after a marker round; kit deck clean; LVS clean; antennas pass
     - 677,770 (sign-off)
     - r23-release
   * - R23 estimate trial
     - R23's tree database, Metal4 and Metal5 capacitance of 8239943, in a scratch folder (4 threads)
     - antenna stage
     - -3.578 before the first repair, -1.014 before the second, -0.372 after the third route
     - -3.96 after the third route
     - not measured
     - 5, 10, 9, 15, 41
     - not run
     - densities within 0.8 points of R23's
     - r24-release
   * - R24
     - clean clone of 8239943 (``make signoff``), fast-forwarded to d2f7e2e before its route stage and to 52df7ec before its ECO
     - sign-off of the route-stage layout (ECO stopped with 2 markers and passed the route stage's layout on)
     - -3.574 before the first global-route repair, -0.569 after the third route; -1.913 func on the extracted layout (sign-off); -0.324 on the ECO's repaired layout with markers
     - -107.2 endpoint TNS, func (sign-off)
     - +0.059 ns, every corner (sign-off)
     - 5, 0, 15, 4, 34
     - 1 after the detailed route's 21 passes (1 h 18 min), 0 after the route stage's marker round; ECO 2 after its 12 passes and a marker round; kit deck clean; LVS clean; antennas pass
     - 685,360 (sign-off)
     - r24-release
   * - R24b
     - R24's clone copied after its make run, fast-forwarded to ff936ab (``make signoff`` again: the route stage, whose stamp changed, and every stage after it)
     - sign-off of the route-stage layout (stopped at the landing; the layout is R24's)
     - R24's to the route stage; the ECO's sizing as R24's
     - not measured
     - not measured
     - R24's
     - route stage as R24's (1 marker, 0 after its marker round; 40 diodes); ECO 2 after its 12 passes and after its marker round, then 343, 197, 167, 142, 142, 137, 137, 137, 137, 137, 89, 38, 38, 6, 6, 6 and 4 after passes 0 to 16 of its first cell round and 4 up to its pass 29; the ECO passed the route stage's layout on
     - R24's
     - r24-release
   * - R24 region-round trial
     - R24b's ECO layout with its 4 markers (``7_eco_markers.odb``), a script outside the flow (6 threads)
     - detailed route of the 79 nets of the 26 cells within 5 um of the markers, stopped after pass 8
     - not measured
     - not measured
     - not measured
     - not run
     - 902, 318, 309, 282, 238, 185, 162 and 160 after passes 0 to 7 (35 min); not kept
     - not measured
     - r25-release
   * - R24 ECO trial 1
     - flow/eco.tcl of 9e5578f on R24's route-stage layout (14 threads, beside R25's detailed route)
     - the ECO's marker round, stopped
     - sizer +0.021 on its estimates
     - not measured
     - not measured
     - not run
     - 8,128 after pass 0, 1 after the 12 passes, and 56, 9, 8, 3, 3, then 1 in the marker round; the marker among the union queue rows at (1016.6, 220.8) um
     - not measured
     - r25-release
   * - R24 ECO trial 2
     - flow/eco.tcl of 29c6c1b on R24's route-stage layout (hot spot from the detailed route's last marker)
     - the ECO to its end (failed on markers)
     - -0.360 on the repaired layout with markers
     - not measured
     - +0.049 ns on the repaired layout
     - not run
     - 7,993 after pass 0, 12 after the 12 passes, 12 after the marker round, all at (822, 547) um, 4 nets
     - not measured
     - r25-release
   * - R25
     - clean clone of 396951b (``make signoff``), fast-forwarded to 9e5578f and 29c6c1b during its detailed route and to ff533af before its ECO (make started again)
     - ECO round 1, stopped in its marker round
     - -3.578 before the first global-route repair, -0.372 after the third route; -1.745 func on the extracted route-stage layout; sizer -0.252 on its estimates
     - -3.957 at global route
     - -0.225 ns on the route-stage layout
     - 41 in the congestion map (36 gcells)
     - 0 after the detailed route's 17 passes (1 h 9 min); route stage 0, 45 diodes, 0 antennas; ECO 27 after its 12 passes (1 h 23 min), 153 and 48 in its marker round
     - not measured
     - r25-release
   * - R25r
     - copy of R25's clone at its route stage, fast-forwarded to 40c13a3 (``make signoff ECO_ROUNDS=0``)
     - sign-off of the route-stage layout (release 1.0)
     - -1.745 func, +0.048 shift (sign-off)
     - -55.5 endpoint TNS, func (sign-off)
     - -0.225 ns fast, -0.190 ns typical, -0.054 ns slow (sign-off)
     - R25's
     - router check passes; kit deck clean; LVS clean; antennas pass
     - 683,728 (sign-off)
     - r25-release
   * - R25e
     - copy of R25's clone at its route stage, fast-forwarded to 7434346, 79957bc, 3e7b2bf and 56df8b7 (``make signoff ECO_ROUNDS=1``, ``make eco``, then ``make eco ECO_ROUNDS=1`` and ``make signoff ECO_ROUNDS=1`` at 56df8b7)
     - sign-off of ECO round 1's layout; at 7434346 and 79957bc the repair stopped (RSZ-3006, ODB-0372) on do-not-touch hot-spot nets
     - sizer +0.022 on its estimates, -1.812 after the undo on the hot spots' nets; -1.427 func, +0.921 shift (sign-off)
     - -34.0 endpoint TNS, func (sign-off)
     - -0.263 ns fast, -0.174 ns typical, +0.061 ns slow (sign-off)
     - R25's
     - ECO 3,644, 668, 680, 149, 51, 19, 19 and 0 after passes 0 to 7 (19 min 36 s), antenna round clean; router check passes; kit deck clean; LVS clean
     - 685,003 (sign-off)
     - r25-release
   * - R25f
     - copy of R25e's clone after its round 1, at 56df8b7 (``make signoff``: ECO round 2 and the rest)
     - sign-off of ECO round 2's layout (release 1.0); SIGNOFF FAIL on the stale hold row, SIGNOFF OPEN with the release commit's rows
     - -1.431 func, +0.921 shift (sign-off)
     - -32.2 endpoint TNS, func (sign-off)
     - +0.020 ns fast, every corner (sign-off)
     - R25's
     - ECO round 2 1,819, 290, 244, 25 and 0 after passes 0 to 4, antenna round clean; router check passes; kit deck clean; LVS clean; antennas pass
     - 686,681 (sign-off)
     - r25-release
   * - R26
     - baf1a9b, clean clone (``make signoff``, 08:30 to 10:34)
     - sign-off of ECO round 2's layout (release 1.0); SIGNOFF OPEN (26 passed; slack, clocks, electrical open on listed items)
     - -0.372 global route; -1.431 func, +0.921 shift (sign-off)
     - -32.2 endpoint TNS, func (sign-off)
     - +0.020 ns fast, every corner (sign-off)
     - 36 gcells after the third route
     - detailed route 0 after 17 passes (51 min 50 s); ECO rounds routed clean; router check passes; kit deck clean; LVS clean; antennas pass
     - 686,681 (sign-off)
     - r26-release
   * - R27
     - 4149e2d, clean clone (``make signoff``), stopped at 11:50 in its route stage
     - route stage; global route came out as R24's
     - -0.569 global route
     - -9.084 global route
     - not run
     - 34 gcells after the third route
     - detailed route 1 after 19 passes
     - not measured
     - r26-release
   * - R26c
     - copy of R26's clone at its route stage, pulled to 15b6361 (``make signoff``), stopped at 13:48 in its final stage, then ``make signoff`` again from its round-2 database (14:22 to 14:47)
     - sign-off of ECO round 2 (port register leaves, hot-spot reach 10 um); SIGNOFF FAIL (antennas; clocks only on the port skew row, which the item no longer needed)
     - -0.924 func (sign-off)
     - -20.2 endpoint TNS, func (sign-off)
     - +0.020 ns fast (sign-off)
     - R26's
     - ECO rounds routed clean (0 after passes 9 and 11); 1 antenna violation (Metal3 ratio 961.5)
     - not measured
     - r29-release
   * - R28
     - fb7014e, clean clone (``make signoff``), stopped at 14:31 in its tree stage
     - clock tree; stopped for the ECO's antenna rounds
     - not recorded
     - not recorded
     - not run
     - not run
     - not run
     - not measured
     - r29-release
   * - R29
     - bb9f663, clean clone (``make signoff``, 14:53 to 19:03)
     - sign-off of ECO round 2's layout (release 1.0); SIGNOFF OPEN (27 passed; slack, electrical open on listed items)
     - -0.372 global route; -0.924 func, +0.921 shift (sign-off)
     - -20.2 endpoint TNS, func (sign-off)
     - +0.020 ns fast, every corner (sign-off)
     - 36 gcells after the third route
     - detailed route 0 after 17 passes (65 min); ECO rounds routed clean (0 after passes 9 and 11, three antenna rounds in round 2); router check passes; kit deck clean; LVS clean; antennas pass
     - 687,043 (sign-off)
     - r29-release
   * - R30
     - d7cf89d, clean clone (``make signoff``, 19:35), stopped at 21:28 after its route stage
     - route stage; its layout served the ECO trials R30f, T5, T0 and T1
     - -3.574 before the first global-route repair, -0.569 after the third route; -1.913 func on the route stage's extraction
     - -9.084 global route
     - +0.059 ns (route stage's extraction)
     - 34 gcells after the third route
     - detailed route 1 after its last pass, 0 after one marker round; 40 diodes, 0 antenna violations
     - not measured
     - r30-r31
   * - R30f
     - R30's clone pulled to 8e42c70 (``make signoff``, ECO at 5 router threads), stopped at 22:11 in ECO round 1
     - ECO round 1's router
     - -1.164 after the hot-spot undo (estimates)
     - not recorded
     - +0.051 ns (estimates)
     - as R30
     - 18 markers after the ECO's 12 passes, all on the halfway long-net buffer's net over seam bank 1
     - not measured
     - r30-r31
   * - T5
     - copy of R30 at 8e42c70, hot-spot reach 5 um, stopped at 21:48
     - ECO round 1, after the undo
     - -1.164 after the undo (estimates)
     - not recorded
     - not measured
     - as R30
     - not run
     - not measured
     - r30-r31
   * - T0
     - copy of R30 at 8e42c70, no listed hot spot, stopped at 23:00
     - ECO round 1's marker round
     - -0.219 after the undo (estimates)
     - not recorded
     - not measured
     - as R30
     - 58 markers after the ECO's 12 passes, 41 of them at the west band's listed hot spots
     - not measured
     - r30-r31
   * - T1
     - copy of R30 at 8f0e5fd (``make eco``, ECO at 4 router threads), stopped at 00:13 in round 2's router
     - ECO round 1 (repaired), round 2's router
     - -1.263 func on round 1's extraction
     - not recorded
     - +0.049 ns (round 1's extraction)
     - as R30
     - ECO round 1: 0 markers after its bounded router, one antenna round of 5 diodes, 0 markers
     - not measured
     - r30-r31
   * - T1r1
     - copy of T1 after round 1 (``make signoff ECO_ROUNDS=1``, 23:53 to 00:14)
     - sign-off of ECO round 1's layout; SIGNOFF FAIL (19 passed), on the long-net buffers' names
     - -1.263 func, +0.756 shift (sign-off; 6 nets unannotated)
     - -62.57 endpoint TNS, func (sign-off)
     - +0.049 ns fast (sign-off)
     - as R30
     - router check, antennas, kit deck and LVS pass
     - not measured
     - r30-r31
   * - R31
     - 8e42c70, clean clone (``make signoff``, 21:29), pulled to 8f0e5fd at 23:13 before its ECO (the stages before the ECO read no file that 8f0e5fd changed)
     - ECO round 1's marker round at 8f0e5fd; stopped at 00:13 for the long-net naming fault
     - -3.578 before the first global-route repair, -0.372 after the third route; -1.745 func on the route stage's extraction
     - -3.957 global route
     - -0.225 ns (route stage's extraction)
     - 36 gcells after the third route
     - detailed route 0 after its last pass; 45 diodes, 0 antenna violations; ECO round 1: 10 markers after 12 passes
     - not measured
     - r30-r31
   * - T1b
     - copy of R30 at a5262c6 (``make signoff ECO_ROUNDS=1``, 00:13 to 01:06)
     - sign-off of ECO round 1's layout; SIGNOFF OPEN (27 passed; slack, electrical open on listed items)
     - -1.263 func, +0.756 shift (sign-off)
     - -62.57 endpoint TNS, func (sign-off)
     - +0.049 ns fast (sign-off)
     - as R30
     - ECO round 1: 0 markers after its bounded router, one antenna round of 5 diodes; router check, antennas, kit deck and LVS pass
     - not measured
     - r30-r31
   * - PB
     - copy of R30's build to the power grid, f61e87d's flow with a partial placement blockage (trial file)
     - global placement, stopped at once (GPL-0301: the blockage counted into every fence)
     - not reached
     - not reached
     - not run
     - not reached
     - not run
     - not reached
     - r32
   * - TD1
     - as PB, ``global_placement -timing_driven``, nets over 32 loads kept from the resizer during placement (trial file)
     - first global route; stopped
     - +0.113 after the tree, -24.298 at the first global route
     - -9,367.8 first global route
     - not run
     - 41,729 (first route)
     - not run
     - +30,614 kept at placement
     - r32
   * - TD2
     - as TD1, virtual resizing only, nets over 15 loads kept from the resizer
     - first global route; stopped
     - -0.298 placed, -0.229 after the tree, -11.727 at the first global route
     - -3,857.2 first global route
     - not run
     - 1,311 (first route)
     - not run
     - not recorded
     - r32
   * - X, Y, Z, W, M
     - the tree stage's last step from R32's branch database: f61e87d's (X1 to X3, Y1 to Y3 without address randomization, Z1 to Z3 written before mirroring), without mirroring (W1 to W4), 9b8e1e0's (M1 to M5)
     - tree stage
     - -0.153 after the tree in every run with mirroring, -0.198 without (W)
     - -0.250, -0.444 without mirroring
     - not run
     - not run
     - not run
     - not recorded
     - r32
   * - R32
     - f61e87d, clean clone (``make signoff``, 01:19 to 06:11)
     - sign-off; SIGNOFF OPEN (27 passed; slack, electrical open on listed items); own scripts 11 of 11
     - -3.578 before the first global-route repair, -0.372 after the third; -1.745 route-stage extraction; -1.005 func, +0.931 shift (sign-off)
     - -3.957 global route; -21.83 endpoint TNS, func (sign-off)
     - +0.021 ns fast (sign-off)
     - 36 gcells after the third route (41 in total)
     - detailed route 0 after 17 passes; ECO round 1: 10 markers, given up and run again with them as hot spots, 0; round 2: 0; router check, antennas, kit deck and LVS pass
     - 687,275
     - r32
   * - R33
     - 9b8e1e0, clean clone (``make signoff``, 02:51, lower priority from 03:50), stopped at 04:33 in ECO round 1
     - route stage; every database up to ``7_route.odb`` byte for byte R32's
     - as R32 up to the route stage
     - as R32
     - as R32 (route stage)
     - as R32
     - as R32 up to the route stage
     - as R32
     - r32
   * - R34a
     - afab1c9, clean clone (``make signoff``)
     - tree stage; stopped for b128b9e
     - +0.040 after the tree
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - r34
   * - R34b
     - b128b9e, clean clone (``make signoff``)
     - tree stage; stopped for a2d6095
     - -1.406 after the tree
     - -132.314
     - not recorded
     - not run
     - not run
     - not recorded
     - r34
   * - R34c
     - a2d6095, clean clone (``make signoff``)
     - first global route; stopped
     - -25.341 at the first global route
     - -13,360.1
     - not recorded
     - 62,997 (first route)
     - not run
     - not recorded
     - r34
   * - R34d
     - 0bcd626, clean clone (``make signoff``)
     - second global route; stopped
     - +0.082 after the tree, -11.577 at the first global route, -13.558 at the second
     - -789.6 first route
     - not recorded
     - 1,902 (first route), 17,023 (second)
     - not run
     - not recorded
     - r34
   * - X1 to X5
     - diagnostic variants of 0bcd626 and a4e15fa (``runs/r34.rst``), ``make build/hosta_sst/6_1_repaired.odb``
     - first global route; stopped
     - -2.981 (X3) to -34.230 (X4) at the first global route
     - not recorded
     - not recorded
     - 0 (X2), 105 (X3), 4,007 (X1), 12,458 (X5), 24,299 (X4)
     - not run
     - not recorded
     - r34
   * - R34e
     - e5ca902, clean clone (``make signoff``)
     - first global route; stopped
     - -1.276 after the tree, -47.176 at the first global route
     - -18,054.0 first route
     - not recorded
     - 54,196 (first route)
     - not run
     - not recorded
     - r34
   * - R34f
     - a4e15fa, clean clone (``make signoff``)
     - first global route; stopped
     - -0.031 after the tree, -33.600 at the first global route
     - -9,862.8 first route
     - not recorded
     - 27,633 (first route)
     - not run
     - not recorded
     - r34
   * - R35
     - 8382cf5, ``make signoff`` in the project's checkout
     - second global route; stopped
     - +0.052 after the tree, -11.644 at the first global route
     - -1,309.0 first route
     - not recorded
     - 1,495 (first route), 2,080 after repair, 11,631 (second route), 13,418 after its repair
     - not run
     - not recorded
     - r34
   * - X6
     - 8382cf5 with the seam fence at 70% (as dbb1522), ``make build/hosta_sst/6_1_repaired.odb``
     - global-route repair stage
     - +0.073 after the tree, -2.621 at the first global route, -2.168 at the second
     - -940.4 first route
     - not recorded
     - 56, 70, 182, 169, 1,015 (routes and repairs in turn)
     - not run
     - not recorded
     - r34
   * - R36
     - dbb1522, ``make signoff`` in the project's checkout from X6's stages
     - antenna stage (diode legalization stopped on DPL-0036); stopped
     - -12.866 on global-route parasitics
     - -579.1
     - not recorded
     - 1,015 in 557 gcells
     - not run
     - not recorded
     - r34
   * - X7
     - 9b86587 (no critical nets in global route), global-route and antenna stages on X6's tree database
     - antenna stage
     - -2.783 at the first global route, -3.655 at the second, -4.250 on global-route parasitics after the third
     - -124.7
     - not recorded
     - 19, 52, 136, 148, 145 (routes and repairs in turn); 145 in 116 gcells
     - not run
     - not recorded
     - r37
   * - R37
     - 9b86587, ``make signoff`` in the project's checkout from X7's stages
     - detailed route, pass 7; stopped
     - -4.250 on global-route parasitics
     - -124.7
     - not recorded
     - 145
     - 26,222 markers after pass 0, 3,277 after pass 6
     - not recorded
     - r37
   * - X8
     - 9b86587 with 1% critical nets (as 5926910), global-route and antenna stages on X6's tree database
     - antenna stage
     - -2.682 at the first global route, -3.322 at the second, -1.495 on global-route parasitics after the third
     - -15.5
     - not recorded
     - 47, 62, 131, 138, 130; 130 in 92 gcells
     - not run
     - not recorded
     - r37
   * - X9
     - 9b86587's global-route stage on L0's tree database (R32's netlist)
     - antenna stage
     - -3.587 at the first global route, -0.695 at the second, -1.212 on global-route parasitics after the third
     - -18.3
     - not recorded
     - 0, 2, 6, 6, 11
     - not run
     - not recorded
     - r37
   * - X10
     - 9b86587 with the seam fence at 75%, from the floorplan
     - antenna stage
     - +0.081 after the tree, -5.586 at the first global route, -2.608 on global-route parasitics after the third
     - -24.9
     - not recorded
     - 38, 86, 147, 150, 143
     - not run
     - not recorded
     - r37
   * - X11
     - 9b86587 with the seam fence at 80%, from the floorplan
     - antenna stage
     - -0.074 after the tree, -5.717 at the first global route, -3.720 on global-route parasitics after the third
     - -750.3
     - not recorded
     - 19, 60, 91, 86, 114
     - not run
     - not recorded
     - r37
   * - R38
     - 5926910, ``make signoff ECO_ROUNDS=0`` in a copy of the checkout from X8's stages
     - detailed route, pass 9; stopped
     - -1.495 on global-route parasitics
     - -15.5
     - not recorded
     - 130
     - 24,495 markers after pass 0, 1,212 after pass 8
     - not recorded
     - r37
   * - X12 to X17, X19 to X21, X23
     - 1d76f50 with fence densities, a comparator fence or cell padding changed (one change each, listed in the record)
     - global route or its first route; X21 crashed in its first detailed placement
     - -3.005 to -53.211 at the first global route
     - not recorded
     - not recorded
     - 2 to 17,239 at the first route (table in the record)
     - not run
     - not recorded
     - r39
   * - X18
     - 5926910, R38's detailed route again at 12 threads with a marker report after each pass, from X8's databases
     - detailed route, pass 7; stopped
     - -1.495 on global-route parasitics
     - -15.5
     - not recorded
     - 130
     - 34,089 markers after pass 0, 1,669 after pass 6 (passes 2 to 6 as R38)
     - not recorded
     - r39
   * - X22
     - 1d76f50 with the resolver's fence packed to 72%, from the floorplan
     - antenna stage
     - -3.324 at the first global route, -2.689 on global-route parasitics after the third
     - -35.1
     - not recorded
     - 2, 2, 36, 53, 83
     - not run
     - not recorded
     - r39
   * - X24
     - X22's databases, detailed route at 12 threads with a marker report after each pass
     - detailed route, pass 13; ended without a database
     - -2.689 on global-route parasitics
     - -35.1
     - not recorded
     - 83
     - 32,806 markers after pass 0, 1,523 after pass 5, 165 after pass 12
     - not recorded
     - r39
   * - R39
     - 1d76f50, ``make signoff`` in a copy of the checkout from X8's stages
     - detailed route, pass 10; stopped
     - -1.495 on global-route parasitics
     - -15.5
     - not recorded
     - 130
     - 34,089 markers after pass 0, 1,124 after pass 9
     - not recorded
     - r39
   * - R40
     - 1fe026e, ``make signoff`` in a clean clone from X22's stages
     - detailed route, pass 10; ended without a database
     - -2.689 on global-route parasitics
     - -35.1
     - not recorded
     - 83
     - as X24 pass for pass (597 after pass 9)
     - not recorded
     - r39
   * - R41
     - 3d0deec (b6da61e from its route stage), ``make signoff`` in R40's clone from X22's stages
     - route stage; stopped at the ECO
     - -2.689 on global-route parasitics
     - -35.1
     - not recorded
     - 83
     - 23,468 markers after pass 0, 165 after pass 12, 65 after pass 20 (3 h 30 min); 0 after the route stage's first marker round
     - not recorded
     - r41
   * - R41r
     - c65008e, ``make signoff ECO_ROUNDS=0`` in R41's clone: the sign-off of R41's route-stage layout
     - sign-off; SIGNOFF FAIL (24 passed; antenna, slack, clocks failed; electrical, goals open on listed items); own scripts 8 of 11
     - -4.891 func, -0.156 shift (sign-off)
     - -102.7 endpoint TNS, func (sign-off)
     - +0.053 ns fast (sign-off)
     - 83 (R41)
     - router check, kit deck and LVS pass; 1 antenna net (223.74 against 200)
     - 716,425
     - r41
   * - R41e
     - c7ec0e3 (bench of a92cd71 for its sign-off), ``make signoff`` (both ECO rounds) in a copy of R41's clone, at the lowest priority
     - ECO round 1, marker rounds, at the record's writing
     - -4.891 before the ECO; -4.205 on the round's estimates
     - not recorded
     - +0.046 ns before the ECO
     - 83 (R41)
     - 12,423 markers after pass 0, 153 when its 12 passes ended; marker round 1 at 170 after its pass 15
     - not recorded
     - r43
   * - R42
     - c7ec0e3 with the ECO's hot spots taken from the route stage's last markers (none) and the clock buffer split, ``make signoff`` (trial)
     - ECO round 1, router pass 6; stopped
     - -1.231 on the round's estimates, no undo
     - not recorded
     - +0.049 ns on estimates
     - 83 (R41)
     - 16,087 markers after pass 0, 1,694 after pass 6 (R41e: 890)
     - not recorded
     - r43
   * - R43
     - a92cd71, ``make signoff`` (both ECO rounds) in a copy of R41's clone
     - ECO round 1, marker rounds, at the record's writing
     - -4.205 on the round's estimates
     - not recorded
     - +0.049 ns on estimates
     - 83 (R41)
     - 12,680 markers after pass 0, 168 when its 12 passes ended; marker round 1 at 321 after its pass 10
     - not recorded
     - r43
   * - R44
     - c7229d0 (resolver's fence at 71%), ``make signoff`` in a clean clone with an empty ``build/``, 21:33
     - ECO round 1, given up on 9 markers and run again clean; stopped after round 1 for its sign-off (R44s)
     - -3.494 at the first global route, -0.610 at the second, -6.548 on global-route parasitics after the third; -9.791 func on the route stage's extraction; -4.091 on ECO round 1's estimates
     - -88.3 global route
     - -0.098 ns fast (route stage's extraction)
     - 0, 0, 26, 46, 105 (routes in turn)
     - detailed route 0 after 21 passes (1 h 31 min); route stage 0, 1 antenna net; ECO round 1: 9 markers after its bounded router and a marker round, given up and run again with them as hot spots, 0 after pass 9
     - not recorded
     - r44
   * - R44r
     - c7229d0, ``make signoff ECO_ROUNDS=0`` in a copy of R44's clone: the sign-off of R44's route-stage layout
     - sign-off; SIGNOFF FAIL (23 passed; antenna, slack, clocks failed; electrical, goals open on listed items); own scripts 8 of 11
     - -9.791 func (sign-off); shift passes
     - -179.8 endpoint TNS, func (sign-off)
     - -0.098 ns fast (sign-off)
     - 105 (R44)
     - router check, kit deck and LVS pass; 1 antenna net (277.08 against 200)
     - not recorded
     - r44
   * - R44s
     - c7229d0, ``make signoff ECO_ROUNDS=1`` in a copy of R44's clone (02:19 to 02:44): the sign-off of R44's layout after ECO round 1
     - sign-off; SIGNOFF FAIL (23 passed; antenna, clocks failed; slack, electrical, goals open on listed items); own scripts 8 of 11
     - -2.384 func, +0.341 shift (sign-off)
     - -18.69 endpoint TNS, func (sign-off)
     - +0.034 ns fast (sign-off)
     - 105 (R44)
     - router check, kit deck and LVS pass; 1 antenna net (278.80 against 200)
     - not recorded
     - r44
   * - X25, X25b
     - R44's tree database with the die margins (X25) or the south and east margins (X25b) given no global-route capacity (trial file)
     - first global route; stopped
     - -6.676 (X25), -4.081 (X25b) at the first global route
     - -2,365.1 (X25), -1,017.5 (X25b)
     - not run
     - 14,670 (X25), 855 (X25b)
     - not run
     - not recorded
     - r44
   * - X25c
     - R44's tree database with 5% critical nets in every global route (trial file)
     - detailed route, at the record's writing
     - -3.282 at the first global route, -0.832 at the second, -2.557 on global-route parasitics after the third
     - -12.1 global route
     - not recorded
     - 0, 3, 28, 52, 97
     - 31,858 markers after pass 0
     - not recorded
     - r44
