// Tone tracker

module hsc_tracker (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_gate,
  input  logic        scan_en,
  input  logic        count_tick,
  input  logic        enable,
  input  logic [4:0]  kp,
  input  logic [4:0]  ki,
  input  logic [35:0] coefficient,
  input  logic        load,
  input  logic [31:0] load_value,
  input  logic        seed_load,
  input  logic [31:0] seed_value,
  output logic [31:0] phase,
  output logic [31:0] freq
);

  localparam int ROWS   = 38;
  localparam int LEVELS = 8;

  logic        sample;
  logic        restart;
  logic        has_previous;
  logic        partial_valid;
  logic        error_valid;
  logic        step_valid;
  logic        apply;
  logic        sample_clk;
  logic        filter_clk;
  logic        sample_gate_enable;
  logic        filter_gate_enable;
  logic [17:0] current_re;
  logic [17:0] current_im;
  logic [17:0] previous_re;
  logic [17:0] previous_im;
  logic [4:0]  kp_held;
  logic [4:0]  ki_held;
  logic [35:0] tree [LEVELS + 1][ROWS];
  logic [35:0] partial_sum;
  logic [35:0] partial_carry;
  logic [35:0] error;
  logic [31:0] step_freq;
  logic [31:0] step_phase;
  logic [31:0] phase_plain;
  logic [31:0] phase_stepped;

  // Count the rows left after each level of 3:2 adders
  function automatic int row_count(input int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows / 3 * 2 + rows % 3;
    end
    return rows;
  endfunction

  // Shift the majority of three rows up by one place
  function automatic logic [35:0] carry_row(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    return {(a & b) | (c & (a | b)), 1'b0};
  endfunction

  // Round half up by shift bits and keep 32 bits
  function automatic logic [31:0] rounded(input logic [35:0] value, input logic [4:0] shift);
    logic [32:0] shifted;
    shifted = 33'($signed({value, 1'b0}) >>> shift);
    return shifted[32:1] + {31'd0, shifted[0]};
  endfunction

  assign sample  = count_tick & enable;
  assign restart = load | seed_load;

  // Pair each sample with the previous one
  // A sample on the edge of a load or seed still pairs with the one before it,
  // but the next sample finds no previous one.
  always_ff @(posedge clk) begin
    if (rst) begin
      has_previous  <= 1'b0;
      partial_valid <= 1'b0;
      error_valid   <= 1'b0;
      step_valid    <= 1'b0;
      apply         <= 1'b0;
    end else begin
      if (restart || !enable)
        has_previous <= 1'b0;
      else if (sample)
        has_previous <= 1'b1;
      partial_valid <= sample & has_previous;
      error_valid   <= partial_valid;
      step_valid    <= error_valid;
      apply         <= step_valid;
    end
  end

  // Gate the sample registers
  assign sample_gate_enable = rst_gate | sample;

  hsc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  // Record the coefficient sample and shifts
  always_ff @(posedge sample_clk) begin
    if (rst) begin
      current_re  <= '0;
      current_im  <= '0;
      previous_re <= '0;
      previous_im <= '0;
      kp_held     <= '0;
      ki_held     <= '0;
    end else begin
      current_re  <= coefficient[17:0];
      current_im  <= coefficient[35:18];
      previous_re <= current_re;
      previous_im <= current_im;
      kp_held     <= kp;
      ki_held     <= ki;
    end
  end

  // Form the rows of c_im * p_re + ~c_re * p_im + p_im, modulo 2^36
  // Both products are in Baugh-Wooley form, and -c_re is written as ~c_re + 1,
  // so every row is a plain bit vector and the constants fold into 3 * 2^17.
  // The error fits in 36 bits, since each product lies within (-2^34, 2^34].
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      tree[0][r] = '0;
    end
    for (int i = 0; i < 17; i++) begin
      for (int j = 0; j < 17; j++) begin
        tree[0][i][i + j]      = current_im[j] & previous_re[i];
        tree[0][18 + i][i + j] = !current_re[j] & previous_im[i];
      end
      tree[0][i][i + 17]      = !(current_im[17] & previous_re[i]);
      tree[0][18 + i][i + 17] = !(!current_re[17] & previous_im[i]);
    end
    for (int j = 0; j < 17; j++) begin
      tree[0][17][j + 17] = !(current_im[j] & previous_re[17]);
      tree[0][35][j + 17] = !(!current_re[j] & previous_im[17]);
    end
    tree[0][17][34] = current_im[17] & previous_re[17];
    tree[0][35][34] = !current_re[17] & previous_im[17];
    tree[0][36]     = {18'd0, !previous_im[17], previous_im[16:0]};
    tree[0][37]     = 36'h0_0006_0000;

    // Reduce the rows to a sum and a carry row
    for (int l = 1; l <= LEVELS; l++) begin
      for (int r = 0; r < ROWS; r++) begin
        tree[l][r] = '0;
      end
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < row_count(l - 1) / 3) begin
          tree[l][2*g]     = tree[l - 1][3*g] ^ tree[l - 1][3*g + 1] ^ tree[l - 1][3*g + 2];
          tree[l][2*g + 1] = carry_row(tree[l - 1][3*g][34:0], tree[l - 1][3*g + 1][34:0], tree[l - 1][3*g + 2][34:0]);
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (p < row_count(l - 1) % 3)
          tree[l][row_count(l - 1) / 3 * 2 + p] = tree[l - 1][row_count(l - 1) / 3 * 3 + p];
      end
    end
  end

  // Gate the loop filter pipeline
  assign filter_gate_enable = rst_gate | partial_valid | error_valid | step_valid;

  hsc_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  // Compress, add and round in three stages
  always_ff @(posedge filter_clk) begin
    if (rst) begin
      partial_sum   <= '0;
      partial_carry <= '0;
      error         <= '0;
      step_freq     <= '0;
      step_phase    <= '0;
    end else begin
      partial_sum   <= tree[LEVELS][0];
      partial_carry <= tree[LEVELS][1];
      error         <= partial_sum + partial_carry;
      step_freq     <= rounded(error, ki_held);
      step_phase    <= rounded(error, kp_held);
    end
  end

  // Advance the phase every cycle, dropping the step when a load wins
  // Both sums are formed and the step is chosen last, because a seed comes
  // from the east end of the spine and, as a select on the step, it ran
  // through the whole three-input add (run top-13).
  // The stepped sum names its terms in another order, so that synthesis
  // keeps it a single three-input add instead of sharing the plain one.
  assign phase_plain   = phase + {freq[29:0], 2'b00};
  assign phase_stepped = phase + step_phase + {freq[29:0], 2'b00};

  always_ff @(posedge clk) begin
    if (rst)
      phase <= '0;
    else if (apply && !restart)
      phase <= phase_stepped;
    else
      phase <= phase_plain;
  end

  // Update the frequency, seed first, then load, then loop filter
  always_ff @(posedge clk) begin
    if (rst)
      freq <= '0;
    else if (seed_load)
      freq <= seed_value;
    else if (load)
      freq <= load_value;
    else if (apply)
      freq <= freq + step_freq;
  end

endmodule
