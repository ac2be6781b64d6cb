Hosta-SST specification
=======================

Hosta-SST is the swath-seam stitcher of the wafer inspection ASIC. The detector images the wafer in swaths that overlap by two rows, labels candidate defect blobs inside each swath and tags every pixel with a 3-bit sensitivity region. For every swath the block receives the label records and the two overlap bands. It joins the labels that touch across each seam, merges their features at one root and sends one record for every finished blob. The block is built on IHP SG13G2 and closed at 120 MHz. The sky130 build is a synthesized reference from the same RTL.

What is seen at the ports and registers, with every format, error rule and reset behaviour, is in the interface note. This note covers the units, their pipelines, the timing budget, the floorplan and the clocks.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``clk_core``
     - 120 MHz (8.333 ns), setup uncertainty 250 ps, hold 50 ps
   * - ``clk_cfg``
     - 40 MHz (25 ns), asynchronous to ``clk_core``
   * - Scan shift
     - 25 MHz (40 ns) on both clocks
   * - Corners
     - slow (1.08 V, 125 C) with 5% OCV for setup and hold, fast for hold
   * - Pixel input and ready output
     - 3.3 ns on ``clk_core``
   * - Blob output and ready input
     - 4.2 ns on ``clk_core``
   * - Register port
     - 11 ns in and out on ``clk_cfg``
   * - ``clk_core`` insertion delay
     - at most 2.7 ns at every sink, macro clock pins included
   * - Outline
     - 1.6:1 rectangle at 53% starting utilization
   * - Layers
     - signals on Metal1 to Metal5, power on Metal5 and TopMetal1, TopMetal2 left to the chip
   * - Static IR drop
     - within 2% per rail
   * - Band throughput
     - 8 pixels per cycle
   * - Union service
     - unions retire at one per four cycles sustained, and the union queue absorbs bursts

The union service target is met for unions that link an older root under a newer root, which are served one every four cycles. It is missed on a bridging seam, where an older blob meets two newer blobs, and such a seam is served at 4.5 cycles per union. Every second union there starts from an older label that the union before has already linked, hops to its newer root and links two newer roots, and a union of two newer roots takes five cycles in the merger (see Equivalence engine).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Macros
   * - Input side
     - ``sst_input``
     - skid buffer, beat decode, header checks, swath sequencing, role swap, record and band steering
     - 
   * - Seam buffer
     - ``sst_seam_buffer``
     - stores each swath's bottom band, reads the older band ahead of the top band, applies row-end masks
     - 4 x 512x64 single-port
   * - Comparator array
     - ``sst_compare``
     - 24 compares a beat, region matrix, duplicate removal within the beat
     - 
   * - Union queue
     - ``sst_union_queue``
     - recent-pair filter, compaction, up to 24 writes and one read a cycle
     - 
   * - Equivalence engine
     - ``sst_equiv``
     - union-find with path compression, table sweep after reset
     - 2 x 512x32 two-port
   * - Feature merger
     - ``sst_merge``
     - root records: bounding box, pixel count, peak
     - 2 x 512x64 single-port
   * - Resolver
     - ``sst_resolve``
     - walks the older table, sends blob records and trailers through the output slice
     - 
   * - Register port
     - ``sst_cfg_port`` (``clk_cfg``), ``sst_regs`` (``clk_core``)
     - four-phase port, request and acknowledge synchronizers, registers
     - 
   * - Kit wrappers
     - ``sst_sram_1p_512x64``, ``sst_sram_2p_512x32``, ``sst_clock_gate``, ``sst_sync``
     - one set per kit below identical RTL
     - 

A table set is one seam bank, one equivalence table and one record macro, all with the same index (0 or 1). At every accepted header the roles swap. The newer set takes the arriving swath and the older set holds the swath before it. The index of the newer set is ``newer_set``.

The macros sit behind the wrappers as these instances, which the floorplan finds by name:

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
   * - ``u_seam_buffer/u_bank0_low``, ``u_bank0_high``
     - seam bank 0, pixels 0 to 3 and 4 to 7 of each word
   * - ``u_seam_buffer/u_bank1_low``, ``u_bank1_high``
     - seam bank 1
   * - ``u_equiv/u_table0``, ``u_table1``
     - equivalence tables of sets 0 and 1
   * - ``u_merge/u_record0``, ``u_record1``
     - root records of sets 0 and 1

