Hosta-SST verification
======================

The block is verified at the top level against a reference model written from the interface note. The model (``model/sst_model.py``) takes a stream of swaths and register events and gives the exact blob and trailer records, the error flags and the counters. ``model/gen_cases.py`` writes each case as a stimulus file and an expected-record file into ``tests/cases/``, with fixed seeds, and ``model/check_cases.sh`` holds the committed files to the generator. The testbench (``tb/hosta_sst_tb.sv``) reads both files, drives the ports, checks every output record in order and every register read, and ends with ``BENCH PASS``. It was written from the interface note, not from the RTL.

The model checks itself on the image cases: its blobs equal the 8-connected components of the whole wafer image that the case was cut from.

Runs
----

Each run is one ``+test=NAME`` of the bench. signoff takes at most twelve runs, so a run may name a second case with ``+then=NAME``, which starts after a reset of the core alone. The twelve runs hold nineteen cases and together simulate about 373,000 cycles of ``clk_core``, which takes about 3 s of CPU time in Verilator once the bench is built.

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
   * - ``workload``
     - several full-width swaths (256 words) with scattered defects and a seam-long blob, ready and valid held high; then a union backlog. Prints ``band_px_per_cycle`` and ``union_interval``
   * - ``bridging_seam`` (after ``workload``)
     - a full-width seam on which every older label meets two newer labels, timed like the backlog (see Figures)
   * - ``backpressure``
     - random gaps on ``s_axis_pix_tvalid`` and ``m_axis_blob_tready`` toggling at random every cycle, with width changes
   * - ``few_records`` (after ``backpressure``)
     - swaths of zero to three records after a swath of the same width, and swaths of one to three words with zero to two records after wider, narrower and much wider ones, each held to one beat a cycle (see below)
   * - ``reset_core``
     - ``rst_core_n`` in mid-band with a commit pending, the sweep, a register access in the first cycle after the release, a label without a record, and the same release once more with ``scan_mode`` high, after which the first header must be taken exactly two cycles sooner
   * - ``access_in_core_reset`` (after ``reset_core``)
     - ``rst_core_n`` asserted during register accesses, swept over the access (see below)
   * - ``reset_cfg``
     - ``rst_cfg_n`` during a write, which completes with its own data, an access in the first cycle after the release, and a request held through the reset with ``scan_mode`` low and then high, which must be acknowledged exactly two ``clk_cfg`` cycles sooner the second time
   * - ``errors``
     - every ``ORDER``, ``HEADER`` and ``RECORD`` case, ``NO_RECORD``, flags read and cleared
   * - ``header_after_last`` (after ``errors``)
     - last swaths whose last beat follows one to seven idle cycles, with the next scan's header offered in the cycle after it. The swaths are first and last, or last with the older resolve already ended. The header must be held until the resolve's trailer has entered the output slice
   * - ``registers``
     - reset values, every register, unused addresses, W1C, commit at the next header, a matrix written in halves around a header, a second update cancelling a pending commit, ranks
   * - ``seams``
     - overlap counts, opposite edges, row *r* against stored row *r*, width changes, repeated label pairs over consecutive seams, many then few labels, empty and continuing swaths, a join in the last top beat behind a row-end read, beats whose pairs differ in one label bit
   * - ``narrower_swath`` (after ``seams``)
     - swaths narrower than the one before (64 then 32 words, 256 then 51, 153 or 255, 100 then 50, 3 then 2 and others), equal and wider ones, and a scan whose width falls at every swath, each held to one beat a cycle (see below)
   * - ``unions``
     - U and comb shapes with back-to-back unions
   * - ``holdoff``
     - output held off across the next bottom band and header, with new ranks pending, and an older walk that must send its first blob before 300 of the next 400 bottom beats have been taken
   * - ``random_a``, ``random_b``
     - random scans against the model
   * - ``pairs``
     - duplicate removal and the recent-pair filter, lane by lane, with ``UNION_COUNT`` read after every seam (see below)
   * - ``last_backlog`` (after ``holdoff``)
     - last swaths whose top band leaves 200 to 500 cycles of unions after a short bottom band (see below); a last beat that meets an older walk held by the output; the same backlog under back-pressure and input gaps
   * - ``walk_rate`` (after ``unions``)
     - walks over a table of 511 roots and over two full tables with joined and missing labels, ready held high, timed by the walk-rate rule (see below)

