module rx_sram_ring_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] read_data;
  logic [31:0] contents [512];
  logic        known [512];
  logic        expect_data [2];
  logic [31:0] expected [2];
  int          reads;
  int          failures;
  int          seed;

  rx_sram_ring dut (
    .scan_en (1'b0),
    .clk0   (clk),
    .en0    (write_enable),
    .addr0  (write_address),
    .wdata0 (write_data),
    .clk1   (clk),
    .en1    (read_enable),
    .addr1  (read_address),
    .rdata1 (read_data)
  );

  initial begin
    forever begin
      #(6.25);
      clk = !clk;
    end
  end

  // a read issued at one rising edge is in rdata1 after the next, and a write lands at its own edge
  always @(negedge clk) begin
    if (expect_data[1]) begin
      reads++;
      if (read_data !== expected[1]) begin
        failures++;
        $display("FAIL %0t: read 0x%08h, expected 0x%08h", $time, read_data, expected[1]);
      end
    end
    expect_data[1] = expect_data[0];
    expected[1]    = expected[0];
    if (write_enable) begin
      contents[write_address] = write_data;
      known[write_address]    = 1'b1;
    end
    write_enable  = $urandom_range(1);
    write_address = $urandom;
    write_data    = $urandom;
    read_enable   = $urandom_range(1);
    read_address  = $urandom_range(3) == 0 ? write_address ^ 9'd1 : 9'($urandom);
    if (read_enable && write_enable && read_address == write_address) begin
      read_address = read_address ^ 9'd1;
    end
    expect_data[0] = read_enable && known[read_address];
    expected[0]    = contents[read_address];
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    failures     = 0;
    reads        = 0;
    expect_data  = '{1'b0, 1'b0};
    write_enable = 1'b0;
    read_enable  = 1'b0;
    for (int index = 0; index < 512; index++) begin
      known[index] = 1'b0;
    end
    repeat (20000) @(posedge clk);
    $display("%0d reads checked", reads);
    if (failures == 0 && reads > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks", failures);
      $error("rx_sram_ring_tb failed");
    end
    $finish;
  end

endmodule
