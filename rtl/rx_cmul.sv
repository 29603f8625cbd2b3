module rx_cmul (
  input  logic               clk,
  input  logic signed [15:0] real_factor_re,
  input  logic signed [15:0] real_factor_im,
  input  logic signed [15:0] imag_factor_re,
  input  logic signed [15:0] imag_factor_im,
  input  logic signed [11:0] sample_re,
  input  logic signed [11:0] sample_im,
  input  logic        [14:0] offset,
  output logic signed [28:0] product_re,
  output logic signed [28:0] product_im
);

  // sample halves
  // every product is split at bit 6 of the sample, so the first stage holds 16 x 6 products only
  logic signed [5:0] sample_re_high;
  logic signed [6:0] sample_re_low;
  logic signed [5:0] sample_im_high;
  logic signed [6:0] sample_im_low;

  assign sample_re_high = sample_re[11:6];
  assign sample_re_low  = {1'b0, sample_re[5:0]};
  assign sample_im_high = sample_im[11:6];
  assign sample_im_low  = {1'b0, sample_im[5:0]};

  // stage 1: sums of half products
  logic signed [22:0] real_high;
  logic signed [22:0] real_low;
  logic signed [22:0] imag_high;
  logic signed [22:0] imag_low;

  always_ff @(posedge clk) begin
    real_high <= 23'(real_factor_re * sample_re_high) - 23'(real_factor_im * sample_im_high);
    real_low  <= 23'(real_factor_re * sample_re_low) - 23'(real_factor_im * sample_im_low);
    imag_high <= 23'(imag_factor_re * sample_im_high) + 23'(imag_factor_im * sample_re_high);
    imag_low  <= 23'(imag_factor_re * sample_im_low) + 23'(imag_factor_im * sample_re_low);
  end

  // stage 2: join the halves
  logic signed [28:0] offset_term;

  assign offset_term = {14'b0, offset};

  always_ff @(posedge clk) begin
    product_re <= (29'(real_high) <<< 6) + 29'(real_low) + offset_term;
    product_im <= (29'(imag_high) <<< 6) + 29'(imag_low) + offset_term;
  end

endmodule
