R43: the ECO on R41's layout
============================

The ECO repairs the misses of R41's route-stage layout (R41r, ``runs/r41.rst``): setup in ``func`` (-4.891 ns) and ``shift`` (-0.156 ns), 52 slew and 16 capacitance pins at slow, clock slew at typical, port skew, seam bank 1's clock leads and one antenna net. Three runs of its first round started from R41's ``7_route.odb``, each in a copy of R41's clone:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Hot spots
     - Clock buffer at ``sg13g2_buf_16`` over the slew limit
     - Started
   * - R41e
     - c7ec0e3, ``make signoff`` at the lowest priority
     - the detailed route's 65 last markers
     - left as it is
     - 14:24
   * - R42
     - trial on c7ec0e3's flow, ``make signoff``
     - the route stage's last markers (none)
     - split
     - 14:36, stopped at 15:31
   * - R43
     - a92cd71, ``make signoff``
     - the detailed route's 65 last markers
     - split
     - 15:35

R41e had first been started at c65008e (the same flow files) and stopped in its round-1 router, at pass 8, without writing a database. All three ran their router at 14 threads, side by side.

The round's repair
------------------

The three rounds read the same figures from their own extraction: setup -4.891 ns, hold +0.046 ns, 52 slew, 16 capacitance and 7 fanout pins at slow. Each then made the same fixes before its sizer:

- Eleven tree nets routed two to four times their half perimeter, whose ``sg13g2_buf_8`` drivers became ``sg13g2_buf_16``.
- Bank 1's clock leads read 0.945 to 0.964 ns, so three delay cells went onto its macro clock branch. One delay cell came off each of the south-west and south-east pairs (0.298 to 0.312 and 0.239 to 0.263 ns).
- Two port leaves (``u_input.port_beat[116]`` and ``[60]``, 0.589 and 0.560 ns over the registers' mean arrival) moved to a leaf net whose registers sit at 1.930 ns.
- Two diodes went in for the route stage's antenna net.
- Clock drivers over 140 ps at typical: eleven clock gates split in two, two leaf buffers sized up, and ``clkbuf_6_38__f_clk_core_regs``, an ``sg13g2_buf_16`` at 166.4 ps. Its net runs 240 um south to ``clkbuf_leaf_289_clk_core_regs`` and ``u_merge.into_label[0]_reg``, the pin that sign-off read at 166.44 ps. R41e's flow leaves a buffer of the largest size as it is. From a92cd71 the ECO puts a twin of it on the same input and moves the half of its loads farther from it, here those two and ``clkload27``, onto the twin at their centre (R42, R43).

The sizer reached -1.231 ns on its estimates in all three. With the detailed route's 65 last markers as hot spots (724 nets within 10 um), the undo of its changes on 99 of those nets gave back -4.205 ns (R41e, R43). The long-net split then took the estimated slew pins from 38 to 28 and the capacitance pins from 14 to 13. R43 legalized 440 new or resized cells and routed 929 nets again; R42, without the undo, 534 cells and 1,079 nets.

The router
----------

The round's router is bounded at 12 passes, and marker rounds follow only with 400 markers or fewer. The markers after each pass, from the stage logs:

.. code-block:: text

   pass      0       1      2      3      4      5      6     7     8     9    10    11
   R41e  12,423  3,236  2,924  1,573  1,212  1,064    890   785   730   710   435   173
   R42   16,087  4,696  3,963  2,506  2,170  1,958  1,694
   R43   12,680  3,375  2,908  1,640  1,319    942    782   717   506   432   351   189

R42 held the same undo back, so it routed 150 more nets, most of them in the rows at the foot of the centre column where the detailed route's markers had stood. It was stopped after pass 6 at twice R41e's count. The route stage's marker rounds had cleared those markers, but they still mark where pin access is tightest. The hot spots therefore stay the detailed route's last markers, and R42's hot-spot change was not committed. Its clock buffer split was (a92cd71).

R41e's passes 8 to 11 took 13 to 27 minutes each. It ended its bounded router at 153 markers, and its first marker round routed 54 nets again with the router bounded at 30 passes: 1,245 markers after that round's pass 0, then 542, 454, 435, 424, 405, 385, 342, 336, 330, 262, 228, 187, 171, 170 and 170 after passes 1 to 15. Passes 14 and 15 took over 20 minutes each, on one or two threads.

R43 ended its bounded router at 168 markers, and its first marker round routed 60 nets again: 1,399 markers after that round's pass 0, then 522, 479, 435, 398, 385, 374, 374, 348, 335 and 321 after passes 1 to 10.

Each marker round here routes again only the nets that hold the markers, as the route stage's round does, but on this layout the first one went back up to eight times the count it started from, and after its pass 1 it fell by 2 to 21% a pass. The route stage's round on R41's 65 markers went up to 446 and was at 85 after its pass 7. A marker round that ends above the count it started from stops the rounds, and the ECO then gives the attempt up and runs it again from the route stage's database, with the attempt's last markers as hot spots as well. R41e's round stood above its 153 at pass 15, so a second attempt of round 1 is likely for both runs, at about three more hours each. The tail is the same cause as the detailed route's: rows at the foot of the centre column with no free site for pin access, which the ECO's new and resized cells and its 929 rerouted nets make tighter.

Sign-off after round 1
----------------------

Round 2 starts once round 1 has ended. A copy of each run's folder is then taken, and ``make signoff ECO_ROUNDS=1`` runs in it, so that round 1's layout is signed off while round 2 runs. None of this had ended when the record was written.

Register port acknowledge
-------------------------

The bench now times every register access against the latest ``cfg_ack`` of the interface note (8ad65ae). With the note's earlier bound, 6 ``clk_cfg`` cycles after ``cfg_req``, the check failed once in the twelve runs: access 125 of ``reset_core`` with ``access_in_core_reset``, a write to ``RANK`` whose ``cfg_req`` rose half a cycle after the previous ``cfg_ack`` fell, acknowledged at the 7th edge (162.5 ns). The front end takes a new request only once the previous one has returned to zero through both synchronizers, so the bound also depends on the previous acknowledge. The RTL is unchanged. The note now gives the worst case that the RTL's synchronizer stages allow (6 edges after ``cfg_req``, 10 after the previous ``cfg_ack`` rose, 5 after ``rst_core_n`` and 11 after ``rst_cfg_n`` rise), and a phase sweep with a copy of the bench reached each bound and none beyond (``doc/verification.rst``). In ``make ci`` on 8ad65ae every timed access of the twelve runs met it, with a worst margin of 0 edges in ``reset_core``, and coverage (99.70% lines, 99.44% branches) and mutants (27 of 30, 18 of 20) stayed as before.

The sign-off's mutants check leaves five survivors, the same in every run on this RTL. The verification note gives the reason no run catches each one. Two of those reasons were rewritten from runs of the mutants: the reset synchronizer's first stage without its reset makes ``cfg_ack`` one cycle earlier after a core reset, never later, and the seam-end term of ``resolve_made_due`` stuck at 0 lets one more beat wait in the skid buffer after an ``ORDER`` fault, with the same records on the output.

The sky130 gate simulation
--------------------------

``signoff run signoff/hosta_sst_sky130.toml --only gatesim`` (signoff 1.6d) on c7ec0e3's sky130 netlist still stops with "the configuration has no files.odb", so its ``tool:`` row stands (eighteenth try).

Not in this record
------------------

- ECO round 2 of R41e and R43, and the sign-off of either run's layout after round 1 or 2.
- Timing, slew, capacitance, clock and antenna figures after the repair. The round writes them only after its marker and antenna rounds and its own extraction.
