// FFT butterfly pipeline
module hsc_fft_butterfly (
  input  logic        clk,
  input  logic        rst,

  input  logic        read_valid,
  input  logic [8:0]  read_index,
  input  logic        read_high,
  input  logic        read_first,
  input  logic        read_source_b,
  input  logic        read_search,
  input  logic [63:0] bank_a0_data,
  input  logic [63:0] bank_a1_data,
  input  logic [63:0] bank_b0_data,
  input  logic [63:0] bank_b1_data,
  input  logic [31:0] twiddle_data,

  input  logic        capture,
  input  logic [7:0]  capture_address,
  input  logic        capture_valid,
  input  logic [63:0] capture_data,

  input  logic        dest_b,
  output logic        write_enable,
  output logic        write_b,
  output logic [7:0]  write_address,
  output logic [63:0] write_bank0_data,
  output logic [63:0] write_bank1_data,

  output logic        search_valid,
  output logic [8:0]  search_index,
  output logic [31:0] magnitude_low,
  output logic [31:0] magnitude_high
);

  // Carry the tags along, the suffix is the pipeline stage
  logic [6:2] valid;
  logic [8:0] index [2:6];
  logic [6:2] search;
  logic [3:2] high;
  logic       first_2;
  logic       source_b_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      search <= '0;
      high <= '0;
      first_2 <= 1'b0;
      source_b_2 <= 1'b0;
      for (int n = 2; n <= 6; n++) begin
        index[n] <= '0;
      end
    end else begin
      valid <= {valid[5:2], read_valid};
      search <= {search[5:2], read_search};
      high <= {high[2], read_high};
      first_2 <= read_first;
      source_b_2 <= read_source_b;
      index[2] <= read_index;
      for (int n = 3; n <= 6; n++) begin
        index[n] <= index[n-1];
      end
    end
  end

  // Select the two points from the bank words
  logic [63:0] first_word_a;
  logic [63:0] first_word_b;
  logic [31:0] first_point_a;
  logic [31:0] first_point_b;
  logic [63:0] later_word;
  logic [31:0] point_a;
  logic [31:0] point_b;

  // In the first stage the points come from both banks of pair A, index bit 7
  // picks the bank of point a and index bit 8 the half of both words.
  assign first_word_a = index[2][7] ? bank_a1_data : bank_a0_data;
  assign first_word_b = index[2][7] ? bank_a0_data : bank_a1_data;
  assign first_point_a = index[2][8] ? first_word_a[63:32] : first_word_a[31:0];
  assign first_point_b = index[2][8] ? first_word_b[63:32] : first_word_b[31:0];

  always_comb begin
    case ({source_b_2, index[2][8]})
      2'b00: later_word = bank_a0_data;
      2'b01: later_word = bank_a1_data;
      2'b10: later_word = bank_b0_data;
      default: later_word = bank_b1_data;
    endcase
  end

  assign point_a = first_2 ? first_point_a : later_word[31:0];
  assign point_b = first_2 ? first_point_b : later_word[63:32];

  // Register the operands
  // For the upper twiddles W = -SIN - jCOS, so t = Y - jX. Swapping the parts
  // of b here lets the same four products form t directly, with the signs
  // set by the negate inputs below.
  logic [31:0] a_3;
  logic [31:0] b_3;
  logic [31:0] twiddle_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_3 <= '0;
      b_3 <= '0;
      twiddle_3 <= '0;
    end else begin
      a_3 <= point_a;
      b_3 <= high[2] ? {point_b[15:0], point_b[31:16]} : point_b;
      twiddle_3 <= search[2] ? point_b : twiddle_data;
    end
  end

  // Multiply, t = b * W as four real products
  // The search squares point b in products 0 and 1 (the twiddle register
  // holds point b) and point a in products 2 and 3.
  logic [15:0] cosine;
  logic [15:0] sine;
  logic [15:0] multiplicand [4];
  logic [15:0] multiplier [4];
  logic [3:0]  negate;
  logic [32:0] product_sum [4];
  logic [32:0] product_carry [4];

  assign cosine = twiddle_3[15:0];
  assign sine = twiddle_3[31:16];
  assign multiplicand[0] = b_3[15:0];
  assign multiplier[0] = cosine;
  assign multiplicand[1] = b_3[31:16];
  assign multiplier[1] = sine;
  assign multiplicand[2] = search[3] ? a_3[15:0] : b_3[31:16];
  assign multiplier[2] = search[3] ? a_3[15:0] : cosine;
  assign multiplicand[3] = search[3] ? a_3[31:16] : b_3[15:0];
  assign multiplier[3] = search[3] ? a_3[31:16] : sine;
  assign negate = {~search[3], high[3], high[3], 1'b0};

  for (genvar p = 0; p < 4; p++) begin : g_product
    hsc_fft_multiplier u_multiplier (
      .multiplicand (multiplicand[p]),
      .multiplier   (multiplier[p]),
      .negate       (negate[p]),
      .sum          (product_sum[p]),
      .carry        (product_carry[p])
    );
  end

  // Register the carry-save products
  logic [32:0] product_sum_4 [4];
  logic [32:0] product_carry_4 [4];
  logic [31:0] a_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        product_sum_4[p] <= '0;
        product_carry_4[p] <= '0;
      end
      a_4 <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        product_sum_4[p] <= product_sum[p];
        product_carry_4[p] <= product_carry[p];
      end
      a_4 <= a_3;
    end
  end

  // Compress products 0 and 1 (t_re) and products 2 and 3 (t_im)
  logic [32:0] partial_sum [2];
  logic [32:0] partial_carry [2];
  logic [32:0] pair_sum [2];
  logic [32:0] pair_carry [2];

  for (genvar q = 0; q < 2; q++) begin : g_pair
    assign partial_sum[q] = product_sum_4[2*q] ^ product_carry_4[2*q] ^ product_sum_4[2*q+1];
    assign partial_carry[q] = ((product_sum_4[2*q] & product_carry_4[2*q]) | (product_sum_4[2*q] & product_sum_4[2*q+1]) | (product_carry_4[2*q] & product_sum_4[2*q+1])) << 1;
    assign pair_sum[q] = partial_sum[q] ^ partial_carry[q] ^ product_carry_4[2*q+1];
    assign pair_carry[q] = ((partial_sum[q] & partial_carry[q]) | (partial_sum[q] & product_carry_4[2*q+1]) | (partial_carry[q] & product_carry_4[2*q+1])) << 1;
  end

  // Register t in carry-save form
  logic [32:0] t_sum_5 [2];
  logic [32:0] t_carry_5 [2];
  logic [31:0] a_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int q = 0; q < 2; q++) begin
        t_sum_5[q] <= '0;
        t_carry_5[q] <= '0;
      end
      a_5 <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        t_sum_5[q] <= pair_sum[q];
        t_carry_5[q] <= pair_carry[q];
      end
      a_5 <= a_4;
    end
  end

  // Add the two vectors of each part
  // Keep a + 1 rather than a, because a * 2^15 + 2^15 is (a + 1) * 2^15 and
  // the rounding term then needs no carry in the next cycle.
  logic [32:0] t_real_6;
  logic [32:0] t_imag_6;
  logic [16:0] a_real_6;
  logic [16:0] a_imag_6;

  always_ff @(posedge clk) begin
    if (rst) begin
      t_real_6 <= '0;
      t_imag_6 <= '0;
      a_real_6 <= '0;
      a_imag_6 <= '0;
    end else begin
      t_real_6 <= t_sum_5[0] + t_carry_5[0];
      t_imag_6 <= t_sum_5[1] + t_carry_5[1];
      a_real_6 <= 17'($signed(a_5[15:0])) + 17'd1;
      a_imag_6 <= 17'($signed(a_5[31:16])) + 17'd1;
    end
  end

  // Pass the squared magnitudes to the search
  assign search_valid = valid[6] & search[6];
  assign search_index = index[6];
  assign magnitude_high = t_real_6[31:0];
  assign magnitude_low = t_imag_6[31:0];

  // Add and subtract, (a + 1) * 2^15 +- t, and drop 16 bits
  logic [32:0] a_real_scaled;
  logic [32:0] a_imag_scaled;
  logic [16:0] real_plus;
  logic [16:0] real_minus;
  logic [16:0] imag_plus;
  logic [16:0] imag_minus;

  assign a_real_scaled = {a_real_6[16], a_real_6, 15'h0000};
  assign a_imag_scaled = {a_imag_6[16], a_imag_6, 15'h0000};
  assign real_plus = 17'((a_real_scaled + t_real_6) >> 16);
  assign real_minus = 17'((a_real_scaled - t_real_6) >> 16);
  assign imag_plus = 17'((a_imag_scaled + t_imag_6) >> 16);
  assign imag_minus = 17'((a_imag_scaled - t_imag_6) >> 16);

  // Saturate the upper 17 bits to 16
  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16:15] == 2'b01) begin
      saturate = 16'h7FFF;
    end else if (value[16:15] == 2'b10) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Form w[i] from the sums and w[i + 512] from the differences
  logic [31:0] point_plus;
  logic [31:0] point_minus;

  assign point_plus = {saturate(imag_plus), saturate(real_plus)};
  assign point_minus = {saturate(imag_minus), saturate(real_minus)};

  // Arrange one captured group as two bank words
  logic [15:0] lane [4];
  logic [31:0] capture_bank0_low;
  logic [31:0] capture_bank0_high;
  logic [31:0] capture_bank1_low;
  logic [31:0] capture_bank1_high;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign lane[k] = capture_valid ? capture_data[16*k+15 : 16*k] : 16'h0000;
  end

  // Lanes 0 and 1 go to bank 0 in the lower half of the groups, lanes 2 and
  // 3 in the upper half, as bank = m[1] ^ m[9].
  assign capture_bank0_low = {16'h0000, capture_address[7] ? lane[2] : lane[0]};
  assign capture_bank0_high = {16'h0000, capture_address[7] ? lane[3] : lane[1]};
  assign capture_bank1_low = {16'h0000, capture_address[7] ? lane[0] : lane[2]};
  assign capture_bank1_high = {16'h0000, capture_address[7] ? lane[1] : lane[3]};

  // Pair two points per bank word, or load a captured group
  logic [31:0] bank0_high;
  logic [31:0] bank0_low;
  logic [31:0] bank1_high;
  logic [31:0] bank1_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank0_high <= '0;
      bank0_low <= '0;
      bank1_high <= '0;
      bank1_low <= '0;
      write_enable <= 1'b0;
      write_b <= 1'b0;
      write_address <= '0;
    end else if (capture) begin
      bank0_high <= capture_bank0_high;
      bank0_low <= capture_bank0_low;
      bank1_high <= capture_bank1_high;
      bank1_low <= capture_bank1_low;
      write_enable <= 1'b1;
      write_b <= 1'b0;
      write_address <= capture_address;
    end else begin
      bank0_high <= point_plus;
      bank0_low <= bank0_high;
      bank1_high <= point_minus;
      bank1_low <= bank1_high;
      write_enable <= valid[6] & index[6][0] & ~search[6];
      write_b <= dest_b;
      write_address <= index[6][8:1];
    end
  end

  assign write_bank0_data = {bank0_high, bank0_low};
  assign write_bank1_data = {bank1_high, bank1_low};

endmodule
