module rx_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic last_stage;

  // A synchronously asserted reset changes only just after a clock edge, so the registers that it clears change
  // on the same edges as those that it keeps. The clock must run during the reset. Test mode, which bypasses the
  // flops, holds their input at 1 so that no path runs from the reset port to a data pin.
  if (SYNC_ASSERT) begin : sampled
    always_ff @(posedge clk) begin
      first_stage <= rst_n || test_mode;
      last_stage  <= first_stage;
    end
  end else begin : cleared
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage <= 1'b0;
        last_stage  <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        last_stage  <= first_stage;
      end
    end
  end

  // scan drives the reset port straight to the flops
  assign sync_rst_n = test_mode ? rst_n : last_stage;

endmodule
