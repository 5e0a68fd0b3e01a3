// Coefficient copies in the spine

module hsc_coef_spine (
  input  logic         clk,
  input  logic         rst,
  input  logic [287:0] tile_coef,
  output logic [287:0] coef
);

  // Copy every tile coefficient once
  always_ff @(posedge clk) begin
    if (rst)
      coef <= '0;
    else
      coef <= tile_coef;
  end

endmodule
