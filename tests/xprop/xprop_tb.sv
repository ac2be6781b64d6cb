// Four-state check that no control output is unknown once both resets have acted.
`timescale 1ns/1ps
module xprop_tb;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic [127:0] s_axis_pix_tdata = '0;
  logic [1:0]   s_axis_pix_tuser = '0;
  logic         s_axis_pix_tlast = 1'b0;
  logic         s_axis_pix_tvalid = 1'b0;
  logic         s_axis_pix_tready;
  logic [127:0] m_axis_blob_tdata;
  logic         m_axis_blob_tlast;
  logic         m_axis_blob_tvalid;
  logic         m_axis_blob_tready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         scan_cfg_in = 1'b0;
  logic         scan_cfg_out;
  logic [3:0]   control;

  hosta_sst dut (.*);

  always #4.1665 clk_core = ~clk_core;
  always #12.5 clk_cfg = ~clk_cfg;

  // The scan outputs are not checked. Once the chains are stitched they show
  // the last flop of each chain, which may be a data register without reset.
  assign control = {s_axis_pix_tready, m_axis_blob_tvalid, m_axis_blob_tlast, cfg_ack};

  // The SRAMs start unknown, so this also shows that no table or band read
  // reaches a control output before the sweep has written it.
  initial begin
    #100;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (800) begin
      @(negedge clk_core);
      // A reduction XOR is unknown exactly when some bit is unknown.
      if ((^control) === 1'bx) begin
        $display("XPROP FAIL at %0t ps: tready %b tvalid %b tlast %b ack %b", $time,
                 s_axis_pix_tready, m_axis_blob_tvalid, m_axis_blob_tlast, cfg_ack);
        $finish;
      end
    end
    if (s_axis_pix_tready !== 1'b1) begin
      $display("XPROP FAIL: s_axis_pix_tready is %b after the sweep", s_axis_pix_tready);
      $finish;
    end
    $display("XPROP PASS: no control output unknown over 800 cycles after reset");
    $finish;
  end

endmodule
