// Transport and output registers

module hsc_output_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        y_valid,
  input  logic [63:0] y_data,
  output logic        dout_valid,
  output logic [63:0] dout_data
);

  logic        transport_valid;
  logic [63:0] transport_data;

  // Carry the corrected group to the east edge
  always_ff @(posedge clk) begin
    if (rst) begin
      transport_valid <= 1'b0;
      transport_data  <= '0;
      dout_valid      <= 1'b0;
      dout_data       <= '0;
    end else begin
      transport_valid <= y_valid;
      transport_data  <= y_data;
      dout_valid      <= transport_valid;
      dout_data       <= transport_data;
    end
  end

endmodule
