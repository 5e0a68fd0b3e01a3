// Coefficient snapshot writer

module hsc_snapshot (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_gate,
  input  logic         scan_en,
  // Only bits 24:0 reach the entry and the timer
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  count,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         timer_en,
  input  logic [3:0]   period,
  input  logic         request,
  input  logic [287:0] coef,
  input  logic         ring_request,
  input  logic         ring_write,
  input  logic [7:0]   ring_address,
  input  logic [63:0]  ring_write_data,
  output logic         ring_grant,
  output logic [63:0]  ring_read_data,
  output logic [7:0]   ptr,
  output logic         wrap
);

  logic [14:0] period_mask;
  logic        timer_hit;
  logic        trigger;
  logic        start;
  logic        writing;
  logic        last;
  logic [2:0]  next_tile;
  logic [4:0]  ptr_block;
  logic [63:0] entry;
  logic        writer_clk;
  logic        writer_gate_enable;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;

  // Match COUNT against a multiple of 2^(6 + period)
  for (genvar b = 0; b < 15; b++) begin : g_period
    assign period_mask[b] = (period > 4'(b));
  end

  assign timer_hit = (count[5:0] == 6'd0) && ((count[20:6] & period_mask) == 15'd0);

  // Start a burst unless one is being written
  assign trigger   = request | (timer_en & timer_hit);
  assign start     = trigger & !writing;
  assign last      = writing & (entry[38:36] == 3'd7);
  assign next_tile = writing ? entry[38:36] + 3'd1 : 3'd0;

  // Gate the writer registers
  assign writer_gate_enable = rst_gate | trigger | writing;

  hsc_clock_gate u_writer_gate (
    .clk         (clk),
    .enable      (writer_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (writer_clk)
  );

  // Build one entry per cycle, tile 0 first
  always_ff @(posedge writer_clk) begin
    if (rst) begin
      writing   <= 1'b0;
      entry     <= '0;
      ptr_block <= '0;
    end else begin
      writing <= start | (writing & !last);
      if (start)
        entry[63:39] <= count[24:0];
      entry[38:36] <= next_tile;
      entry[35:0]  <= coef[36*next_tile +: 36];
      if (last)
        ptr_block <= ptr_block + 5'd1;
    end
  end

  // Flag the pointer passing entry 255
  always_ff @(posedge clk) begin
    if (rst)
      wrap <= 1'b0;
    else
      wrap <= last & (ptr_block == 5'd31);
  end

  assign ptr = {ptr_block, 3'b000};

  // Share the ring between the writer and the control port
  assign ring_grant      = ring_request & !writing;
  assign sram_enable     = writing | ring_request;
  assign sram_write      = writing | ring_write;
  assign sram_address    = writing ? {ptr_block, entry[38:36]} : ring_address;
  assign sram_write_data = writing ? entry : ring_write_data;

  hsc_sram_256x64 u_ring (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (ring_read_data)
  );

endmodule
