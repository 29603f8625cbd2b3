module rx_sram_1024x8 (
  input  logic       clk0,
  input  logic       en0,
  input  logic [9:0] addr0,
  input  logic [7:0] wdata0,
  input  logic       clk1,
  input  logic       en1,
  input  logic [9:0] addr1,
  output logic [7:0] rdata1
);

  logic [7:0] macro_rdata1;

  // port 0 writes only
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk0),
    .csb0   (~en0),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (),
    .clk1   (clk1),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (macro_rdata1)
  );

  // read data arrives after the falling edge
  always_ff @(posedge clk1) begin
    rdata1 <= macro_rdata1;
  end

endmodule
