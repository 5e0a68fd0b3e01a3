// FFT and peak search
module hsc_fft (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_gate,
  input  logic        scan_en,

  input  logic        start,
  input  logic        target,
  input  logic        seed,
  input  logic [5:0]  window,
  input  logic [1:0]  trk_enable,
  input  logic [63:0] trk_freq,

  input  logic        capture_valid,
  input  logic [63:0] capture_data,

  input  logic        tw_request,
  input  logic        tw_write,
  input  logic [7:0]  tw_address,
  input  logic [31:0] tw_write_data,
  output logic        tw_grant,
  output logic [31:0] tw_read_data,

  output logic        busy,
  output logic        overrun,
  output logic        done,
  output logic        result_valid,
  output logic [9:0]  result_bin,
  output logic [31:0] result_peak,
  output logic        seed_load,
  output logic        seed_target,
  output logic [31:0] seed_value
);

  // Copy the reset beside the butterfly
  // The gated registers take the unit's reset registered once more, so they
  // leave reset one edge after the rest of the top. The twiddle grant and the
  // overrun flag answer the control port and keep the unit's reset.
  logic rst_local;
  logic rst_gate_hold;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_local     <= rst;
    rst_gate_hold <= rst_gate;
  end

  // Gate the clock of everything but the twiddle port and the overrun flag
  // The held rst_gate keeps the gate open for the last edge of the local reset.
  logic gated_clk;

  hsc_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst_gate | rst_gate_hold | start | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Sequence the capture, stages and search
  logic       capture;
  logic [7:0] capture_address;
  logic       dest_b;
  logic       read_valid;
  logic [8:0] read_index;
  logic       read_high;
  logic       read_first;
  logic       read_source_b;
  logic       read_search;
  logic [7:0] twiddle_address;
  logic       last;

  hsc_fft_sequencer u_sequencer (
    .clk             (gated_clk),
    .rst             (rst_local),
    .start           (start),
    .busy            (busy),
    .capture         (capture),
    .capture_address (capture_address),
    .dest_b          (dest_b),
    .read_valid      (read_valid),
    .read_index      (read_index),
    .read_high       (read_high),
    .read_first      (read_first),
    .read_source_b   (read_source_b),
    .read_search     (read_search),
    .twiddle_address (twiddle_address),
    .last            (last),
    .done            (done)
  );

  // Flag a start while busy
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else begin
      overrun <= start & busy;
    end
  end

  // Compute the butterflies and squared magnitudes
  logic [63:0] bank_a0_data;
  logic [63:0] bank_a1_data;
  logic [63:0] bank_b0_data;
  logic [63:0] bank_b1_data;
  logic [31:0] twiddle_data;
  logic        write_enable;
  logic        write_b;
  logic [7:0]  write_address;
  logic [63:0] write_bank0_data;
  logic [63:0] write_bank1_data;
  logic        search_valid;
  logic [8:0]  search_index;
  logic [31:0] magnitude_low;
  logic [31:0] magnitude_high;

  hsc_fft_butterfly u_butterfly (
    .clk              (gated_clk),
    .rst              (rst_local),
    .read_valid       (read_valid),
    .read_index       (read_index),
    .read_high        (read_high),
    .read_first       (read_first),
    .read_source_b    (read_source_b),
    .read_search      (read_search),
    .bank_a0_data     (bank_a0_data),
    .bank_a1_data     (bank_a1_data),
    .bank_b0_data     (bank_b0_data),
    .bank_b1_data     (bank_b1_data),
    .twiddle_data     (twiddle_data),
    .capture          (capture),
    .capture_address  (capture_address),
    .capture_valid    (capture_valid),
    .capture_data     (capture_data),
    .dest_b           (dest_b),
    .write_enable     (write_enable),
    .write_b          (write_b),
    .write_address    (write_address),
    .write_bank0_data (write_bank0_data),
    .write_bank1_data (write_bank1_data),
    .search_valid     (search_valid),
    .search_index     (search_index),
    .magnitude_low    (magnitude_low),
    .magnitude_high   (magnitude_high)
  );

  // Search for the peak and hold the result
  hsc_fft_search u_search (
    .clk            (gated_clk),
    .rst            (rst_local),
    .start          (start),
    .busy           (busy),
    .target         (target),
    .seed           (seed),
    .window         (window),
    .trk_enable     (trk_enable),
    .trk_freq       (trk_freq),
    .search_valid   (search_valid),
    .search_index   (search_index),
    .magnitude_low  (magnitude_low),
    .magnitude_high (magnitude_high),
    .last           (last),
    .done           (done),
    .result_valid   (result_valid),
    .result_bin     (result_bin),
    .result_peak    (result_peak),
    .seed_load      (seed_load),
    .seed_target    (seed_target),
    .seed_value     (seed_value)
  );

  // Address the data banks
  // The first stage reads both banks of pair A. Point m = bitrev9(i) sits in
  // bank m[1] at {0, m[8:2]} and point m + 512 in the other bank at
  // {1, m[8:2]}, and m[1] is index bit 7.
  logic [6:0] first_row;
  logic       read_a;
  logic       read_b;
  logic       read_a0;
  logic       read_a1;
  logic       read_b0;
  logic       read_b1;
  logic [7:0] read_a0_address;
  logic [7:0] read_a1_address;
  logic       write_pair_a;
  logic       write_pair_b;

  for (genvar k = 0; k < 7; k++) begin : g_first_row
    assign first_row[k] = read_index[6 - k];
  end

  assign read_a = read_valid & ~read_source_b;
  assign read_b = read_valid & read_source_b;
  assign read_a0 = read_a & (read_first | ~read_index[8]);
  assign read_a1 = read_a & (read_first | read_index[8]);
  assign read_b0 = read_b & ~read_index[8];
  assign read_b1 = read_b & read_index[8];
  assign read_a0_address = read_first ? {read_index[7], first_row} : read_index[7:0];
  assign read_a1_address = read_first ? {~read_index[7], first_row} : read_index[7:0];
  assign write_pair_a = write_enable & ~write_b;
  assign write_pair_b = write_enable & write_b;

  // Place the data banks, pair A then pair B
  hsc_sram_256x64 u_bank_a0 (
    .clk        (clk),
    .enable     (read_a0 | write_pair_a),
    .write      (write_pair_a),
    .address    (write_pair_a ? write_address : read_a0_address),
    .write_data (write_bank0_data),
    .read_data  (bank_a0_data)
  );

  hsc_sram_256x64 u_bank_a1 (
    .clk        (clk),
    .enable     (read_a1 | write_pair_a),
    .write      (write_pair_a),
    .address    (write_pair_a ? write_address : read_a1_address),
    .write_data (write_bank1_data),
    .read_data  (bank_a1_data)
  );

  hsc_sram_256x64 u_bank_b0 (
    .clk        (clk),
    .enable     (read_b0 | write_pair_b),
    .write      (write_pair_b),
    .address    (write_pair_b ? write_address : read_index[7:0]),
    .write_data (write_bank0_data),
    .read_data  (bank_b0_data)
  );

  hsc_sram_256x64 u_bank_b1 (
    .clk        (clk),
    .enable     (read_b1 | write_pair_b),
    .write      (write_pair_b),
    .address    (write_pair_b ? write_address : read_index[7:0]),
    .write_data (write_bank1_data),
    .read_data  (bank_b1_data)
  );

  // Grant the twiddle port only while idle
  // Grant is registered, so the port's request, address and data are still
  // held in the cycle the store performs the access.
  always_ff @(posedge clk) begin
    if (rst) begin
      tw_grant <= 1'b0;
    end else begin
      tw_grant <= tw_request & ~tw_grant & ~busy;
    end
  end

  // Share the twiddle store with the port
  hsc_sram_256x32 u_twiddle (
    .clk        (clk),
    .enable     (tw_grant | (read_valid & ~read_search)),
    .write      (tw_grant & tw_write),
    .address    (tw_grant ? tw_address : twiddle_address),
    .write_data (tw_write_data),
    .read_data  (twiddle_data)
  );

  assign tw_read_data = twiddle_data;

endmodule
