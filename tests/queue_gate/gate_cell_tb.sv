`timescale 1ns/1ps
module gate_cell_tb;

  logic clk = 1'b0;
  logic gate = 1'b0;
  logic scan_enable = 1'b0;
  logic kit_clk;
  logic model_clk;
  int   errors = 0;

  sg13g2_slgcp_1 u_kit (
    .GCLK (kit_clk),
    .GATE (gate),
    .CLK  (clk),
    .SCE  (scan_enable)
  );

  gate_function u_model (
    .GCLK (model_clk),
    .GATE (gate),
    .CLK  (clk),
    .SCE  (scan_enable)
  );

  // Inputs change away from the clock edges, and the outputs are compared
  // half a step after every change.
  initial begin
    for (int step = 0; step < 20000; step++) begin
      #1;
      if (step % 5 == 0) begin
        clk = !clk;
      end else if ($urandom_range(2) == 0) begin
        gate = $urandom_range(1);
        scan_enable = $urandom_range(7) == 0;
      end
      #0.5;
      if (step > 5 && kit_clk !== model_clk) begin
        errors++;
        if (errors < 5) begin
          $display("step %0d: CLK %b GATE %b SCE %b, kit %b, model %b", step, clk, gate, scan_enable, kit_clk, model_clk);
        end
      end
    end
    if (errors == 0) begin
      $display("CELL PASS");
    end else begin
      $display("CELL FAIL: %0d differences", errors);
    end
    $finish;
  end

endmodule
