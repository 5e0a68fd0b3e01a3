// FFT carry-save multiplier
module hsc_fft_multiplier (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic        negate,
  output logic [32:0] sum,
  output logic [32:0] carry
);

  // The product is left as two vectors whose sum modulo 2^33 is the signed
  // product (negated when negate is set), so no carry chain is in this cycle.

  logic [16:0] recode_bits;
  logic [7:0]  negative;
  logic [32:0] row [9];

  assign recode_bits = {multiplier, 1'b0};

  // Form the radix-4 Booth rows
  for (genvar k = 0; k < 8; k++) begin : g_row
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [16:0] magnitude;
    logic [16:0] partial;
    logic [32:0] placed;

    assign digit = recode_bits[2*k+2 : 2*k];
    assign one = digit[1] ^ digit[0];
    assign two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    assign negative[k] = digit[2] ^ negate;
    assign magnitude = ({17{one}} & {multiplicand[15], multiplicand}) | ({17{two}} & {multiplicand, 1'b0});
    assign partial = magnitude ^ {17{negative[k]}};

    // Invert the sign bit instead of extending it
    assign placed = 33'({~partial[16], partial[15:0]}) << (2 * k);

    // Add the previous row's increment in the two free low bits
    if (k == 0) begin : g_first
      assign row[k] = placed;
    end else begin : g_next
      assign row[k] = placed | (33'(negative[k-1]) << (2 * k - 2));
    end
  end

  // Correct the inverted sign bits and add the last increment
  assign row[8] = 33'h1_AAAB_0000 | (33'(negative[7]) << 14);

  // Reduce nine rows to two
  logic [32:0] sum_1 [3];
  logic [32:0] carry_1 [3];
  logic [32:0] sum_2 [2];
  logic [32:0] carry_2 [2];
  logic [32:0] sum_3;
  logic [32:0] carry_3;

  for (genvar g = 0; g < 3; g++) begin : g_level_1
    assign sum_1[g] = row[3*g] ^ row[3*g+1] ^ row[3*g+2];
    assign carry_1[g] = ((row[3*g] & row[3*g+1]) | (row[3*g] & row[3*g+2]) | (row[3*g+1] & row[3*g+2])) << 1;
  end

  assign sum_2[0] = sum_1[0] ^ carry_1[0] ^ sum_1[1];
  assign carry_2[0] = ((sum_1[0] & carry_1[0]) | (sum_1[0] & sum_1[1]) | (carry_1[0] & sum_1[1])) << 1;
  assign sum_2[1] = carry_1[1] ^ sum_1[2] ^ carry_1[2];
  assign carry_2[1] = ((carry_1[1] & sum_1[2]) | (carry_1[1] & carry_1[2]) | (sum_1[2] & carry_1[2])) << 1;

  assign sum_3 = sum_2[0] ^ carry_2[0] ^ sum_2[1];
  assign carry_3 = ((sum_2[0] & carry_2[0]) | (sum_2[0] & sum_2[1]) | (carry_2[0] & sum_2[1])) << 1;

  assign sum = sum_3 ^ carry_3 ^ carry_2[1];
  assign carry = ((sum_3 & carry_3) | (sum_3 & carry_2[1]) | (carry_3 & carry_2[1])) << 1;

endmodule
