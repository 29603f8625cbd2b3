module rx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic last_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      last_stage  <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      last_stage  <= first_stage;
    end
  end

  // scan drives the reset port straight to the flops
  assign sync_rst_n = test_mode ? rst_n : last_stage;

endmodule
