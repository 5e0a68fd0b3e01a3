// Residual lane select

module hsc_lane_select (
  input  logic        clk,
  input  logic        rst,
  input  logic        y_valid,
  input  logic [63:0] y_data,
  input  logic [3:0]  y_ovr,
  output logic        residual_valid,
  output logic [15:0] residual_data,
  output logic [1:0]  residual_lane,
  output logic        residual_freeze
);

  logic [22:0] sequence_state;

  // Step the lane sequence, x^23 + x^18 + 1
  // Reset holds the state two steps before L(0) = 1, because group 0 reaches
  // the subtract register two cycles after reset ends.
  always_ff @(posedge clk) begin
    if (rst)
      sequence_state <= 23'h200000;
    else
      sequence_state <= {sequence_state[21:0], sequence_state[22] ^ sequence_state[17]};
  end

  // Pick one lane of the subtract register
  assign residual_lane   = sequence_state[1:0];
  assign residual_valid  = y_valid;
  assign residual_data   = y_data[16*residual_lane +: 16];
  assign residual_freeze = y_ovr[residual_lane];

endmodule
