R30 and R31: the long-net split in the ECO, and the west band's hot spot on the worst paths
==========================================================================================

Two clean clones ran on a new machine of the same kind, with an empty ``build/``:

* R30, ``make signoff`` of commit d7cf89d (release 1.0's files), started at 19:35. Its layout served as the base of the ECO trials below. Its make run was stopped at 21:28, once its route stage had ended, and its ECO was not run on d7cf89d's files.
* R31, ``make signoff`` of commit 8e42c70 (the long-net split, first form), started at 21:29. Its route stage ended at 23:11. Its make run was stopped 30 seconds into the ECO, the clone pulled to 8f0e5fd (the long-net buffer beside its driver, after R30f), and ``make signoff`` started again at 23:13: the stages before the ECO read no file that 8f0e5fd changed, so they stood, and the ECO and every stage after it ran on 8f0e5fd's files. What it reached is in the section of its own below.

The trials ran on copies of R30's clone. Each took R30's route-stage database (``7_route.odb``) and ran ``make eco``, or ``make eco`` and then ``make signoff``, with the ECO files of the commit named:

* R30f: R30's clone pulled to 8e42c70, ``make signoff`` at 5 router threads (21:29 to 22:11, stopped in round 1).
* T5: 8e42c70, a hot-spot reach of 5 um (``ECO_HOT_REACH``), 3 threads (21:37 to 21:48, stopped after the undo).
* T0: 8e42c70 with no listed hot spots (``ECO_HOT_LIST``, an empty list), 4 threads (21:49 to 23:00, stopped after its marker round began).
* T1: 8f0e5fd, the long-net buffer beside its driver, 4 threads: ``make eco`` from 22:11; stopped at 00:13 in round 2's router.
* T1r1: a copy of T1 after its round 1, ``make signoff ECO_ROUNDS=1`` (23:53 to 00:14): the views and the sign-off of round 1's layout.
* T1b: a copy of R30's clone pulled to a5262c6 (the long-net buffers renamed, after T1r1), ``make signoff ECO_ROUNDS=1`` with the stage's 14 router threads, 00:13 to 01:06.

.. image:: t1b-routed.png
   :alt: T1b's routed layout: R30's route stage with ECO round 1 of a5262c6

R30: two outcomes of the same files, on a new machine
-----------------------------------------------------

R30's route stage gave R24's and R27's figures to the last digit: global route -3.574 ns before its first repair and -0.569 ns (TNS -9.084 ns) after its third route, 34 gcells with overflow; the route stage's extraction -1.913 ns, hold +0.059 ns, 29 slew, 9 capacitance and 6 fanout pins. R31, started 54 minutes later on the same machine with the same files for every stage up to the route stage, gave R25's, R26's and R29's: -3.578 ns, then -1.014 ns, then -0.372 ns (TNS -3.957 ns), 36 gcells with overflow. Both runs read the same placement and tree (+0.074 ns at placement, -0.153 ns after the tree). The two outcomes therefore do not follow the machine; they part at the first global route. The cause is still not found.

Detailed route of R30 (19:55 to 21:17): 29,387, 16,983 and 15,545 markers after passes 0 to 2, 1 after pass 11; one marker round cleared it, and the antenna round placed 40 diodes (0 violations).

The worst paths on R30's routed layout
--------------------------------------

Read with ``report_checks`` on R30's route-stage database and the ECO's extraction (slow corner, sign-off's factor of 1.12 on the capacitance). Endpoints up to +0.1 ns by class:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack
     - Count
   * - ``u_union_queue.held_mask[*]``
     - -1.913 ns
     - 24
   * - ``u_union_queue.u_routed_gate`` clone enables (``GATE``)
     - -0.732 ns
     - 27
   * - ``u_regs.core_read_data[*]``
     - -0.698 ns
     - 1
   * - ``u_union_queue.pending_open[*]``
     - -0.633 ns
     - 3
   * - ``u_union_queue.g_entry[*].u_gate`` clone enables
     - -0.549 ns
     - 26

The two leading classes pass through the west band's inner end:

* ``u_compare.new_labels[54]`` (628.8, 616.1 um) to ``held_mask[19]`` (1070.4, 495.2 um): the filter's cells lie at 712 to 810 um in x and 533 to 586 um in y, and ``u_union_queue.g11144``, an ``sg13g2_nand2_1`` at (810.2, 582.1) um that drives a 280 um net to (973.0, 461.2) um, stands 2.5 um from the listed hot spot at (808.30, 583.86) um.
* ``u_union_queue.counted_count[0]`` to ``u_gate_clone23/GATE`` (-0.732 ns): the register stands at (829.0, 559.4) um, and its enable runs through ``fanout10178`` (``sg13g2_buf_1``), ``g7116`` (``sg13g2_inv_1``), ``g7117`` (``sg13g2_nor2_1``, 1.486 ns on 0.124 pF) and five more ``sg13g2_buf_1`` fanout buffers in series (0.47 to 1.08 ns each on 0.05 to 0.15 pF) to clock gates in the centre column at up to (1058.4, 695.5) um. The register and the next three cells lie within 10 um of the listed hot spot at (836.16, 561.12) um, and the next two buffers 14 um from it.

So the cells that the sizer must change to meet timing are the cells at the hot spots themselves.

ECO trials on R30's layout
--------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Hot-spot nets
     - Setup after the undo (estimates)
     - Router
     - Outcome
   * - R30f (halfway buffer, reach 10 um)
     - 504
     - -1.164 ns (sizer +0.021 ns before the undo)
     - 18 markers after 12 passes, all on ``eco_long_net_2``
     - stopped: the buffer of ``u_seam_buffer.capture1[119]`` stood halfway, 100 um off the net's old route below seam bank 1, and its net was routed over ``u_bank1_high`` on Metal4 (shorts with the macro's obstruction and its supply pins at x = 787 to 805 um, y = 739 to 931 um)
   * - T5 (halfway buffer, reach 5 um)
     - 208
     - -1.164 ns (24 hot nets changed, 20 cells resized back)
     - not run
     - stopped: the undo gave back as much as at 10 um, since the cells on the worst paths lie within 5 um of the hot spots
   * - T0 (halfway buffer, no listed hot spot)
     - 108 (the route stage's last marker alone)
     - -0.219 ns
     - 58 markers after 12 passes: 37 at (830 to 840, 570 to 590) um and 4 at (790, 560) um, the west band's hot spots, 14 on the halfway buffer's net over seam bank 1, 3 at (960, 540) um
     - stopped in its marker round: without the list the router fails at the listed places again, so the hot spots are real on this layout and not left over from R24's and R25's
   * - T1 (buffer beside its driver, reach 10 um)
     - 504
     - -1.164 ns
     - 0 markers after the bounded router; one antenna round of 5 diodes, 0 markers
     - round 1 repaired: extracted setup -1.263 ns, hold +0.049 ns, 0 slew, 1 capacitance and 1 fanout pin at slow (against 29, 9 and 6 before it); its sign-off below (T1r1)

The long-net step of T1 split six nets: ``net6234`` (the port buffer ``input6234``), ``matrix_active[32]``, the seam capture registers ``capture0[43]`` and ``capture1[119]``, ``net10669`` (seam bank 0's ``A_DIN[50]``) and ``counted_stored_labels[74]``; three more were left because the repair had changed them. Its one fanout pin is the ECO's own count, which includes antenna diodes (listed in ``signoff/pending`` as seen before).

T1r1: sign-off of round 1, and a naming fault
---------------------------------------------

Round 2 of T1 started from round 1's extraction at 3 slew and 2 capacitance pins (round 1's own figures, 0 and 1, were read before fill), reached 0 and 0 on its estimates with no net left to split, and was stopped in its router at 00:13 for the fault below. T1r1 signed off round 1's layout instead (``signoff run signoff/hosta_sst.toml -j 12 --record``): SIGNOFF FAIL, 19 checks passed.

* Failed on the run's own fault: gate simulation, equivalence, rtl, structure, crossings, power and IR could not read the final netlist (``yosys exited with 1``), and parasitics found 6 of 43,746 loaded nets without parasitics, ``eco_long_net_0`` to ``_5``. The long-net step of 8e42c70 and 8f0e5fd named each buffer and its net alike, and a Verilog netlist may not declare an instance and a net of one name. The project's scan run (``netlist did not compile``) and clock check (6 nets unannotated in the SPEF) failed on the same fault. a5262c6 names the buffers ``eco_long_buf_N``; T1b repeats T1r1 with it.
* Slack, read with those 6 nets unannotated: setup in ``func`` -1.263 ns at slow (218 of 10,798 endpoints, 62.57 ns in all; ``u_compare.new_labels[39]`` to ``u_union_queue.held_mask[14]``); hold +0.049 ns at fast; setup in ``shift`` +0.756 ns.
* Electrical, read the same way: 3 slew pins (worst ``u_seam_buffer.g944/A0`` 2.578 ns against 2.507 ns) and 2 capacitance pins (``wire13628/X`` 401.2 fF, ``wire13616/X`` 304.6 fF) at slow, 1 capacitance pin at typical and at fast (``wire13628/X``). Both drivers are ``sg13g2_buf_1`` long-wire buffers that round 1's own ``repair_design`` added on its estimates (neither is in the route stage's database), so their nets had no extracted wires when the long-net step ran; round 2 reads them on the extraction of round 1.
* Clocks, antennas, routing, the kit's DRC deck, LVS and placement passed.

T1b
---

T1b's ECO round 1 at a5262c6, with 14 router threads, gave T1's figures: the same six nets split, 0 markers after the bounded router, one antenna round of 5 diodes, and on its extraction setup -1.263 ns, hold +0.049 ns, 0 slew, 1 capacitance and 1 fanout pin. Its sign-off (``signoff run signoff/hosta_sst.toml -j 12 --record``, 00:45 to 01:01) gave SIGNOFF OPEN: 27 checks passed, and slack and electrical failed only on listed items; frozen, rebuilt, levels, faults and record not applicable. The sky130 configuration gave SIGNOFF PARTIAL, open on its gatesim ``tool:`` row. The project's own scripts passed, 11 of 11 (scan, four-state, clock and floorplan checks with their bad inputs and the timing model comparison; the floorplan check with its 9 listed density misses).

.. list-table::
   :header-rows: 1

   * - Item
     - T1b (R30's layout, ECO round 1 of a5262c6)
     - R29 (release 1.0, R29's layout, two ECO rounds of bb9f663)
   * - setup, func, slow
     - -1.263 ns, 218 of 10,798 endpoints (62.57 ns in all), ``u_compare.new_labels[39]`` to ``u_union_queue.held_mask[14]``
     - -0.924 ns, 55 endpoints
   * - setup, shift, slow
     - +0.756 ns
     - +0.921 ns
   * - hold, fast
     - +0.049 ns
     - +0.020 ns
   * - slew, slow / typical / fast
     - 4 / 1 / 1 pins: seam bank 0's ``A_DIN[50]`` at 0.785 ns against 0.595 ns at slow (its net was split, and the buffer beside the driver still drives the long wire to the macro pin), ``u_seam_buffer.g944/A0`` 2.578 ns against 2.507 ns
     - 8 / 2 / 2 pins
   * - capacitance, slow / typical / fast
     - 2 / 1 / 1 pins: ``wire13628/X`` 401.2 fF, ``wire13616/X`` 304.6 fF, long-wire buffers that round 1's own repair added
     - 7 / 3 / 1 pins
   * - power, IR drop
     - 29.93 mW, 0.103%
     - 29.95 mW, 0.103%
   * - clocks, antennas, routing, kit deck, LVS, gate simulation, equivalence
     - pass
     - pass

The layouts differ (R24's outcome against R29's), and T1b ran one ECO round, so the two columns are not one change apart. A clean run of a5262c6 with both rounds has not been made.

R31
---

R31's route stage ran as R29's to the digit: global route -3.578, -1.014 and -0.372 ns (TNS -3.957 ns), 36 gcells with overflow; detailed route 29,222 and 16,375 markers after passes 0 and 1 and 0 after pass 10 (21:49 to 23:07, beside the trials), 45 diodes in its antenna round, 0 violations; the route stage's extraction -1.745 ns, hold -0.225 ns, 36 slew, 9 capacitance and 7 fanout pins.

Its ECO round 1 at 8f0e5fd (from 23:13): sizer +0.022 ns on its estimates, -1.197 ns after the undo (506 hot-spot nets, 38 of them changed, 36 cells resized back), as in R29. The long-net step split 10 nets, which are the nets of R29's sign-off misses: ``fanout10819`` and ``fanout10933``, the seam capture registers ``capture0[113]``, ``capture0[57]``, ``capture1[23]`` and ``capture1[56]``, and the nets into seam bank 1's ``A_DIN[21]``, ``[43]``, ``[46]`` and ``[50]``; three more were left because the repair had changed them. 200 cells new or resized, 449 nets routed again; 10 markers after the bounded router, at (830, 580) um (the west band's hot spot) and (970, 540 to 570) um, and a marker round on 6 nets began. The make run was stopped there at 00:13: its long-net buffers carried the naming fault that T1r1 found, so its sign-off would have failed on it, and its second round and sign-off would have run past 01:30. R31 gives no release figures.

Where things stand
------------------

* The long-net split (8f0e5fd, a5262c6) routes clean on R30's layout. After one ECO round sign-off reads 4 slew and 2 capacitance pins at slow (T1b): a macro input whose split net still misses, and two long-wire buffers that the round's own repair added. R31, its first clean-clone run, was stopped for the naming fault; a clean run of a5262c6 with both rounds is the next release run.
* Setup in ``func``: the worst paths' own cells stand at the west band's hot spots, where the router cannot route a changed net again (T0). A smaller reach does not help (T5), and without the list the router fails there (T0). The fix lies before the route: a placement that keeps the union queue's filter and count registers out of the packed inner end, or fewer cells there. Not tried in this run.
