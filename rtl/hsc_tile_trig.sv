// Tile sine and cosine of one lane
module hsc_tile_trig #(
  parameter int QW_DEPTH = hsc_pkg::QW_DEPTH,
  localparam int ADDRESS_BITS = $clog2(4 * QW_DEPTH),
  localparam int INDEX_BITS = ADDRESS_BITS - 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [ADDRESS_BITS-1:0] theta,
  output logic [13:0]             sine,
  output logic [13:0]             cosine
);

  logic [1:0]            quadrant;
  logic [INDEX_BITS-1:0] index;
  logic [INDEX_BITS-1:0] sine_index;
  logic [INDEX_BITS-1:0] cosine_index;
  logic [12:0]           sine_magnitude;
  logic [12:0]           cosine_magnitude;
  logic [12:0]           sine_magnitude_q;
  logic [12:0]           cosine_magnitude_q;
  logic                  sine_negative_q;
  logic                  cosine_negative_q;

  // Mirror the index in odd quadrants
  assign quadrant = theta[ADDRESS_BITS-1:ADDRESS_BITS-2];
  assign index = theta[INDEX_BITS-1:0];
  assign sine_index = quadrant[0] ? ~index : index;
  assign cosine_index = quadrant[0] ? index : ~index;

  hsc_qw_rom #(
    .DEPTH (QW_DEPTH)
  ) sine_rom (
    .index     (sine_index),
    .magnitude (sine_magnitude)
  );

  hsc_qw_rom #(
    .DEPTH (QW_DEPTH)
  ) cosine_rom (
    .index     (cosine_index),
    .magnitude (cosine_magnitude)
  );

  // Register the magnitudes and signs
  always_ff @(posedge clk) begin
    if (rst) begin
      sine_magnitude_q <= '0;
      cosine_magnitude_q <= '0;
      sine_negative_q <= 1'b0;
      cosine_negative_q <= 1'b0;
    end else begin
      sine_magnitude_q <= sine_magnitude;
      cosine_magnitude_q <= cosine_magnitude;
      sine_negative_q <= quadrant[1];
      cosine_negative_q <= quadrant[1] ^ quadrant[0];
    end
  end

  // Apply the signs
  always_ff @(posedge clk) begin
    if (rst) begin
      sine <= '0;
      cosine <= '0;
    end else begin
      sine <= sine_negative_q ? -{1'b0, sine_magnitude_q} : {1'b0, sine_magnitude_q};
      cosine <= cosine_negative_q ? -{1'b0, cosine_magnitude_q} : {1'b0, cosine_magnitude_q};
    end
  end

endmodule
