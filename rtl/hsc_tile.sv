// Harmonic tile
module hsc_tile #(
  parameter int QW_DEPTH = hsc_pkg::QW_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,
  input  logic [31:0] ph_a_phase,
  input  logic [31:0] ph_a_step,
  input  logic [31:0] ph_b_phase,
  input  logic [31:0] ph_b_step,
  input  logic        res_valid,
  input  logic [15:0] res_data,
  input  logic [1:0]  res_lane,
  input  logic        res_freeze,
  input  logic        cfg_enable,
  input  logic        cfg_adapt,
  input  logic [3:0]  cfg_order,
  input  logic        cfg_tone,
  input  logic [3:0]  cfg_shift,
  input  logic        cfg_clear,
  output logic [17:0] coef_re,
  output logic [17:0] coef_im,
  output logic [63:0] spur_data
);

  localparam int ADDRESS_BITS = $clog2(4 * QW_DEPTH);

  logic                         rst_n_q;
  logic                         rst;
  logic [31:0]                  ph_a_phase_q;
  logic [31:0]                  ph_a_step_q;
  logic [31:0]                  ph_b_phase_q;
  logic [31:0]                  ph_b_step_q;
  logic                         res_valid_q;
  logic [15:0]                  res_data_q;
  logic [1:0]                   res_lane_q;
  logic                         res_freeze_q;
  logic                         cfg_enable_q;
  logic                         cfg_adapt_q;
  logic [3:0]                   cfg_order_q;
  logic                         cfg_tone_q;
  logic [3:0]                   cfg_shift_q;
  logic                         cfg_clear_q;
  logic [3:0][ADDRESS_BITS-1:0] theta;
  logic [111:0]                 trig;
  logic [8:0][111:0]            trig_delay_q;
  logic [27:0]                  residual_trig;
  logic [17:0]                  coef_re_q;
  logic [17:0]                  coef_im_q;
  logic [12:0]                  coef_fraction_re_q;
  logic [12:0]                  coef_fraction_im_q;
  logic [30:0]                  accumulator_re_next;
  logic [30:0]                  accumulator_im_next;
  logic                         update;
  logic                         coef_clk;
  logic [3:0][15:0]             spur;
  logic [63:0]                  spur_q;
  logic                         spur_clk;
  logic                         enable_last_q;

  // Chains are stitched in layout
  assign scan_out = '0;

  // Register the reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = !rst_n_q;

  // Register the inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ph_a_phase_q <= '0;
      ph_a_step_q <= '0;
      ph_b_phase_q <= '0;
      ph_b_step_q <= '0;
      res_valid_q <= 1'b0;
      res_data_q <= '0;
      res_lane_q <= '0;
      res_freeze_q <= 1'b0;
      cfg_enable_q <= 1'b0;
      cfg_adapt_q <= 1'b0;
      cfg_order_q <= '0;
      cfg_tone_q <= 1'b0;
      cfg_shift_q <= '0;
      cfg_clear_q <= 1'b0;
    end else begin
      ph_a_phase_q <= ph_a_phase;
      ph_a_step_q <= ph_a_step;
      ph_b_phase_q <= ph_b_phase;
      ph_b_step_q <= ph_b_step;
      res_valid_q <= res_valid;
      res_data_q <= res_data;
      res_lane_q <= res_lane;
      res_freeze_q <= res_freeze;
      cfg_enable_q <= cfg_enable;
      cfg_adapt_q <= cfg_adapt;
      cfg_order_q <= cfg_order;
      cfg_tone_q <= cfg_tone;
      cfg_shift_q <= cfg_shift;
      cfg_clear_q <= cfg_clear;
    end
  end

  // Lane phases
  hsc_tile_phase #(
    .QW_DEPTH (QW_DEPTH)
  ) phase_product (
    .clk     (clk),
    .rst     (rst),
    .tone    (cfg_tone_q),
    .order   (cfg_order_q),
    .phase_a (ph_a_phase_q),
    .step_a  (ph_a_step_q),
    .phase_b (ph_b_phase_q),
    .step_b  (ph_b_step_q),
    .theta   (theta)
  );

  // Sine and cosine, then spur, per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    hsc_tile_trig #(
      .QW_DEPTH (QW_DEPTH)
    ) trig_lane (
      .clk    (clk),
      .rst    (rst),
      .theta  (theta[lane]),
      .sine   (trig[28*lane+14 +: 14]),
      .cosine (trig[28*lane +: 14])
    );

    hsc_tile_spur spur_lane (
      .clk     (clk),
      .rst     (rst),
      .coef_re (coef_re_q),
      .coef_im (coef_im_q),
      .sine    (trig[28*lane+14 +: 14]),
      .cosine  (trig[28*lane +: 14]),
      .spur    (spur[lane])
    );
  end

  // Delay the sine and cosine to the residual of the same group
  always_ff @(posedge clk) begin
    if (rst) begin
      trig_delay_q <= '0;
    end else begin
      trig_delay_q <= {trig_delay_q[7:0], trig};
    end
  end

  // Pick the residual's lane
  assign residual_trig = trig_delay_q[8][28*res_lane_q +: 28];

  // Coefficient update
  hsc_tile_lms lms (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .clear               (cfg_clear_q),
    .residual_ok         (res_valid_q & !res_freeze_q),
    .residual            (res_data_q),
    .cosine              (residual_trig[13:0]),
    .sine                (residual_trig[27:14]),
    .shift               (cfg_shift_q),
    .adapt               (cfg_enable_q & cfg_adapt_q),
    .accumulator_re      ({coef_re_q, coef_fraction_re_q}),
    .accumulator_im      ({coef_im_q, coef_fraction_im_q}),
    .update              (update),
    .accumulator_re_next (accumulator_re_next),
    .accumulator_im_next (accumulator_im_next)
  );

  hsc_clock_gate coef_gate (
    .clk         (clk),
    .enable      (rst | cfg_clear_q | update),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // Clear wins over the update
  always_ff @(posedge coef_clk) begin
    if (rst | cfg_clear_q) begin
      coef_re_q <= '0;
      coef_im_q <= '0;
      coef_fraction_re_q <= '0;
      coef_fraction_im_q <= '0;
    end else begin
      coef_re_q <= accumulator_re_next[30:13];
      coef_im_q <= accumulator_im_next[30:13];
      coef_fraction_re_q <= accumulator_re_next[12:0];
      coef_fraction_im_q <= accumulator_im_next[12:0];
    end
  end

  assign coef_re = coef_re_q;
  assign coef_im = coef_im_q;

  // Spur register
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_last_q <= 1'b0;
    end else begin
      enable_last_q <= cfg_enable_q;
    end
  end

  // Keep the gate open one cycle after disable so the register clears
  hsc_clock_gate spur_gate (
    .clk         (clk),
    .enable      (rst | cfg_clear_q | cfg_enable_q | enable_last_q),
    .test_enable (scan_en),
    .gated_clk   (spur_clk)
  );

  // Zero the spur of a disabled tile
  always_ff @(posedge spur_clk) begin
    if (rst | !cfg_enable_q) begin
      spur_q <= '0;
    end else begin
      spur_q <= spur;
    end
  end

  assign spur_data = spur_q;

endmodule
