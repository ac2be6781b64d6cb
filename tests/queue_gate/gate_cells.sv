// Function of the kit's clock gate cell: the enable latch is open while CLK is low.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule

// Entry clock gate of the mutated queue, changed at one entry only.
module sst_clock_gate_mutant #(
  parameter int ENTRY = 0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  if (ENTRY != `MUTATED_ENTRY) begin : g_original
    sst_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );
  end else begin : g_mutated
`ifdef ENABLE_STUCK_HIGH
    sg13g2_slgcp_1 u_gate (
      .GCLK (gated_clk),
      .GATE (1'b1),
      .CLK  (clk),
      .SCE  (test_enable)
    );
`else
    sg13g2_slgcp_1 u_gate (
      .GCLK (gated_clk),
      .GATE (enable),
      .CLK  (!clk),
      .SCE  (test_enable)
    );
`endif
  end

endmodule
