module rx_passthru (
  input  logic        clk,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_ctrl,
  output logic [63:0] out_data,
  output logic [7:0]  out_ctrl
);

  logic [63:0] stage_data;
  logic [7:0]  stage_ctrl;

  // no reset, so the bus keeps forwarding through either reset
  always_ff @(posedge clk) begin
    stage_data <= in_data;
    stage_ctrl <= in_ctrl;
    out_data   <= stage_data;
    out_ctrl   <= stage_ctrl;
  end

endmodule