Every case ends with exact reads of ``UNION_COUNT``, ``BLOB_COUNT``, ``SWATH_COUNT`` and ``ERROR``. In every run, ``cfg_ack`` must never rise while ``rst_core_n`` is low, and every register access is timed against the latest acknowledge of the interface note. For each access the bench counts the rising edges of ``clk_cfg`` after each event, up to and including the edge that raises ``cfg_ack``, and an edge at the same time as the event is not counted. ``cfg_ack`` must rise by the 6th edge after ``cfg_req`` rises, the 10th after ``cfg_ack`` of the previous access rose, the 5th after ``rst_core_n`` rises and the 11th after ``rst_cfg_n`` rises, whichever is latest. Each raised ``cfg_req`` is one access, also when it is raised or held while a reset is asserted. A held reset suspends the bound, but a bound that has already passed still fails the access when a reset follows. Every run prints its worst margin, the bound's edge less the acknowledge edge, and fails if it timed no access.

In ``narrower_swath`` and ``few_records`` no band holds a label, so no union is requested, and ``m_axis_blob_tready`` is held high. From the beat after each timed header to its beat with ``tlast``, every beat is offered in the cycle after the one before, and the bench fails on any cycle in which a beat waits with ``s_axis_pix_tready`` low. The header itself is not timed, because it may wait for a resolve.

In ``access_in_core_reset`` the host raises a register access and holds it, and ``rst_core_n`` is asserted 0 to 138 ns later in steps of 3 ns, for 1, 6 and 40 cycles of ``clk_core``. The reset of one cycle is shorter than the two cycles that the interface note asks for, and the access must still complete after it. The accesses are writes and reads of ``MATRIX_LOW``, ``MATRIX_HIGH`` and ``RANK``, and commit requests. After the release the access must complete: a write is read back with its own value, a read returns the reset value, and a commit request shows in ``CONTROL``. In the RTL an access is acknowledged 114 to 135 ns after ``cfg_req`` rises, so from 105 ns on the reset may come after the acknowledge. Such an access was performed before the reset, and the bench repeats it after the release. The run prints how many accesses the reset met before the acknowledge (258 of 301).

The ``pairs`` run uses a region matrix that blocks older region 0 with newer region 0, and 1 with 1. With it, the lanes below the lane under test can be made to drop out, so that lane is the first one to carry its pair. Its beats are built as follows:

* For every lane against every lower lane of another new pixel, the new labels differ in one bit and the stored labels are equal. Every bit is tried at both levels.
* The same for every lower lane into another stored pixel, with the stored labels one bit apart.
* For every two lanes, a beat in which only those two carry one pair. Two lanes of one new pixel, or into one stored pixel, get labels 0x1FF, 0x100 and 0x0FF in turn.
* Each of the last four pairs written is repeated at every lane, after zero to three newer pairs, with the four pairs written in one beat or over two. The repeated pair has all bits high or each bit low once. Some repeats come after four newer pairs and must be written.

One-bit and duplicate beats sit on every other word, so that no two of them share a stored pixel, and the generator checks that each top beat writes exactly the pairs it was built for.

The ``last_backlog`` seams are runs of labelled columns, one label a pixel, that face each other across the seam, so a run of *n* columns raises 3 *n* - 2 requests and ends as one blob. The last column holds a pair of its own, so that the seam's last request always joins two blobs. In the three scans with ready held high, no record of the last seam's walks may be out right after the last beat, and ``STATUS`` must show ``UNIONS`` high and ``RESOLVE`` low. Every record is then checked against the model. A model that leaves out only the seam's last union before the walks gives a different record in each of the four backlog scans, and the bench stops at that record.

