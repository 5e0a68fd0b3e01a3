// Top scan shift bench
`timescale 1ns / 1ps

module hsc_top_scan_tb;

  logic        clk;
  logic        hclk;
  logic        reset_n;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;
  logic        dout_valid;
  logic [63:0] dout_data;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  // Both clocks shift at 10 ns
  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial hclk = 1'b0;
  always #5 hclk = ~hclk;

  hsc_top dut (
    .clk           (clk),
    .rst_n         (reset_n),
    .hclk          (hclk),
    .hresetn       (reset_n),
    .adc_valid     (1'b0),
    .adc_data      (48'h0),
    .adc_ovr       (4'h0),
    .dout_valid    (dout_valid),
    .dout_data     (dout_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'h0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'h2),
    .ahb_hburst    (3'h0),
    .ahb_hprot     (4'h0),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_bench #(
    .CHAINS (9)
  ) bench (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
