// Strict clock gate model
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Follow the enables while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  // Pass no edge while the enable is unknown. A rising edge on an unknown
  // gated clock would clock the register and hide a gate that stays closed
  // through the reset.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
