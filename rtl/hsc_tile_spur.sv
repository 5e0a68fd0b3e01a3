// Tile spur synthesis of one lane
module hsc_tile_spur (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [17:0] coef_re,
  input  logic signed [17:0] coef_im,
  input  logic signed [13:0] sine,
  input  logic signed [13:0] cosine,
  output logic signed [15:0] spur
);

  logic signed [30:0] product_re;
  logic signed [30:0] product_im;
  logic signed [30:0] product_re_q;
  logic signed [30:0] product_im_q;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [31:0] difference;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [17:0] difference_q;
  logic signed [18:0] rounded;

  // Multiply in 31 bits, enough because |sine| and |cosine| stay below 2^13
  assign product_re = 31'(coef_re) * 31'(cosine);
  assign product_im = 31'(coef_im) * 31'(sine);

  always_ff @(posedge clk) begin
    if (rst) begin
      product_re_q <= '0;
      product_im_q <= '0;
    end else begin
      product_re_q <= product_re;
      product_im_q <= product_im;
    end
  end

  // Subtract and keep bits 31:14, the lower bits cannot change the rounded spur
  assign difference = product_re_q - product_im_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_q <= '0;
    end else begin
      difference_q <= difference[31:14];
    end
  end

  // Round half up and saturate
  assign rounded = (difference_q + 19'sd1) >>> 1;
  assign spur = (rounded > 19'sd32767) ? 16'sh7fff : (rounded < -19'sd32768) ? 16'sh8000 : rounded[15:0];

endmodule
