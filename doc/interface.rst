Hosta-SST interface
===================

Hosta-SST receives, for every swath of a wafer scan, the detector's label records and the two overlap bands of that swath. It joins the labels that touch across each seam and sends one record for every finished blob. This note gives what is seen at the ports and registers, with enough detail to verify the block from it. Timing budgets and the internal pipeline are in the specification.

Ports
-----

Every port is registered at the block edge. The one exception is ``m_axis_blob_tready``, which also drives the load enables of the output register slice and the pointers of the four-record FIFO behind it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - Core clock, 120 MHz
   * - ``clk_cfg``
     - in
     - 1
     - 
     - Register port clock, 40 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``s_axis_pix_tdata``
     - in
     - 128
     - ``clk_core``
     - Pixel stream data
   * - ``s_axis_pix_tuser``
     - in
     - 2
     - ``clk_core``
     - Beat kind (0 header, 1 record, 2 top band, 3 bottom band)
   * - ``s_axis_pix_tlast``
     - in
     - 1
     - ``clk_core``
     - Last beat of a swath
   * - ``s_axis_pix_tvalid``
     - in
     - 1
     - ``clk_core``
     - Beat valid
   * - ``s_axis_pix_tready``
     - out
     - 1
     - ``clk_core``
     - Beat accepted when high with ``tvalid``
   * - ``m_axis_blob_tdata``
     - out
     - 128
     - ``clk_core``
     - Blob or trailer record
   * - ``m_axis_blob_tlast``
     - out
     - 1
     - ``clk_core``
     - High on every trailer
   * - ``m_axis_blob_tvalid``
     - out
     - 1
     - ``clk_core``
     - Record valid
   * - ``m_axis_blob_tready``
     - in
     - 1
     - ``clk_core``
     - Record taken when high with ``tvalid``
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - Access request
   * - ``cfg_write``
     - in
     - 1
     - ``clk_cfg``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - ``clk_cfg``
     - Register word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - Access complete
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - Read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - 
     - Test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - ``clk_core``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_core``
     - Scan chain outputs (low until scan insertion)
   * - ``scan_cfg_in``
     - in
     - 1
     - ``clk_cfg``
     - Scan chain input of the register port
   * - ``scan_cfg_out``
     - out
     - 1
     - ``clk_cfg``
     - Scan chain output of the register port (low until scan insertion)

In functional operation ``scan_en`` and ``scan_mode`` are held low. With ``scan_mode`` high and ``scan_en`` low the block works as in functional operation, except that each reset acts without its synchronizer, so the logic of each domain leaves reset exactly two cycles of its own clock sooner.

Pixel stream
------------

The stream follows AXI4-Stream. A beat is transferred in a cycle of ``clk_core`` in which ``s_axis_pix_tvalid`` and ``s_axis_pix_tready`` are both high. The block accepts one beat per cycle whenever the union queue has room. One beat a cycle holds from a header to the last beat of its swath. After that beat ``s_axis_pix_tready`` may be low for up to 3 cycles before a header that no resolve holds.

A swath is sent in this order, with ``tlast`` on its last beat:

#. one header beat (``tuser`` = 0),
#. the label records, one beat each (``tuser`` = 1), as many as the header gives,
#. the top band, 2 x *W* beats (``tuser`` = 2),
#. the bottom band, 2 x *W* beats (``tuser`` = 3).

*W* is the band width in words that the header gives. A band holds two rows of 8 x *W* pixels, row 0 first. Beat *k* of a band carries row *k* / *W*, word *k* mod *W*.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Rule
   * - [15:0]
     - swath index
     - any value, copied to the swath's blob and trailer records
   * - [31:16]
     - band width *W* in words
     - 1 to 256
   * - [47:32]
     - record count
     - 0 to 511
   * - [48]
     - first swath
     - first swath of a scan
   * - [49]
     - last swath
     - last swath of a scan
   * - [127:50]
     - reserved
     - ignored

A swath may be both first and last. The width may change from one swath to the next.

Pixels
~~~~~~

A band beat holds 8 pixels. Pixel *i* (0 to 7) sits in bits [16 *i* + 15 : 16 *i*] and lies in column 8 *w* + *i*, where *w* is the word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - region code, 0 to 7
   * - [11:3]
     - label, 0 for background
   * - [15:12]
     - reserved, ignored

Label record
~~~~~~~~~~~~