Every SRAM output is captured in a register at the macro pins with no logic in front of it. The read data of a macro is valid only at the first clock edge after the read, because the sky130 macro holds it no longer.

Input side
~~~~~~~~~~

The pixel stream enters a two-entry skid buffer whose flops sit at the west edge, so ``s_axis_pix_tready`` comes from a flop. The decoder follows the swath order of the interface note with a state for each part (idle, records, top band, bottom band, discard) and counts records and band beats against the header.

A header is accepted only when every resolve that is due has ended. Because ``s_axis_pix_tready`` comes from a flop, the input side counts the beats of a swath from its header and lowers ready right after the last beat can have arrived, so a header that must wait is held at the port. A resolve is marked due in the cycle after the beat that makes it due is taken (the end of a seam or of a last swath, or a first-swath header that closes an open scan). The ready set in that beat's cycle therefore counts this resolve as well, so that the next header is held. After an ``ORDER`` fault the next header may already sit in the skid buffer, and it waits there. At acceptance the input side swaps ``newer_set``, records the swath index and width of the newer set, clears the recent-pair filter, and signals the register block to take a pending commit. A first swath marks the older set as empty, so no top band is compared and no older resolve is requested.

Records are written to the newer set's table entry and record in one cycle, without back-pressure. This is safe because a header waits for every union and walk to end, so no other access to the newer set is in flight while records arrive.

Band beats go to the seam buffer with their row and word. Top band beats of a first swath are dropped.

A resolve is requested only while no other resolve is requested or running, the union path is idle and no top beat waits in the band register. The older resolve is requested once the top band has been passed on. For a last swath the newer resolve is due after the swath's last beat, and it is requested only after the older resolve has ended, under the same conditions. The resolver checks the union path once more before its first read, so a walk never takes the engine's or the merger's ports from a union.

The union path is idle when the comparator, the queue, the engine and the merger all report idle. The seam buffer hands a top beat to the comparator in the cycle in which it takes it, so it holds no beat of its own, and a beat that waits for it is still in the band register. Each unit forms its ``idle`` as follows:

* Comparator: decoded from its two stage valid flags.
* Union queue: registered from the next state of every stage, the entries and the output buffer.
* Engine: decoded from both find states, the pending table writes, the merge request and the sweep.
* Merger: decoded from its state, which returns to idle in the cycle after its record write.

Every hand-off between these units clears the sender's flag at the same edge that sets the receiver's state, so at least one ``idle`` is low in every cycle in which a union is in flight.

Seam buffer
~~~~~~~~~~~

Each bank stores a bottom band at a fixed stride of 256 words: row *r*, word *w* at address 256 *r* + *w*. The bank also keeps the width of the band it holds, or zero when the band was not completed. Keeping the stride fixed means a change of width never moves a row.

Bottom band beats are written into the newer bank as they arrive. For the top band, a prefetcher reads the older bank in order, row 0 words 0 to *W*, then row 1 words 0 to *W*, into a six-word FIFO. Word *W* is read only for its first pixel, and only when the stored band is wider than the new one, since it is masked otherwise. A read reaches the FIFO three cycles after it is issued (read, capture at the macro pins, FIFO write). The six words cover those three cycles, the two words that a top beat looks at, and the second word that the last top beat of a row pops when the stored band is wider.

