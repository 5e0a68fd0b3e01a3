// Control port

module hsc_ctrl (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         clk,
  input  logic         rst,
  // No clock gate here, so scan_en is unused
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // Burst type and protection are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,
  output logic [31:0]  count,
  output logic [7:0]   tile_enable,
  output logic [7:0]   tile_adapt,
  output logic [7:0]   tile_tone,
  output logic [7:0]   tile_clear,
  output logic [31:0]  tile_order,
  output logic [31:0]  tile_shift,
  output logic [1:0]   trk_enable,
  output logic [5:0]   trk_tile,
  output logic [9:0]   trk_kp,
  output logic [9:0]   trk_ki,
  output logic [1:0]   trk_load,
  output logic [63:0]  trk_load_value,
  output logic         fft_start,
  output logic         fft_target,
  output logic         fft_seed,
  output logic [5:0]   fft_window,
  output logic         snap_timer_en,
  output logic [3:0]   snap_period,
  output logic         snap_request,
  input  logic [63:0]  trk_freq,
  input  logic         fft_busy,
  input  logic         fft_overrun,
  input  logic         fft_done,
  input  logic         fft_valid,
  input  logic [9:0]   fft_bin,
  input  logic [31:0]  fft_peak,
  input  logic [7:0]   snap_ptr,
  input  logic         snap_wrap,
  input  logic [287:0] coef,
  output logic         tw_request,
  output logic         tw_write,
  output logic [7:0]   tw_address,
  output logic [31:0]  tw_write_data,
  input  logic         tw_grant,
  input  logic [31:0]  tw_read_data,
  output logic         ring_request,
  output logic         ring_write,
  output logic [7:0]   ring_address,
  output logic [63:0]  ring_write_data,
  input  logic         ring_grant,
  input  logic [63:0]  ring_read_data
);

  logic        hrst;

  // hclk registers
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  status_clear;
  logic        enable_write;
  logic [1:0]  enable_data;

  // Crossing
  logic        request;
  logic [9:0]  held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        reset_status;
  logic        clk_reset_seen;
  logic [1:0]  event_toggle;

  // Register bus
  logic        reg_write;
  logic [9:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;

  // Synchronize hresetn
  hsc_reset_sync u_hreset_sync (
    .clk      (hclk),
    .rst_n_in (hresetn),
    .rst      (hrst)
  );

  // AHB-Lite slave on hclk
  hsc_ctrl_ahb u_ahb (
    .hclk             (hclk),
    .hrst             (hrst),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .irq_status       (irq_status),
    .irq_enable       (irq_enable),
    .status_clear     (status_clear),
    .enable_write     (enable_write),
    .enable_data      (enable_data),
    .request          (request),
    .held_address     (held_address),
    .held_write       (held_write),
    .held_write_data  (held_write_data),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_error   (response_error),
    .clk_reset_status (reset_status),
    .clk_reset_seen   (clk_reset_seen)
  );

  // Interrupt on hclk
  hsc_ctrl_irq u_irq (
    .hclk           (hclk),
    .hrst           (hrst),
    .event_toggle   (event_toggle),
    .clk_reset_seen (clk_reset_seen),
    .status_clear   (status_clear),
    .enable_write   (enable_write),
    .enable_data    (enable_data),
    .irq_status     (irq_status),
    .irq_enable     (irq_enable),
    .irq            (irq)
  );

  // Register bus on clk
  hsc_ctrl_bus u_bus (
    .clk             (clk),
    .rst             (rst),
    .request         (request),
    .held_address    (held_address),
    .held_write      (held_write),
    .held_write_data (held_write_data),
    .clk_reset_seen  (clk_reset_seen),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .reset_status    (reset_status),
    .fft_done        (fft_done),
    .snap_wrap       (snap_wrap),
    .event_toggle    (event_toggle),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .fft_busy        (fft_busy),
    .tw_request      (tw_request),
    .tw_write        (tw_write),
    .tw_address      (tw_address),
    .tw_write_data   (tw_write_data),
    .tw_grant        (tw_grant),
    .tw_read_data    (tw_read_data),
    .ring_request    (ring_request),
    .ring_write      (ring_write),
    .ring_address    (ring_address),
    .ring_write_data (ring_write_data),
    .ring_grant      (ring_grant),
    .ring_read_data  (ring_read_data)
  );

  // Registers, apply and COUNT on clk
  hsc_ctrl_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .count          (count),
    .tile_enable    (tile_enable),
    .tile_adapt     (tile_adapt),
    .tile_tone      (tile_tone),
    .tile_clear     (tile_clear),
    .tile_order     (tile_order),
    .tile_shift     (tile_shift),
    .trk_enable     (trk_enable),
    .trk_tile       (trk_tile),
    .trk_kp         (trk_kp),
    .trk_ki         (trk_ki),
    .trk_load       (trk_load),
    .trk_load_value (trk_load_value),
    .fft_start      (fft_start),
    .fft_target     (fft_target),
    .fft_seed       (fft_seed),
    .fft_window     (fft_window),
    .snap_timer_en  (snap_timer_en),
    .snap_period    (snap_period),
    .snap_request   (snap_request),
    .trk_freq       (trk_freq),
    .fft_busy       (fft_busy),
    .fft_overrun    (fft_overrun),
    .fft_valid      (fft_valid),
    .fft_bin        (fft_bin),
    .fft_peak       (fft_peak),
    .snap_ptr       (snap_ptr),
    .coef           (coef)
  );

endmodule