A record gives one label of the swath with its features. Rows are counted from the first row of the first swath of the scan, so that boxes from different swaths compare directly. A scan therefore spans at most 4,096 rows. The pixel count of a record leaves out the pixels that lie in its swath's top band, except in the first swath, so that the two overlap rows are counted once, by the swath above.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - label, 1 to 511
   * - [15:9]
     - reserved, ignored
   * - [23:16]
     - region set, one bit per region code
   * - [31:24]
     - peak
   * - [42:32]
     - first column
   * - [53:43]
     - last column
   * - [65:54]
     - first row
   * - [77:66]
     - last row
   * - [87:78]
     - pixel count, 1023 meaning 1,023 or more
   * - [127:88]
     - reserved, ignored

A second record of the same label in one swath replaces the first.

Blob stream
-----------

Each resolve of a swath's table sends one blob record for every finished blob of that swath, in ascending order of the root label, and then one trailer. A blob is finished when no label of the following swath joins it, or when its swath is the last of a scan. Its root is the lowest label of that swath within the blob.

Blob record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - root label
   * - [15:9]
     - 0
   * - [23:16]
     - region set, the OR over the whole blob
   * - [31:24]
     - peak, the maximum over the blob
   * - [42:32]
     - first column, the minimum
   * - [53:43]
     - last column, the maximum
   * - [65:54]
     - first row, the minimum
   * - [77:66]
     - last row, the maximum
   * - [87:78]
     - pixel count, the sum, saturating at 1023
   * - [90:88]
     - reported region
   * - [95:91]
     - 0
   * - [111:96]
     - swath index of the root's swath
   * - [126:112]
     - 0
   * - [127]
     - 0 (blob)

The reported region is the region code in the region set with the highest rank (see ``RANK``). Among codes of equal rank the lowest code is reported. A blob with an empty region set reports region 0. The record's fields are those of the merged records of every label in the blob, from every swath it spans.

Trailer
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0]
     - number of blob records sent by this resolve
   * - [95:10]
     - 0
   * - [111:96]
     - swath index of the resolved swath
   * - [126:112]
     - 0
   * - [127]
     - 1 (trailer)

``m_axis_blob_tlast`` is high on every trailer and low on every blob record.

Seam joins
----------

The stored bottom band of swath *n* and the top band of swath *n* + 1 image the same two wafer rows. A pixel of the top band at row *r*, column *c*, with a non-zero label is compared with the stored pixels of row *r* at columns *c* - 1, *c* and *c* + 1. A stored pixel counts only if its label is non-zero and its column lies within its own swath's width. Each pair that passes the region matrix (``MATRIX``, older region against newer region) is a union request of the stored label with the new label. The labels of every request are joined into one blob. Requests cost nothing when repeated, and the order in which they are served does not change any output.

A first swath compares no top band. Its top band beats are accepted and dropped.

Resolves
--------

The block holds two label tables. At every accepted header the roles swap: the newer table takes the arriving swath, and the older one keeps the swath before it.

* Once the top band of a swath has been compared, and every union it caused has been served, the older table is resolved. This is the resolve of the previous swath.
* A swath with the last-swath flag is also resolved itself, after its last beat.
* A first swath resolves nothing at its seam, because no swath precedes it.

A header is held (``s_axis_pix_tready`` low) until every resolve that is due has sent its trailer into the output slice. A header held this way is taken 3 cycles of ``clk_core`` after the last due trailer enters the output slice. After an ``ORDER`` fault, and for a first-swath header that arrives while a scan is open, the header may be taken at the port earlier and waits inside the block instead. The records on the output keep the same order. The roles, the active region matrix and the active ranks change only when a header is accepted. Every resolve uses the ranks that were active when its swath's successor header, or for a last swath its own header, was accepted.

The resolved table is emptied by its walk, so a table holds nothing from two swaths back.

Reset and table sweep
---------------------

After ``rst_core_n`` is released the block writes every entry of both label tables invalid, which takes 512 cycles of ``clk_core``. ``s_axis_pix_tready`` stays low until then. A beat is first accepted at the 516th rising edge of ``clk_core`` after ``rst_core_n`` rises, the 514th with ``scan_mode`` high. ``STATUS.SWEEP`` is high while the sweep runs.

Registers
---------