Every run also checks the walk rate. While ``m_axis_blob_tready`` has been high since the previous trailer, a walk reads one entry a cycle, so a blob record must follow the one before it by at most as many cycles as their root labels differ. The first record of a walk is not checked. In ``walk_rate`` each window must have timed the records that the model expects, so the rule cannot pass idle. The table of 511 roots sends its records in consecutive cycles (510 spacings in 510 cycles), and the other cases time about 1,840 more records where they hold ready high. The rule failed, naming the record pair, in two altered copies of the bench: one that toggled ready at random without telling the rule, and one with the allowance a cycle shorter.

Acknowledge times
~~~~~~~~~~~~~~~~~

The bound above is the latest acknowledge of the RTL at the rated clocks. ``sst_regs`` changes ``core_acknowledge`` at the third ``clk_core`` edge after ``core_request`` changes, which is at most one ``clk_cfg`` period later. The first stage of the acknowledge synchronizer takes the change at the next ``clk_cfg`` edge, or one edge later where the two edges coincide and the stage resolves late. The request synchronizer behaves in the same way on ``clk_core``. With every crossing late, the edges after each event are as follows:

.. list-table::
   :header-rows: 1

   * - Event
     - Edge by edge
     - Bound
   * - ``cfg_req`` rises, front end idle
     - ``request_seen`` rises at 1 and ``core_request`` at 2. ``core_acknowledge`` rises at the time of edge 3, the first stage takes it at 4, ``acknowledge_seen`` rises at 5 and ``cfg_ack`` at 6.
     - 6
   * - ``cfg_ack`` of the previous access rises
     - ``core_request`` falls at 1 and ``cfg_ack`` at 2 at the earliest. ``core_acknowledge`` falls at the time of edge 2, the first stage takes it at 3 and ``acknowledge_seen`` falls at 4. ``CLOSE`` passes to ``IDLE`` at 5 and ``core_request`` rises at 6 if the next request was raised before edge 5. ``cfg_ack`` follows four edges later, at 10.
     - 10
   * - ``rst_core_n`` rises, request held
     - ``sst_regs`` leaves reset at the 3rd ``clk_core`` edge and raises ``core_acknowledge`` at the 5th, at most 41.7 ns after the release. The acknowledge synchronizer leaves reset at 2 and first samples at 3, more than 50 ns after the release. ``acknowledge_seen`` rises at 4 and ``cfg_ack`` at 5, at any phase.
     - 5
   * - ``rst_cfg_n`` rises, request held
     - The front end leaves reset at 2 and counts its three settling cycles at 3 to 5. ``core_acknowledge`` of an access cut by the reset has fallen by then, because it falls within one ``clk_cfg`` period of the reset clearing ``core_request``. ``CLOSE`` passes to ``IDLE`` at 6 and ``core_request`` rises at 7. ``cfg_ack`` follows four edges later, at 11.
     - 11

A request raised as soon as ``cfg_ack`` falls is therefore acknowledged at its own 8th edge. Without coincident edges the latest acknowledges are 5, 8, 5 and 10 edges after the four events.

We confirmed the bound with a copy of the bench, not kept in the repository, that drives only the register port and counts late acknowledges without stopping. One pass makes 277 accesses:

* back-to-back accesses with ``cfg_req`` lowered 0 to 50 ns after ``cfg_ack`` rises and raised again 0 to 75 ns after it falls,
* requests raised before, during and after a reset of each domain, with the release 0 ns, 1 ps or a few ns after a clock edge,
* a reset of each domain while the previous access returns to zero.

