module half_period (
  input logic        rst_n,
  input logic        scan_en,
  input logic        header_accept,
  input logic        requests_valid,
  input logic [23:0] lane_valid,
  input logic [71:0] new_labels,
  input logic [89:0] stored_labels,
  input logic        union_ready
);

  // Every solver step is half a period of clk, and every input may change
  // in every step. Both copies start from reset.
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  `CHECK u_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .header_accept  (header_accept),
    .requests_valid (requests_valid),
    .lane_valid     (lane_valid),
    .new_labels     (new_labels),
    .stored_labels  (stored_labels),
    .union_ready    (union_ready)
  );

endmodule
