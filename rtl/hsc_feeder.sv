// Phase and residual feeder

module hsc_feeder (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] phase_a,
  input  logic [31:0] step_a,
  input  logic [31:0] phase_b,
  input  logic [31:0] step_b,
  input  logic        residual_valid,
  input  logic [15:0] residual_data,
  input  logic [1:0]  residual_lane,
  input  logic        residual_freeze,
  output logic [31:0] ph_a_phase,
  output logic [31:0] ph_a_step,
  output logic [31:0] ph_b_phase,
  output logic [31:0] ph_b_step,
  output logic        res_valid,
  output logic [15:0] res_data,
  output logic [1:0]  res_lane,
  output logic        res_freeze
);

  // Register the broadcast for one tile column
  always_ff @(posedge clk) begin
    if (rst) begin
      ph_a_phase <= '0;
      ph_a_step  <= '0;
      ph_b_phase <= '0;
      ph_b_step  <= '0;
      res_valid  <= 1'b0;
      res_data   <= '0;
      res_lane   <= '0;
      res_freeze <= 1'b0;
    end else begin
      ph_a_phase <= phase_a;
      ph_a_step  <= step_a;
      ph_b_phase <= phase_b;
      ph_b_step  <= step_b;
      res_valid  <= residual_valid;
      res_data   <= residual_data;
      res_lane   <= residual_lane;
      res_freeze <= residual_freeze;
    end
  end

endmodule
