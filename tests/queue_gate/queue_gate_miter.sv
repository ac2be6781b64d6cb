module queue_gate_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        header_accept,
  input logic        requests_valid,
  input logic [23:0] lane_valid,
  input logic [71:0] new_labels,
  input logic [89:0] stored_labels,
  input logic        union_ready
);

  // ORIGINAL AND MUTATED QUEUE
  // The queue reads union_ready only together with union_valid, so both
  // copies share one ready input.
  logic       original_requests_ready;
  logic       original_union_valid;
  logic [8:0] original_union_older;
  logic [8:0] original_union_newer;
  logic       original_idle;
  logic       mutant_requests_ready;
  logic       mutant_union_valid;
  logic [8:0] mutant_union_older;
  logic [8:0] mutant_union_newer;
  logic       mutant_idle;

  sst_union_queue u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .header_accept  (header_accept),
    .requests_valid (requests_valid),
    .requests_ready (original_requests_ready),
    .lane_valid     (lane_valid),
    .new_labels     (new_labels),
    .stored_labels  (stored_labels),
    .union_valid    (original_union_valid),
    .union_ready    (union_ready),
    .union_older    (original_union_older),
    .union_newer    (original_union_newer),
    .idle           (original_idle)
  );

  sst_union_queue_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .header_accept  (header_accept),
    .requests_valid (requests_valid),
    .requests_ready (mutant_requests_ready),
    .lane_valid     (lane_valid),
    .new_labels     (new_labels),
    .stored_labels  (stored_labels),
    .union_valid    (mutant_union_valid),
    .union_ready    (union_ready),
    .union_older    (mutant_union_older),
    .union_newer    (mutant_union_newer),
    .idle           (mutant_idle)
  );

  // ENVIRONMENT
  // The head rule is proved on its own by queue_head_check.
  always_comb begin
    assume (!scan_en);
    assume (!(u_original.read && u_original.head[`MUTATED_ENTRY] && !u_original.entry_valid[`MUTATED_ENTRY]));
  end

  // PORTS
  always_comb begin
    assert (original_requests_ready == mutant_requests_ready);
    assert (original_union_valid == mutant_union_valid);
    assert (original_idle == mutant_idle);
`ifdef EVERY_PORT
    assert (original_union_older == mutant_union_older);
    assert (original_union_newer == mutant_union_newer);
`else
    if (original_union_valid) begin
      assert (original_union_older == mutant_union_older);
      assert (original_union_newer == mutant_union_newer);
    end
`endif
  end

  // LEMMAS
  // A mutated entry differs only while it is invalid, it holds its input
  // from the falling edge of a write cycle, and the spare register differs
  // only while it is empty.
`ifdef LEMMAS
  always_comb begin
    if (u_original.g_entry[`MUTATED_ENTRY].pair != u_mutant.g_entry[`MUTATED_ENTRY].pair) begin
      assert (!u_original.entry_valid[`MUTATED_ENTRY]);
    end
    if (!clk && u_original.entry_write[`MUTATED_ENTRY]) begin
      assert (u_mutant.g_entry[`MUTATED_ENTRY].pair == u_original.entry_input[`MUTATED_ENTRY]);
    end
    if (u_original.spare_pair != u_mutant.spare_pair) begin
      assert (!u_original.spare_valid);
    end
  end
`endif

endmodule