Registers are 32 bits wide and addressed by word. Unused addresses read 0 and ignore writes. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x5353_5401
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``COMMIT``: writing 1 requests a commit, writing 0 does nothing; reads as ``STATUS.COMMIT_PENDING``
   * - 0x02
     - ``STATUS``
     - RO
     - 
     - bit 0 ``COMMIT_PENDING``, bit 1 ``SWEEP``, bit 2 ``RESOLVE`` (a walk runs), bit 3 ``SCAN_OPEN`` (a first swath has been accepted and its scan has not ended), bit 4 ``UNIONS`` (the union queue or engine is busy). ``SCAN_OPEN`` falls when the last swath's final beat, or the beat that ends it by an ``ORDER`` fault, is taken. It also falls when a first-swath header arrives while a scan is open, and rises again when that header is accepted.
   * - 0x03
     - ``ERROR``
     - W1C
     - 0
     - sticky error flags, below
   * - 0x04
     - ``MATRIX_LOW``
     - RW
     - 0xFFFF_FFFF
     - shadow matrix, older regions 0 to 3: bit 8 *o* + *n* allows older region *o* with newer region *n*
   * - 0x05
     - ``MATRIX_HIGH``
     - RW
     - 0xFFFF_FFFF
     - shadow matrix, older regions 4 to 7: bit 8 (*o* - 4) + *n*
   * - 0x06
     - ``RANK``
     - RW
     - 0x00FA_C688
     - shadow ranks: bits [3 *r* + 2 : 3 *r*] give the rank of region *r*, 7 the strictest
   * - 0x08
     - ``MATRIX_LOW_ACTIVE``
     - RO
     - 0xFFFF_FFFF
     - active matrix, older regions 0 to 3
   * - 0x09
     - ``MATRIX_HIGH_ACTIVE``
     - RO
     - 0xFFFF_FFFF
     - active matrix, older regions 4 to 7
   * - 0x0A
     - ``RANK_ACTIVE``
     - RO
     - 0x00FA_C688
     - active ranks
   * - 0x10
     - ``SWATH_COUNT``
     - RO
     - 0
     - headers accepted, wrapping
   * - 0x11
     - ``BLOB_COUNT``
     - RO
     - 0
     - blob records sent (trailers aside), counted as each enters the output slice, wrapping
   * - 0x12
     - ``UNION_COUNT``
     - RO
     - 0
     - union requests written to the union queue, wrapping (see below)

Every register above is cleared by ``rst_core_n``. ``rst_cfg_n`` clears none of them.

Union count
~~~~~~~~~~~

``UNION_COUNT`` counts the requests that reach the union queue, each one once. Within a top band beat the requests are taken in lane order, lane 3 *i* + *d* + 1 being new pixel *i* against the stored pixel at column offset *d*. A request equal to a request of a lower lane of the same beat is not counted, and neither is one equal to one of the last four pairs written by earlier beats since the last accepted header or reset. The count therefore follows from the stream alone. Requests dropped later for ``NO_RECORD`` or ``LOOP`` are counted.

Commit
~~~~~~

The matrix and the ranks are written into shadow registers and take effect through a commit. Writing 1 to ``CONTROL.COMMIT`` sets ``COMMIT_PENDING``. At the next accepted header the active matrix and ranks are loaded from the shadow registers and ``COMMIT_PENDING`` is cleared. A write to ``MATRIX_LOW``, ``MATRIX_HIGH`` or ``RANK`` clears a pending commit, so a header can never apply a shadow set that is only partly written. Software must set ``COMMIT`` again after its last shadow write.

Error flags
~~~~~~~~~~~

Each flag is set by the event below and stays set until 1 is written to it. A flag set and cleared in the same cycle stays set.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set by
     - What the block does
   * - 0
     - ``ORDER``
     - a beat of another kind than the order above expects, ``tlast`` on any beat but the last bottom band beat (a header included), no ``tlast`` on that beat, a header without the first-swath flag while no scan is open, or a first-swath header while a scan is open
     - see below
   * - 1
     - ``HEADER``
     - a header with a width of 0 or over 256, or a record count over 511
     - the header and every beat up to and including the next beat with ``tlast`` are dropped, and nothing else changes (``SWATH_COUNT`` included). Such a header, where a header is expected, raises ``HEADER`` alone, whatever its ``tlast`` and first-swath flag. Inside a swath it is an ``ORDER`` fault alone.
   * - 2
     - ``RECORD``
     - a record with label 0
     - the record is dropped
   * - 3
     - ``NO_RECORD``
     - a union request whose older or newer label has no record in its table
     - the request is dropped
   * - 4
     - ``LOOP``
     - a find that passes more than 1,022 entries, the labels of both tables
     - the request is dropped