A swath with few records sends its first top beat a few cycles after its header, too early for a read issued at the header. The first four words of every bottom band, in the order they are written, are therefore written through the macro (a write with the read enable high, the macro's write-through operation) and reach FIFO entries 0 to 3 through the capture registers, two cycles after each write. At the next header the FIFO starts with those preloaded words that match the new read order, up to the first row end at which the two widths differ. A word past the stored band is masked, so any word matches there. The prefetcher reads on from the word after them, starting in the cycle of the header. The number of matching words, the first read position and the row geometry are worked out from the header while it waits at the head of the input, and registered, so that no width compare lies on the read path.

A swath of two words after a stored band of four words or more matches only its first row's three words in that order, and the double pop at that row's end would leave its second row's reads a cycle late. A band of four words or more therefore also writes its second row's first two words through into entries 4 and 5. Such a swath reads entries 0, 1, 2, 4 and 5 in that order, and its one remaining read goes into entry 3, which it reads last.

For each top beat (row *r*, word *w*) the comparator receives the eight new pixels and ten stored pixels: the last pixel of stored word *w* - 1, stored word *w* and the first pixel of stored word *w* + 1. A stored pixel whose column lies at or beyond 8 x the stored width, or before column 0, is given label 0.

Comparator array
~~~~~~~~~~~~~~~~

Lane 3 *i* + *d* + 1 compares new pixel *i* with stored pixel column 8 *w* + *i* + *d*, for *d* = -1, 0, +1. A lane requests a union when both labels are non-zero and the region matrix allows the stored (older) region with the new region. A request is the 18-bit pair of older label and newer label. A lane is then dropped when a lower lane of the same beat holds the same pair. The array is two register stages: compare and matrix, then duplicate removal.

Union queue
~~~~~~~~~~~

The queue holds ``UNION_QUEUE_DEPTH`` pairs in a circular buffer. The depth may be any value from 16 to 64, so the pointers wrap explicitly. A request equal to one of the last four pairs written by earlier beats is dropped. A blob lying along the seam otherwise gives the same pair on every beat and fills the queue. The filter is cleared at every accepted header and by reset, because labels are reused in every swath and a pair from the previous seam names different blobs. A header is accepted only while the union path is idle, also after an ``ORDER`` fault has cut a top band short. The held and counted stages are then empty, so the recent pairs are the only pairs of the old seam left, and the clear removes them.

The queue is a pipeline of five register stages:

#. Held. The beat's survivor mask is formed against three sets of earlier pairs: the held beat before it, the last four pairs of the counted beat, and the recent pairs, which are the last four written before the counted beat. Each set has its own label compares, and a pair of an earlier beat counts only while fewer than four pairs follow it. This one-cycle loop holds only the suffix count of the held mask, the label compares and the survivor mask.
#. Counted. The held beat's survivor count, the pixels of its last four survivors and the compaction distance of every lane are registered. The labels of those four pairs are selected from the registered pixels, and together with the recent pairs they give the recent pairs that follow when the beat moves on.
#. Routed. The compaction is a five-level shifter, one bit of the distance per level. Its moves (one bit per level and position) are worked out from the registered distances and registered with the beat's labels.
#. Pending. The pairs pass through the shifter's muxes under the registered moves.
#. Write. Each compacted slot goes to the entry at a running base pointer plus its slot number, wrapped explicitly. A slot is written when it is open and its entry is free. When the beat's requests outnumber the free entries, the first ones in lane order are written and the rest wait, and the comparator is held until the whole beat is in.

The head pointer is one-hot, and a two-entry output buffer offers one pair a cycle to the engine, so that ``union_ready`` reaches only that buffer. ``idle`` is registered from the next state and is low while any request is in any stage.

All stages move together on one registered flag, so each stage adds a cycle of latency between the comparator and the entries but takes nothing from the throughput.

Equivalence engine
~~~~~~~~~~~~~~~~~~

Each table entry is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - parent label
   * - [9]
     - parent set
   * - [17:10]
     - region set
   * - [18]
     - valid
   * - [31:19]
     - 0

A record writes its label as a valid root, the parent pointing at itself, with its own region set. Port A of each table reads and port B writes.

A union of older label *a* and newer label *b* runs in these steps:

#. Find. Both finds start in the same cycle, *a* in the older table and *b* in the newer one. Each hop is one read and one cycle in which the captured entry is compared with its own address (10 bits) and the next address is selected. A pointer from the older table may lead into the newer table. When both finds need the newer table's read port in one cycle, the newer find goes first. An invalid entry ends the union with ``NO_RECORD``. A find that meets a 1,023rd entry that is not a root ends it with ``LOOP``, because a legal path holds at most the 1,022 labels of both tables.
#. Link. If the two roots are the same, nothing is linked. An older root is pointed at the newer root. Between two newer roots the lower label stays root. The surviving root's entry is written with the OR of both region sets, and a merge of the two records is passed to the feature merger.
#. Compression. The starting labels *a* and *b* are pointed at the final root when they are neither the root nor already its children. Intermediate entries of a path are not rewritten. A union therefore writes at most two entries of the older table and three of the newer one.

Writes wait in a small in-flight table and leave it through port B, one a cycle in each table. The first reads of a union are compared with that table and wait while either start label has a write pending, because the macro gives undefined data for a read of an address written in the same cycle. A union also waits while the newer table holds three pending writes. Hop reads come at least two cycles after the start reads, by which time every write of the previous union has been issued, so every find sees every link made before it.

A union whose labels are both roots in different tables takes seven cycles: read, capture, compare, link write with record reads, capture, combine and record write. The next union's first reads may go out in the cycle of the link write, and the merger then sets the pace, so such unions are served every four cycles, which meets the union service target. A union that links two newer roots (an older blob that bridges two newer ones) takes five cycles in the merger, so a run of them is served no faster than one every five cycles, and a union whose finds take hops takes longer. These unions make a bridging seam miss the union service target (see Targets). The queue absorbs short runs of them, but a seam that keeps raising them fills the queue, and the band is then accepted only as fast as the unions retire.

After ``rst_core_n`` is released the engine writes every entry of both tables invalid through port B, one address a cycle in both tables at once. The union path reports busy until the sweep ends, so ``s_axis_pix_tready`` stays low.

Feature merger
~~~~~~~~~~~~~~

A root record is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [10:0]
     - first column
   * - [21:11]
     - last column
   * - [33:22]
     - first row
   * - [45:34]
     - last row
   * - [55:46]
     - pixel count
   * - [63:56]
     - peak

A merge reads both records, takes the minimum and maximum of the box fields, the maximum of the peaks and the saturating sum of the counts, and writes the result to the surviving root. The two reads go to different macros when an older root is linked under a newer one, and both go to the newer macro when two newer roots are linked. The merger takes a merge only after it has written the previous result, so its reads never meet a pending write. An older root merged into a newer one takes four cycles, and two newer roots take five.

Resolver
~~~~~~~~

A walk reads the entries of one table in address order, one a cycle, and writes each of them invalid. An entry that is valid and points at itself within its own set is a finished root. Its record is read from the merger, and the blob record is built with the region set from the entry, the reported region from the active ranks and the swath index of the set. The walk ends with a trailer that counts the records sent.

The entry and its record pass through these registers on their way out:

#. Found. Every captured entry is registered with its record and a root flag. The root compare therefore ends at a flop, and every wide load behind it comes from that flag alone. The reported region is worked out from the found entry. The ranks hold still while a walk runs, because the next header waits for the walk.
#. Output FIFO. A root found while the FIFO is empty and the slice can load goes straight to the slice. Otherwise it is written into a four-entry FIFO. The FIFO entry at the write pointer is written on every root, and only the pointers depend on ``m_axis_blob_tready``.
#. Output slice. This is one register stage at the east edge. ``m_axis_blob_tready`` drives its load enable directly (load when the slice is empty or its record is taken), because a registered ready would send every record twice. The slice takes the swath index as it loads, so the FIFO does not hold it.

A read is issued only while every read in flight, every root in the found register and every record in the FIFO and the slice still fit in the FIFO and the slice, which is five places. While the port takes a record every cycle, a root holds a place for four cycles between its read and the port, so five places let a walk read one entry a cycle while ``m_axis_blob_tready`` stays high, whether or not the entries are roots. A found entry that is not a root takes no place.

The walk ends as follows:

* The last read is at address 511.
* With ``m_axis_blob_tready`` high a root's record is taken at the port 4 cycles after its read. The trailer leaves in the cycle of address 511, 4 cycles after the last read, or in the next when 511 is a root.
* The trailer is built once that read has passed the found register and the FIFO has a free entry. It enters the FIFO, or the slice when the FIFO is empty and the slice can load, like a record.
* Its count is the number of roots found in the walk. Every root is sent ahead of the trailer, so the count equals the records sent. ``blob_sent`` pulses once for each record as it enters the slice.
* ``resolve_busy`` stays high until the trailer has entered the slice and the FIFO is empty, and falls a cycle later. Every record in the FIFO therefore belongs to the walk in progress, and the next walk can issue its first read three cycles after ``resolve_busy`` falls.

The engine and the merger give the resolver their read and write ports while a walk runs. The union path is idle then.

Register port
~~~~~~~~~~~~~

``sst_cfg_port`` runs on ``clk_cfg``. It registers ``cfg_req`` at the edge, captures ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` when the request is taken, and holds them for the core. The captured fields carry no reset, so an access that has crossed completes with its own data after ``rst_cfg_n``. The request crosses to ``clk_core`` through ``sst_sync``. ``sst_regs`` performs the access when it sees the request high and its own acknowledge low, stores read data in a holding register and raises its acknowledge, which crosses back through ``sst_sync``. The front end then loads ``cfg_rdata`` from the holding register and raises ``cfg_ack``, and it lowers ``core_request`` in the next cycle. It takes the next request only after the lowered request has crossed, ``sst_regs`` has lowered its acknowledge and that has crossed back, so a request raised as soon as ``cfg_ack`` falls waits for that return to zero (the interface note gives the latest ``cfg_ack``). The captured fields and the read-data holding register are qualified crossings: each is stable from before the synchronized request (or acknowledge) rises until after it falls.

Because ``sst_regs`` performs an access in the cycle in which it raises its acknowledge, a core reset that comes while that acknowledge crosses back would clear the result of an access that the port then acknowledges. The acknowledge synchronizer is therefore also cleared by ``rst_core_n``, through a synchronizer of that reset on ``clk_cfg`` (``u_core_cfg_reset``). An acknowledge still crossing is dropped, and ``core_request`` stays high. The access is held through the reset and performed after the release, again if the core had already performed it, against the reset values. ``cfg_ack`` never rises while the core is in reset. Because ``core_request`` falls only in the cycle after ``cfg_ack`` rises, a core reset at the edge that takes the acknowledge cannot split the handshake.

Resets
~~~~~~

Each reset asserts asynchronously and is released through a two-flop synchronizer in its own domain, ``sst_sync`` with its data input tied high. ``rst_core_n`` has a second synchronizer on ``clk_cfg``, which clears only the acknowledge synchronizer of the register port. ``scan_mode`` selects the raw reset in place of the synchronized one, so that scan controls every flop's reset directly.

Clock gating
~~~~~~~~~~~~

The union queue's entries and its held, counted, recent, routed and pending register groups, the comparator stages and the seam prefetch FIFO are clocked through ``sst_clock_gate``. Each gate's enable is the load condition of its register group, and ``scan_en`` is its test enable. No other clock is derived.

Interfaces between units
------------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - input
     - all set users
     - ``newer_set``
   * - input
     - seam buffer
     - ``band_valid``, ``band_ready``, ``band_bottom``, ``band_row``, ``band_word[7:0]``, ``band_data[127:0]``, ``newer_width[8:0]``, ``older_width[8:0]`` (0 when the older bank holds no band), ``header_accept``
   * - seam buffer
     - comparator
     - ``beat_valid``, ``beat_ready``, ``new_pixels[127:0]``, ``stored_pixels[159:0]`` (stored pixel *k* at bits [16 *k* + 15 : 16 *k*], column 8 *w* - 1 + *k*)
   * - comparator
     - queue
     - ``requests_valid``, ``requests_ready``, ``lane_valid[23:0]``, ``new_labels[71:0]``, ``stored_labels[89:0]`` (lane 3 *i* + *d* + 1 pairs new label *i* with stored label *i* + *d* + 1). Passing labels rather than pairs lets the filter work in 9-bit label compares: 164 against the held beat (where whole pairs would take 576 18-bit compares), 72 against the last four pairs of the counted beat and 72 against the recent pairs
   * - input
     - queue
     - ``header_accept`` (filter clear)
   * - queue
     - engine
     - ``union_valid``, ``union_ready``, ``union_older[8:0]``, ``union_newer[8:0]``
   * - input
     - engine, merger
     - ``record_write``, ``record_label[8:0]``, ``record_region_set[7:0]``, ``record_features[63:0]`` (root record format), written to the newer set
   * - engine
     - merger
     - ``merge_valid``, ``merge_ready``, ``merge_from_set``, ``merge_from_label[8:0]``, ``merge_into_set``, ``merge_into_label[8:0]``
   * - input
     - resolver
     - ``resolve_request``, ``resolve_set``, ``resolve_swath[15:0]``, ``resolve_busy`` back
   * - resolver
     - engine
     - ``walk_active``, ``walk_set``, ``walk_read``, ``walk_address[8:0]``; the engine returns the captured entry ``walk_entry[31:0]`` two cycles after the read, and writes the entry at ``walk_address`` invalid a cycle after ``walk_invalidate``
   * - resolver
     - merger
     - ``walk_record_read``, ``walk_record_label[8:0]`` on ``walk_set``; the merger returns ``walk_record[63:0]`` two cycles after the read
   * - each union unit
     - input, resolver
     - ``idle`` outputs of the comparator, queue, engine and merger, combined in the top into ``unions_idle``. A top beat that waits for the seam buffer stays in the input side's band register, which the input side checks itself
   * - regs
     - comparator, resolver
     - ``matrix_active[63:0]``, ``rank_active[23:0]``
   * - units
     - regs
     - ``header_accept``, error events (``order``, ``header``, ``record``, ``no_record``, ``loop``), count events (``blob_sent``, ``union_served``), status (``sweep_busy``, ``resolve_busy``, ``scan_open``)

Timing budget
-------------

The IHP macros' clock-to-output at the slow corner is 6.4 ns (512x64) and 6.6 ns (512x32 two-port). With 5% OCV that is 6.9 ns of the 8.333 ns period, and 250 ps go to uncertainty, which leaves about 1.2 ns for wire and the capture flop's setup. So we keep every macro output captured at the pins, and bank selects and compares come a cycle later.

The macros' clock pins are clocked 0.3 to 0.6 ns before the registers that capture their outputs. Their input paths have several nanoseconds to spare and absorb the early clock.

Every other stage has at most about 5.5 ns of logic and wire at the slow corner after placement. That leaves 2.8 ns for scan muxes (about 0.2 ns), clock gating skew, OCV (5% of 5.5 ns is 0.3 ns) and uncertainty.

The find loop is the tightest stage that cannot be split, because one hop is one read plus one cycle. In that cycle the captured parent goes through a 10-bit compare with its own address, the compression select and the address mux back into a macro whose pins all sit on one edge. The engine therefore sits in the channel between the two tables.

The seam buffer's 128-bit read fans out to 24 lane compares. The prefetch FIFO and the comparator's first register stage break this into a capture cycle and a compare cycle.

``m_axis_blob_tready`` has 3.9 ns inside the block (8.333 less 4.2 less 0.25) to reach the output slice's load enables and the output FIFO's pointers.

Sizes
-----

The plan's estimate is 30,000 cells before scan and repair. The union queue's write network grows with the depth and moves the size most. ``UNION_QUEUE_DEPTH`` is set at the first synthesis, within 16 to 64, to the value that brings the logic cells (buffers and ties aside) nearest 31,000. The run records give the cell count by unit for each depth tried. Depth 16 gave 30,436 logic cells at the RTL freeze. The pipeline cuts in the union queue and the resolver's record FIFO took that to 33,414 at the same depth, which is the smallest that the architects accept, so the depth stays at 16.

Floorplan
---------

Utilization is the standard-cell area of the netlist that enters placement (scan flops in, no fill) over the core area less the macros. The outline is a 1.6:1 die at 53%, fixed at RTL freeze from the measured area. The macro area is 1.202 mm2 (four 784.48 x 191.34 um single-port macros for the seam banks, two 685.49 x 219.77 um two-port tables and two more single-port macros for the records). With about 0.55 mm2 of cells the core is about 1,890 x 1,180 um.

Each macro is a strip with all signal pins on Metal2 along one long edge and its supplies on Metal4. The macros are placed in four facing pairs. Each pair shares a logic channel of 80 to 100 um between its pin edges, where the capture registers and address logic sit.

* South-west: seam bank 0. North-west: seam bank 1. North-east: the two equivalence tables. South-east: the two record macros.
* The outer macro of each pair sits at the core edge with its pins facing in. The inner one faces it across the channel.
* The comparator, the filter and the union queue form one central region, the centre column and the inner ends of the middle band. The seam channels open into it at their east ends, so the 432 request wires stay inside it.
* The input side sits in the west middle band and carries the incoming beat east to the comparator and the bottom band to the west ends of the seam channels.
* The engine sits in the north-east channel, the record merge in the south-east channel, and the resolver with the output slice in the east middle band by the east edge.
* The pixel stream enters on the west edge at the middle band, and the blob stream leaves on the east edge. The register port, scan, clocks and resets sit in the centre of the north edge.
* The macros block Metal1 to Metal4, and Metal5 runs horizontally, so no signal crosses a macro from north to south. North-south wiring uses the centre column and the core margins. A Metal4 routing blockage over every macro closes the gaps between the SRAMs' supply pins.
* The core margins carry what cannot cross a macro: the bottom band from the input side into both seam channels (about 150 wires each way) in the west, and the walk results from the record and engine channels to the resolver (about 100) in the east. At about 3 usable tracks per micron on Metal2 and Metal4 that takes 70 um and 50 um.
* Each seam bank's capture and address logic is fenced in its own channel, and the shared seam logic along the west side of the centre column between the two channel mouths, next to the comparator.

With the netlist of commit 58d7255 (544,200 um2 of cells after scan replacement) the core for 53% is 1,889.76 x 1,179.36 um and the die 2,009.76 x 1,256.10 um. The channels are 80 um (south-west, bank 0 only), 95 um (north-west), 82 um (north-east) and 86 um (south-east). The outline is fixed at RTL freeze. The netlist after the freeze has 601,963 um2 of cells entering placement, 58.6% of the same core less the macros.

Power grid
~~~~~~~~~~

Power uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps, which are the block's power pins. Each SRAM gets its own Metal5 straps: one pair over the ``VDD!`` band next to its pin edge, because most of its ``VDD!`` stripes reach only 39 to 47 um in from that edge, and more over the array, placed for its orientation. ``VDD!`` and ``VDDARRAY!`` connect to VDD and ``VSS!`` to VSS by name. TopMetal2 stays empty. Static IR drop must stay within 2% per rail, fed where an assumed chip TopMetal2 grid crosses our TopMetal1 straps.

The rails reach the TopMetal1 straps through a via stack at every crossing, so each strap closes a column of Metal2 and Metal4 tracks every 37.8 um on average. The drop was 0.11% in R08, far inside the budget, so a sparser strap or via plan was considered to free those tracks. We kept the plan, because the router's markers of R08 show no cluster at the via columns: 1,860 of 22,924 markers lie within 1 um of a strap, which matches the 11% of the core that those bands cover. The markers cluster where the cell density is highest, in the centre column and the inner ends of the middle band.

Clocks
------

``clk_core`` enters at the centre of the north edge. We plan 2.2 ns of insertion delay against the cap of 2.7 ns, so that the detector and classifier blocks on the same root can be balanced to us. ``clk_cfg`` drives only the register port front end, its synchronizers and the cfg scan chain.

The tree is built in two parts:

* The register tree is OpenROAD's balanced tree over every flop and clock gate, with leaf clusters of at most 8 sinks because of the kit's fanout limit of 8. Its leaves use ``sg13g2_buf_4``, since ``sg13g2_buf_16`` leaves added about 50,000 um2 to the fenced regions. Tree wires get a buffer every 200 um. With 100 um each level of the tree had two or three buffers in a row, and the deepest sinks had 16 stages. A tree net that is left with more than 8 loads is split over ``sg13g2_buf_8`` buffers of up to 8 loads each.
* The macro branch starts at a ``sg13g2_buf_16`` under the clock pin and drives one ``sg13g2_buf_8`` for each macro pair, placed midway between the pair's clock pins in its channel. The macros' clock pins are taken off the register tree before it is built.

Synthesis gives each enable one clock gate, and the widest clocked 442 registers. Before the tree is built, each gate with more than 6 registers is cloned, one clone for each compact group of up to 6, and the tree is built on the two root nets only, so that every gate sits where a leaf buffer would and drives its registers directly. Behind a single gate the tree builder had put a tree of its own, 0.72 ns deeper than the register tree (R12).

Every port, the clock pins included, is timed with the ``sg13g2_buf_2`` driver that the specification's limits fix. On the clock pins that driver carries the wire to the tree roots, about 0.35 ns of every insertion figure in R08, which the chip's own tree, driving the pin harder, will not see.

The macros must be clocked 0.3 to 0.6 ns before the registers that capture their read data, so that the read path gains that time from the address path, which has some 5 ns to spare. The flow measures the lead of every macro against the mean arrival at its capture registers and puts delay cells (``sg13g2_dlygate4sd1_1``) ahead of a pair's buffer until the lead is at most 0.45 ns. This is done after the tree on placement estimates, and the ECO stage retunes each pair on the extracted wires of the routed layout, removing or adding cells by the size of its miss. Routing moved the leads by 0.1 to 0.35 ns (R08, R12). Global-route parasitics are not used for this, because they put two R12 pairs at 0.12 and 0.02 ns that extraction put at 0.73 and 0.45 ns. ``scripts/check_clocks.tcl`` holds the final layout to the window and to the insertion cap at every sink.

In scan shift both clocks run at 40 ns with ``scan_en`` and ``scan_mode`` high. Every flop is scan-replaced, with eight chains on ``clk_core`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one on ``clk_cfg`` (``scan_cfg_in`` to ``scan_cfg_out``), stitched by placement. No chain ends on a synchronizer's first stage. The SRAMs' BIST pins are tied inactive in the wrappers, and ``A_DLY`` and ``B_DLY`` are tied to 1.
