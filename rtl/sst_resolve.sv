// Table walk and blob record output.
module sst_resolve (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         resolve_request,     // taken in a cycle with resolve_busy low
  input  logic         resolve_set,         // set to resolve, sampled with the request
  input  logic [15:0]  resolve_swath,       // swath index of that set, sampled with the request
  output logic         resolve_busy,        // from the cycle after the request until the trailer is in the output slice
  input  logic         unions_idle,         // union path idle, the walk waits for it
  input  logic [23:0]  rank_active,         // rank of region r at [3r+2:3r]

  output logic         walk_active,         // resolver owns the tables
  output logic         walk_set,            // set being walked
  output logic         walk_read,           // read walk_address of walk_set
  output logic [8:0]   walk_address,        // entry to read
  input  logic [31:0]  walk_entry,          // entry read, valid two cycles after walk_read
  output logic         walk_invalidate,     // write the entry at walk_address invalid

  output logic         walk_record_read,    // read walk_record_label of walk_set
  output logic [8:0]   walk_record_label,   // record to read
  input  logic [63:0]  walk_record,         // record read, valid two cycles after walk_record_read

  output logic [127:0] m_axis_blob_tdata,   // blob record or trailer
  output logic         m_axis_blob_tlast,   // high on every trailer
  output logic         m_axis_blob_tvalid,  // record valid, low in reset
  input  logic         m_axis_blob_tready,  // drives the output slice load enables directly

  output logic         blob_sent            // pulse per blob record entering the output slice
);

  typedef enum logic [2:0] {
    RESOLVE_IDLE,
    RESOLVE_WAIT,
    RESOLVE_WALK,
    RESOLVE_FINISH,
    RESOLVE_TRAILER
  } resolve_state_t;

  typedef struct packed {
    logic [15:0] swath;
    logic [2:0]  reported;
    logic [63:0] record;
    logic [7:0]  region_set;
    logic [8:0]  label;             // root label, or blob count in a trailer
  } blob_t;

  // WALK CONTROL
  resolve_state_t state;
  logic [15:0]    swath;
  logic [8:0]     address;
  logic [8:0]     blob_count;
  logic           issue;
  logic           held_valid;
  logic           held_leaves;
  logic           trailer_load;
  logic           entry_valid;
  logic           entry_root;
  logic           found_root;
  logic           read_pending;
  logic           skid_valid;
  logic           slice_valid;

  // A read is issued only when every read in flight and every record held
  // downstream still fits in the held entry and the two output registers, so
  // no captured entry ever has to wait at the macro pins. A found entry counts
  // only as a root, so that a walk without roots still reads every cycle.
  logic [1:0] in_flight;
  logic [1:0] stored;
  logic [2:0] committed;

  assign in_flight = {1'b0, read_pending} + {1'b0, entry_valid} + {1'b0, found_root};
  assign stored = {1'b0, held_valid} + {1'b0, skid_valid} + {1'b0, slice_valid};
  assign committed = {1'b0, in_flight} + {1'b0, stored};
  assign issue = state == RESOLVE_WALK && committed <= 3'd2;

  assign resolve_busy = state != RESOLVE_IDLE;
  assign walk_active = state == RESOLVE_WALK;
  assign walk_read = issue;
  assign walk_address = address;
  assign walk_invalidate = issue;
  assign walk_record_read = issue;
  assign walk_record_label = address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESOLVE_IDLE;
    end else begin
      case (state)
        RESOLVE_IDLE: begin
          if (resolve_request) begin
            state <= RESOLVE_WAIT;
          end
        end
        RESOLVE_WAIT: begin
          if (unions_idle) begin
            state <= RESOLVE_WALK;
          end
        end
        RESOLVE_WALK: begin
          if (issue && address == 9'd511) begin
            state <= RESOLVE_FINISH;
          end
        end
        RESOLVE_FINISH: begin
          if (trailer_load) begin
            state <= RESOLVE_TRAILER;
          end
        end
        default: begin
          if (held_leaves) begin
            state <= RESOLVE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == RESOLVE_IDLE && resolve_request) begin
      walk_set <= resolve_set;
      swath <= resolve_swath;
    end
    if (state == RESOLVE_WAIT) begin
      address <= 9'd0;
    end else if (issue) begin
      address <= address + 9'd1;
    end
    if (state == RESOLVE_WAIT) begin
      blob_count <= 9'd0;
    end else if (found_root) begin
      blob_count <= blob_count + 9'd1;
    end
  end

  // READS IN FLIGHT
  logic [8:0]  read_label;
  logic [8:0]  entry_label;
  logic [12:0] unused_entry_spare;

  assign unused_entry_spare = walk_entry[31:19];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      read_pending <= issue;
      entry_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_label <= address;
    entry_label <= read_label;
  end

  // A finished root is valid and points at itself in its own set.
  assign entry_root = entry_valid && walk_entry[18] && walk_entry[9] == walk_set && walk_entry[8:0] == entry_label;

  // FOUND ENTRY
  // Every entry and its record are registered once more with the root flag,
  // so that the held entry's wide load comes from a flop and not from the
  // root compare.
  logic [8:0]  found_label;
  logic [7:0]  found_region_set;
  logic [63:0] found_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_root <= 1'b0;
    end else begin
      found_root <= entry_root;
    end
  end

  always_ff @(posedge clk) begin
    found_label <= entry_label;
    found_region_set <= walk_entry[17:10];
    found_record <= walk_record;
  end

  // REPORTED REGION
  // Pairwise choice in code order: the higher code wins only with a strictly
  // higher rank, so ties go to the lower code and an empty set gives code 0.
  // It is taken from the found entry, since the ranks hold still while a
  // walk runs.
  typedef struct packed {
    logic       present;
    logic [2:0] rank;
    logic [2:0] code;
  } candidate_t;

  function automatic candidate_t stricter(input candidate_t lower, input candidate_t higher);
    if (higher.present && (!lower.present || higher.rank > lower.rank)) begin
      return higher;
    end
    return lower;
  endfunction

  candidate_t [7:0] regions;
  candidate_t [3:0] pairs;
  candidate_t [1:0] quads;
  candidate_t       strictest;
  logic [3:0]       unused_strictest;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      regions[r] = {found_region_set[r], rank_active[3*r +: 3], 3'(r)};
    end
    for (int i = 0; i < 4; i++) begin
      pairs[i] = stricter(regions[2*i], regions[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      quads[i] = stricter(pairs[2*i], pairs[2*i+1]);
    end
    strictest = stricter(quads[0], quads[1]);
  end

  assign unused_strictest = {strictest.present, strictest.rank};

  // HELD ENTRY
  logic        held_trailer;
  logic [8:0]  held_label;
  logic [7:0]  held_region_set;
  logic [2:0]  held_reported;
  logic [63:0] held_record;

  assign held_leaves = held_valid && !skid_valid;
  // The trailer waits for an empty held entry rather than one that is
  // leaving, so that the held entry's load enable comes from flops alone.
  assign trailer_load = state == RESOLVE_FINISH && !read_pending && !entry_valid && !found_root && !held_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (found_root || trailer_load) begin
      held_valid <= 1'b1;
    end else if (held_leaves) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (found_root) begin
      held_trailer <= 1'b0;
      held_label <= found_label;
      held_region_set <= found_region_set;
      held_reported <= strictest.code;
      held_record <= found_record;
    end else if (trailer_load) begin
      held_trailer <= 1'b1;
      held_label <= blob_count;
      held_region_set <= 8'd0;
      held_reported <= 3'd0;
      held_record <= 64'd0;
    end
  end

  // OUTPUT SLICE
  // The slice register drives the port, and the skid register behind it takes
  // the held entry's record when the slice is not free. Both load enables come
  // straight from m_axis_blob_tready.
  blob_t built;
  blob_t skid;
  blob_t slice;
  logic  skid_trailer;
  logic  slice_load;
  logic  slice_trailer;

  always_comb begin
    built.swath = swath;
    built.reported = held_reported;
    built.record = held_record;
    built.region_set = held_region_set;
    built.label = held_label;
  end
  assign slice_load = !slice_valid || m_axis_blob_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_trailer <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (slice_load) begin
        slice_valid <= skid_valid || held_leaves;
      end
      if (slice_load && (skid_valid || held_leaves)) begin
        slice_trailer <= skid_valid ? skid_trailer : held_trailer;
      end
      if (skid_valid) begin
        skid_valid <= !slice_load;
      end else begin
        skid_valid <= held_leaves && !slice_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slice_load && (skid_valid || held_leaves)) begin
      slice <= skid_valid ? skid : built;
    end
    if (held_leaves && !slice_load) begin
      skid <= built;
      skid_trailer <= held_trailer;
    end
  end

  assign m_axis_blob_tvalid = slice_valid;
  assign m_axis_blob_tlast = slice_trailer;
  assign m_axis_blob_tdata = {slice_trailer, 15'd0, slice.swath, 5'd0, slice.reported, slice.record[55:0],
                              slice.record[63:56], slice.region_set, 7'd0, slice.label};

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blob_sent <= 1'b0;
    end else begin
      blob_sent <= held_leaves && !held_trailer;
    end
  end

endmodule
