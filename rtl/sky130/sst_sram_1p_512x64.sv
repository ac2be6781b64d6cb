// Seam and record store on two sky130 512x32 macros side by side, port 0 only.
module sst_sram_1p_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        write_through,   // a write also drives read_data, like a read
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data    // valid at the first edge after the read
);

  logic [63:0] macro_data;
  logic [63:0] through_data;
  logic        through_valid;
  logic [31:0] unused_low_port1;
  logic [31:0] unused_high_port1;

  // The macro reads after the falling edge and holds its output only until
  // the next rising edge, which matches the capture at the next edge that
  // the IHP macro gives.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_low (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data[31:0]),
    .dout0  (macro_data[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_low_port1)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_high (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data[63:32]),
    .dout0  (macro_data[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_high_port1)
  );

  // WRITE-THROUGH
  // The macro's output is undefined after a write, so the written word is
  // held here for the next cycle.
  always_ff @(posedge clk) begin
    through_valid <= enable && write && write_through;
    if (enable && write && write_through) begin
      through_data <= write_data;
    end
  end

  assign read_data = through_valid ? through_data : macro_data;

endmodule
