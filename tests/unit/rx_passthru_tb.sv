module rx_passthru_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SYS_HALF = 10.4165;

  logic        clk = 1'b0;
  logic [63:0] in_data;
  logic [7:0]  in_ctrl;
  logic [63:0] out_data;
  logic [7:0]  out_ctrl;
  logic [71:0] sent [$];
  int          edges;
  int          failures;
  int          seed;

  rx_passthru dut (
    .clk      (clk),
    .in_data  (in_data),
    .in_ctrl  (in_ctrl),
    .out_data (out_data),
    .out_ctrl (out_ctrl)
  );

  initial begin
    forever begin
      #(SYS_HALF);
      clk = !clk;
    end
  end

  // each word leaves exactly two rising edges after it was sampled
  always @(negedge clk) begin
    if (edges >= 2) begin
      if ({out_ctrl, out_data} !== sent[0]) begin
        failures++;
        $display("FAIL %0t: out 0x%018h, expected 0x%018h", $time, {out_ctrl, out_data}, sent[0]);
      end
      void'(sent.pop_front());
    end
    {in_ctrl, in_data} = {$urandom, $urandom, $urandom};
    sent.push_back({in_ctrl, in_data});
  end

  always @(posedge clk) begin
    edges++;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    failures = 0;
    edges    = 0;
    in_data  = 64'h0;
    in_ctrl  = 8'h0;
    sent.push_back({in_ctrl, in_data});
    repeat (500) @(posedge clk);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks", failures);
      $error("rx_passthru_tb failed");
    end
    $finish;
  end

endmodule