The table gives, for each event, the most edges counted after it among the accesses whose bound that event alone sets.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` and ``clk_cfg`` periods
     - Phases
     - Accesses
     - Late
     - Most edges after ``cfg_req``, previous ``cfg_ack``, ``rst_core_n``, ``rst_cfg_n``
   * - 8.334 and 25.002 ns, phase stepped by 1 ps
     - 8,334, one pass each
     - 2,308,518
     - 0
     - 6, 10, 5, 11 with coincident edges, and 5, 8, 5, 10 at every other phase
   * - 8.334 and 25.000 ns (the bench's clocks)
     - 50 starting phases, 38 passes each
     - 526,300
     - 0
     - 6, 9, 5, 11
   * - 8.332 and 25.000 ns
     - 50 starting phases, 38 passes each
     - 526,300
     - 0
     - 5, 8, 5, 10

With coincident edges a request raised as soon as ``cfg_ack`` fell was acknowledged at its 8th edge. With the bench's clocks three ``clk_core`` periods exceed a ``clk_cfg`` period by 2 ps, so a crossing is late only within 2 ps of coincidence. The phase moves by 10 ps between the return of one access and the next request, so no access meets two late crossings. With ``clk_core`` at 8.332 ns no crossing is late.

signoff's bench check passes all twelve runs on the RTL of commit 2b41b33 (``signoff run signoff/hosta_sst.toml --only design,bench,coverage,mutants``). The runs print these worst margins, in edges. Where two events set the same edge, the margin counts for both.

.. list-table::
   :header-rows: 1

   * - Run
     - Accesses timed
     - Worst margin
     - Worst where ``cfg_req``, the previous ``cfg_ack``, ``rst_core_n``, ``rst_cfg_n`` sets the bound
   * - ``reset_core``, ``access_in_core_reset``
     - 900
     - 0
     - 0, 0, 0, 1
   * - ``reset_cfg``
     - 64 of 65 (one request is withdrawn inside ``rst_cfg_n`` before its acknowledge)
     - 1
     - 1, 1, none, 1
   * - ``registers``
     - 494
     - 1
     - 1, 1, none, 1
   * - the other nine runs
     - 17 to 79
     - 1
     - 1, 1, none, 1

On a copy of the RTL with one more flop behind the acknowledge synchronizer of ``sst_cfg_port``, the bench fails in ``reset_core``:

.. code-block:: text

   BENCH FAIL reset_core: cfg_ack late: access 9 (write 0x06 in reset_core), cfg_req raised at
   14603.1 ns and cfg_ack 287.5 ns later, 12 edges after cfg_req, 64 after the previous cfg_ack rose,
   6 after rst_core_n rose, 591 after rst_cfg_n rose, 1 edge past its bound, which fell 11 edges after cfg_req

The other eleven runs pass on that copy, because at the bench's phases every other term keeps an edge in hand. In the copy of the bench at coincident edges, 253 of its 277 accesses are late.

Figures
-------

The workload run gives ``band_px_per_cycle`` 8.000 (band pixels accepted per cycle in which a band beat was offered) and ``union_interval`` 4.500, which misses the specification's 4.0. The union interval is timed at the pixel port. While the queue stays full a beat is accepted only when the engine has taken the beat's unions, so the beat spacing gives the service interval to the cycle, without the jitter of a register read across clock domains. signoff takes the figure from the run named after the workload, and the bench prints the slowest window of the run, so both windows below sit in that run:

.. list-table::
   :header-rows: 1

   * - Window
     - Unions
     - Cycles a union
   * - ``workload`` backlog, 90 beats of a top band with four requests a beat
     - each links an older root under a newer root
     - 4.000
   * - ``bridging_seam``, top beats 150 to 450
     - every second one links two newer roots, after a hop
     - 4.500

The bridging seam joins two 256-word swaths. Pixel 0 of bottom beat *k* of the older swath (*k* = 0 to 509) holds label *k* / 2 + 1, and pixel 0 of top beat *k* of the newer swath holds label *p* (*k*), where *p* is a fixed random permutation of 1 to 510. Each top beat raises one request, and each older label meets two newer labels in turn. The first union links the older root under a newer root. The second starts from that older label, which is then no longer a root, and links two newer roots.

Mutants and coverage
--------------------

signoff draws 30 mutants over all modules and 20 in control logic. We ran ``signoff run signoff/hosta_sst.toml --only lock,design,bench,coverage,mutants`` on the twelve runs above and the RTL of commit a4e15fa. The bench catches 27 of 30 mutants and 18 of the 20 in control logic (one set aside by signoff), and coverage reaches 99.70% of lines and 99.44% of branches. The bench with the acknowledge bound gave the same figures and survivors on the RTL of commit 2b41b33. On the RTL before the register-port and seam-buffer changes the same command gave 29 of 30 and 17 of 20, and the draw left 24 of 30 before the ``pairs`` run and the release and walk checks were added:

* ``pairs`` catches the two duplicate compare bits of ``sst_compare`` and a stored-label bit of the recent-window compare in ``sst_union_queue``.
* ``reset_cfg`` catches ``scan_mode`` stuck low in the register port's reset synchronizer.
* ``holdoff`` catches an inverted bottom-beat term in the resolve issue condition of ``sst_input``, which held the older walk back until the bottom band had ended.

The survivors, each with the reason no run catches it:

* The clock gate of one union queue entry with its clock inverted. No input sequence shows it at the block's ports while ``scan_en`` is low, as argued below.
* The first stage of the ``clk_cfg`` synchronizer of ``rst_core_n`` without its reset. The second stage still clears as the reset asserts, so an acknowledge that is crossing is dropped as before. After the release the acknowledge synchronizer leaves reset at the first ``clk_cfg`` edge instead of the second, and where the core's acknowledge is already waiting at the second edge, ``cfg_ack`` rises one cycle sooner. In the ``reset_core`` run about half of the accesses held through a core reset are acknowledged 25 ns sooner, 85 to 102 ns after ``rst_core_n`` rises instead of 104 to 124 ns. Both lie within the 5 edges of ``clk_cfg`` that the interface note allows, and the note gives no earliest time, so a bench check on this would test the RTL rather than the interface. The stage that the mutant removes guards the reset release against metastability, which RTL simulation does not show.
* The seam-end term of ``resolve_made_due`` in ``sst_input`` stuck at 0. In the cycle that a beat takes the input side to its idle state, a seam end can only come from an ``ORDER`` fault with ``tlast``. If the union path is idle, the mutant then holds ``s_axis_pix_tready`` high for one more cycle, so one more beat enters the skid buffer: the next header, or the first beat behind a header that is already there. Both wait there for the resolve, and the records on the output do not change. The interface note allows a header to be taken early after an ``ORDER`` fault and does not say how many beats may wait behind it, so a bench check on it would test the RTL rather than the interface.
* In control logic: the comparator's first valid flag without its reset, and the engine's hop limit (``LOOP``). The flag is cleared by the clock while the reset is held, and no legal stream reaches the hop limit after the sweep.

Entry clock gate mutant
~~~~~~~~~~~~~~~~~~~~~~~

The mutant feeds the inverted ``clk`` to the gate cell of entry 6. The cell's latch then opens while ``clk`` is high, and the gated clock rises at the falling edge. The entry's enable (``entry_write``) and data (``entry_input``) come from flops clocked on the rising edge, so the entry loads half a cycle early, with the enable and data that the original takes at the next rising edge. Only a flop that samples the entry at that rising edge can see the difference:

* An entry is written only while its valid bit is low, and the queue reads only while the head entry is valid. The written entry is never read in the same cycle.
* The output buffer loads the head entry even when it does not read, into ``output_pair`` while ``union_valid`` is low and into ``spare_pair`` while ``spare_valid`` is low. If the queue was empty and the written entry is the head, the queue's ``union_older`` and ``union_newer`` differ for one cycle, with ``union_valid`` low. Both registers are loaded again before their valid flag rises.
* The engine takes a pair only when ``union_valid`` and ``union_ready`` are both high. Its ready compares the offered pair with its pending writes, so it can differ while ``union_valid`` is low, but the queue reads ``union_ready`` only together with ``union_valid``.

With ``scan_en`` high the gate is open in every cycle, and the entry loads on every falling edge. This can change the ports, but ``scan_en`` is held low in functional operation, and signoff holds it at 0 for the RTL. The formal check below does not cover this case, because a bounded check with ``scan_en`` free reached only 13 half periods in 20 minutes. No bench run can therefore catch the mutant. signoff's own proof on the whole block does not settle it, so it stays a survivor in the count.

We check this argument on the union queue alone with ``tests/queue_gate/run.sh OUT_DIR`` (Yosys with the slang frontend, then ABC, about 30 minutes on one thread). It runs two copies of ``sst_union_queue`` at the depth of the top (16), the original and a copy with the mutated gate, on one input stream from reset. Every solver step is half a period of ``clk``, and every input may change in every step. The gate cell is modelled by its function, and the script first compares that model with the kit's own cell model in Icarus over 20,000 random steps. Both copies share ``union_ready``, which is sound by the last point above. The tasks are listed below. The entry-6 tasks use the drawn mutant. The two tasks that must fail use entry 0, so that the trace stays short.

.. list-table::
   :header-rows: 1

   * - Task
     - Check
     - Expected
     - Result
   * - ``prove``
     - ``requests_ready``, ``union_valid`` and ``idle`` equal in every half period, and the pair equal while ``union_valid`` is high. Unbounded, by signal correspondence (``scorr``) and induction (``dprove``), with three lemmas on the mutated entry and the spare register, and with the head rule assumed
     - proved
     - proved (``Networks are equivalent``, 88 s)
   * - ``head``
     - the head rule on the original queue alone: no read while entry 6 is the head and invalid. The survivor mask is cut to a free input, which only adds behaviour. Bounded model check from reset, up to 60 half periods or 20 minutes
     - no failure
     - no failure in 25 half periods (12 cycles), then the 20-minute limit
   * - ``every_port``
     - as ``prove``, with the pair compared in every half period
     - fails
     - fails at half period 11, on ``union_older`` and ``union_newer`` only
   * - ``enable_high``
     - the entry's gate enable stuck high in place of the inverted clock
     - fails
     - fails at half period 77

The proof rests on the head rule, and the head rule is checked only to the bound above. Twelve cycles do not take the head once round the 16 entries. An unbounded run of ABC's ``pdr`` on the rule, for all 16 entries, did not finish in 15 minutes. The mutant therefore stays listed as a survivor. By the argument above, a port can show it only if the queue reads an empty head entry, which would be a fault of the original queue as well, because the queue would then offer a stale pair.

Netlist runs
------------

* The sky130 reference netlist runs all twelve runs from three random starts and from all ones (``signoff run signoff/hosta_sst_sky130.toml --only lock,design,bench,gatesim``).
* ``tests/scan/run.sh`` traces every chain of a netlist from its scan input through the SCD pins, without reading the flow's chain list, and shifts walking and random patterns through all nine chains at once in Icarus, with ``scan_mode`` and ``scan_en`` high and both clocks at 40 ns. On the netlist after global route (run R08) it passed: lengths 518 and 519 on ``clk_core``, 86 on ``clk_cfg``, and no chain ends on a synchronizer's first stage. ``tests/cases/break_scan_chain.sh`` makes three broken copies (a scan data pin moved, a scan enable tied low, a chain end renamed to a synchronizer's first stage) and each is rejected.
* ``tests/xprop/run.sh`` releases both resets in Icarus with every flop and SRAM unknown and checks that ``s_axis_pix_tready``, ``m_axis_blob_tvalid``, ``m_axis_blob_tlast`` and ``cfg_ack`` are never unknown over 800 cycles, and that ready rises after the sweep. It passed on the R08 netlist after global route. ``tests/cases/reset_tied_high.sh`` ties every flop reset high and is rejected. The scan outputs are left out, because after stitching they show the last flop of a chain, which may have no reset.
* Gate-level simulation of the final IHP netlist is signoff's ``gatesim`` item of the full run, recorded in the run records.

Not verified
------------

* ``LOOP`` is never raised by a test, because the sweep leaves no table state that can form a loop.
* A flag set and cleared in the same cycle is not forced by a test, because the register port cannot be timed to a core cycle from outside.
* The bench never runs with ``scan_en`` high, so capture through the scan muxes in functional timing is covered only by the shift simulation.
