// Four-state reset bench
`timescale 1ns / 1ps

module hsc_reset_x_tb;

  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic        adc_valid;
  logic [47:0] adc_data;
  logic [3:0]  adc_ovr;
  logic        dout_valid;
  logic [63:0] dout_data;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic [8:0]  scan_out;

  int          clk_cycle;
  int          hclk_cycle;
  bit          clk_check;
  bit          hclk_check;
  int          clk_checked;
  int          hclk_checked;
  int          x_events;
  string       x_name [6];
  int          x_count [6];
  int          x_first [6];
  int          reads;
  int          transfer_failures;
  logic [31:0] lfsr;

  // Clocks at their mission periods
  initial clk = 1'b0;
  always #0.444 clk = ~clk;

  initial hclk = 1'b0;
  always #1.25 hclk = ~hclk;

  hsc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .adc_valid     (adc_valid),
    .adc_data      (adc_data),
    .adc_ovr       (adc_ovr),
    .dout_valid    (dout_valid),
    .dout_data     (dout_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // Count cycles from the first edge with the reset pin high
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      clk_cycle <= clk_cycle + 1;
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b1) begin
      hclk_cycle <= hclk_cycle + 1;
    end
  end

  // Count unknown output bits per output and print the first of each
  task automatic report_x(input int index, input string name, input string domain, input int cycle,
                          input logic [63:0] value);
    x_events++;
    if (x_count[index] == 0) begin
      x_name[index] = name;
      x_first[index] = cycle;
      if (cycle < 0) begin
        $display("RESETX first X on %s during the %s reset: %h", name, domain, value);
      end else begin
        $display("RESETX first X on %s at %s cycle %0d after release: %h", name, domain, cycle, value);
      end
    end
    x_count[index]++;
  endtask

  // Check the clk outputs before every edge
  always @(negedge clk) begin
    if (clk_check) begin
      clk_checked++;
      if ($isunknown(dout_valid)) begin
        report_x(0, "dout_valid", "clk", rst_n === 1'b1 ? clk_cycle : -1, 64'(dout_valid));
      end
      if ($isunknown(dout_data)) begin
        report_x(1, "dout_data", "clk", rst_n === 1'b1 ? clk_cycle : -1, dout_data);
      end
      if ($isunknown(scan_out)) begin
        report_x(2, "scan_out", "clk", rst_n === 1'b1 ? clk_cycle : -1, 64'(scan_out));
      end
    end
  end

  // Check the hclk outputs before every edge
  always @(negedge hclk) begin
    if (hclk_check) begin
      hclk_checked++;
      if ($isunknown(ahb_hreadyout)) begin
        report_x(3, "ahb_hreadyout", "hclk", hresetn === 1'b1 ? hclk_cycle : -1, 64'(ahb_hreadyout));
      end
      if ($isunknown(ahb_hresp)) begin
        report_x(4, "ahb_hresp", "hclk", hresetn === 1'b1 ? hclk_cycle : -1, 64'(ahb_hresp));
      end
      if ($isunknown(irq)) begin
        report_x(5, "irq", "hclk", hresetn === 1'b1 ? hclk_cycle : -1, 64'(irq));
      end
    end
  end

  // Drive a new ADC group after every clk edge
  always @(negedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    adc_valid <= lfsr[3] | lfsr[6];
    adc_data <= {lfsr[15:0], lfsr[31:0]};
    adc_ovr <= {3'b000, lfsr[9] & lfsr[10] & lfsr[11]};
  end

  // One single AHB-Lite transfer, with the data phase checked
  task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                          output logic [31:0] read_data, output logic response);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 200) begin
      @(negedge hclk);
      waits++;
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1 && waits < 200) begin
      @(negedge hclk);
      waits++;
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
    if (waits >= 200) begin
      $display("RESETX transfer to %h never completed", address);
      transfer_failures++;
    end
  endtask

  // Read a register and require known data and an OKAY
  task automatic read_register(input logic [11:0] address, input string name);
    logic [31:0] data;
    logic        response;
    transfer(address, 1'b0, 32'h0, data, response);
    reads++;
    if ($isunknown(data) || response !== 1'b0) begin
      transfer_failures++;
      $display("RESETX read %-13s %h: %h resp %b at hclk cycle %0d FAIL", name, address, data, response, hclk_cycle);
    end else begin
      $display("RESETX read %-13s %h: %h resp %b at hclk cycle %0d", name, address, data, response, hclk_cycle);
    end
  endtask

  // Write a register and require an OKAY
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] unused;
    logic        response;
    transfer(address, 1'b1, data, unused, response);
    if (response !== 1'b0) begin
      transfer_failures++;
      $display("RESETX write %-12s %h: %h resp %b FAIL", name, address, data, response);
    end else begin
      $display("RESETX write %-12s %h: %h", name, address, data);
    end
  endtask

  initial begin
    clk_cycle = 0;
    hclk_cycle = 0;
    clk_check = 1'b0;
    hclk_check = 1'b0;
    x_events = 0;
    for (int index = 0; index < 6; index++) begin
      x_count[index] = 0;
    end
    reads = 0;
    transfer_failures = 0;
    lfsr = 32'h1234_5679;
    adc_valid = 1'b0;
    adc_data = '0;
    adc_ovr = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;

    // Leave the reset pins unknown for a few cycles, then assert them
    rst_n = 1'bx;
    hresetn = 1'bx;
    repeat (4) @(negedge hclk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("RESETX resets asserted at %0t ps", $time);

    // Check once each synchronizer and reset hold has acted
    fork
      begin
        repeat (6) @(posedge clk);
        clk_check = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        hclk_check = 1'b1;
      end
    join

    // Release each reset on its own clock, hresetn first
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    $display("RESETX hresetn released at %0t ps", $time);
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    $display("RESETX rst_n released at %0t ps", $time);

    // Let the crossing see the end of the clk reset
    repeat (40) @(negedge hclk);

    // Read registers of both domains
    read_register(12'h000, "ID");
    read_register(12'h004, "IRQ_STATUS");
    read_register(12'h008, "IRQ_ENABLE");
    read_register(12'h00c, "IRQ_RAW");
    read_register(12'h010, "COUNT");
    read_register(12'h014, "APPLY_AT");
    read_register(12'h018, "APPLY");
    read_register(12'h01c, "STATUS");
    read_register(12'h020, "TILE_CFG0");
    read_register(12'h03c, "TILE_CFG7");
    read_register(12'h040, "TRK_CFG0");
    read_register(12'h04c, "TRK_FREQ1");
    read_register(12'h050, "FFT_CTRL");
    read_register(12'h054, "FFT_RESULT");
    read_register(12'h058, "FFT_PEAK");
    read_register(12'h060, "SNAP_CTRL");
    read_register(12'h064, "SNAP_PTR");
    read_register(12'h080, "COEF_RE0");
    read_register(12'h0bc, "COEF_IM7");

    // Start a tracker, an adapting tile and a snapshot, which open their gates after the reset
    write_register(12'h048, 32'h0123_4567, "TRK_FREQ0");
    write_register(12'h040, 32'h0006_0401, "TRK_CFG0");
    write_register(12'h020, 32'h0000_0413, "TILE_CFG0");
    write_register(12'h060, 32'h0000_0002, "SNAP_CTRL");
    write_register(12'h018, 32'h0000_0002, "APPLY");
    repeat (300) @(negedge clk);
    read_register(12'h020, "TILE_CFG0");
    read_register(12'h048, "TRK_FREQ0");
    read_register(12'h080, "COEF_RE0");
    read_register(12'h084, "COEF_IM0");
    read_register(12'h064, "SNAP_PTR");
    read_register(12'h800, "RING_LO0");
    read_register(12'h804, "RING_HI0");
    read_register(12'h01c, "STATUS");
    read_register(12'h010, "COUNT");
    repeat (100) @(negedge clk);

    // Summarize
    for (int index = 0; index < 6; index++) begin
      if (x_count[index] > 0) begin
        $display("RESETX %s unknown in %0d checked cycles, first at cycle %0d", x_name[index], x_count[index],
                 x_first[index]);
      end
    end
    $display("RESETX checked %0d clk and %0d hclk cycles, %0d reads, %0d unknown output events, %0d transfer failures",
             clk_checked, hclk_checked, reads, x_events, transfer_failures);
    if (x_events == 0 && transfer_failures == 0 && clk_checked > 200) begin
      $display("RESETX RESULT PASS");
    end else begin
      $display("RESETX RESULT FAIL");
    end
    $finish;
  end

endmodule
