// Union queue that filters, compacts and buffers the union requests of each beat.
module sst_union_queue #(
  parameter int DEPTH = 32                  // 16 to 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        header_accept,         // clears the recent pairs

  input  logic        requests_valid,
  output logic        requests_ready,
  input  logic [23:0] lane_valid,            // lane 3i+d+1 pairs new pixel i with stored pixel i+d+1
  input  logic [71:0] new_labels,
  input  logic [89:0] stored_labels,

  output logic        union_valid,
  input  logic        union_ready,
  output logic [8:0]  union_older,
  output logic [8:0]  union_newer,

  output logic        idle
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int LINE_WIDTH = DEPTH + 23;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;
  typedef logic [COUNT_WIDTH-1:0] count_t;

  // The whole pipeline moves on one registered flag, set when the pending
  // beat is written in full in the current cycle.
  logic advance;

  assign requests_ready = advance;

  // SATURATING COUNT
  // Thermometer code of a count up to four, bit m set when the count exceeds m.
  function automatic logic [3:0] add_saturated(logic [3:0] a, logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[0] & b[1]) | (a[1] & b[0]);
    sum[3] = a[3] | b[3] | (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
    return sum;
  endfunction

  // HELD BEAT
  // The survivor mask is all zero for an empty stage.
  logic        held_valid;                  // a beat, perhaps without survivors
  logic        held_clk;
  logic [23:0] held_mask;
  logic [71:0] held_new_labels;
  logic [89:0] held_stored_labels;
  logic [23:0] survivors;

  sst_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (advance && requests_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_new_labels <= new_labels;
    held_stored_labels <= stored_labels;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_mask <= 24'd0;
    end else if (advance) begin
      held_valid <= requests_valid;
      held_mask <= survivors;
    end
  end

  // SURVIVORS ABOVE EACH HELD LANE
  logic [3:0]  held_above [24];
  logic [3:0]  held_count;
  logic [23:0] held_last_four;              // among the last four pairs that the held beat writes

  // Level l counts lanes j to j + 2^l - 1, saturating at four.
  for (genvar level = 0; level <= 5; level++) begin : g_suffix
    localparam int STEP = 2 ** level / 2;

    logic [3:0] from_lane [24];

    for (genvar lane = 0; lane < 24; lane++) begin : g_lane
      if (level == 0) begin : g_mask
        assign from_lane[lane] = {3'd0, held_mask[lane]};
      end else if (lane + STEP < 24) begin : g_add
        assign from_lane[lane] = add_saturated(g_suffix[level - 1].from_lane[lane], g_suffix[level - 1].from_lane[lane + STEP]);
      end else begin : g_keep
        assign from_lane[lane] = g_suffix[level - 1].from_lane[lane];
      end
    end
  end

  for (genvar lane = 0; lane < 24; lane++) begin : g_held_above
    if (lane < 23) begin : g_upper
      assign held_above[lane] = g_suffix[5].from_lane[lane + 1];
    end else begin : g_top
      assign held_above[lane] = 4'd0;
    end
    assign held_last_four[lane] = held_mask[lane] && !held_above[lane][3];
  end

  assign held_count = g_suffix[5].from_lane[0];

  // LAST FOUR OF THE HELD BEAT
  // Only the pixels of each pair are picked out here. The labels are selected
  // behind the counted registers, to keep the suffix count and the label
  // select out of one cycle.
  logic [7:0] held_select_new [4];
  logic [9:0] held_select_stored [4];

  for (genvar entry = 0; entry < 4; entry++) begin : g_held_last
    logic [23:0] select_lane;

    for (genvar lane = 0; lane < 24; lane++) begin : g_select
      if (entry == 0) begin : g_newest
        assign select_lane[lane] = held_mask[lane] && !held_above[lane][0];
      end else begin : g_later
        assign select_lane[lane] = held_mask[lane] && held_above[lane][entry - 1] && !held_above[lane][entry];
      end
    end

    for (genvar pixel = 0; pixel < 8; pixel++) begin : g_select_new
      assign held_select_new[entry][pixel] = select_lane[3 * pixel] || select_lane[3 * pixel + 1] || select_lane[3 * pixel + 2];
    end

    for (genvar pixel = 0; pixel < 10; pixel++) begin : g_select_stored
      logic [23:0] from_lane;

      for (genvar lane = 0; lane < 24; lane++) begin : g_lane
        assign from_lane[lane] = select_lane[lane] && lane / 3 + lane % 3 == pixel;
      end
      assign held_select_stored[entry][pixel] = from_lane != 24'd0;
    end
  end

  // DROPPED LANES BELOW EACH HELD LANE
  for (genvar level = 0; level <= 5; level++) begin : g_zeros
    localparam int STEP = 2 ** level / 2;

    logic [4:0] through [24];               // dropped lanes from j - 2^level + 1 to j

    for (genvar lane = 0; lane < 24; lane++) begin : g_lane
      if (level == 0) begin : g_mask
        assign through[lane] = {4'd0, !held_mask[lane]};
      end else if (lane >= STEP) begin : g_add
        assign through[lane] = g_zeros[level - 1].through[lane] + g_zeros[level - 1].through[lane - STEP];
      end else begin : g_keep
        assign through[lane] = g_zeros[level - 1].through[lane];
      end
    end
  end

  // COUNTED BEAT
  // The beat before the held one, with the pixels of its last four survivors
  // and the distance that each lane moves in the compaction.
  logic        counted_clk;
  logic [3:0]  counted_count;               // survivors, thermometer code saturating at four
  logic        counted_valid;
  logic [23:0] counted_mask;
  logic [4:0]  counted_shift [24];
  logic [4:0]  counted_total;
  logic [71:0] counted_new_labels;
  logic [89:0] counted_stored_labels;
  logic [7:0]  counted_select_new [4];      // entry 0 is the newest
  logic [9:0]  counted_select_stored [4];
  logic [8:0]  counted_last_older [4];
  logic [8:0]  counted_last_newer [4];

  sst_clock_gate u_counted_gate (
    .clk         (clk),
    .enable      (advance && held_valid),
    .test_enable (scan_en),
    .gated_clk   (counted_clk)
  );

  always_ff @(posedge counted_clk) begin
    counted_mask <= held_mask;
    counted_shift[0] <= 5'd0;
    for (int lane = 1; lane < 24; lane++) begin
      counted_shift[lane] <= g_zeros[5].through[lane - 1];
    end
    counted_total <= 5'd24 - g_zeros[5].through[23];
    counted_new_labels <= held_new_labels;
    counted_stored_labels <= held_stored_labels;
    for (int entry = 0; entry < 4; entry++) begin
      counted_select_new[entry] <= held_select_new[entry];
      counted_select_stored[entry] <= held_select_stored[entry];
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_counted_last
    always_comb begin
      counted_last_older[entry] = 9'd0;
      counted_last_newer[entry] = 9'd0;
      for (int pixel = 0; pixel < 8; pixel++) begin
        counted_last_newer[entry] = counted_last_newer[entry] | ({9{counted_select_new[entry][pixel]}} & counted_new_labels[9 * pixel +: 9]);
      end
      for (int pixel = 0; pixel < 10; pixel++) begin
        counted_last_older[entry] = counted_last_older[entry] | ({9{counted_select_stored[entry][pixel]}} & counted_stored_labels[9 * pixel +: 9]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_count <= 4'd0;
    end else if (advance) begin
      counted_count <= held_count;
    end
  end

  assign counted_valid = counted_count[0];

  // RECENT PAIRS
  // The recent pairs are the last four written before the counted beat, and
  // the window is the last four written before the held beat, which becomes
  // the recent pairs when the counted beat moves on. Entry 0 is the newest.
  logic [3:0] recent_valid;
  logic       recent_clk;
  logic [8:0] recent_older [4];
  logic [8:0] recent_newer [4];

  logic [8:0] window_older [4];
  logic [8:0] window_newer [4];
  logic [3:0] window_valid;

  for (genvar entry = 0; entry < 4; entry++) begin : g_window
    always_comb begin
      window_older[entry] = counted_last_older[entry];
      window_newer[entry] = counted_last_newer[entry];
      window_valid[entry] = 1'b1;
      if (!counted_count[entry]) begin
        window_older[entry] = recent_older[entry];
        window_newer[entry] = recent_newer[entry];
        window_valid[entry] = recent_valid[entry];
        for (int moved = 1; moved <= entry; moved++) begin
          if (counted_count[moved - 1]) begin
            window_older[entry] = recent_older[entry - moved];
            window_newer[entry] = recent_newer[entry - moved];
            window_valid[entry] = recent_valid[entry - moved];
          end
        end
      end
    end
  end

  sst_clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (advance && counted_valid),
    .test_enable (scan_en),
    .gated_clk   (recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      recent_older[entry] <= window_older[entry];
      recent_newer[entry] <= window_newer[entry];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= 4'd0;
    end else if (header_accept) begin
      recent_valid <= 4'd0;
    end else if (advance && counted_valid) begin
      recent_valid <= window_valid;
    end
  end

  // FILTER
  // The counted beat's pairs and the recent pairs are compared apart rather
  // than through the window, so that no select lies ahead of the compares.
  // The held beat's survivors count as written, so an earlier pair stays
  // among the last four only while fewer than four pairs follow it.
  logic [7:0] new_equal_held [8];           // request new label i against held new label
  logic [9:0] stored_equal_held [10];
  logic [3:0] new_equal_counted [8];
  logic [3:0] stored_equal_counted [10];
  logic [3:0] new_equal_recent [8];
  logic [3:0] stored_equal_recent [10];
  logic [3:0] following;                    // pairs after the recent ones, thermometer code
  logic [3:0] counted_live;
  logic [3:0] recent_live;

  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_new_equal
    for (genvar other = 0; other < 8; other++) begin : g_held
      assign new_equal_held[pixel][other] = new_labels[9 * pixel +: 9] == held_new_labels[9 * other +: 9];
    end
    for (genvar entry = 0; entry < 4; entry++) begin : g_window
      assign new_equal_counted[pixel][entry] = new_labels[9 * pixel +: 9] == counted_last_newer[entry];
      assign new_equal_recent[pixel][entry] = new_labels[9 * pixel +: 9] == recent_newer[entry];
    end
  end

  for (genvar pixel = 0; pixel < 10; pixel++) begin : g_stored_equal
    for (genvar other = 0; other < 10; other++) begin : g_held
      assign stored_equal_held[pixel][other] = stored_labels[9 * pixel +: 9] == held_stored_labels[9 * other +: 9];
    end
    for (genvar entry = 0; entry < 4; entry++) begin : g_window
      assign stored_equal_counted[pixel][entry] = stored_labels[9 * pixel +: 9] == counted_last_older[entry];
      assign stored_equal_recent[pixel][entry] = stored_labels[9 * pixel +: 9] == recent_older[entry];
    end
  end

  assign following = add_saturated(counted_count, held_count);

  for (genvar entry = 0; entry < 4; entry++) begin : g_live
    assign counted_live[entry] = counted_count[entry] && !held_count[3 - entry];
    assign recent_live[entry] = recent_valid[entry] && !following[3 - entry];
  end

  for (genvar lane = 0; lane < 24; lane++) begin : g_filter
    localparam int NEW = lane / 3;
    localparam int STORED = lane / 3 + lane % 3;

    logic [23:0] held_hit;
    logic [3:0]  counted_hit;
    logic [3:0]  recent_hit;

    for (genvar other = 0; other < 24; other++) begin : g_held_lane
      assign held_hit[other] = held_last_four[other]
                            && new_equal_held[NEW][other / 3]
                            && stored_equal_held[STORED][other / 3 + other % 3];
    end

    assign counted_hit = counted_live & new_equal_counted[NEW] & stored_equal_counted[STORED];
    assign recent_hit = recent_live & new_equal_recent[NEW] & stored_equal_recent[STORED];
    assign survivors[lane] = requests_valid && lane_valid[lane] && held_hit == 24'd0 && counted_hit == 4'd0 && recent_hit == 4'd0;
  end

  // COMPACTION
  // One bit of each distance per level, from the lowest. The moves of every
  // level are worked out on the counted beat and registered, and the pairs
  // follow them a cycle later through plain muxes. Survivors keep their
  // order, so no two of them ever meet in one position.
  logic routed_clk;

  for (genvar level = 0; level <= 5; level++) begin : g_route
    logic [23:0] occupied;
    logic [23:0] move;                      // position takes the one STEP above
    logic [4:0]  shift [24];                // distance still to move

    if (level > 0) begin : g_register
      logic [23:0] routed_move;

      always_ff @(posedge routed_clk) begin
        routed_move <= move;
      end
    end

    for (genvar position = 0; position < 24; position++) begin : g_position
      if (level == 0) begin : g_lane
        assign occupied[position] = counted_mask[position];
        assign move[position] = 1'b0;
        assign shift[position] = counted_shift[position];
      end else begin : g_move
        localparam int STEP = 1 << (level - 1);

        logic stay;
        logic arrive;

        assign stay = g_route[level - 1].occupied[position] && !g_route[level - 1].shift[position][level - 1];
        if (position + STEP < 24) begin : g_from_above
          assign arrive = g_route[level - 1].occupied[position + STEP] && g_route[level - 1].shift[position + STEP][level - 1];
          assign shift[position] = ({5{stay}} & g_route[level - 1].shift[position])
                                | ({5{arrive}} & g_route[level - 1].shift[position + STEP]);
        end else begin : g_top
          assign arrive = 1'b0;
          assign shift[position] = {5{stay}} & g_route[level - 1].shift[position];
        end
        assign occupied[position] = stay || arrive;
        assign move[position] = arrive;
      end
    end
  end

  // ROUTED BEAT
  // The extra stage adds a cycle to the queue and leaves the filter and the
  // write order as they are. A position that ends empty carries any pair,
  // since only open slots are written.
  logic        routed_valid;
  logic [23:0] routed_slots;
  logic [4:0]  routed_total;
  logic [71:0] routed_new_labels;
  logic [89:0] routed_stored_labels;

  sst_clock_gate u_routed_gate (
    .clk         (clk),
    .enable      (advance && counted_valid),
    .test_enable (scan_en),
    .gated_clk   (routed_clk)
  );

  always_ff @(posedge routed_clk) begin
    routed_slots <= g_route[5].occupied;
    routed_total <= counted_total;
    routed_new_labels <= counted_new_labels;
    routed_stored_labels <= counted_stored_labels;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      routed_valid <= 1'b0;
    end else if (advance) begin
      routed_valid <= counted_valid;
    end
  end

  for (genvar level = 0; level <= 5; level++) begin : g_compact
    logic [17:0] pair [24];

    for (genvar position = 0; position < 24; position++) begin : g_position
      if (level == 0) begin : g_lane
        assign pair[position] = {routed_stored_labels[9 * (position / 3 + position % 3) +: 9], routed_new_labels[9 * (position / 3) +: 9]};
      end else if (position + (1 << (level - 1)) < 24) begin : g_from_above
        assign pair[position] = g_route[level].g_register.routed_move[position] ? g_compact[level - 1].pair[position + (1 << (level - 1))] : g_compact[level - 1].pair[position];
      end else begin : g_top
        assign pair[position] = g_compact[level - 1].pair[position];
      end
    end
  end

  // PENDING BEAT
  // Slot s goes to entry base + s. Every beat starts where the one before it
  // ended, so the base follows from the counts alone.
  logic        pending_clk;
  logic [17:0] pending_pair [24];
  logic [23:0] pending_slots;
  logic [23:0] pending_open;                // slots still to write, at most one pass of the entries
  logic [4:0]  pending_done;                // slots written
  logic [4:0]  pending_remaining;           // slots still to write
  logic        pending_fits;                // every remaining slot is written in this cycle
  pointer_t    pending_base;                // entry of slot 0
  pointer_t    allocation;                  // base of the next beat
  count_t      free;
  logic        read;

  sst_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (advance && routed_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    for (int slot = 0; slot < 24; slot++) begin
      pending_pair[slot] <= g_compact[5].pair[slot];
    end
    pending_slots <= routed_slots;
    pending_base <= allocation;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocation <= '0;
    end else if (advance && routed_valid) begin
      if (8'(allocation) + 8'(routed_total) >= 8'(2 * DEPTH)) begin
        allocation <= pointer_t'(8'(allocation) + 8'(routed_total) - 8'(2 * DEPTH));
      end else if (8'(allocation) + 8'(routed_total) >= 8'(DEPTH)) begin
        allocation <= pointer_t'(8'(allocation) + 8'(routed_total) - 8'(DEPTH));
      end else begin
        allocation <= pointer_t'(8'(allocation) + 8'(routed_total));
      end
    end
  end

  assign advance = pending_fits;

  // WRITE ACCOUNTING
  // A partial write fills every free entry, so when the beat does not fit
  // the written count is the free count. The fit flag for the next cycle
  // takes in the read of this cycle.
  logic [4:0]  incoming;
  logic [4:0]  done_next;
  logic [4:0]  remaining_next;
  logic [6:0]  demand;
  count_t      free_next;
  logic [23:0] open_next;

  assign incoming = routed_valid ? routed_total : 5'd0;

  always_comb begin
    if (advance) begin
      done_next = 5'd0;
      remaining_next = incoming;
      free_next = free - count_t'(pending_remaining) + count_t'(read);
      demand = 7'(incoming) + 7'(pending_remaining);
    end else begin
      done_next = pending_done + 5'(free);
      remaining_next = pending_remaining - 5'(free);
      free_next = count_t'(read);
      demand = 7'(pending_remaining);
    end
  end

  for (genvar slot = 0; slot < 24; slot++) begin : g_open
    if (slot < DEPTH) begin : g_first_pass
      assign open_next[slot] = advance ? routed_valid && routed_slots[slot] : pending_slots[slot] && 5'(slot) >= done_next;
    end else begin : g_later_pass
      assign open_next[slot] = !advance && pending_slots[slot] && 5'(slot) >= done_next && slot < int'(done_next) + DEPTH;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_open <= 24'd0;
      pending_remaining <= 5'd0;
      pending_fits <= 1'b1;
      free <= count_t'(DEPTH);
    end else begin
      pending_open <= open_next;
      pending_remaining <= remaining_next;
      pending_fits <= demand <= 7'(free) + 7'(read);
      free <= free_next;
    end
  end

  // The done count is cleared by every beat that enters and read only while
  // that beat is partly written, so it carries no reset.
  always_ff @(posedge clk) begin
    pending_done <= done_next;
  end

  // ROTATION
  // The open slots are shifted left by the base over a line of DEPTH + 23
  // positions, and the part past the last entry folds back to entry 0. An
  // open slot that lands on an occupied entry waits there.
  logic [17:0]      entry_input [DEPTH];
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_valid;

  for (genvar level = 0; level <= POINTER_WIDTH; level++) begin : g_rotate
    localparam int STEP = 2 ** level / 2;

    logic [18:0] line [LINE_WIDTH];         // {open, pair}

    for (genvar position = 0; position < LINE_WIDTH; position++) begin : g_position
      if (level == 0 && position < 24) begin : g_slot
        // Below 24 entries two slots can fold onto one entry, so a slot
        // that is not open is cleared.
        if (DEPTH < 24) begin : g_clear
          assign line[position] = {pending_open[position], {18{pending_open[position]}} & pending_pair[position]};
        end else begin : g_pass
          assign line[position] = {pending_open[position], pending_pair[position]};
        end
      end else if (level == 0) begin : g_empty
        assign line[position] = 19'd0;
      end else if (position >= STEP) begin : g_shift
        assign line[position] = pending_base[level - 1] ? g_rotate[level - 1].line[position - STEP] : g_rotate[level - 1].line[position];
      end else begin : g_low
        assign line[position] = pending_base[level - 1] ? 19'd0 : g_rotate[level - 1].line[position];
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_fold
    logic [18:0] folded;

    always_comb begin
      folded = 19'd0;
      for (int position = entry; position < LINE_WIDTH; position += DEPTH) begin
        folded = folded | g_rotate[POINTER_WIDTH].line[position];
      end
    end

    assign entry_write[entry] = folded[18] && !entry_valid[entry];
    assign entry_input[entry] = folded[17:0];
  end

  // ENTRIES
  logic [17:0]      entry_pair [DEPTH];
  logic [DEPTH-1:0] head;                   // one-hot entry to read next

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [17:0] pair;

    sst_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pair <= entry_input[entry];
    end

    assign entry_pair[entry] = pair;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (entry_write[entry]) begin
        entry_valid[entry] <= 1'b1;
      end else if (read && head[entry]) begin
        entry_valid[entry] <= 1'b0;
      end
    end
  end

  // READ
  // The head entry moves into a two-register output buffer whenever the
  // spare register is empty, so the engine's ready reaches only the buffer.
  // The read flag is registered from the next state, because it drives the
  // head and every entry's valid bit.
  logic [17:0] fetched;
  logic        take;
  logic        output_load;
  logic        output_valid_next;
  logic [17:0] output_pair;
  logic        spare_valid;
  logic        spare_valid_next;
  logic [17:0] spare_pair;

  always_comb begin
    fetched = 18'd0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      fetched = fetched | ({18{head[entry]}} & entry_pair[entry]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= DEPTH'(1);
    end else if (read) begin
      head <= {head[DEPTH-2:0], head[DEPTH-1]};
    end
  end

  assign take = union_valid && union_ready;
  assign output_load = !union_valid || take;
  assign output_valid_next = output_load ? spare_valid || read : union_valid;
  assign spare_valid_next = spare_valid ? !take : read && union_valid && !take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      union_valid <= 1'b0;
      spare_valid <= 1'b0;
      read <= 1'b0;
    end else begin
      union_valid <= output_valid_next;
      spare_valid <= spare_valid_next;
      read <= !spare_valid_next && free_next != count_t'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_pair <= spare_valid ? spare_pair : fetched;
    end
    if (!spare_valid) begin
      spare_pair <= fetched;
    end
  end

  assign union_older = output_pair[17:9];
  assign union_newer = output_pair[8:0];

  // IDLE
  // Registered from the next state of every stage, so that it holds for the
  // cycle it describes and leaves the queue from a flop. It follows the reset
  // state from the first clocks of a reset, so it carries no reset itself.
  logic held_valid_next;
  logic counted_valid_next;
  logic routed_valid_next;

  assign held_valid_next = advance ? requests_valid : held_valid;
  assign counted_valid_next = advance ? held_count[0] : counted_valid;
  assign routed_valid_next = advance ? counted_valid : routed_valid;

  always_ff @(posedge clk) begin
    idle <= !held_valid_next
         && !counted_valid_next
         && !routed_valid_next
         && remaining_next == 5'd0
         && free_next == count_t'(DEPTH)
         && !output_valid_next;
  end

endmodule
