// FFT peak search
module hsc_fft_search (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        busy,
  input  logic        target,
  input  logic        seed,
  input  logic [5:0]  window,
  input  logic [1:0]  trk_enable,
  // Only the bits above the rounding point are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] trk_freq,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        search_valid,
  input  logic [8:0]  search_index,
  input  logic [31:0] magnitude_low,
  input  logic [31:0] magnitude_high,
  input  logic        last,
  input  logic        done,

  output logic        result_valid,
  output logic [9:0]  result_bin,
  output logic [31:0] result_peak,
  output logic        seed_load,
  output logic        seed_target,
  output logic [31:0] seed_value
);

  // Sample the request at start
  logic [10:0] frequency_top [2];
  logic [1:0]  tracker_on;
  logic [5:0]  window_width;
  logic        seed_on;

  always_ff @(posedge clk) begin
    if (rst) begin
      frequency_top[0] <= '0;
      frequency_top[1] <= '0;
      tracker_on <= '0;
      window_width <= '0;
      seed_on <= 1'b0;
      seed_target <= 1'b0;
    end else if (start && !busy) begin
      frequency_top[0] <= trk_freq[31:21];
      frequency_top[1] <= trk_freq[63:53];
      tracker_on <= trk_enable;
      window_width <= window;
      seed_on <= seed;
      seed_target <= target;
    end
  end

  // Round and fold each tracker's bin, then widen it by the window
  logic [9:0]         tracker_bin [2];
  logic signed [10:0] window_low [2];
  logic signed [10:0] window_high [2];

  for (genvar t = 0; t < 2; t++) begin : g_tracker
    logic [9:0] rounded;

    assign rounded = frequency_top[t][10:1] + 10'(frequency_top[t][0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        tracker_bin[t] <= '0;
        window_low[t] <= '0;
        window_high[t] <= '0;
      end else begin
        tracker_bin[t] <= rounded > 10'd512 ? 10'd0 - rounded : rounded;
        window_low[t] <= $signed({1'b0, tracker_bin[t]}) - $signed({5'b00000, window_width});
        window_high[t] <= $signed({1'b0, tracker_bin[t]}) + $signed({5'b00000, window_width});
      end
    end
  end

  // Skip bin 0 and the bins near an enabled tracker
  logic [9:0] bin_low;
  logic [9:0] bin_high;
  logic       skip_low;
  logic       skip_high;

  function automatic logic near(input logic [9:0] bin, input logic on, input logic signed [10:0] low, input logic signed [10:0] high);
    near = on && $signed({1'b0, bin}) >= low && $signed({1'b0, bin}) <= high;
  endfunction

  assign bin_low = {search_index, 1'b0};
  assign bin_high = {search_index, 1'b1};
  assign skip_low = search_index == 9'd0 || near(bin_low, tracker_on[0], window_low[0], window_high[0]) || near(bin_low, tracker_on[1], window_low[1], window_high[1]);
  assign skip_high = near(bin_high, tracker_on[0], window_low[0], window_high[0]) || near(bin_high, tracker_on[1], window_low[1], window_high[1]);

  // Keep the largest magnitude, the lower bin on a tie
  logic        best_valid;
  logic [9:0]  best_bin;
  logic [31:0] best_peak;
  logic        low_ok;
  logic        high_ok;
  logic        high_over_low;
  logic        low_over_best;
  logic        high_over_best;
  logic        take_low;
  logic        take_high;

  assign low_ok = search_valid && !skip_low;
  assign high_ok = search_valid && !skip_high;
  assign high_over_low = magnitude_high > magnitude_low;
  assign low_over_best = !best_valid || magnitude_low > best_peak;
  assign high_over_best = !best_valid || magnitude_high > best_peak;
  assign take_high = high_ok && high_over_best && (!low_ok || high_over_low);
  assign take_low = low_ok && low_over_best && !take_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
      best_bin <= '0;
      best_peak <= '0;
    end else if (start && !busy) begin
      best_valid <= 1'b0;
      best_bin <= '0;
      best_peak <= '0;
    end else if (take_high) begin
      best_valid <= 1'b1;
      best_bin <= bin_high;
      best_peak <= magnitude_high;
    end else if (take_low) begin
      best_valid <= 1'b1;
      best_bin <= bin_low;
      best_peak <= magnitude_low;
    end
  end

  // Publish the result and the seed
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_bin <= '0;
      result_peak <= '0;
      seed_load <= 1'b0;
    end else begin
      if (done) begin
        result_valid <= best_valid;
        result_bin <= best_bin;
        result_peak <= best_peak;
      end
      seed_load <= last && seed_on && best_valid;
    end
  end

  assign seed_value = {best_bin, 22'h000000};

endmodule
