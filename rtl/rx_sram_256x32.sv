module rx_sram_256x32 (
  input  logic        scan_en,
  input  logic        clk0,
  input  logic        en0,
  input  logic        we0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        clk1,
  input  logic        en1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1
);

  logic        macro_clk0;
  logic        macro_clk1;
  logic [31:0] macro_rdata0;
  logic [31:0] macro_rdata1;

  // each port is clocked only in the cycles in which it is selected
  rx_clock_gate u_port0_gate (
    .clk         (clk0),
    .enable      (en0),
    .test_enable (scan_en),
    .gated_clk   (macro_clk0)
  );

  rx_clock_gate u_port1_gate (
    .clk         (clk1),
    .enable      (en1),
    .test_enable (scan_en),
    .gated_clk   (macro_clk1)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (macro_clk0),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (macro_rdata0),
    .clk1   (macro_clk1),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (macro_rdata1)
  );

  // read data arrives after the falling edge
  always_ff @(posedge clk0) begin
    rdata0 <= macro_rdata0;
  end

  always_ff @(posedge clk1) begin
    rdata1 <= macro_rdata1;
  end

endmodule
