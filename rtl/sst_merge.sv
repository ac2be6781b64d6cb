// Root record store and merger for the two table sets.
module sst_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        newer_set,          // set that takes the arriving swath

  input  logic        record_write,       // record of the arriving swath, written to the newer set
  input  logic [8:0]  record_label,       // label of the record
  input  logic [63:0] record_features,    // root record format

  input  logic        merge_valid,        // merge request from the engine
  output logic        merge_ready,        // request taken in a cycle with merge_valid high
  input  logic        merge_from_set,     // set of the root that lost
  input  logic [8:0]  merge_from_label,   // label of the root that lost
  input  logic        merge_into_set,     // set of the surviving root
  input  logic [8:0]  merge_into_label,   // label of the surviving root, written with the result

  input  logic        walk_set,           // set being walked
  input  logic        walk_record_read,   // read walk_record_label of walk_set
  input  logic [8:0]  walk_record_label,  // record to read
  output logic [63:0] walk_record,        // record read, valid two cycles after walk_record_read

  output logic        idle                // no merge in progress
);

  typedef enum logic [2:0] {
    MERGE_IDLE,
    MERGE_SECOND,
    MERGE_WAIT,
    MERGE_COMBINE,
    MERGE_WRITE
  } merge_state_t;

  // RECORD MACROS
  logic        record0_enable;
  logic        record0_write;
  logic [8:0]  record0_address;
  logic [63:0] record0_write_data;
  logic [63:0] record0_read_data;
  logic        record1_enable;
  logic        record1_write;
  logic [8:0]  record1_address;
  logic [63:0] record1_write_data;
  logic [63:0] record1_read_data;

  sst_sram_1p_512x64 u_record0 (
    .clk           (clk),
    .enable        (record0_enable),
    .write         (record0_write),
    .write_through (1'b0),
    .address       (record0_address),
    .write_data    (record0_write_data),
    .read_data     (record0_read_data)
  );

  sst_sram_1p_512x64 u_record1 (
    .clk           (clk),
    .enable        (record1_enable),
    .write         (record1_write),
    .write_through (1'b0),
    .address       (record1_address),
    .write_data    (record1_write_data),
    .read_data     (record1_read_data)
  );

  // CAPTURE AT THE MACRO PINS
  logic [1:0]  read_issued;
  logic [63:0] capture0;
  logic [63:0] capture1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 2'b00;
    end else begin
      read_issued <= {record1_enable && !record1_write, record0_enable && !record0_write};
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued[0]) begin
      capture0 <= record0_read_data;
    end
    if (read_issued[1]) begin
      capture1 <= record1_read_data;
    end
  end

  assign walk_record = walk_set ? capture1 : capture0;

  // MERGE SEQUENCE
  // Records in different macros are read in one cycle. Two newer roots share
  // a macro, so their records are read in turn and the first one is parked in
  // the result register until the second is captured.
  merge_state_t state;
  logic         same_macro;
  logic         from_set;
  logic         into_set;
  logic [8:0]   into_label;
  logic [63:0]  result;
  logic         start;

  assign merge_ready = state == MERGE_IDLE;
  assign idle = state == MERGE_IDLE;
  assign start = merge_valid && state == MERGE_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= MERGE_IDLE;
    end else begin
      case (state)
        MERGE_IDLE: begin
          if (start && merge_from_set == merge_into_set) begin
            state <= MERGE_SECOND;
          end else if (start) begin
            state <= MERGE_WAIT;
          end
        end
        MERGE_SECOND: begin
          state <= MERGE_WAIT;
        end
        MERGE_WAIT: begin
          state <= MERGE_COMBINE;
        end
        MERGE_COMBINE: begin
          state <= MERGE_WRITE;
        end
        default: begin
          state <= MERGE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      same_macro <= merge_from_set == merge_into_set;
      from_set <= merge_from_set;
      into_set <= merge_into_set;
      into_label <= merge_into_label;
    end
  end

  // COMBINE
  logic [63:0] from_record;
  logic [63:0] into_record;
  logic [63:0] combined;
  logic [10:0] count_sum;

  assign from_record = same_macro ? result : (from_set ? capture1 : capture0);
  assign into_record = into_set ? capture1 : capture0;
  assign count_sum = {1'b0, from_record[55:46]} + {1'b0, into_record[55:46]};

  always_comb begin
    combined[10:0] = from_record[10:0] < into_record[10:0] ? from_record[10:0] : into_record[10:0];
    combined[21:11] = from_record[21:11] > into_record[21:11] ? from_record[21:11] : into_record[21:11];
    combined[33:22] = from_record[33:22] < into_record[33:22] ? from_record[33:22] : into_record[33:22];
    combined[45:34] = from_record[45:34] > into_record[45:34] ? from_record[45:34] : into_record[45:34];
    combined[55:46] = count_sum[10] ? 10'd1023 : count_sum[9:0];
    combined[63:56] = from_record[63:56] > into_record[63:56] ? from_record[63:56] : into_record[63:56];
  end

  always_ff @(posedge clk) begin
    if (state == MERGE_WAIT && same_macro) begin
      result <= from_set ? capture1 : capture0;
    end else if (state == MERGE_COMBINE) begin
      result <= combined;
    end
  end

  // MACRO PORTS
  logic record0_input;
  logic record1_input;
  logic walk0;
  logic walk1;
  logic from0;
  logic from1;
  logic into0;
  logic into1;
  logic second0;
  logic second1;
  logic write0;
  logic write1;

  assign record0_input = record_write && !newer_set;
  assign record1_input = record_write && newer_set;
  assign walk0 = walk_record_read && !walk_set;
  assign walk1 = walk_record_read && walk_set;
  assign from0 = start && !merge_from_set;
  assign from1 = start && merge_from_set;
  assign into0 = start && merge_from_set != merge_into_set && !merge_into_set;
  assign into1 = start && merge_from_set != merge_into_set && merge_into_set;
  assign second0 = state == MERGE_SECOND && !into_set;
  assign second1 = state == MERGE_SECOND && into_set;
  assign write0 = state == MERGE_WRITE && !into_set;
  assign write1 = state == MERGE_WRITE && into_set;

  assign record0_enable = record0_input || walk0 || from0 || into0 || second0 || write0;
  assign record1_enable = record1_input || walk1 || from1 || into1 || second1 || write1;
  assign record0_write = record0_input || write0;
  assign record1_write = record1_input || write1;
  assign record0_write_data = record0_input ? record_features : result;
  assign record1_write_data = record1_input ? record_features : result;

  always_comb begin
    if (record0_input) begin
      record0_address = record_label;
    end else if (walk0) begin
      record0_address = walk_record_label;
    end else if (from0) begin
      record0_address = merge_from_label;
    end else if (into0) begin
      record0_address = merge_into_label;
    end else begin
      record0_address = into_label;
    end

    if (record1_input) begin
      record1_address = record_label;
    end else if (walk1) begin
      record1_address = walk_record_label;
    end else if (from1) begin
      record1_address = merge_from_label;
    end else if (into1) begin
      record1_address = merge_into_label;
    end else begin
      record1_address = into_label;
    end
  end

endmodule
