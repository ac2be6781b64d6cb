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
  input  logic         m_axis_blob_tready,  // drives the output slice load enables and the buffer pointers directly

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
    logic [2:0]  reported;
    logic [63:0] record;
    logic [7:0]  region_set;
    logic [8:0]  label;             // root label, or blob count in a trailer
  } blob_t;

  localparam int BUFFER_DEPTH = 4;

  // WALK CONTROL
  resolve_state_t state;
  logic [15:0]    swath;
  logic [8:0]     address;
  logic [8:0]     blob_count;
  logic           issue;
  logic           trailer_load;
  logic           entry_valid;
  logic           entry_root;
  logic           found_root;
  logic           read_pending;
  logic [2:0]     buffer_count;
  logic           buffer_empty;
  logic           slice_valid;

  // A read is issued only while every read in flight and every record held
  // downstream still fit in the buffer and the slice, so that no captured
  // entry ever has to wait. With five places a walk of roots reads every
  // cycle while the port takes every record. A found entry counts only as a
  // root.
  logic [1:0] in_flight;
  logic [2:0] stored;
  logic [2:0] committed;

  assign in_flight = {1'b0, read_pending} + {1'b0, entry_valid} + {1'b0, found_root};
  assign stored = buffer_count + {2'd0, slice_valid};
  assign committed = {1'b0, in_flight} + stored;
  assign issue = state == RESOLVE_WALK && committed <= 3'd4;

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
          if (buffer_empty) begin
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
  // so that the wide buffer and slice loads come from a flop and not from the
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

  // BLOB OR TRAILER
  // The trailer is built while no root is found, so the found flag alone
  // selects between them.
  blob_t built;
  logic  built_trailer;

  assign trailer_load = state == RESOLVE_FINISH && in_flight == 2'd0 && buffer_count != 3'(BUFFER_DEPTH);

  always_comb begin
    built.reported = found_root ? strictest.code : 3'd0;
    built.record = found_root ? found_record : 64'd0;
    built.region_set = found_root ? found_region_set : 8'd0;
    built.label = found_root ? found_label : blob_count;
  end
  assign built_trailer = !found_root;

  // OUTPUT BUFFER
  // A record goes straight to the slice when the buffer is empty and the
  // slice loads, and into the buffer otherwise. The entry at the write pointer
  // is written on every push, so that m_axis_blob_tready reaches only the
  // slice load enables and the pointers, not the entries. A walk ends only
  // once its trailer has left the buffer, so the buffer holds no swath index.
  logic        push;
  logic        bypass;
  logic        pop;
  logic        slice_load;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  blob_t       buffer [BUFFER_DEPTH];
  logic        buffer_trailer [BUFFER_DEPTH];
  blob_t       slice;

  assign push = found_root || trailer_load;
  assign buffer_empty = buffer_count == 3'd0;
  assign slice_load = !slice_valid || m_axis_blob_tready;
  assign bypass = buffer_empty && slice_load;
  assign pop = !buffer_empty && slice_load;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= built;
      buffer_trailer[write_pointer] <= built_trailer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (push && !bypass) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, push && !bypass} - {2'd0, pop};
    end
  end

  // OUTPUT SLICE
  logic        slice_fill;
  logic        slice_trailer;
  logic        next_trailer;
  logic [15:0] slice_swath;

  assign slice_fill = slice_load && (!buffer_empty || push);
  assign next_trailer = buffer_empty ? built_trailer : buffer_trailer[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_trailer <= 1'b0;
    end else begin
      if (slice_load) begin
        slice_valid <= !buffer_empty || push;
      end
      if (slice_fill) begin
        slice_trailer <= next_trailer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slice_fill) begin
      slice <= buffer_empty ? built : buffer[read_pointer];
      slice_swath <= swath;
    end
  end

  assign m_axis_blob_tvalid = slice_valid;
  assign m_axis_blob_tlast = slice_trailer;
  assign m_axis_blob_tdata = {slice_trailer, 15'd0, slice_swath, 5'd0, slice.reported, slice.record[55:0],
                              slice.record[63:56], slice.region_set, 7'd0, slice.label};

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blob_sent <= 1'b0;
    end else begin
      blob_sent <= slice_fill && !next_trailer;
    end
  end

endmodule
