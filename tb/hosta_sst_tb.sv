`timescale 1ns / 1ps

module hosta_sst_tb;

  // BENCH OPERATIONS
  localparam logic [7:0] OP_CFG_WRITE         = 8'h10;
  localparam logic [7:0] OP_CFG_READ          = 8'h11;
  localparam logic [7:0] OP_CFG_READ_MASK     = 8'h12;
  localparam logic [7:0] OP_CFG_SYNC          = 8'h13;
  localparam logic [7:0] OP_UNION_WINDOW_START = 8'h55;
  localparam logic [7:0] OP_UNION_WINDOW_STOP  = 8'h56;
  localparam logic [7:0] OP_CFG_RESET_WRITE   = 8'h15;
  localparam logic [7:0] OP_CFG_CORE_RESET    = 8'h16;
  localparam logic [7:0] OP_WAIT_OUTPUT       = 8'h20;
  localparam logic [7:0] OP_WAIT_CYCLES       = 8'h21;
  localparam logic [7:0] OP_HEADER_GATE       = 8'h22;
  localparam logic [7:0] OP_OUTPUT_BY         = 8'h23;
  localparam logic [7:0] OP_OUTPUT_AT_MOST    = 8'h24;
  localparam logic [7:0] OP_OUT_MODE          = 8'h30;
  localparam logic [7:0] OP_OUT_HOLD          = 8'h31;
  localparam logic [7:0] OP_IN_GAPS           = 8'h32;
  localparam logic [7:0] OP_CORE_RESET_ASSERT = 8'h40;
  localparam logic [7:0] OP_CORE_RESET_RELEASE = 8'h41;
  localparam logic [7:0] OP_SCAN_MODE         = 8'h42;
  localparam logic [7:0] OP_RELEASE_SAVE      = 8'h43;
  localparam logic [7:0] OP_RELEASE_CHECK     = 8'h44;
  localparam logic [7:0] OP_MEASURE_START     = 8'h50;
  localparam logic [7:0] OP_MEASURE_STOP      = 8'h51;
  localparam logic [7:0] OP_STALL_START       = 8'h53;
  localparam logic [7:0] OP_STALL_CHECK       = 8'h54;
  localparam logic [7:0] OP_WALK_WINDOW_START = 8'h57;
  localparam logic [7:0] OP_WALK_WINDOW_STOP  = 8'h58;
  localparam logic [7:0] OP_READY_GAP_START   = 8'h59;
  localparam logic [7:0] OP_READY_GAP_CHECK   = 8'h5A;
  localparam logic [7:0] OP_END               = 8'h7F;

  localparam int STIM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 4096;
  localparam int SWEEP_CYCLES = 512;
  localparam int SWEEP_LIMIT = 640;            // release to first header, sync and sweep
  localparam int SLICE_SLACK = 3;              // records that may sit in the output slice
  localparam int CFG_TIMEOUT = 400;            // clk_cfg cycles for one handshake phase
  localparam int STALL_TIMEOUT = 40000;
  localparam int CHAIN_RESET_CYCLES = 20;      // rst_core_n low between chained cases
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam real CFG_PERIOD_NS = 25.0;

  // CLOCKS AND RESETS
  real core_period_ns = 8.333;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  // DESIGN PORTS
  logic [127:0] s_axis_pix_tdata = '0;
  logic [1:0]   s_axis_pix_tuser = '0;
  logic         s_axis_pix_tlast = 1'b0;
  logic         s_axis_pix_tvalid = 1'b0;
  logic         s_axis_pix_tready;
  logic [127:0] m_axis_blob_tdata;
  logic         m_axis_blob_tlast;
  logic         m_axis_blob_tvalid;
  logic         m_axis_blob_tready = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         scan_cfg_in = 1'b0;
  logic         scan_cfg_out;

  hosta_sst dut (
    .clk_core           (clk_core),
    .clk_cfg            (clk_cfg),
    .rst_core_n         (rst_core_n),
    .rst_cfg_n          (rst_cfg_n),
    .s_axis_pix_tdata   (s_axis_pix_tdata),
    .s_axis_pix_tuser   (s_axis_pix_tuser),
    .s_axis_pix_tlast   (s_axis_pix_tlast),
    .s_axis_pix_tvalid  (s_axis_pix_tvalid),
    .s_axis_pix_tready  (s_axis_pix_tready),
    .m_axis_blob_tdata  (m_axis_blob_tdata),
    .m_axis_blob_tlast  (m_axis_blob_tlast),
    .m_axis_blob_tvalid (m_axis_blob_tvalid),
    .m_axis_blob_tready (m_axis_blob_tready),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .scan_cfg_in        (scan_cfg_in),
    .scan_cfg_out       (scan_cfg_out)
  );

  // CASE DATA
  string test_name = "";
  string next_name = "";
  logic [151:0] stim [STIM_DEPTH];
  logic [128:0] expected [EXPECT_DEPTH];
  int expected_total = 0;

  // BENCH STATE
  longint cycle = 0;
  int out_count = 0;
  int out_mode = 0;
  int out_probability = 255;
  int out_hold = 0;
  int gap_probability = 0;
  logic checking = 1'b0;
  logic core_in_reset = 1'b1;
  longint core_release_cycle = 0;
  logic first_header_after_reset = 1'b1;
  longint core_release_latency = -1;           // release to first header taken, clk_core cycles
  int cfg_release_latency = -1;                // release to cfg_ack of a held request, clk_cfg cycles
  longint saved_core_latency = -1;
  int saved_cfg_latency = -1;
  int cfg_waited = 0;
  int header_gate = 0;
  logic [151:0] cfg_queue [$];
  logic cfg_busy = 1'b0;
  logic cfg_open = 1'b0;                       // an access of ours may still be acknowledged
  logic held_valid = 1'b0;
  logic [128:0] held_word = '0;
  logic measuring = 1'b0;
  longint band_offered = 0;
  longint band_accepted = 0;
  logic stall_counting = 1'b0;
  longint stall_cycles = 0;
  logic ready_gap_counting = 1'b0;
  longint ready_gap_cycles = 0;                // cycles with a beat offered and not taken
  int core_reset_points = 0;                   // accesses cut by rst_core_n
  int core_reset_inside = 0;                   // of those, reset before cfg_ack rose
  real union_interval = -1.0;
  logic union_probed = 1'b0;
  logic union_window = 1'b0;
  longint union_window_beats = 0;
  longint union_window_first = 0;
  longint union_window_last = 0;
  longint unions_per_beat = 0;
  logic walk_clean = 1'b1;                     // ready held high since the last trailer was taken
  logic walk_open = 1'b0;                      // a blob record of this walk has been taken
  logic [8:0] walk_label = '0;
  longint walk_cycle = 0;
  longint walk_gaps = 0;
  longint walk_entries = 0;
  longint walk_cycles = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s at core cycle %0d (%0t)", test_name, message, cycle, $realtime);
    $finish;
    forever #1000;
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
    end
  end

  // WALK RATE
  // A walk reads one entry a cycle while ready stays high, so with ready held high since
  // the previous trailer, a record may follow the one before by at most as many cycles
  // as their root labels are apart. The first record of a walk has no reference.
  task automatic check_walk_rate();
    longint gap;
    longint entries;
    if (m_axis_blob_tlast) begin
      walk_clean = 1'b1;
      walk_open = 1'b0;
      return;
    end
    if (walk_clean && walk_open) begin
      gap = cycle - walk_cycle;
      entries = longint'(m_axis_blob_tdata[8:0]) - longint'(walk_label);
      if (gap > entries) begin
        fail($sformatf("blob %0d taken %0d cycles after blob %0d of the same walk, with ready held high",
                       m_axis_blob_tdata[8:0], gap, walk_label));
      end
      walk_gaps = walk_gaps + 1;
      walk_entries = walk_entries + entries;
      walk_cycles = walk_cycles + gap;
    end
    walk_open = 1'b1;
    walk_label = m_axis_blob_tdata[8:0];
    walk_cycle = cycle;
  endtask

  // OUTPUT STREAM
  // Ready and the record check are both decided at the falling edge, for the rising edge
  // that follows, so no race with the design's own flops is possible.
  always @(negedge clk_core) begin
    if (out_hold > 0) begin
      out_hold = out_hold - 1;
      m_axis_blob_tready = 1'b0;
    end else if (out_mode == 1) begin
      m_axis_blob_tready = ($urandom % 256) < out_probability;
    end else begin
      m_axis_blob_tready = 1'b1;
    end

    if (checking && !core_in_reset) begin
      if ($isunknown(m_axis_blob_tvalid) || $isunknown(s_axis_pix_tready)) begin
        fail("valid or ready unknown after reset");
      end
      if (held_valid && (!m_axis_blob_tvalid || {m_axis_blob_tlast, m_axis_blob_tdata} != held_word)) begin
        $display("held   %h", held_word);
        $display("now    %h valid %0b", {m_axis_blob_tlast, m_axis_blob_tdata}, m_axis_blob_tvalid);
        fail("record changed or withdrawn before it was taken");
      end
      held_valid = m_axis_blob_tvalid && !m_axis_blob_tready;
      held_word = {m_axis_blob_tlast, m_axis_blob_tdata};
      if (m_axis_blob_tvalid && m_axis_blob_tready) begin
        if (out_count >= expected_total) begin
          $display("seen     %h", {m_axis_blob_tlast, m_axis_blob_tdata});
          fail($sformatf("record %0d is more than the %0d expected", out_count, expected_total));
        end
        if ({m_axis_blob_tlast, m_axis_blob_tdata} !== expected[out_count]) begin
          $display("expected %h", expected[out_count]);
          $display("seen     %h", {m_axis_blob_tlast, m_axis_blob_tdata});
          fail($sformatf("record %0d mismatch", out_count));
        end
        out_count = out_count + 1;
        check_walk_rate();
      end
      if (!m_axis_blob_tready) begin
        walk_clean = 1'b0;
      end
    end

    if (checking && (core_in_reset || cycle < core_release_cycle + longint'(SWEEP_CYCLES))) begin
      if (s_axis_pix_tready !== 1'b0) begin
        fail("s_axis_pix_tready high in reset or table sweep");
      end
      if (m_axis_blob_tvalid !== 1'b0) begin
        fail("m_axis_blob_tvalid high in reset or table sweep");
      end
    end
  end

  // PIXEL STREAM
  task automatic send_beat(input logic [1:0] kind, input logic [127:0] data, input logic last);
    longint waited;
    longint offered;
    while (gap_probability != 0 && ($urandom % 256) < gap_probability) begin
      s_axis_pix_tvalid = 1'b0;
      s_axis_pix_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_axis_pix_tuser = 2'($urandom);
      s_axis_pix_tlast = 1'($urandom);
      @(negedge clk_core);
    end
    offered = cycle;
    s_axis_pix_tvalid = 1'b1;
    s_axis_pix_tuser = kind;
    s_axis_pix_tdata = data;
    s_axis_pix_tlast = last;
    waited = 0;
    forever begin
      if (measuring && kind[1]) begin
        band_offered = band_offered + 1;
      end
      if (s_axis_pix_tready) begin
        break;
      end
      if (stall_counting && kind[1]) begin
        stall_cycles = stall_cycles + 1;
      end
      if (ready_gap_counting) begin
        ready_gap_cycles = ready_gap_cycles + 1;
      end
      waited = waited + 1;
      if (waited > longint'(STALL_TIMEOUT)) begin
        fail($sformatf("beat of kind %0d not accepted", kind));
      end
      @(negedge clk_core);
    end
    if (measuring && kind[1]) begin
      band_accepted = band_accepted + 1;
    end
    if (union_window && kind[1]) begin
      if (union_window_beats == 0) begin
        union_window_first = cycle;
      end
      union_window_last = cycle;
      union_window_beats = union_window_beats + 1;
    end
    if (kind == 2'd0) begin
      if (out_count + SLICE_SLACK < header_gate) begin
        fail($sformatf("header accepted with %0d records out, the resolves due end at record %0d",
                       out_count, header_gate));
      end
      if (first_header_after_reset && offered < core_release_cycle + longint'(SWEEP_CYCLES)
          && cycle > core_release_cycle + longint'(SWEEP_LIMIT)) begin
        fail("first header after reset accepted late");
      end
      if (first_header_after_reset) begin
        core_release_latency = cycle - core_release_cycle;
      end
      first_header_after_reset = 1'b0;
    end
    @(negedge clk_core);
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tlast = 1'b0;
  endtask

  // REGISTER PORT
  task automatic cfg_wait_ack(input logic level, input string what);
    int waited;
    waited = 0;
    while (cfg_ack !== level) begin
      @(negedge clk_cfg);
      waited = waited + 1;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("cfg_ack did not go %0b (%s)", level, what));
      end
    end
    cfg_waited = waited;
  endtask

  // Starts on a falling clk_cfg edge and returns on one, so that accesses run back to back.
  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    logic raised_in_reset;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_open = 1'b1;
    raised_in_reset = core_in_reset;
    cfg_wait_ack(1'b1, $sformatf("access to 0x%02h", address));
    if (raised_in_reset && core_in_reset) begin
      fail("register access acknowledged while rst_core_n is low");
    end
    read_data = cfg_rdata;
    // The host may take a few cycles to lower its request; read data must hold meanwhile.
    repeat ($urandom % 3) begin
      @(negedge clk_cfg);
      if (cfg_ack !== 1'b1 || (!write && cfg_rdata !== read_data)) begin
        fail($sformatf("cfg_ack or cfg_rdata changed while the request was held (0x%02h)", address));
      end
    end
    cfg_req = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
    @(negedge clk_cfg);
    cfg_wait_ack(1'b0, "release");
    cfg_open = 1'b0;
  endtask

  task automatic cfg_reset_write(input logic [151:0] word);
    logic [7:0] address;
    logic [31:0] data;
    int delay;
    int hold;
    logic keep;
    logic acknowledged;
    address = word[71:64];
    data = word[31:0];
    delay = int'(word[95:88]);
    hold = int'(word[103:96]);
    keep = word[104];
    acknowledged = 1'b0;
    cfg_open = 1'b1;
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    for (int step = 0; step < delay; step++) begin
      @(negedge clk_cfg);
      if (cfg_ack) begin
        acknowledged = 1'b1;
        break;
      end
    end
    #(CFG_PERIOD_NS / 4.0);
    rst_cfg_n = 1'b0;
    if (!keep || acknowledged) begin
      // The host lets go and drives other values while its port is in reset.
      cfg_req = 1'b0;
      cfg_write = 1'b0;
      cfg_addr = ~address;
      cfg_wdata = ~data;
    end
    for (int step = 0; step < hold; step++) begin
      @(negedge clk_cfg);
      if (cfg_ack !== 1'b0) begin
        fail("cfg_ack high while rst_cfg_n is low");
      end
    end
    #(CFG_PERIOD_NS / 4.0);
    rst_cfg_n = 1'b1;
    if (!keep || acknowledged) begin
      // The acknowledge of an access cut by the reset is discarded.
      cfg_open = 1'b0;
    end
    @(negedge clk_cfg);
    if (keep && !acknowledged) begin
      cfg_wait_ack(1'b1, "request held through rst_cfg_n");
      cfg_release_latency = cfg_waited + 1;
      cfg_req = 1'b0;
      @(negedge clk_cfg);
      cfg_wait_ack(1'b0, "release after rst_cfg_n");
      cfg_open = 1'b0;
    end
  endtask

  // rst_core_n is asserted a given number of ns after cfg_req rises. An access
  // that the reset meets must wait and be performed after the release, so a
  // read returns the reset value. Where late is set, the access may already be
  // acknowledged before the reset, and it is then repeated after the release.
  task automatic cfg_core_reset_access(input logic [151:0] word);
    logic [7:0] address;
    logic [31:0] data;
    logic write;
    logic late;
    logic early;
    int delay;
    int hold;
    logic [31:0] value;
    address = word[71:64];
    data = word[31:0];
    delay = int'(word[95:88]);
    hold = int'(word[111:96]);
    write = word[112];
    late = word[113];
    early = 1'b0;
    cfg_open = 1'b1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : $urandom;
    for (int step = 0; step < delay; step++) begin
      #1;
      early = early || cfg_ack === 1'b1;
    end
    if (early && !late) begin
      fail($sformatf("cfg_ack rose within %0d ns of cfg_req, before rst_core_n (0x%02h)", delay, address));
    end

    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_points = core_reset_points + 1;
    if (!early) begin
      core_reset_inside = core_reset_inside + 1;
    end
    repeat (hold) @(negedge clk_core);
    #(core_period_ns / 4.0);
    rst_core_n = 1'b1;
    core_release_cycle = cycle;
    core_in_reset = 1'b0;
    first_header_after_reset = 1'b1;

    if (early) begin
      cfg_wait_ack(1'b1, "access acknowledged before rst_core_n");
    end else begin
      cfg_wait_ack(1'b1, $sformatf("access to 0x%02h held through rst_core_n", address));
      if (!write && cfg_rdata !== data) begin
        fail($sformatf("register 0x%02h read %08h across rst_core_n, expected the reset value %08h",
                       address, cfg_rdata, data));
      end
    end
    cfg_req = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
    @(negedge clk_cfg);
    cfg_wait_ack(1'b0, "release");
    if (early) begin
      cfg_access(write, address, data, value);
      if (!write && value !== data) begin
        fail($sformatf("register 0x%02h read %08h after rst_core_n, expected the reset value %08h",
                       address, value, data));
      end
    end
    cfg_open = 1'b0;
  endtask

  always @(negedge clk_cfg) begin
    if (checking && rst_cfg_n && !cfg_open && cfg_ack !== 1'b0) begin
      fail("cfg_ack high with no access open");
    end
  end

  // No access may complete while the core behind the port is in reset.
  always @(posedge cfg_ack) begin
    if (checking && rst_core_n !== 1'b1) begin
      fail("cfg_ack rose while rst_core_n is low");
    end
  end

  // ACKNOWLEDGE BOUND
  // The rising edges of clk_cfg are counted after each event, and cfg_ack must rise by
  // the latest of the bound edges. A held reset suspends the bound, but a bound that has
  // passed before the reset still fails the access. The margin is the bound's edge less
  // the acknowledge edge.
  localparam int ACK_TERMS = 4;
  localparam int EDGE_COUNT_LIMIT = 1000000;
  localparam int ACK_BOUND_EDGES [ACK_TERMS] = '{6, 10, 5, 11};
  localparam string ACK_EVENT_NAMES [ACK_TERMS] = '{"cfg_req", "the previous cfg_ack", "rst_core_n",
                                                    "rst_cfg_n"};

  logic ack_pending = 1'b0;                    // cfg_req raised, cfg_ack not yet risen
  logic ack_late = 1'b0;
  realtime event_times [ACK_TERMS] = '{0.0, 0.0, 0.0, 0.0};
  int event_edges [ACK_TERMS] = '{0, EDGE_COUNT_LIMIT, 0, 0};
  logic ack_write = 1'b0;
  logic [7:0] ack_address = '0;
  int ack_accesses = 0;                        // requests raised
  int ack_timed = 0;                           // acknowledges timed against the bound
  int ack_late_edges = 0;
  int ack_worst_margin = EDGE_COUNT_LIMIT;
  string ack_worst_access = "";
  int ack_worst_by_term [ACK_TERMS] = '{EDGE_COUNT_LIMIT, EDGE_COUNT_LIMIT, EDGE_COUNT_LIMIT, EDGE_COUNT_LIMIT};

  function automatic string access_name(input int number, input logic write, input logic [7:0] address);
    string kind;
    kind = "read";
    if (write) begin
      kind = "write";
    end
    return $sformatf("access %0d (%s 0x%02h in %s)", number, kind, address, test_name);
  endfunction

  function automatic string margin_text(input int margin);
    return margin == EDGE_COUNT_LIMIT ? "none" : $sformatf("%0d", margin);
  endfunction

  function automatic string edge_text(input int count);
    if (count == 1) begin
      return "1 edge";
    end
    return $sformatf("%0d edges", count);
  endfunction

  function automatic string edge_counts();
    string text;
    text = $sformatf("%0d edges after cfg_req", event_edges[0]);
    for (int term = 1; term < ACK_TERMS; term++) begin
      if (event_edges[term] < EDGE_COUNT_LIMIT) begin
        text = $sformatf("%s, %0d after %s rose", text, event_edges[term], ACK_EVENT_NAMES[term]);
      end
    end
    return text;
  endfunction

  always @(posedge rst_core_n) begin
    event_times[2] = $realtime;
    event_edges[2] = 0;
  end

  always @(posedge rst_cfg_n) begin
    event_times[3] = $realtime;
    event_edges[3] = 0;
  end

  always @(posedge cfg_req) begin
    ack_pending = 1'b1;
    ack_late = 1'b0;
    event_times[0] = $realtime;
    event_edges[0] = 0;
    ack_accesses = ack_accesses + 1;
  end

  // An edge at the same time as the event is not counted, whichever process runs first.
  always @(posedge clk_cfg) begin
    for (int term = 0; term < ACK_TERMS; term++) begin
      if ($realtime > event_times[term] && event_edges[term] < EDGE_COUNT_LIMIT) begin
        event_edges[term] = event_edges[term] + 1;
      end
    end
    if (ack_pending) begin
      ack_write = cfg_write;
      ack_address = cfg_addr;
    end
  end

  // Bound reached without cfg_ack
  always @(negedge clk_cfg) begin
    logic reached;
    reached = ack_pending && !ack_late && cfg_ack !== 1'b1 && rst_core_n === 1'b1 && rst_cfg_n === 1'b1;
    for (int term = 0; term < ACK_TERMS; term++) begin
      reached = reached && event_edges[term] >= ACK_BOUND_EDGES[term];
    end
    if (reached) begin
      ack_late = 1'b1;
      ack_late_edges = event_edges[0];
    end
  end

  always @(posedge cfg_ack) begin
    int margins [ACK_TERMS];
    int margin;
    int term;
    string late_text;
    if (ack_pending) begin
      term = 0;
      for (int index = 0; index < ACK_TERMS; index++) begin
        margins[index] = ACK_BOUND_EDGES[index] - event_edges[index];
        if (margins[index] > margins[term]) begin
          term = index;
        end
      end
      margin = margins[term];
      if (ack_late || margin < 0) begin
        late_text = $sformatf("%s past its bound", edge_text(-margin));
        if (ack_late) begin
          late_text = $sformatf("%s past its bound, which fell %s after cfg_req",
                                edge_text(event_edges[0] - ack_late_edges), edge_text(ack_late_edges));
        end
        fail($sformatf("cfg_ack late: %s, cfg_req raised at %0.1f ns and cfg_ack %0.1f ns later, %s, %s",
                       access_name(ack_accesses, ack_write, ack_address), event_times[0],
                       $realtime - event_times[0], edge_counts(), late_text));
      end
      ack_timed = ack_timed + 1;
      for (int index = 0; index < ACK_TERMS; index++) begin
        if (margins[index] == margin && margin < ack_worst_by_term[index]) begin
          ack_worst_by_term[index] = margin;
        end
      end
      if (margin < ack_worst_margin) begin
        ack_worst_margin = margin;
        ack_worst_access = $sformatf("%s, %s", access_name(ack_accesses, ack_write, ack_address), edge_counts());
      end
      ack_pending = 1'b0;
    end
    event_times[1] = $realtime;
    event_edges[1] = 0;
  end

  // Request withdrawn unacknowledged
  always @(negedge cfg_req) begin
    if (ack_pending && cfg_ack !== 1'b1) begin
      if (ack_late) begin
        fail($sformatf("%s withdrawn unacknowledged %0d edges after cfg_req, past its bound",
                       access_name(ack_accesses, ack_write, ack_address), event_edges[0]));
      end
      if (checking && rst_cfg_n === 1'b1) begin
        fail($sformatf("%s withdrawn before cfg_ack rose", access_name(ack_accesses, ack_write, ack_address)));
      end
      ack_pending = 1'b0;
    end
  end

  task automatic check_read(input logic [151:0] word, input logic [31:0] value);
    logic [7:0] address;
    logic [31:0] low;
    logic [31:0] high;
    address = word[71:64];
    low = word[31:0];
    high = word[63:32];
    if (word[135:128] == OP_CFG_READ_MASK) begin
      if ((value & high) !== (low & high)) begin
        fail($sformatf("register 0x%02h read %08h, expected %08h under mask %08h", address, value, low, high));
      end
    end else if (value < low || value > high) begin
      if (low == high) begin
        fail($sformatf("register 0x%02h read %08h, expected %08h", address, value, low));
      end else begin
        fail($sformatf("register 0x%02h read %08h, expected %08h to %08h", address, value, low, high));
      end
    end
  endtask

  initial begin : cfg_thread
    logic [151:0] word;
    logic [31:0] value;
    forever begin
      @(negedge clk_cfg);
      while (cfg_queue.size() != 0) begin
        cfg_busy = 1'b1;
        word = cfg_queue.pop_front();
        case (word[135:128])
          OP_CFG_WRITE: cfg_access(1'b1, word[71:64], word[31:0], value);
          OP_CFG_READ, OP_CFG_READ_MASK: begin
            cfg_access(1'b0, word[71:64], '0, value);
            check_read(word, value);
          end
          OP_CFG_RESET_WRITE: cfg_reset_write(word);
          OP_CFG_CORE_RESET: cfg_core_reset_access(word);
          default: fail($sformatf("unknown register operation %02h", word[135:128]));
        endcase
      end
      cfg_busy = 1'b0;
    end
  end

  // CORE RESET
  task automatic core_reset_assert(input int segment_start);
    #(core_period_ns / 4.0);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    if (out_count > segment_start) begin
      fail($sformatf("%0d records before rst_core_n, only %0d were due", out_count, segment_start));
    end
    out_count = segment_start;
    out_hold = 0;
    held_valid = 1'b0;
    walk_clean = 1'b1;
    walk_open = 1'b0;
    header_gate = 0;
    // A beat stays offered through the reset and must not be taken.
    s_axis_pix_tvalid = 1'b1;
    s_axis_pix_tuser = 2'd1;
    s_axis_pix_tlast = 1'b0;
    s_axis_pix_tdata = {4{32'hA5C3_0F69}};
    @(negedge clk_core);
  endtask

  task automatic core_reset_release();
    #(core_period_ns / 4.0);
    rst_core_n = 1'b1;
    core_release_cycle = cycle;
    core_in_reset = 1'b0;
    first_header_after_reset = 1'b1;
    @(negedge clk_core);
    s_axis_pix_tvalid = 1'b0;
  endtask

  // CASE FILES
  task automatic load_case(input string name);
    for (int index = 0; index < STIM_DEPTH; index++) begin
      stim[index] = '1;
    end
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expected[index] = '0;
    end
    $readmemh({"tests/cases/", name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expected);
    if (stim[0] === '1) begin
      fail("no case file for this test");
    end
    // Every resolve ends with a trailer, so the last trailer closes the list.
    expected_total = 0;
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      if (expected[index][128]) begin
        expected_total = index + 1;
      end
    end
  endtask

  // CASE OPERATIONS
  task automatic run_case();
    logic [151:0] word;
    logic [7:0] code;
    int repeats;
    int pc;
    real window_interval;

    pc = 0;
    forever begin
      if (pc >= STIM_DEPTH) begin
        fail("case ran past its end");
      end
      word = stim[pc];
      pc = pc + 1;
      code = word[135:128];
      repeats = int'(word[151:136]);
      if (code < 8'h08) begin
        if (repeats == 0) begin
          fail($sformatf("beat with no repeat count at line %0d", pc));
        end
        for (int count = 0; count < repeats; count++) begin
          send_beat(code[1:0], word[127:0], code[2] && count == repeats - 1);
        end
      end else begin
        case (code)
          OP_CFG_WRITE, OP_CFG_READ, OP_CFG_READ_MASK, OP_CFG_RESET_WRITE, OP_CFG_CORE_RESET: begin
            cfg_queue.push_back(word);
            cfg_busy = 1'b1;
          end
          OP_CFG_SYNC: begin
            while (cfg_busy || cfg_queue.size() != 0) begin
              @(negedge clk_core);
            end
          end
          OP_WAIT_OUTPUT: begin
            while (out_count < int'(word[31:0])) begin
              @(negedge clk_core);
            end
          end
          OP_WAIT_CYCLES: repeat (int'(word[31:0])) @(negedge clk_core);
          OP_HEADER_GATE: header_gate = int'(word[31:0]);
          OP_OUTPUT_BY: begin
            if (out_count < int'(word[31:0])) begin
              fail($sformatf("%0d records out, %0d expected by now", out_count, word[31:0]));
            end
          end
          OP_OUTPUT_AT_MOST: begin
            if (out_count > int'(word[31:0])) begin
              fail($sformatf("%0d records out, at most %0d expected by now", out_count, word[31:0]));
            end
          end
          OP_OUT_MODE: begin
            out_mode = int'(word[7:0]);
            out_probability = int'(word[15:8]);
          end
          OP_OUT_HOLD: out_hold = int'(word[31:0]);
          OP_IN_GAPS: gap_probability = int'(word[7:0]);
          OP_CORE_RESET_ASSERT: core_reset_assert(int'(word[31:0]));
          OP_CORE_RESET_RELEASE: core_reset_release();
          OP_SCAN_MODE: scan_mode = word[0];
          OP_RELEASE_SAVE: begin
            saved_core_latency = core_release_latency;
            saved_cfg_latency = cfg_release_latency;
          end
          // scan_mode bypasses the two-flop reset synchronizer of each domain,
          // so a release reaches the logic exactly two cycles sooner.
          OP_RELEASE_CHECK: begin
            if (word[0] == 1'b0) begin
              $display("rst_core_n release to first header: %0d cycles, %0d before",
                       core_release_latency, saved_core_latency);
              if (saved_core_latency < 0 || core_release_latency < 0
                  || saved_core_latency - core_release_latency != longint'(word[15:8])) begin
                fail($sformatf("release to first header not %0d cycles shorter", word[15:8]));
              end
            end else begin
              $display("rst_cfg_n release to cfg_ack: %0d cycles, %0d before",
                       cfg_release_latency, saved_cfg_latency);
              if (saved_cfg_latency < 0 || cfg_release_latency < 0
                  || saved_cfg_latency - cfg_release_latency != int'(word[15:8])) begin
                fail($sformatf("release to cfg_ack not %0d cycles shorter", word[15:8]));
              end
            end
          end
          OP_MEASURE_START: measuring = 1'b1;
          OP_MEASURE_STOP: measuring = 1'b0;
          // While the union queue stays full, a band beat is accepted only
          // as the engine frees room for its requests, so the beat spacing
          // at the port gives the union service interval to the cycle.
          OP_UNION_WINDOW_START: begin
            union_window = 1'b1;
            union_window_beats = 0;
            unions_per_beat = longint'(word[31:0]);
          end
          // The figure is the slowest window of the run.
          OP_UNION_WINDOW_STOP: begin
            union_window = 1'b0;
            window_interval = real'(union_window_last - union_window_first)
                            / real'((union_window_beats - 1) * unions_per_beat);
            if (window_interval > union_interval) begin
              union_interval = window_interval;
            end
            union_probed = 1'b1;
            $display("union window: %0d beats of %0d unions in %0d cycles, %0.3f cycles a union",
                     union_window_beats, unions_per_beat, union_window_last - union_window_first,
                     window_interval);
          end
          OP_STALL_START: begin
            stall_cycles = 0;
            stall_counting = 1'b1;
          end
          OP_STALL_CHECK: begin
            stall_counting = 1'b0;
            if (stall_cycles > longint'(word[31:0])) begin
              fail($sformatf("band stalled %0d cycles while the output was held", stall_cycles));
            end
          end
          OP_READY_GAP_START: begin
            ready_gap_cycles = 0;
            ready_gap_counting = 1'b1;
          end
          OP_READY_GAP_CHECK: begin
            ready_gap_counting = 1'b0;
            if (ready_gap_cycles > longint'(word[31:0])) begin
              fail($sformatf("s_axis_pix_tready low in %0d cycles of swath %04h with a beat offered, %0d allowed",
                             ready_gap_cycles, word[47:32], word[31:0]));
            end
          end
          OP_WALK_WINDOW_START: begin
            walk_gaps = 0;
            walk_entries = 0;
            walk_cycles = 0;
          end
          // The window must have checked enough records, so that the rate check
          // cannot pass only because ready was low or the walks were short.
          OP_WALK_WINDOW_STOP: begin
            $display("walk window: %0d records after their predecessors, %0d entries apart in %0d cycles",
                     walk_gaps, walk_entries, walk_cycles);
            if (walk_gaps < longint'(word[31:0])) begin
              fail($sformatf("walk rate checked on %0d records, %0d expected", walk_gaps, word[31:0]));
            end
          end
          OP_END: begin
            if (expected_total != int'(word[31:0])) begin
              fail($sformatf("expect file holds %0d records, the case %0d", expected_total, word[31:0]));
            end
            break;
          end
          default: fail($sformatf("unknown operation %02h at line %0d", code, pc));
        endcase
      end
    end

    // Every record seen, then nothing more
    while (out_count < expected_total) begin
      @(negedge clk_core);
    end
    while (cfg_busy || cfg_queue.size() != 0) begin
      @(negedge clk_core);
    end
    out_mode = 0;
    out_hold = 0;
    repeat (64) @(negedge clk_core);
  endtask

  // MAIN
  initial begin : main
    int seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    load_case(test_name);
    $display("test %s, clk_core period %0.3f ns", test_name, core_period_ns);

    // Power-on reset of both domains
    repeat (8) @(negedge clk_core);
    checking = 1'b1;
    repeat (8) @(negedge clk_core);
    #(core_period_ns / 4.0);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    core_release_cycle = cycle;
    core_in_reset = 1'b0;
    @(negedge clk_core);
    run_case();

    // A second case may follow in the same run, from a reset of the core alone.
    if ($value$plusargs("then=%s", next_name)) begin
      core_reset_assert(out_count);
      repeat (CHAIN_RESET_CYCLES) @(negedge clk_core);
      core_reset_release();
      test_name = next_name;
      load_case(test_name);
      $display("test %s follows", test_name);
      out_count = 0;
      out_mode = 0;
      out_probability = 255;
      gap_probability = 0;
      run_case();
    end

    if (band_offered != 0) begin
      $display("FIGURE band_px_per_cycle %0.3f", 8.0 * real'(band_accepted) / real'(band_offered));
    end
    if (union_probed) begin
      $display("FIGURE union_interval %0.3f", union_interval);
    end
    if (core_reset_points != 0) begin
      $display("rst_core_n met %0d of %0d accesses before cfg_ack", core_reset_inside, core_reset_points);
    end
    if (ack_timed == 0) begin
      fail("no register access timed against the cfg_ack bound");
    end
    $display("cfg_ack bound: %0d of %0d accesses timed, worst margin %0d clk_cfg cycles (%s where cfg_req sets the bound, %s where the previous cfg_ack does, %s where rst_core_n does, %s where rst_cfg_n does)",
             ack_timed, ack_accesses, ack_worst_margin, margin_text(ack_worst_by_term[0]),
             margin_text(ack_worst_by_term[1]), margin_text(ack_worst_by_term[2]),
             margin_text(ack_worst_by_term[3]));
    $display("cfg_ack worst: %s", ack_worst_access);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
