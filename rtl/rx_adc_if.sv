module rx_adc_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  adc_i,
  input  logic [9:0]  adc_q,
  input  logic        adc_valid,
  input  logic        rx_enable,
  input  logic        clear_counts,
  input  logic        restart,
  input  logic        high_rate,
  output logic        sample_valid,
  output logic        sample_first,
  output logic        sample_high,
  output logic [9:0]  sample_i,
  output logic [9:0]  sample_q,
  output logic [31:0] adc_count
);

  logic [9:0] port_i;
  logic [9:0] port_q;
  logic       port_valid;
  logic       accept;
  logic       restart_pending;
  logic       sample_load;
  logic       sample_clk;
  logic       count_load;
  logic       count_clk;

  // port registers
  always_ff @(posedge clk) begin
    port_i <= adc_i;
    port_q <= adc_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= adc_valid;
    end
  end

  assign accept = port_valid & rx_enable;

  // a strobe already in the port register when the rate changes was captured at the old rate, so the tag
  // goes with the next accepted strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
    end else if (restart) begin
      restart_pending <= 1'b1;
    end else if (accept) begin
      restart_pending <= 1'b0;
    end
  end

  // accepted sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_high  <= 1'b0;
    end else begin
      sample_valid <= accept;
      sample_first <= accept & restart_pending;
      if (accept & restart_pending) begin
        sample_high <= high_rate;
      end
    end
  end

  assign sample_load = accept;

  rx_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_load),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= port_i;
      sample_q <= port_q;
    end
  end

  // sample count
  assign count_load = clear_counts | accept;

  rx_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // a strobe in the clearing cycle is counted after the clear
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_count <= '0;
    end else if (clear_counts) begin
      adc_count <= {31'b0, accept};
    end else begin
      adc_count <= adc_count + 32'd1;
    end
  end

endmodule
