// Spur subtraction

module hsc_subtract (
  input  logic        clk,
  input  logic        rst,
  input  logic        x_valid,
  input  logic [47:0] x_data,
  input  logic [3:0]  x_ovr,
  input  logic [75:0] total,
  output logic        y_valid,
  output logic [63:0] y_data,
  output logic [3:0]  y_ovr
);

  logic [3:0][15:0] corrected;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [19:0] difference;
    logic        overflow;

    // Subtract the spur sum from 16 times the sample
    assign difference = {{4{x_data[12*k + 11]}}, x_data[12*k +: 12], 4'd0} - {total[19*k + 18], total[19*k +: 19]};

    // Saturate to 16 bits
    assign overflow     = (difference[19:15] != {5{difference[19]}});
    assign corrected[k] = overflow ? {difference[19], {15{!difference[19]}}} : difference[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      y_valid <= 1'b0;
      y_data  <= '0;
      y_ovr   <= '0;
    end else begin
      y_valid <= x_valid;
      y_ovr   <= x_ovr;
      y_data  <= corrected;
    end
  end

endmodule
