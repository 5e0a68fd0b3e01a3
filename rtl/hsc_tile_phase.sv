// Tile lane phases and order product
module hsc_tile_phase #(
  parameter int QW_DEPTH = hsc_pkg::QW_DEPTH,
  localparam int ADDRESS_BITS = $clog2(4 * QW_DEPTH)
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               tone,
  input  logic [3:0]                         order,
  input  logic [31:0]                        phase_a,
  input  logic [31:0]                        step_a,
  input  logic [31:0]                        phase_b,
  input  logic [31:0]                        step_b,
  output logic [3:0][ADDRESS_BITS-1:0]       theta
);

  logic [31:0]      phase;
  logic [31:0]      step;
  logic [31:0]      step_double;
  logic [3:0][31:0] lane_phase_q;
  logic [3:0]       order_q;
  logic [3:0][31:0] low_sum_q;
  logic [3:0][29:0] high_sum_q;

  // Select the tone
  assign phase = tone ? phase_b : phase_a;
  assign step = tone ? step_b : step_a;
  assign step_double = {step[30:0], 1'b0};

  // Add the lane offsets, 3F as F + 2F
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_phase_q <= '0;
      order_q <= '0;
    end else begin
      lane_phase_q[0] <= phase;
      lane_phase_q[1] <= phase + step;
      lane_phase_q[2] <= phase + step_double;
      lane_phase_q[3] <= phase + step + step_double;
      order_q <= order;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0] low_first;
    logic [31:0] low_second;
    logic [29:0] high_first;
    logic [29:0] high_second;
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] product;
    // verilator lint_on UNUSEDSIGNAL

    // Form the partial sums of order bits 1:0 and 3:2
    assign low_first = order_q[0] ? lane_phase_q[lane] : '0;
    assign low_second = order_q[1] ? {lane_phase_q[lane][30:0], 1'b0} : '0;
    assign high_first = order_q[2] ? lane_phase_q[lane][29:0] : '0;
    assign high_second = order_q[3] ? {lane_phase_q[lane][28:0], 1'b0} : '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        low_sum_q[lane] <= '0;
        high_sum_q[lane] <= '0;
      end else begin
        low_sum_q[lane] <= low_first + low_second;
        high_sum_q[lane] <= high_first + high_second;
      end
    end

    // Add the partial sums and keep the table address
    assign product = low_sum_q[lane] + {high_sum_q[lane], 2'b00};

    always_ff @(posedge clk) begin
      if (rst) begin
        theta[lane] <= '0;
      end else begin
        theta[lane] <= product[31:32-ADDRESS_BITS];
      end
    end
  end

endmodule
