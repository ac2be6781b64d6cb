// Pixel stream front end that decodes each swath and steers its records and bands.
module sst_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_pix_tdata,
  input  logic [1:0]   s_axis_pix_tuser,
  input  logic         s_axis_pix_tlast,
  input  logic         s_axis_pix_tvalid,
  output logic         s_axis_pix_tready,

  input  logic         sweep_busy,
  input  logic         unions_idle,
  input  logic         resolve_busy,

  output logic         newer_set,
  output logic         header_accept,      // pulse, first cycle of the new roles
  output logic         scan_open,

  output logic         band_valid,
  input  logic         band_ready,
  output logic         band_bottom,
  output logic         band_row,
  output logic [7:0]   band_word,
  output logic [127:0] band_data,
  output logic [8:0]   newer_width,
  output logic [8:0]   older_width,        // 0 when the older bank holds no band
  output logic [8:0]   offered_width,      // of the header at the head, before its accept
  output logic [8:0]   offered_older_width,

  output logic         record_write,
  output logic [8:0]   record_label,
  output logic [7:0]   record_region_set,
  output logic [63:0]  record_features,

  output logic         resolve_request,
  output logic         resolve_set,
  output logic [15:0]  resolve_swath,

  output logic         error_order,
  output logic         error_header,
  output logic         error_record
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_RECORD = 2'd1;
  localparam logic [1:0] KIND_TOP    = 2'd2;
  localparam logic [1:0] KIND_BOTTOM = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    RECORDS,
    TOP,
    BOTTOM,
    DISCARD
  } state_t;

  // SKID BUFFER
  // The port register loads only while tready is high. The hold register
  // takes its beat when the decoder stalls in such a cycle, so tready can
  // come from a flop.
  logic [130:0] port_beat;     // {tlast, tuser, tdata}
  logic         port_valid;
  logic [130:0] hold_beat;
  logic         hold_valid;
  logic [130:0] head_beat;
  logic         head_valid;
  logic         take;
  logic         hold_valid_next;
  logic         port_valid_next;

  assign head_valid = hold_valid || port_valid;
  assign head_beat = hold_valid ? hold_beat : port_beat;

  // The hold register is empty whenever tready is high.
  always_comb begin
    if (hold_valid) begin
      hold_valid_next = !take || port_valid;
    end else begin
      hold_valid_next = port_valid && !take && s_axis_pix_tready;
    end
    if (s_axis_pix_tready) begin
      port_valid_next = s_axis_pix_tvalid;
    end else begin
      port_valid_next = port_valid && !take;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_pix_tready) begin
      port_beat <= {s_axis_pix_tlast, s_axis_pix_tuser, s_axis_pix_tdata};
    end
    if (port_valid && (hold_valid ? take : !take && s_axis_pix_tready)) begin
      hold_beat <= port_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      hold_valid <= hold_valid_next;
    end
  end

  // HEAD FIELDS
  logic         head_last;
  logic [1:0]   head_kind;
  logic [127:0] head_data;
  logic [15:0]  header_swath;
  logic [15:0]  header_width;
  logic [15:0]  header_records;
  logic         header_first;
  logic         header_last;
  logic         header_invalid;

  assign head_last = head_beat[130];
  assign head_kind = head_beat[129:128];
  assign head_data = head_beat[127:0];
  assign header_swath = head_data[15:0];
  assign header_width = head_data[31:16];
  assign header_records = head_data[47:32];
  assign header_first = head_data[48];
  assign header_last = head_data[49];
  assign header_invalid = header_width == 16'd0 || header_width > 16'd256 || header_records > 16'd511;

  // SWATH STATE
  state_t      state;
  logic        swath_last;           // last-swath flag of the open swath
  logic [8:0]  records_left;
  logic [10:0] swath_left;           // beats of the open swath not yet taken
  logic [10:0] swath_left_next;
  logic        row;
  logic [7:0]  word;
  logic [7:0]  last_word;            // W - 1
  logic        band_end;
  logic        swath_open;
  logic        compare_top;
  logic [8:0]  newer_band_width;     // width of the completed band in the newer bank
  logic [15:0] newer_swath;
  logic [15:0] older_swath;
  logic        older_empty;          // older set holds no swath of this scan
  logic        older_resolve_due;
  logic        newer_resolve_due;
  logic        issue_older;
  logic        issue_newer;

  assign band_end = row && word == last_word;
  assign offered_width = header_width[8:0];
  assign offered_older_width = scan_open ? newer_band_width : 9'd0;
  assign swath_open = state == RECORDS || state == TOP || state == BOTTOM;
  assign compare_top = older_width != 9'd0;

  // DECODE
  logic   band_free;
  logic   header_ready;
  logic   accept;
  logic   close_scan;
  logic   forward_band;
  logic   forward_record;
  logic   record_fault;
  logic   order_fault;
  logic   header_fault;
  logic   seam_end;
  logic   swath_end;
  logic   band_complete;
  logic   band_step;
  state_t state_next;

  assign band_free = !band_valid || band_ready;

  // A header waits for every due resolve and for the union path to drain.
  assign header_ready = !older_resolve_due
                     && !newer_resolve_due
                     && !resolve_request
                     && !resolve_busy
                     && unions_idle
                     && !band_valid;

  always_comb begin
    take = 1'b0;
    accept = 1'b0;
    close_scan = 1'b0;
    forward_band = 1'b0;
    forward_record = 1'b0;
    record_fault = 1'b0;
    order_fault = 1'b0;
    header_fault = 1'b0;
    seam_end = 1'b0;
    swath_end = 1'b0;
    band_complete = 1'b0;
    band_step = 1'b0;
    state_next = state;

    if (head_valid) begin
      case (state)
        IDLE: begin
          if (head_kind != KIND_HEADER) begin
            take = 1'b1;
            order_fault = 1'b1;
          end else if (header_invalid) begin
            take = 1'b1;
            header_fault = 1'b1;
          end else if (head_last) begin
            take = 1'b1;
            order_fault = 1'b1;
          end else if (header_first && scan_open) begin
            close_scan = 1'b1;
            order_fault = 1'b1;
          end else if (header_ready) begin
            take = 1'b1;
            accept = 1'b1;
            order_fault = !header_first && !scan_open;
          end
          if (take && !accept) begin
            state_next = DISCARD;
          end else if (accept && header_records == 16'd0) begin
            state_next = TOP;
          end else if (accept) begin
            state_next = RECORDS;
          end
        end

        RECORDS: begin
          take = 1'b1;
          if (head_kind != KIND_RECORD || head_last) begin
            order_fault = 1'b1;
            seam_end = 1'b1;
            swath_end = 1'b1;
            state_next = DISCARD;
          end else begin
            record_fault = head_data[8:0] == 9'd0;
            forward_record = head_data[8:0] != 9'd0;
            if (records_left == 9'd1) begin
              state_next = TOP;
            end
          end
        end

        TOP: begin
          if (head_kind != KIND_TOP || head_last) begin
            take = 1'b1;
            order_fault = 1'b1;
            seam_end = 1'b1;
            swath_end = 1'b1;
            state_next = DISCARD;
          end else if (!compare_top || band_free) begin
            take = 1'b1;
            forward_band = compare_top;
            band_step = 1'b1;
            if (band_end) begin
              seam_end = 1'b1;
              state_next = BOTTOM;
            end
          end
        end

        BOTTOM: begin
          if (head_kind != KIND_BOTTOM || head_last != band_end) begin
            take = 1'b1;
            order_fault = 1'b1;
            swath_end = 1'b1;
            state_next = DISCARD;
          end else if (band_free) begin
            take = 1'b1;
            forward_band = 1'b1;
            band_step = 1'b1;
            if (band_end) begin
              band_complete = 1'b1;
              swath_end = 1'b1;
            end
          end
        end

        default: begin
          take = 1'b1;
        end
      endcase
    end

    // Every beat with tlast ends the swath or the discard.
    if (take && head_last) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_open <= 1'b0;
      newer_set <= 1'b0;
      older_empty <= 1'b1;
      older_resolve_due <= 1'b0;
      newer_resolve_due <= 1'b0;
    end else begin
      state <= state_next;
      if (accept) begin
        scan_open <= 1'b1;
        newer_set <= !newer_set;
        older_empty <= !scan_open;
      end else if (close_scan || (swath_end && swath_last)) begin
        scan_open <= 1'b0;
      end
      if (seam_end && !older_empty) begin
        older_resolve_due <= 1'b1;
      end else if (issue_older) begin
        older_resolve_due <= 1'b0;
      end
      if (close_scan || (swath_end && swath_last)) begin
        newer_resolve_due <= 1'b1;
      end else if (issue_newer) begin
        newer_resolve_due <= 1'b0;
      end
    end
  end

  // Header fields, widths and counters are used only inside an accepted swath.
  always_ff @(posedge clk) begin
    if (accept) begin
      older_width <= scan_open ? newer_band_width : 9'd0;
      newer_band_width <= 9'd0;
    end else if (band_complete) begin
      newer_band_width <= newer_width;
    end
    if (accept) begin
      swath_last <= header_last;
      newer_width <= header_width[8:0];
      last_word <= header_width[7:0] - 8'd1;
      records_left <= header_records[8:0];
      newer_swath <= header_swath;
      older_swath <= newer_swath;
    end else if (forward_record || record_fault) begin
      records_left <= records_left - 9'd1;
    end
    swath_left <= swath_left_next;
    if (accept || (band_step && band_end)) begin
      row <= 1'b0;
      word <= 8'd0;
    end else if (band_step) begin
      if (word == last_word) begin
        row <= 1'b1;
        word <= 8'd0;
      end else begin
        word <= word + 8'd1;
      end
    end
  end

  // PORT READY
  // tready comes from a flop, so it is set one cycle ahead and assumes that a
  // beat arrives whenever it is high. Inside a swath it falls once the last
  // beat counted from the header may have arrived, and outside a swath it
  // rises only when a header can be accepted. A header is thereby held at the
  // port while a resolve is due.
  logic [1:0] skid_count;
  logic       skid_room;
  logic       beats_to_come;
  logic       resolve_made_due;
  logic       admit;

  // A beat that ends a swath sets its resolve due only from the next cycle.
  assign resolve_made_due = (seam_end && !older_empty) || close_scan || (swath_end && swath_last);

  assign skid_count = {1'b0, hold_valid} + {1'b0, port_valid};
  assign beats_to_come = swath_left > {8'd0, skid_count} + {10'd0, s_axis_pix_tready};

  always_comb begin
    if (accept) begin
      swath_left_next = {2'd0, header_records[8:0]} + {header_width[8:0], 2'd0};
    end else if (take && swath_open) begin
      swath_left_next = swath_left - 11'd1;
    end else begin
      swath_left_next = swath_left;
    end
    if (s_axis_pix_tready) begin
      skid_room = !hold_valid_next;
    end else begin
      skid_room = !(hold_valid_next && port_valid_next);
    end
    case (state_next)
      IDLE: admit = header_ready && !resolve_made_due && skid_count == {1'b0, take};
      DISCARD: admit = 1'b1;
      default: admit = accept || beats_to_come;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_pix_tready <= 1'b0;
    end else begin
      s_axis_pix_tready <= !sweep_busy && skid_room && admit;
    end
  end

  // RESOLVE REQUESTS
  // The older set is resolved once its seam has been compared and every
  // union it caused is served. A newer resolve follows the older one.
  logic can_issue;

  assign can_issue = !resolve_request
                  && !resolve_busy
                  && unions_idle
                  && !(band_valid && !band_bottom);
  assign issue_older = can_issue && older_resolve_due;
  assign issue_newer = can_issue && newer_resolve_due && !older_resolve_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_request <= 1'b0;
    end else begin
      resolve_request <= issue_older || issue_newer;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_older || issue_newer) begin
      resolve_set <= issue_older ? !newer_set : newer_set;
      resolve_swath <= issue_older ? older_swath : newer_swath;
    end
  end

  // OUTPUT REGISTERS
  // Records and band beats never overlap, so they share one data register.
  logic [127:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
      record_write <= 1'b0;
      header_accept <= 1'b0;
      error_order <= 1'b0;
      error_header <= 1'b0;
      error_record <= 1'b0;
    end else begin
      band_valid <= forward_band || (band_valid && !band_ready);
      record_write <= forward_record;
      header_accept <= accept;
      error_order <= order_fault;
      error_header <= header_fault;
      error_record <= record_fault;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_band || forward_record) begin
      beat_data <= head_data;
    end
    if (forward_band) begin
      band_bottom <= state == BOTTOM;
      band_row <= row;
      band_word <= word;
    end
  end

  assign band_data = beat_data;
  assign record_label = beat_data[8:0];
  assign record_region_set = beat_data[23:16];
  assign record_features = {beat_data[31:24], beat_data[87:78], beat_data[77:66], beat_data[65:54], beat_data[53:43], beat_data[42:32]};

endmodule
