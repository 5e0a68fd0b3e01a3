// Tile LMS step and coefficient update
module hsc_tile_lms (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               residual_ok,
  input  logic signed [15:0] residual,
  input  logic signed [13:0] cosine,
  input  logic signed [13:0] sine,
  input  logic [3:0]         shift,
  input  logic               adapt,
  input  logic signed [30:0] accumulator_re,
  input  logic signed [30:0] accumulator_im,
  output logic               update,
  output logic signed [30:0] accumulator_re_next,
  output logic signed [30:0] accumulator_im_next
);

  logic signed [29:0] product_re;
  logic signed [29:0] product_im;
  logic               product_clk;
  logic               product_valid_q;
  logic signed [29:0] product_re_q;
  logic signed [29:0] product_im_q;
  logic signed [30:0] scaled_re;
  logic signed [30:0] scaled_im;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [30:0] rounded_re;
  logic signed [30:0] rounded_im;
  // verilator lint_on UNUSEDSIGNAL
  logic               step_clk;
  logic               step_valid_q;
  logic signed [29:0] step_re_q;
  logic signed [29:0] step_im_q;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;

  // Multiply, full width since SHIFT may be zero
  assign product_re = residual * cosine;
  assign product_im = residual * sine;

  // Gate on the residual only, because ADAPT and ENABLE are read two cycles later
  hsc_clock_gate product_gate (
    .clk         (clk),
    .enable      (rst | clear | residual_ok),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (rst) begin
      product_re_q <= '0;
      product_im_q <= '0;
    end else begin
      product_re_q <= product_re;
      product_im_q <= product_im;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= residual_ok;
    end
  end

  // Shift one bit less than SHIFT, then round half up on the last bit
  assign scaled_re = (31'(product_re_q) <<< 1) >>> shift;
  assign scaled_im = (31'(product_im_q) <<< 1) >>> shift;
  assign rounded_re = (scaled_re + 31'sd1) >>> 1;
  assign rounded_im = (scaled_im + 31'sd1) >>> 1;

  hsc_clock_gate step_gate (
    .clk         (clk),
    .enable      (rst | clear | product_valid_q),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      step_re_q <= '0;
      step_im_q <= '0;
    end else begin
      step_re_q <= rounded_re[29:0];
      step_im_q <= rounded_im[29:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid_q <= 1'b0;
    end else begin
      step_valid_q <= product_valid_q & adapt;
    end
  end

  // Accumulate with saturation
  assign update = step_valid_q;
  assign sum_re = 32'(accumulator_re) + 32'(step_re_q);
  assign sum_im = 32'(accumulator_im) - 32'(step_im_q);
  assign accumulator_re_next = (sum_re > 32'sh3fffffff) ? 31'sh3fffffff : (sum_re < -32'sh40000000) ? 31'sh40000000 : sum_re[30:0];
  assign accumulator_im_next = (sum_im > 32'sh3fffffff) ? 31'sh3fffffff : (sum_im < -32'sh40000000) ? 31'sh40000000 : sum_im[30:0];

endmodule
