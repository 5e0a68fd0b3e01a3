// Converter input capture

module hsc_input_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        adc_valid,
  input  logic [47:0] adc_data,
  input  logic [3:0]  adc_ovr,
  output logic        x_valid,
  output logic [47:0] x_data,
  output logic [3:0]  x_ovr
);

  // Capture the group, zeroed when not valid
  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
      x_data  <= '0;
      x_ovr   <= '0;
    end else begin
      x_valid <= adc_valid;
      x_data  <= adc_valid ? adc_data : 48'd0;
      x_ovr   <= adc_valid ? adc_ovr : 4'd0;
    end
  end

endmodule
