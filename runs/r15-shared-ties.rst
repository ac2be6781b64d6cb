R15: shared tie cells, and the first global route by factor
===========================================================

R15 is the netlist of R13 (RTL of commit de89a5e) with the flow of R14 and shared tie cells, run as ``make signoff`` in a clean clone of commit 547abd7 with an empty ``build/``. It was stopped at the start of detailed routing: its third global route left 736 overflows and -6.368 ns of setup.

What changed, and why
---------------------

* Tie cells. R14 held 6,042 tie cells, one for each tied pin (43,850 um2, 6.1% of the cell area after repair): 4,233 on the reset pins of registers without reset and about 1,800 on the macros' unused BIST, mask and delay pins. After global placement, ``flow/ties.tcl`` now lets one tie serve up to 8 loads of one master and one fence within a box of 60 um half perimeter. In R15 it removed 4,851 ties (35,207 um2).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - R15
     - R14
   * - Placement (setup, placement estimate)
     - -0.023 ns (scan enables; functional units +0.035 ns and more, ``u_input`` -0.011 ns)
     - -0.071 ns (scan enables)
   * - After the tree
     - +0.077 ns
     - +0.060 ns
   * - First global route: overflow, setup before repair
     - 44, -2.295 ns
     - 62, -1.785 ns
   * - Second route
     - 93, -3.573 ns; repair to -0.005 ns
     - 125, -3.568 ns; repair to +0.046 ns
   * - Third route
     - 736, -6.368 ns
     - 1,183, -9.466 ns
   * - Hold after the second repair (fast corner, scan shift path)
     - -0.265 ns at ``u_input.band_data[46]_reg/SCD``
     - -0.364 ns, same pin
   * - Cells after the tree and repair
     - 688,187 um2 (67.0%)
     - 719,286 um2 (70.1%)
   * - Centre column, west band inner end
     - 78.4%, 84.8%
     - 81.1%, 86.3%

The overflow of all three routes lies in one area (``r15-congestion.png``): the east ends of the two west macros that face the west band's cells, where their pin edges meet the seam fence's column (about x 730 to 860 um, y 730 to 810 um and y 410 to 500 um). By 200 um squares, the first route's 44 overflows were 20 and 16 in the two squares at x 800 um, y 400 and 600 um; the third route's 736 were 173, 165, 163 and 148 in the four squares at x 600 to 1,000 um, y 400 to 800 um. The cells there are the union queue's and the comparator's, which no fence holds, and the seam fence's column.

The hold miss is a scan shift path between two ``u_input`` registers whose clocks come from different branches of the register tree: on the calibrated estimate the capture clock arrives at 1.652 ns and the launch clock at 0.817 ns at the fast corner (R14's database), through two trunk buffers that each drive about 0.25 pF of wire.

The first route by factor
-------------------------

To find which change made the first route overflow where R13's had none, the tree and the first route were run again from R15's global placement (shared ties) in scratch folders, with one factor changed each (``make groute`` from copies of R15's stage databases, the global-route stage cut after its first route):

.. list-table::
   :header-rows: 1

   * - Estimates for repair and tree
     - Clock gate groups
     - Clock gates
     - First-route overflow
   * - calibrated (R15)
     - 6 registers, 80 um span
     - 730
     - 44
   * - calibrated
     - 6 registers
     - 408
     - 30
   * - platform
     - 6 registers, 80 um span
     - 734
     - 5
   * - platform
     - 6 registers
     - 408
     - 0

The calibrated estimates drive the overflow; the span cap adds a little. After the tree, the cell area in three windows over the hot area differs by 2 to 7% between the calibrated and the platform estimates, but in the two windows at the macro ends repair on the calibrated estimate put 2.6 times the area of long-wire buffers (579 and 546 um2 against 221 and 207 um2). The flow returns to the platform's estimates from R16 on, and the difference to extraction is left to the ECO's sizing on the extracted wires, which on R13's layout took -2.563 ns to -0.062 ns with 443 resized cells, 58 pin swaps and no new buffer for setup (its slew and capacitance repair added 77 buffers).
