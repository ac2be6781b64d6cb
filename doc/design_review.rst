Hosta-SST design review
=======================

The plan was reviewed before any design work, against the requirements only. Each finding below was worked through with a concrete case, and the plan was changed where the case held. A second reading of the plan later added DR-15 to DR-19. After the RTL freeze the union queue and the resolver gained pipeline stages, and the changed specification was reviewed the same way, against the requirements only, which added DR-20 to DR-28. No requirement was eased.

The last column names the testbench run (``+test=NAME`` of ``tb/hosta_sst_tb.sv``) or the run record that covers the finding. Rows marked *open* are not yet shown by a run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``m_axis_blob_tready`` feeding only a flop: with ready high on consecutive beats the block learns of each transfer a cycle late and sends every record twice
     - serious
     - ``m_axis_blob_tready`` drives the output slice's load enables, the one exception to the port rule, with 3.9 ns of budget
     - run ``backpressure`` (ready toggled at random every cycle, each record checked once); the port budget in timing sign-off
   * - DR-2
     - after power-up or a reset the table valid bits are random, so a label without a record can start an endless find and the walk sends stale roots
     - serious
     - sweep of both tables after ``rst_core_n`` release with ``s_axis_pix_tready`` low, and a hop limit with the ``LOOP`` flag
     - runs ``reset_core`` and ``errors``; gate simulation from random starts (sign-off ``gatesim``)
   * - DR-3
     - a table set reused two swaths later still holds valid roots of the old swath, which the next walk sends again
     - serious
     - the walk writes every entry it reads invalid
     - run ``seams`` (a swath with many labels followed by swaths with few)
   * - DR-4
     - with ``m_axis_blob_tready`` low during a walk, the next header is accepted, the roles swap and the rest of the walk reads the wrong set or uses new ranks
     - serious
     - a header waits for every due walk, and roles, matrix and ranks change only at header acceptance
     - run ``holdoff`` (output held off across the next bottom band and header)
   * - DR-5
     - a swath with no finished blob sends nothing, so no beat carries ``tlast`` and the classifier never sees that resolve end
     - serious
     - every resolve ends with a trailer carrying the swath index, the blob count and ``tlast``
     - run ``seams`` (a swath with no records, one whose blobs all continue)
   * - DR-6
     - the matrix takes two writes, and a header between them applies a half-written matrix for a whole swath
     - serious
     - shadow registers with a commit bit that the next header takes
     - run ``registers`` (matrix written in halves around a header, committed later)
   * - DR-7
     - a particle inside the two overlap rows is counted in both swaths' records, doubling the merged count
     - serious
     - a record's count leaves out its swath's top band, except in the first swath
     - model and run ``seams`` (a blob inside the overlap and one centred on the seam)
   * - DR-8
     - a blob along the seam gives the same pair on every beat, the queue fills after about 43 beats and the band falls to about 2 pixels a cycle
     - serious
     - requests equal to one of the last four pairs written are dropped, besides duplicates within a beat
     - run ``workload`` (seam-long blob, ``band_px_per_cycle`` still 8)
   * - DR-9
     - with unions issued every four cycles on a U-shaped blob, the third union reads a label as root before the second union's link write exists
     - serious
     - a find starts only after the previous union's link writes are issued, and only the record merge overlaps
     - runs ``unions``, ``random_a`` and ``random_b`` (U and comb shapes, random union sequences against the model); ``union_interval`` from ``workload``
   * - DR-10
     - the seam channels, the incoming beat and the 432 request wires all cross the west middle band's east edge, using about 72% of its tracks
     - serious
     - comparator, filter and queue form one central region into which the seam channels open
     - run records R01 (71,200 overflow, the failing case seen), R06 (overflow 1 without a clock tree) and R08 (24 after the tree and repair, 31,597 router markers after the first detailed-route pass) and R13 (no overflow at the first global route, 9 after the third; the union queue filter, -1.551 ns at global route in R12, no longer among the 20 worst paths there)
   * - DR-11
     - engine, merger and resolver (about 6,000 cells) in the east middle band reach 73 to 92% local density
     - serious
     - engine in the north-east channel, record merge in the south-east channel, resolver and output slice in the east band, each region below about 65%
     - run records R01 and R06: every fence below 65% at global placement (CI check). After the tree and repair the input fence reads 71.0% and the west band's inner end 73.0% (R08), and in R13 the resolver, merge and equivalence fences 67.0%, 67.3% and 63.9% and the east band's inner end 73.6% (*open* above 65%)
   * - DR-12
     - most SRAM ``VDD!`` stripes reach only 39 to 47 um from the pin edge, so a coarse core-wide Metal5 pitch misses them, and ``VDDARRAY!`` had no connection
     - minor
     - per-macro Metal5 straps over the ``VDD!`` band and the array, supplies connected by pin name
     - the unconnected-supply check of the CI flow and ``check_power_grid`` in every run since R02; signoff's grid and macros items pass on the R08 tree database, and its ir item on the routed layout gives 0.11% on VDD and 0.10% on VSS at the feed points of the assumed chip grid (R08)
   * - DR-13
     - the older bank read as one run of words makes the NE compare at a row end use the next row's first pixel, joining blobs at opposite edges
     - minor
     - row-end masks from the stored width
     - run ``seams`` (blobs at opposite swath edges stay apart)
   * - DR-14
     - ``rst_cfg_n`` in mid-access clears the held address and data while the core is about to use them
     - minor
     - the held fields carry no reset
     - run ``reset_cfg`` (reset during a write, which completes with its own data)
   * - DR-15
     - the recent-pair filter keeps pairs from the previous seam, and labels are reused in every swath, so the first union of a new seam that repeats an old pair is dropped and one defect is sent as two blobs
     - serious
     - the filter is cleared at every accepted header and by reset
     - run ``seams`` (consecutive seams whose only joins are the same label pair)
   * - DR-16
     - the plan did not say which stored row a top-band row is compared with, and the literal reading (row above) misses a blob one row high
     - serious
     - top-band row *r* is compared with stored row *r* at columns *c* - 1, *c* and *c* + 1
     - run ``seams`` (blobs that occupy only one overlap row)
   * - DR-17
     - a change of band width between swaths compares the wrong stored pixels, either shifted (packed rows) or stale (fixed stride without a stored width)
     - serious
     - fixed row stride of 256 words, stored width kept with each bank, stored pixels beyond it taken as background
     - run ``seams`` (a wider and a narrower following swath)
   * - DR-18
     - a pending commit followed by the first half of a second update lets a header apply a matrix that was never programmed
     - serious
     - a write to any shadow register cancels a pending commit
     - run ``registers`` (second update started while a commit is pending)
   * - DR-19
     - swath-local rows give merged boxes with no common origin, and the plan fixed no row widths within the 64-bit record
     - serious
     - rows counted from the first row of the scan, 12 bits each (a scan spans at most 4,096 rows), with a 10-bit saturating count and an 8-bit peak
     - model and run ``seams`` (a blob across a seam has the scan-wide box)
   * - DR-20
     - a last swath ends with some hundred cycles of unions queued, and its newer resolve, requested after the last bottom beat, walks the newer table while queued unions still need its entries
     - serious
     - none needed in the RTL, which requests a resolve only while ``unions_idle`` holds and no top beat waits, and starts the newer resolve only after the older one ends; the specification now states both conditions
     - case ``last_backlog`` in run ``holdoff`` (last swaths ending on backlogs of 36 to 105 unions, no record of the seam out before the queue empties, every record against the model)
   * - DR-21
     - with the found stage a record holds one of three places (held, skid, slice) for six cycles, so a walk of roots sends 0.50 records a cycle against the stated one a cycle (0.60 before the stage)
     - serious
     - the held entry and skid register became a four-entry FIFO between the found register and the output slice, five places in all; 0.992 roots a cycle in a standalone run of the resolver
     - case ``walk_rate`` in run ``unions`` (511 roots sent in 510 cycles with ready high), and the bench's walk-rate rule on every record of every run
   * - DR-22
     - a union that links two newer roots (an older blob bridging newer blobs) takes five cycles in the merger, so one union per four cycles holds only for an older root linked under a newer one
     - minor
     - none in the RTL; the specification states the target without a condition and lists the bridging seam as a miss, with five cycles for a newer-newer link
     - case ``bridging_seam`` in run ``workload`` (4.500 cycles a union, against 4.000 on the root-root backlog); the miss stands in ``signoff/pending``
   * - DR-23
     - gated groups of 300 to 456 flops behind one clock gate sit a gate and two buffer stages below the tree's 2.2 ns, near the 2.7 ns cap before routing adds its share
     - minor
     - tree wires buffered every 200 um instead of 100, which took the latest sink from 2.69 ns (R08) to 2.03 ns at placement (R09); ``scripts/check_clocks.tcl`` measures every sink, gated ones included
     - ``scripts/check_clocks.tcl`` on the final layout of each run
   * - DR-24
     - ``unions_idle`` could be high for a cycle with a union in flight if a unit's idle were formed from its current state
     - minor
     - none needed: every hand-off sets the receiver's state on the edge that clears the sender's; the specification now says how each unit forms its idle
     - runs ``unions``, ``random_a`` and ``random_b`` against the model
   * - DR-25
     - after a top band cut short by an ``ORDER`` fault a header could clear the recent pairs while older stages still hold pairs of the old seam
     - minor
     - none needed: a header is accepted only with ``unions_idle``, so the held and counted stages are empty; the rule is now stated
     - run ``errors``
   * - DR-26
     - the end of a walk (where the trailer goes, what the count counts, when the next walk may read) was not stated
     - minor
     - stated as built: the count is the roots found, the trailer enters the FIFO or slice after the last read, and the next walk reads three cycles after ``resolve_busy`` falls
     - runs ``workload`` and ``seams`` (trailer counts against the model)
   * - DR-27
     - delay cells added until the macro lead is at most 0.45 ns can take it under 0.3 ns when one cell adds more than 0.15 ns (one pair read 0.27 ns in R09)
     - minor
     - a step that would take the smallest lead under 0.32 ns uses a buffer of a third of the delay, or nothing
     - ``scripts/check_clocks.tcl`` (every macro against 0.3 to 0.6 ns)
   * - DR-28
     - the interface table still gave 164 filter compares against the beat being written
     - minor
     - corrected to 164 against the held beat, 72 against the counted beat's last four pairs and 72 against the recent pairs
     - none needed (text)
