// Shifts known patterns through every scan chain at once and checks each scan output.
`timescale 1ns/1ps
module scan_tb;

  localparam int    CHAINS = 9;
  localparam int    PATTERN_CYCLES = 256;
  localparam int    RANDOM_FROM = 128;
  localparam int    MAX_CYCLES = 8192;
  localparam real   PERIOD = 40.0;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic [127:0] s_axis_pix_tdata = '0;
  logic [1:0]   s_axis_pix_tuser = '0;
  logic         s_axis_pix_tlast = 1'b0;
  logic         s_axis_pix_tvalid = 1'b0;
  logic         s_axis_pix_tready;
  logic [127:0] m_axis_blob_tdata;
  logic         m_axis_blob_tlast;
  logic         m_axis_blob_tvalid;
  logic         m_axis_blob_tready = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         scan_cfg_in;
  logic         scan_cfg_out;

  hosta_sst dut (.*);

  // CHAIN PORTS
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;

  assign scan_in = chain_in[7:0];
  assign scan_cfg_in = chain_in[8];
  assign chain_out = {scan_cfg_out, scan_out};

  // SHIFT CLOCKS
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_cfg = ~clk_cfg;

  // PATTERNS
  logic [31:0]           length [CHAINS];
  logic                  inverted [CHAINS];
  logic [15:0]           lfsr [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];

  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < 32)
      return cycle == 0;                  // walking one
    if (cycle < 64)
      return cycle != 48;                 // walking zero
    if (cycle < 96)
      return cycle[0];                    // 0101
    if (cycle < RANDOM_FROM)
      return cycle[1];                    // 0011
    return lfsr[chain][0];
  endfunction

  // SHIFT AND COMPARE
  string directory;
  string output_name [CHAINS];
  string failed;
  int    cycles;
  int    errors [CHAINS];
  logic  expected;

  initial begin
    if (!$value$plusargs("chains=%s", directory)) begin
      $display("SHIFT FAIL: no +chains=DIRECTORY given");
      $finish;
    end
    $readmemh({directory, "/chain_length.hex"}, length);
    $readmemh({directory, "/chain_inverted.hex"}, inverted);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length[chain]) || $isunknown(inverted[chain]) || length[chain] == 0) begin
        $display("SHIFT FAIL: no length or inversion for chain %0d", chain);
        $finish;
      end
      if (length[chain] + PATTERN_CYCLES > cycles)
        cycles = length[chain] + PATTERN_CYCLES;
      if (chain < 8)
        output_name[chain] = $sformatf("scan_out[%0d]", chain);
      else
        output_name[chain] = "scan_cfg_out";
      lfsr[chain] = 16'hace1 + chain;
      errors[chain] = 0;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT FAIL: %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // Sample a quarter period before each rising edge, so the output has seen
    // exactly as many shifts as the cycle count.
    #(PERIOD / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ inverted[chain];
          if (chain_out[chain] !== expected) begin
            if (errors[chain] == 0)
              $display("%s: first error at cycle %0d, %b where %b was expected", output_name[chain], cycle,
                       chain_out[chain], expected);
            errors[chain]++;
          end
        end
        sent[chain][cycle] = pattern_bit(chain, cycle);
        chain_in[chain] = sent[chain][cycle];
        if (cycle >= RANDOM_FROM)
          lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
      end
      #(PERIOD);
    end

    // RESULT
    failed = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s: length %0d, %0d bits compared, %0d wrong", output_name[chain], length[chain],
               cycles - length[chain], errors[chain]);
      if (errors[chain] != 0)
        failed = {failed, " ", output_name[chain]};
    end
    if (failed != "")
      $display("SHIFT FAIL: wrong bits at%s over %0d cycles", failed, cycles);
    else
      $display("SHIFT PASS: %0d chains over %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
