// Tile scan shift bench
`timescale 1ns / 1ps

module hsc_tile_scan_tb;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [17:0] coef_re;
  logic [17:0] coef_im;
  logic [63:0] spur_data;

  // Shift clock of 10 ns
  initial clk = 1'b0;
  always #5 clk = ~clk;

  hsc_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ph_a_phase (32'h0),
    .ph_a_step  (32'h0),
    .ph_b_phase (32'h0),
    .ph_b_step  (32'h0),
    .res_valid  (1'b0),
    .res_data   (16'h0),
    .res_lane   (2'h0),
    .res_freeze (1'b0),
    .cfg_enable (1'b0),
    .cfg_adapt  (1'b0),
    .cfg_order  (4'h0),
    .cfg_tone   (1'b0),
    .cfg_shift  (4'h0),
    .cfg_clear  (1'b0),
    .coef_re    (coef_re),
    .coef_im    (coef_im),
    .spur_data  (spur_data)
  );

  scan_shift_bench #(
    .CHAINS (4)
  ) bench (
    .clk      (clk),
    .reset_n  (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
