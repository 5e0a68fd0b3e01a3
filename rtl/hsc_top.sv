// Ricaurte-HSC top level

module hsc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        adc_valid,
  input  logic [47:0] adc_data,
  input  logic [3:0]  adc_ovr,
  output logic        dout_valid,
  output logic [63:0] dout_data,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,
  input  logic        scan_en,
  // Chain 8 is stitched through the hclk domain in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  // Reset and sample count
  logic        rst;
  logic        rst_sync;
  logic [1:0]  rst_hold;
  logic        rst_gate;
  logic        rst_ctrl;
  logic        rst_input_stage;
  logic        rst_spur_sum;
  logic        rst_subtract;
  logic        rst_output_stage;
  logic        rst_lane_select;
  logic        rst_tracker_a;
  logic        rst_tracker_b;
  logic        rst_feeder_0;
  logic        rst_feeder_1;
  logic        rst_feeder_2;
  logic        rst_feeder_3;
  logic [3:0]  rst_feeder;
  logic        rst_config_spine;
  logic        rst_coef_spine;
  logic        rst_fft;
  logic        rst_snapshot;
  logic [31:0] count;
  logic        count_tick;

  // Active configuration
  logic [7:0]  tile_enable;
  logic [7:0]  tile_adapt;
  logic [7:0]  tile_tone;
  logic [7:0]  tile_clear;
  logic [31:0] tile_order;
  logic [31:0] tile_shift;
  logic [1:0]  trk_enable;
  logic [5:0]  trk_tile;
  logic [9:0]  trk_kp;
  logic [9:0]  trk_ki;
  logic [1:0]  trk_load;
  logic [63:0] trk_load_value;
  logic        fft_start;
  logic        fft_target;
  logic        fft_seed;
  logic [5:0]  fft_window;
  logic        snap_timer_en;
  logic [3:0]  snap_period;
  logic        snap_request;

  // Status
  logic [63:0] trk_freq;
  logic        fft_busy;
  logic        fft_overrun;
  logic        fft_done;
  logic        fft_valid;
  logic [9:0]  fft_bin;
  logic [31:0] fft_peak;
  logic [7:0]  snap_ptr;
  logic        snap_wrap;

  // Twiddle and ring ports
  logic        tw_request;
  logic        tw_write;
  logic [7:0]  tw_address;
  logic [31:0] tw_write_data;
  logic        tw_grant;
  logic [31:0] tw_read_data;
  logic        ring_request;
  logic        ring_write;
  logic [7:0]  ring_address;
  logic [63:0] ring_write_data;
  logic        ring_grant;
  logic [63:0] ring_read_data;

  // Sample path
  logic        x_valid;
  logic [47:0] x_data;
  logic [3:0]  x_ovr;
  logic [75:0] total;
  logic        y_valid;
  logic [63:0] y_data;
  logic [3:0]  y_ovr;

  // Residual and phase broadcast
  logic        residual_valid;
  logic [15:0] residual_data;
  logic [1:0]  residual_lane;
  logic        residual_freeze;
  logic [31:0] phase_a;
  logic [31:0] freq_a;
  logic [31:0] phase_b;
  logic [31:0] freq_b;
  logic        seed_load;
  logic        seed_target;
  logic [31:0] seed_value;
  logic [31:0] column_ph_a_phase [4];
  logic [31:0] column_ph_a_step [4];
  logic [31:0] column_ph_b_phase [4];
  logic [31:0] column_ph_b_step [4];
  logic        column_res_valid [4];
  logic [15:0] column_res_data [4];
  logic [1:0]  column_res_lane [4];
  logic        column_res_freeze [4];

  // Tile side
  logic              tile_rst_n;
  logic [7:0]        cfg_enable;
  logic [7:0]        cfg_adapt;
  logic [7:0]        cfg_tone;
  logic [7:0]        cfg_clear;
  logic [7:0][3:0]   cfg_order;
  logic [7:0][3:0]   cfg_shift;
  logic [7:0][35:0]  tile_coef;
  logic [7:0][35:0]  coef;
  logic [7:0][63:0]  spur;
  logic [7:0][3:0]   tile_scan_out;

  // Synchronize the clk domain reset
  hsc_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst_sync)
  );

  // Hold the reset two edges longer than the pin
  // The tiles see the reset two cycles late, so without the hold a short pulse lets the adder
  // tree leave reset while the tiles' spur registers still hold the spurs from before it.
  always_ff @(posedge clk) begin
    rst_hold <= {rst_hold[0], rst_sync};
  end

  assign rst = rst_sync | rst_hold[0] | rst_hold[1];

  // Copy the reset beside each unit
  // One net from the synchronizer could not reach every register of the top in
  // a cycle, so each unit takes its own registered copy. The copies are kept,
  // because synthesis merges registers that share an input.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_ctrl         <= rst;
    rst_input_stage  <= rst;
    rst_spur_sum     <= rst;
    rst_subtract     <= rst;
    rst_output_stage <= rst;
    rst_lane_select  <= rst;
    rst_tracker_a    <= rst;
    rst_tracker_b    <= rst;
    rst_feeder_0     <= rst;
    rst_feeder_1     <= rst;
    rst_feeder_2     <= rst;
    rst_feeder_3     <= rst;
    rst_config_spine <= rst;
    rst_coef_spine   <= rst;
    rst_fft          <= rst;
    rst_snapshot     <= rst;
  end

  // Register the reset for the clock-gate enables
  // A gate's clock comes early by its branch's delay, and the reset spans the
  // spine, so the enables take a registered copy. It is high from the second
  // edge of the units' reset to the last, which leaves at least two edges to
  // reset the gated registers and passes no edge after the window.
  always_ff @(posedge clk) begin
    rst_gate <= rst_hold[0] | rst_hold[1];
  end

  // Control port, crossing and configuration registers
  hsc_ctrl u_ctrl (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .clk             (clk),
    .rst             (rst_ctrl),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .count           (count),
    .tile_enable     (tile_enable),
    .tile_adapt      (tile_adapt),
    .tile_tone       (tile_tone),
    .tile_clear      (tile_clear),
    .tile_order      (tile_order),
    .tile_shift      (tile_shift),
    .trk_enable      (trk_enable),
    .trk_tile        (trk_tile),
    .trk_kp          (trk_kp),
    .trk_ki          (trk_ki),
    .trk_load        (trk_load),
    .trk_load_value  (trk_load_value),
    .fft_start       (fft_start),
    .fft_target      (fft_target),
    .fft_seed        (fft_seed),
    .fft_window      (fft_window),
    .snap_timer_en   (snap_timer_en),
    .snap_period     (snap_period),
    .snap_request    (snap_request),
    .trk_freq        (trk_freq),
    .fft_busy        (fft_busy),
    .fft_overrun     (fft_overrun),
    .fft_done        (fft_done),
    .fft_valid       (fft_valid),
    .fft_bin         (fft_bin),
    .fft_peak        (fft_peak),
    .snap_ptr        (snap_ptr),
    .snap_wrap       (snap_wrap),
    .coef            (coef),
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

  // Input capture at the west edge
  hsc_input_stage u_input_stage (
    .clk       (clk),
    .rst       (rst_input_stage),
    .adc_valid (adc_valid),
    .adc_data  (adc_data),
    .adc_ovr   (adc_ovr),
    .x_valid   (x_valid),
    .x_data    (x_data),
    .x_ovr     (x_ovr)
  );

  // Spur sum from the tile columns
  hsc_spur_sum u_spur_sum (
    .clk   (clk),
    .rst   (rst_spur_sum),
    .spur  (spur),
    .total (total)
  );

  // Subtract and saturate at the spine centre
  hsc_subtract u_subtract (
    .clk     (clk),
    .rst     (rst_subtract),
    .x_valid (x_valid),
    .x_data  (x_data),
    .x_ovr   (x_ovr),
    .total   (total),
    .y_valid (y_valid),
    .y_data  (y_data),
    .y_ovr   (y_ovr)
  );

  // Transport and output at the east edge
  hsc_output_stage u_output_stage (
    .clk        (clk),
    .rst        (rst_output_stage),
    .y_valid    (y_valid),
    .y_data     (y_data),
    .dout_valid (dout_valid),
    .dout_data  (dout_data)
  );

  // Residual for the LMS
  hsc_lane_select u_lane_select (
    .clk             (clk),
    .rst             (rst_lane_select),
    .y_valid         (y_valid),
    .y_data          (y_data),
    .y_ovr           (y_ovr),
    .residual_valid  (residual_valid),
    .residual_data   (residual_data),
    .residual_lane   (residual_lane),
    .residual_freeze (residual_freeze)
  );

  // Tone trackers
  assign count_tick = (count[5:0] == 6'd0);

  hsc_tracker u_tracker_a (
    .clk         (clk),
    .rst         (rst_tracker_a),
    .rst_gate    (rst_gate),
    .scan_en     (scan_en),
    .count_tick  (count_tick),
    .enable      (trk_enable[0]),
    .kp          (trk_kp[4:0]),
    .ki          (trk_ki[4:0]),
    .coefficient (coef[trk_tile[2:0]]),
    .load        (trk_load[0]),
    .load_value  (trk_load_value[31:0]),
    .seed_load   (seed_load & !seed_target),
    .seed_value  (seed_value),
    .phase       (phase_a),
    .freq        (freq_a)
  );

  hsc_tracker u_tracker_b (
    .clk         (clk),
    .rst         (rst_tracker_b),
    .rst_gate    (rst_gate),
    .scan_en     (scan_en),
    .count_tick  (count_tick),
    .enable      (trk_enable[1]),
    .kp          (trk_kp[9:5]),
    .ki          (trk_ki[9:5]),
    .coefficient (coef[trk_tile[5:3]]),
    .load        (trk_load[1]),
    .load_value  (trk_load_value[63:32]),
    .seed_load   (seed_load & seed_target),
    .seed_value  (seed_value),
    .phase       (phase_b),
    .freq        (freq_b)
  );

  assign trk_freq = {freq_b, freq_a};

  // Broadcast feeders, one for each tile column
  assign rst_feeder = {rst_feeder_3, rst_feeder_2, rst_feeder_1, rst_feeder_0};

  // Each drives the two tiles of its column from the spine between them. One
  // feeder for each half drove four tiles over up to 200 um, and flat timing
  // read -245.3 ps into tile 7 (run top-31).
  for (genvar c = 0; c < 4; c++) begin : g_feeder
    hsc_feeder u_feeder (
      .clk             (clk),
      .rst             (rst_feeder[c]),
      .phase_a         (phase_a),
      .step_a          (freq_a),
      .phase_b         (phase_b),
      .step_b          (freq_b),
      .residual_valid  (residual_valid),
      .residual_data   (residual_data),
      .residual_lane   (residual_lane),
      .residual_freeze (residual_freeze),
      .ph_a_phase      (column_ph_a_phase[c]),
      .ph_a_step       (column_ph_a_step[c]),
      .ph_b_phase      (column_ph_b_phase[c]),
      .ph_b_step       (column_ph_b_step[c]),
      .res_valid       (column_res_valid[c]),
      .res_data        (column_res_data[c]),
      .res_lane        (column_res_lane[c]),
      .res_freeze      (column_res_freeze[c])
    );
  end

  // Tile configuration and reset
  hsc_config_spine u_config_spine (
    .clk         (clk),
    .rst         (rst_config_spine),
    .tile_enable (tile_enable),
    .tile_adapt  (tile_adapt),
    .tile_tone   (tile_tone),
    .tile_clear  (tile_clear),
    .tile_order  (tile_order),
    .tile_shift  (tile_shift),
    .tile_rst_n  (tile_rst_n),
    .cfg_enable  (cfg_enable),
    .cfg_adapt   (cfg_adapt),
    .cfg_tone    (cfg_tone),
    .cfg_clear   (cfg_clear),
    .cfg_order   (cfg_order),
    .cfg_shift   (cfg_shift)
  );

  // Coefficient copies for trackers, snapshot and control
  hsc_coef_spine u_coef_spine (
    .clk       (clk),
    .rst       (rst_coef_spine),
    .tile_coef (tile_coef),
    .coef      (coef)
  );

  // FFT and peak search
  hsc_fft u_fft (
    .clk           (clk),
    .rst           (rst_fft),
    .rst_gate      (rst_gate),
    .scan_en       (scan_en),
    .start         (fft_start),
    .target        (fft_target),
    .seed          (fft_seed),
    .window        (fft_window),
    .trk_enable    (trk_enable),
    .trk_freq      (trk_freq),
    .capture_valid (y_valid),
    .capture_data  (y_data),
    .tw_request    (tw_request),
    .tw_write      (tw_write),
    .tw_address    (tw_address),
    .tw_write_data (tw_write_data),
    .tw_grant      (tw_grant),
    .tw_read_data  (tw_read_data),
    .busy          (fft_busy),
    .overrun       (fft_overrun),
    .done          (fft_done),
    .result_valid  (fft_valid),
    .result_bin    (fft_bin),
    .result_peak   (fft_peak),
    .seed_load     (seed_load),
    .seed_target   (seed_target),
    .seed_value    (seed_value)
  );

  // Snapshot ring
  hsc_snapshot u_snapshot (
    .clk             (clk),
    .rst             (rst_snapshot),
    .rst_gate        (rst_gate),
    .scan_en         (scan_en),
    .count           (count),
    .timer_en        (snap_timer_en),
    .period          (snap_period),
    .request         (snap_request),
    .coef            (coef),
    .ring_request    (ring_request),
    .ring_write      (ring_write),
    .ring_address    (ring_address),
    .ring_write_data (ring_write_data),
    .ring_grant      (ring_grant),
    .ring_read_data  (ring_read_data),
    .ptr             (snap_ptr),
    .wrap            (snap_wrap)
  );

  // South row, west to east
  hsc_tile u_tile0 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[0][2:0], scan_in[0]}),
    .scan_out   (tile_scan_out[0]),
    .ph_a_phase (column_ph_a_phase[0]),
    .ph_a_step  (column_ph_a_step[0]),
    .ph_b_phase (column_ph_b_phase[0]),
    .ph_b_step  (column_ph_b_step[0]),
    .res_valid  (column_res_valid[0]),
    .res_data   (column_res_data[0]),
    .res_lane   (column_res_lane[0]),
    .res_freeze (column_res_freeze[0]),
    .cfg_enable (cfg_enable[0]),
    .cfg_adapt  (cfg_adapt[0]),
    .cfg_order  (cfg_order[0]),
    .cfg_tone   (cfg_tone[0]),
    .cfg_shift  (cfg_shift[0]),
    .cfg_clear  (cfg_clear[0]),
    .coef_re    (tile_coef[0][17:0]),
    .coef_im    (tile_coef[0][35:18]),
    .spur_data  (spur[0])
  );

  hsc_tile u_tile1 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[1][2:0], scan_in[1]}),
    .scan_out   (tile_scan_out[1]),
    .ph_a_phase (column_ph_a_phase[1]),
    .ph_a_step  (column_ph_a_step[1]),
    .ph_b_phase (column_ph_b_phase[1]),
    .ph_b_step  (column_ph_b_step[1]),
    .res_valid  (column_res_valid[1]),
    .res_data   (column_res_data[1]),
    .res_lane   (column_res_lane[1]),
    .res_freeze (column_res_freeze[1]),
    .cfg_enable (cfg_enable[1]),
    .cfg_adapt  (cfg_adapt[1]),
    .cfg_order  (cfg_order[1]),
    .cfg_tone   (cfg_tone[1]),
    .cfg_shift  (cfg_shift[1]),
    .cfg_clear  (cfg_clear[1]),
    .coef_re    (tile_coef[1][17:0]),
    .coef_im    (tile_coef[1][35:18]),
    .spur_data  (spur[1])
  );

  hsc_tile u_tile2 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[2][2:0], scan_in[2]}),
    .scan_out   (tile_scan_out[2]),
    .ph_a_phase (column_ph_a_phase[2]),
    .ph_a_step  (column_ph_a_step[2]),
    .ph_b_phase (column_ph_b_phase[2]),
    .ph_b_step  (column_ph_b_step[2]),
    .res_valid  (column_res_valid[2]),
    .res_data   (column_res_data[2]),
    .res_lane   (column_res_lane[2]),
    .res_freeze (column_res_freeze[2]),
    .cfg_enable (cfg_enable[2]),
    .cfg_adapt  (cfg_adapt[2]),
    .cfg_order  (cfg_order[2]),
    .cfg_tone   (cfg_tone[2]),
    .cfg_shift  (cfg_shift[2]),
    .cfg_clear  (cfg_clear[2]),
    .coef_re    (tile_coef[2][17:0]),
    .coef_im    (tile_coef[2][35:18]),
    .spur_data  (spur[2])
  );

  hsc_tile u_tile3 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[3][2:0], scan_in[3]}),
    .scan_out   (tile_scan_out[3]),
    .ph_a_phase (column_ph_a_phase[3]),
    .ph_a_step  (column_ph_a_step[3]),
    .ph_b_phase (column_ph_b_phase[3]),
    .ph_b_step  (column_ph_b_step[3]),
    .res_valid  (column_res_valid[3]),
    .res_data   (column_res_data[3]),
    .res_lane   (column_res_lane[3]),
    .res_freeze (column_res_freeze[3]),
    .cfg_enable (cfg_enable[3]),
    .cfg_adapt  (cfg_adapt[3]),
    .cfg_order  (cfg_order[3]),
    .cfg_tone   (cfg_tone[3]),
    .cfg_shift  (cfg_shift[3]),
    .cfg_clear  (cfg_clear[3]),
    .coef_re    (tile_coef[3][17:0]),
    .coef_im    (tile_coef[3][35:18]),
    .spur_data  (spur[3])
  );

  // North row, west to east
  hsc_tile u_tile4 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[4][2:0], scan_in[4]}),
    .scan_out   (tile_scan_out[4]),
    .ph_a_phase (column_ph_a_phase[0]),
    .ph_a_step  (column_ph_a_step[0]),
    .ph_b_phase (column_ph_b_phase[0]),
    .ph_b_step  (column_ph_b_step[0]),
    .res_valid  (column_res_valid[0]),
    .res_data   (column_res_data[0]),
    .res_lane   (column_res_lane[0]),
    .res_freeze (column_res_freeze[0]),
    .cfg_enable (cfg_enable[4]),
    .cfg_adapt  (cfg_adapt[4]),
    .cfg_order  (cfg_order[4]),
    .cfg_tone   (cfg_tone[4]),
    .cfg_shift  (cfg_shift[4]),
    .cfg_clear  (cfg_clear[4]),
    .coef_re    (tile_coef[4][17:0]),
    .coef_im    (tile_coef[4][35:18]),
    .spur_data  (spur[4])
  );

  hsc_tile u_tile5 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[5][2:0], scan_in[5]}),
    .scan_out   (tile_scan_out[5]),
    .ph_a_phase (column_ph_a_phase[1]),
    .ph_a_step  (column_ph_a_step[1]),
    .ph_b_phase (column_ph_b_phase[1]),
    .ph_b_step  (column_ph_b_step[1]),
    .res_valid  (column_res_valid[1]),
    .res_data   (column_res_data[1]),
    .res_lane   (column_res_lane[1]),
    .res_freeze (column_res_freeze[1]),
    .cfg_enable (cfg_enable[5]),
    .cfg_adapt  (cfg_adapt[5]),
    .cfg_order  (cfg_order[5]),
    .cfg_tone   (cfg_tone[5]),
    .cfg_shift  (cfg_shift[5]),
    .cfg_clear  (cfg_clear[5]),
    .coef_re    (tile_coef[5][17:0]),
    .coef_im    (tile_coef[5][35:18]),
    .spur_data  (spur[5])
  );

  hsc_tile u_tile6 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[6][2:0], scan_in[6]}),
    .scan_out   (tile_scan_out[6]),
    .ph_a_phase (column_ph_a_phase[2]),
    .ph_a_step  (column_ph_a_step[2]),
    .ph_b_phase (column_ph_b_phase[2]),
    .ph_b_step  (column_ph_b_step[2]),
    .res_valid  (column_res_valid[2]),
    .res_data   (column_res_data[2]),
    .res_lane   (column_res_lane[2]),
    .res_freeze (column_res_freeze[2]),
    .cfg_enable (cfg_enable[6]),
    .cfg_adapt  (cfg_adapt[6]),
    .cfg_order  (cfg_order[6]),
    .cfg_tone   (cfg_tone[6]),
    .cfg_shift  (cfg_shift[6]),
    .cfg_clear  (cfg_clear[6]),
    .coef_re    (tile_coef[6][17:0]),
    .coef_im    (tile_coef[6][35:18]),
    .spur_data  (spur[6])
  );

  hsc_tile u_tile7 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[7][2:0], scan_in[7]}),
    .scan_out   (tile_scan_out[7]),
    .ph_a_phase (column_ph_a_phase[3]),
    .ph_a_step  (column_ph_a_step[3]),
    .ph_b_phase (column_ph_b_phase[3]),
    .ph_b_step  (column_ph_b_step[3]),
    .res_valid  (column_res_valid[3]),
    .res_data   (column_res_data[3]),
    .res_lane   (column_res_lane[3]),
    .res_freeze (column_res_freeze[3]),
    .cfg_enable (cfg_enable[7]),
    .cfg_adapt  (cfg_adapt[7]),
    .cfg_order  (cfg_order[7]),
    .cfg_tone   (cfg_tone[7]),
    .cfg_shift  (cfg_shift[7]),
    .cfg_clear  (cfg_clear[7]),
    .coef_re    (tile_coef[7][17:0]),
    .coef_im    (tile_coef[7][35:18]),
    .spur_data  (spur[7])
  );

  // Thread the tile chains, which the top flops join at scan insertion
  assign scan_out = {1'b0, tile_scan_out[7][3], tile_scan_out[6][3], tile_scan_out[5][3], tile_scan_out[4][3], tile_scan_out[3][3], tile_scan_out[2][3], tile_scan_out[1][3], tile_scan_out[0][3]};

endmodule
