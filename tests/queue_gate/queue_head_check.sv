module queue_head_check (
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

  logic       requests_ready;
  logic       union_valid;
  logic [8:0] union_older;
  logic [8:0] union_newer;
  logic       idle;

  sst_union_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .header_accept  (header_accept),
    .requests_valid (requests_valid),
    .requests_ready (requests_ready),
    .lane_valid     (lane_valid),
    .new_labels     (new_labels),
    .stored_labels  (stored_labels),
    .union_valid    (union_valid),
    .union_ready    (union_ready),
    .union_older    (union_older),
    .union_newer    (union_newer),
    .idle           (idle)
  );

  // HEAD RULE
  // The queue never reads while its head entry is empty.
  always_comb begin
    assume (!scan_en);
    assert (!(u_queue.read && u_queue.head[`MUTATED_ENTRY] && !u_queue.entry_valid[`MUTATED_ENTRY]));
  end

endmodule
