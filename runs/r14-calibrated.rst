R14: estimates calibrated to sign-off's extraction, clock gate groups capped in span
=====================================================================================

R14 is the netlist of R13 (RTL of commit de89a5e) with three flow changes, run as ``make signoff`` in a clean clone of commit 135f03c with an empty ``build/``. A first start from commit 555a780 was stopped in its tree stage to take in an ECO change (registers keep their size). The run was stopped at the start of detailed routing, because its last global route left 1,183 overflows and -9.466 ns of setup: detailed routing was not started on that.

What changed, and why
---------------------

* Parasitic estimates. On R13, the estimate that global route gave for its repaired database read 0.00 ns of setup on functional paths, and sign-off's slow extraction of the routed layout read -2.491 ns. Both parasitics were written out and compared net by net (47,038 nets): the typical extraction held 1.116 times the estimate's total capacitance and 1.27 times its resistance, and sign-off's slow and fast parasitics carry a capacitance factor of 1.12 and 0.88 in their ``C_UNIT``. ``rc.tcl``, which ``flow/kit_setup.tcl`` generates from the platform's values, now scales wire resistance and capacitance by 1.12, and capacitance by 1.12 at the slow corner and 0.88 at the fast one on top; vias take a quarter of the technology LEF's resistance, since the estimate holds about 427,000 vias, several times what the router makes. On R13's repaired global-route database the calibrated estimate's total capacitance is within 0.3% of the slow extraction, and setup reads -1.25 ns.
* Clock gate clones. The groups are now also split where their registers span more than 80 um half perimeter (``flow/clock_gates.tcl``). On R13's routed layout groups spanned up to 725 um and the clones drove 819 ps of clock slew. In R14 the 28 gates became 731 (R13: 408).
* ECO stage: it reads the extraction with the sign-off corner factors, and keeps registers at their size so that every unchanged cell can be locked for legalization (see the ECO trial below).

Placement and tree
------------------

After placement repair on the calibrated estimate, setup is -0.071 ns, all on ``scan_en`` to the resolver's scan enables, which sign-off holds by case analysis in ``func``; the tightest functional units are ``u_compare`` (+0.017 ns, 19 levels) and ``u_union_queue`` (+0.023 ns). After the tree: +0.060 ns. Macro leads after the tree stage's tuning: 0.325 to 0.397 ns.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Route
     - Overflow (max H / max V / total)
     - Setup before the repair that follows (ns)
   * - first
     - 4 / 2 / 62
     - -1.785 (TNS -401.1)
   * - second, after the first repair
     - 5 / 2 / 125
     - -3.568 (TNS -56.2)
   * - third, after the second repair
     - 22 / 13 / 1,183
     - -9.466 (TNS -1,221.4), not repaired

The second repair ended at +0.046 ns on the second route's estimate; its 290 new cells were legalized with 28,415 um of displacement in all (up to 197 um), into the centre, and the third route overflowed there. The congestion map (``r14-congestion.png``) shows the overflow at the inner ends of the west band, above and below the west middle macro, where cells fill 86.3% of the rows. The worst paths after the third route are the union queue's filter compares from the comparator (``u_compare.stored_labels[55]`` to ``u_union_queue.held_mask[14]``, 22 levels) on detoured wires.

Hold repair left -0.364 ns at ``u_input.band_data[46]_reg/SCD`` (a scan shift path, timed because ``scan_en`` is free in the flow) after both repairs.

Density and area
----------------

Cells take 719,286 um2 after the tree and repair, 70.1% of the core less macros (R13: 691,408, 67.3%): centre column 81.1%, west band inner end 86.3%, east band inner end 74.6%, input fence 77.1%. By kind, from ``6_1_repaired.odb`` of R14 against R13:

.. list-table::
   :header-rows: 1

   * - Kind
     - R13 cells
     - R13 um2
     - R14 cells
     - R14 um2
   * - registers
     - 4,739
     - 301,158
     - 4,739
     - 301,196
   * - logic from synthesis and its resizing
     - 28,349
     - 261,359
     - 28,588
     - 269,442
   * - tie cells
     - 6,042
     - 43,850
     - 6,042
     - 43,850
   * - fanout, wire and load buffers
     - 5,894
     - 52,636
     - 6,313
     - 60,612
   * - hold buffers
     - 561
     - 9,219
     - 885
     - 14,738
   * - clock tree buffers and dummy loads
     - 675
     - 12,879
     - 791
     - 15,558
   * - clock gates and clones
     - 280
     - 8,638
     - 367
     - 11,321

The calibrated estimate added about 24,000 um2 of repair cells, and the span cap about 2,700 um2 of clock gates (731 gates in all, 360 of them clones that the placer kept after repair). The tie cells were the largest item that no timing needs: one for each tied pin, 4,233 of them on the reset pins of registers without reset and about 1,800 on unused macro pins. They are shared from R15 on (``flow/ties.tcl``).

ECO trial on R13's routed layout
--------------------------------

The ECO stage of this commit was run on R13's ``7_route.odb`` in a scratch folder, with 6 threads for its router:

* With the corner factors it reads -2.563 ns of setup (sign-off read -2.491 ns on R13's router output, before the antenna rounds), -0.289 ns of hold, 184 slew and 62 capacitance pins. Its repair then reached -0.062 ns (443 cells resized, 58 pin swaps) and hold +0.029 ns (4 buffers).
* With every unchanged cell locked, legalization first failed on six upsized ``u_compare.new_labels`` registers (DPL-0036); with registers kept at their size it placed all 500 new or resized cells, and 1,072 nets lost their wires (R13's unlocked legalization: 1,683 nets).
* Its router's first pass still stalled: 10% after 67 seconds, and no further after 20 minutes. The guides that it read numbered 388,128, where the route stage's antenna rounds read 414,896 for the same layout.

Three router trials on R13's ``7_route.odb`` (6 threads, the router cut after its second pass) then separated the causes:

.. list-table::
   :header-rows: 1

   * - Trial
     - First pass
   * - wires of 1,149 nets removed, nothing else changed
     - 2 min 50 s, 2,560 markers; 345 after the second pass
   * - 547 cells one size up, legalized with every other cell locked, wires of the 1,503 nets on them removed, old guides kept
     - 5 min 4 s, 6,165 markers; the second pass took 3 min 38 s
   * - the same edits inside ``global_route -start_incremental`` and ``-end_incremental``
     - 10% after 17 s, 20% after 7 min 2 s

Neither the number of rerouted nets nor the moved cells make the ECO slow; the guides that the incremental global route writes for the touched nets do. A first attempt to give untouched nets their old guides back restored none, since the incremental route had left them as they were. The ECO then ran no incremental global route, and was tried three more times on R13's layout:

* Each touched net given a guide over the whole box of its pins on Metal1 to Metal5: the first pass had 12,572 markers at 60%, as many as a route from scratch, since the router's first pass redoes every region that an unrouted net's guides cross. Stopped.
* Each touched net keeping its old guides, with one more of one global-route cell around each pin: the router stopped at once on guides that do not connect (DRT-0218, 15 nets).
* The same, with a pin's guide reaching to the nearest old guide where it meets none, and the box of its pins for each of the 84 new nets (commit d3e8932): 20,128 markers after the first pass (18 min 20 s), then 5,154, 4,565, 3,066 and 2,552 after passes 1 to 4 (9 to 18 minutes each), at 4 threads and low priority beside R16's route. It was stopped there for the landing, so no ECO has yet ended on a routed layout.