Beats dropped up to the next ``tlast`` are not checked and raise no flag.

An ``ORDER`` fault inside a swath ends that swath at the faulty beat. That beat and every beat up to and including the next beat with ``tlast`` are dropped. The ended swath then counts as complete: its seam is taken as compared with the unions already made, and its resolves follow as usual. If its bottom band was not complete, the swath stores no band, and the next seam compares nothing. A header that carries ``tlast`` is dropped and opens no swath. A header without the first-swath flag while no scan is open is accepted as a first swath. A first-swath header while a scan is open is held, the open scan's newest swath is resolved as if it had been last, and the header is then accepted. A beat other than a header while no swath is open is dropped with every beat up to and including the next beat with ``tlast``.

Register port handshake
-----------------------

The port is a four-phase handshake on ``clk_cfg``:

#. The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them until ``cfg_ack`` rises.
#. The block performs the access in ``clk_core`` and raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high.
#. The host lowers ``cfg_req``.
#. The block lowers ``cfg_ack``. The host may raise ``cfg_req`` again in the next cycle.

At the rated clocks ``cfg_ack`` rises by the 6th rising edge of ``clk_cfg`` after ``cfg_req`` rises, the 10th after ``cfg_ack`` of the previous access rose, the 5th after ``rst_core_n`` rises and the 11th after ``rst_cfg_n`` rises, whichever is latest. An edge at the same time as the event is not counted. The block takes a new request only after the previous one has returned to zero through both synchronizers, so a request raised as soon as ``cfg_ack`` falls may take 8 edges. A raised ``cfg_req`` is not withdrawn before ``cfg_ack`` rises.

Reset of one domain
-------------------

``rst_core_n`` alone
   The label tables' valid bits (by the sweep after release), the union queue, the roles and the open scan, the filter of recent pairs, every register and every error flag are cleared. ``s_axis_pix_tready`` and ``m_axis_blob_tvalid`` are low from the assertion of the reset until the sweep ends. A record in the output slice or a walk in progress is lost. After the sweep the block expects a header. A register access that is in progress waits, and completes after the release with its own address and data, against the reset register values. ``cfg_ack`` never rises while the core is in reset, so an access that the core performed before the reset but had not yet acknowledged at the port is performed again after the release. The register port front end keeps running and holds the request.

``rst_cfg_n`` alone
   The register port front end returns to idle with ``cfg_ack`` low. An access that has already crossed to ``clk_core`` completes there, with the address and data that the host gave, and its acknowledge is discarded. The core keeps running and no register is changed by the reset. After the release the front end waits until the core has closed that access, and then takes a ``cfg_req`` that is still high as a new access. A repeated write stores the same value again, and a repeated commit request sets ``COMMIT_PENDING`` again.

Both resets assert asynchronously and release synchronously to their own clock. ``rst_core_n`` is held low for at least two cycles of ``clk_core``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two union requests on one label
     - Served one after the other in queue order. Each find sees every link made by earlier requests. The final blobs do not depend on the order.
   * - A table read and a table write of one entry in the same cycle
     - Never issued. The engine forwards the written entry or waits a cycle, so the read sees the write.
   * - A header and a running walk
     - The header waits until the walk has sent its trailer into the output slice.
   * - A header and a pending commit
     - The commit takes effect at that header if ``COMMIT_PENDING`` was set before the cycle in which the header is accepted. Otherwise it waits for the next header. The order is free as seen from the ports, because the register access crosses clocks.
   * - A shadow write and a header
     - The header takes the shadow values held before the write. The order is free as seen from the ports.
   * - A shadow write and a pending commit
     - The commit is cancelled.
   * - A write of 1 to an error flag and a new error of that flag in the same cycle
     - The flag stays set.
   * - A counter read and its increment
     - The read returns either value.
   * - Output back-pressure and the next swath
     - The bottom band keeps streaming while a walk waits for ``m_axis_blob_tready``. Only the next header waits.
   * - ``rst_cfg_n`` during an access
     - See above. The core completes the access. A request still held after the release is performed again and acknowledged.
   * - ``rst_core_n`` during an access
     - See above. The access is performed and acknowledged after the release.
