// Ricaurte-HSC top testbench
`timescale 1ns/1ps

module hsc_tb;

  import hsc_model_pkg::*;

  // Register map
  localparam logic [11:0] ID_ADDR         = 12'h000;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h004;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h008;
  localparam logic [11:0] IRQ_RAW_ADDR    = 12'h00C;
  localparam logic [11:0] COUNT_ADDR      = 12'h010;
  localparam logic [11:0] APPLY_AT_ADDR   = 12'h014;
  localparam logic [11:0] APPLY_ADDR      = 12'h018;
  localparam logic [11:0] STATUS_ADDR     = 12'h01C;
  localparam logic [11:0] FFT_CTRL_ADDR   = 12'h050;
  localparam logic [11:0] FFT_RESULT_ADDR = 12'h054;
  localparam logic [11:0] FFT_PEAK_ADDR   = 12'h058;
  localparam logic [11:0] SNAP_CTRL_ADDR  = 12'h060;
  localparam logic [11:0] SNAP_PTR_ADDR   = 12'h064;
  localparam logic [31:0] ID_VALUE        = 32'h4853_4301;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam int     FFT_CYCLES   = 5824;
  localparam int     AHB_LIMIT    = 400;
  localparam int     ERROR_LIMIT  = 6;
  localparam real    TWO_PI       = 6.283185307179586;
  localparam real    PHASE_SCALE  = 4294967296.0;

  function automatic logic [11:0] tile_cfg_addr(input int t);
    return 12'h020 + 12'(4 * t);
  endfunction

  function automatic logic [11:0] trk_cfg_addr(input int a);
    return 12'h040 + 12'(4 * a);
  endfunction

  function automatic logic [11:0] trk_freq_addr(input int a);
    return 12'h048 + 12'(4 * a);
  endfunction

  function automatic logic [11:0] coef_re_addr(input int t);
    return 12'h080 + 12'(8 * t);
  endfunction

  function automatic logic [11:0] coef_im_addr(input int t);
    return 12'h084 + 12'(8 * t);
  endfunction

  function automatic logic [11:0] twiddle_addr(input int e);
    return 12'h400 + 12'(4 * e);
  endfunction

  function automatic logic [11:0] ring_lo_addr(input int e);
    return 12'h800 + 12'(8 * (e & 255));
  endfunction

  function automatic logic [11:0] ring_hi_addr(input int e);
    return 12'h804 + 12'(8 * (e & 255));
  endfunction

  // Field packing
  function automatic logic [31:0] tile_word(input bit enable, input bit adapt, input bit tone,
                                            input bit clear, input int order, input int shift);
    logic [31:0] word;
    word = '0;
    word[0] = enable;
    word[1] = adapt;
    word[2] = tone;
    word[3] = clear;
    word[7:4] = 4'(order);
    word[11:8] = 4'(shift);
    return word;
  endfunction

  function automatic logic [31:0] trk_word(input bit enable, input int tile, input int kp, input int ki);
    logic [31:0] word;
    word = '0;
    word[0] = enable;
    word[3:1] = 3'(tile);
    word[12:8] = 5'(kp);
    word[20:16] = 5'(ki);
    return word;
  endfunction

  function automatic logic [31:0] fft_word(input bit start, input bit target, input bit seed, input int window);
    logic [31:0] word;
    word = '0;
    word[0] = start;
    word[1] = target;
    word[2] = seed;
    word[13:8] = 6'(window);
    return word;
  endfunction

  function automatic logic [31:0] snap_word(input bit timer, input bit request, input int period);
    logic [31:0] word;
    word = '0;
    word[0] = timer;
    word[1] = request;
    word[11:8] = 4'(period);
    return word;
  endfunction

  function automatic logic [31:0] freq_word(input real mhz);
    real steps;
    steps = mhz / 4500.0 * PHASE_SCALE;
    return 32'(longint'($floor(steps + 0.5)));
  endfunction

  // Clocks, resets and test selection
  string       test_name = "";
  int          seed = 1;
  real         period_ns = 0.88889;
  realtime     clk_low = 0.445;
  realtime     clk_high = 0.444;
  realtime     clk_period = 0.889;
  realtime     hclk_half = 1.25;
  realtime     hclk_period = 2.5;
  realtime     hclk_phase = 0.3;
  realtime     watchdog_ns = 80000.0;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;

  // Converter and output ports
  logic        adc_valid = 1'b0;
  logic [47:0] adc_data = '0;
  logic [3:0]  adc_ovr = '0;
  logic        dout_valid;
  logic [63:0] dout_data;

  // AHB-Lite master
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_hready;
  logic        irq;

  // Scan held off
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  hsc_model model;

  // Failure reporting
  int errors = 0;
  int error_limit = ERROR_LIMIT;

  function automatic void fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL %0.3f ns COUNT %0d: %s", $realtime, count_now, text);
    if (errors == error_limit) begin
      $display("BENCH FAIL stopping after %0d failures", errors);
      $finish;
    end
  endfunction

  task automatic progress(input string text);
    $display("[%0.1f ns] COUNT %0d: %s", $realtime, count_now, text);
  endtask

  // Stimulus generator state
  logic [31:0] rng = 32'h2545_F491;

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rand_below(input int limit);
    return int'(rand32() % 32'(limit));
  endfunction

  logic [31:0] tone_freq [2] = '{32'd0, 32'd0};
  logic [31:0] tone_phase[2] = '{32'd0, 32'd0};
  real         tone_amp  [2] = '{0.0, 0.0};
  int          spur_count = 0;
  int          spur_tone [8] = '{default: 0};
  int          spur_order[8] = '{default: 2};
  real         spur_amp  [8] = '{default: 0.0};
  logic [31:0] spur_phase[8] = '{default: 32'd0};
  real         amp_scale = 1.0;
  int          noise_amp = 0;
  int          valid_gap_permille = 0;
  logic        valid_alternate = 1'b0;
  int          ovr_mode = 0;
  int          ovr_permille = 0;
  longint      quiet_from = -1;
  longint      quiet_to = -1;
  longint      impulse_group = -1;
  int          impulse_value = 0;

  // Scheduled stimulus change
  longint      pending_at = -1;
  int          pending_ovr_mode = 0;
  real         pending_scale = 1.0;

  // Over-range bookkeeping
  int          ovr_freeze_groups = 0;
  int          ovr_other_groups = 0;
  int          invalid_groups = 0;

  task automatic make_group(input longint n, input logic [22:0] lfsr,
                            output logic valid, output logic [47:0] data, output logic [3:0] ovr);
    logic [31:0] index;
    logic [31:0] base;
    logic [31:0] angle;
    real         sum;
    int          x;
    int          lane;
    lane = int'(lfsr[1:0]);
    if (n == pending_at) begin
      ovr_mode = pending_ovr_mode;
      amp_scale = pending_scale;
    end
    valid = 1'b1;
    if (valid_gap_permille > 0 && rand_below(1000) < valid_gap_permille)
      valid = 1'b0;
    if (valid_alternate && n % 2 == 1)
      valid = 1'b0;
    if (!valid)
      invalid_groups = invalid_groups + 1;
    data = '0;
    for (int k = 0; k < 4; k++) begin
      index = 32'(4 * n + k);
      sum = 0.0;
      if (!(n >= quiet_from && n < quiet_to)) begin
        for (int t = 0; t < 2; t++) begin
          if (tone_amp[t] != 0.0) begin
            angle = tone_freq[t] * index + tone_phase[t];
            sum = sum + tone_amp[t] * $cos(TWO_PI * real'(angle) / PHASE_SCALE);
          end
        end
        for (int s = 0; s < spur_count; s++) begin
          base = tone_freq[spur_tone[s]] * index + tone_phase[spur_tone[s]];
          angle = 32'(spur_order[s]) * base + spur_phase[s];
          sum = sum + amp_scale * spur_amp[s] * $cos(TWO_PI * real'(angle) / PHASE_SCALE);
        end
        if (noise_amp > 0)
          sum = sum + real'(rand_below(2 * noise_amp + 1) - noise_amp);
      end
      if (n == impulse_group && k == lane)
        sum = real'(impulse_value);
      x = int'($floor(sum + 0.5));
      if (x > 2047)
        x = 2047;
      if (x < -2048)
        x = -2048;
      data[12*k +: 12] = 12'(x);
    end
    case (ovr_mode)
      1: begin
        for (int k = 0; k < 4; k++)
          ovr[k] = (rand_below(1000) < ovr_permille);
      end
      2: ovr = 4'b0001 << lane;
      3: ovr = ~(4'b0001 << lane);
      4: ovr = 4'b1111;
      default: ovr = 4'b0000;
    endcase
    if (valid && ovr[lane])
      ovr_freeze_groups = ovr_freeze_groups + 1;
    else if (valid && ovr != 4'b0000)
      ovr_other_groups = ovr_other_groups + 1;
  endtask

  // Clock domain bookkeeping
  typedef enum logic [1:0] {EXP_NONE, EXP_ZERO, EXP_VALUE} expect_kind_t;

  expect_kind_t expect_kind [16] = '{default: EXP_NONE};
  logic [63:0]  expect_data [16] = '{default: 64'd0};
  logic         expect_valid[16] = '{default: 1'b0};
  longint       expect_group[16] = '{default: 0};

  longint      clk_edge = 0;
  longint      count_now = 0;
  logic        running = 1'b0;
  logic [22:0] lfsr = 23'd1;
  longint      zero_from_edge = 4;
  longint      start_edge = -1;
  logic        rst_assert_req = 1'b0;
  logic        rst_release_req = 1'b0;
  logic        rst_fall_armed = 1'b0;
  realtime     rst_fall_time = 0.0;
  realtime     start_edge_time = 0.0;
  longint      rst_pulse_count = -1;
  logic        rst_pulse_high = 1'b0;

  // Largest model coefficient of one tile, checked every cycle
  int          coef_watch = -1;
  real         coef_peak = 0.0;
  longint      coef_peak_count = 0;

  // Output statistics
  longint      valid_outputs = 0;
  longint      first_valid_edge = -1;
  longint      last_valid_edge = -1;
  longint      compared_cycles = 0;
  int          saturated_lanes = 0;
  int          spur_rail_lanes = 0;

  // Impulse and marker measurement
  logic        impulse_watch = 1'b0;
  longint      impulse_drive_edge = -1;
  logic [1:0]  impulse_lane = 2'd0;
  longint      marker_edge = -1;
  longint      loop_edge = -1;

  // FFT irq measurement
  logic        fft_measure = 1'b0;
  longint      fft_apply_count = 0;
  longint      fft_irq_count = -1;

  // Spur meter, correlation of dout with each spur over a window of groups
  int          meter_count = 0;
  logic [31:0] meter_step [8] = '{default: 32'd0};
  longint      meter_from = -1;
  longint      meter_to = -1;
  int          meter_slot = 0;
  real         meter_re [2][8] = '{default: '{default: 0.0}};
  real         meter_im [2][8] = '{default: '{default: 0.0}};
  int          meter_samples [2] = '{0, 0};

  // Model read watch over an open AHB read
  logic        watch_on = 1'b0;
  logic [11:0] watch_address = '0;
  logic [31:0] watch_values[$];

  function automatic void watch_sample();
    logic [31:0] value;
    if (!running)
      return;
    value = model.read(watch_address);
    if (watch_values.size() == 0)
      watch_values.push_back(value);
    else if (watch_values[watch_values.size() - 1] != value)
      watch_values.push_back(value);
  endfunction

  // Interrupt reference
  logic [1:0]  status_ref = 2'b00;
  logic [1:0]  enable_ref = 2'b00;
  realtime     irq_settle_until = 1.0e9;
  int unsigned fft_events_seen = 0;
  int unsigned wrap_events_seen = 0;
  realtime     irq_latency = 30.0;
  realtime     event_time[2] = '{-1.0e6, -1.0e6};
  logic [1:0]  status_unknown = 2'b00;

  function automatic void irq_settle(input realtime moment);
    if (moment > irq_settle_until || irq_settle_until > 1.0e8)
      irq_settle_until = moment;
  endfunction

  // hclk domain reset window, by edge time
  realtime     hreset_from = 0.0;
  realtime     hreset_to = 0.0;
  realtime     hclk_prev_edge = -1.0;

  task automatic observe_output();
    int          slot;
    longint      group;
    logic [15:0] lane_value;
    slot = int'((clk_edge - 1) & 15);
    case (expect_kind[slot])
      EXP_ZERO: begin
        if (dout_valid !== 1'b0 || dout_data !== 64'd0)
          fail($sformatf("cycle edge %0d: dout must be zero (reset), got valid %b data %016h",
                         clk_edge - 1, dout_valid, dout_data));
      end
      EXP_VALUE: begin
        group = expect_group[slot];
        compared_cycles = compared_cycles + 1;
        if (dout_valid !== expect_valid[slot])
          fail($sformatf("cycle COUNT %0d (group %0d): dout_valid expected %b actual %b",
                         group + 4, group, expect_valid[slot], dout_valid));
        for (int k = 0; k < 4; k++) begin
          if (dout_data[16*k +: 16] !== expect_data[slot][16*k +: 16])
            fail($sformatf("cycle COUNT %0d (group %0d) lane %0d: dout_data expected %0d (%04h) actual %0d (%04h)",
                           group + 4, group, k, $signed(expect_data[slot][16*k +: 16]),
                           expect_data[slot][16*k +: 16], $signed(dout_data[16*k +: 16]),
                           dout_data[16*k +: 16]));
        end
        if (dout_valid === 1'b1) begin
          valid_outputs = valid_outputs + 1;
          if (first_valid_edge < 0)
            first_valid_edge = clk_edge - 1;
          last_valid_edge = clk_edge - 1;
          for (int k = 0; k < 4; k++) begin
            lane_value = dout_data[16*k +: 16];
            if (lane_value == 16'h7FFF || lane_value == 16'h8000)
              saturated_lanes = saturated_lanes + 1;
          end
        end
        for (int k = 0; k < 4; k++) begin
          lane_value = dout_data[16*k +: 16];
          if (lane_value == 16'h7FFF || lane_value == 16'h8001)
            spur_rail_lanes = spur_rail_lanes + 1;
        end
        meter_observe(group);
        if (impulse_watch && clk_edge - 1 > impulse_drive_edge && impulse_drive_edge >= 0
            && dout_data !== 64'd0) begin
          if (marker_edge < 0) begin
            marker_edge = clk_edge - 1;
            for (int k = 0; k < 4; k++)
              if (dout_data[16*k +: 16] !== ((k == int'(impulse_lane)) ? 16'(16 * impulse_value) : 16'd0))
                fail($sformatf("marker group not recognized on dout: %016h", dout_data));
          end
          else if (loop_edge < 0) begin
            loop_edge = clk_edge - 1;
            impulse_watch = 1'b0;
          end
        end
      end
      default: ;
    endcase
    expect_kind[slot] = EXP_NONE;
  endtask

  task automatic meter_observe(input longint group);
    logic [31:0] angle;
    real         phase;
    real         sample;
    if (meter_from < 0 || group < meter_from || group >= meter_to || dout_valid !== 1'b1)
      return;
    for (int k = 0; k < 4; k++) begin
      sample = real'($signed(dout_data[16*k +: 16]));
      for (int m = 0; m < meter_count; m++) begin
        angle = meter_step[m] * 32'(4 * group + k);
        phase = TWO_PI * real'(angle) / PHASE_SCALE;
        meter_re[meter_slot][m] = meter_re[meter_slot][m] + sample * $cos(phase);
        meter_im[meter_slot][m] = meter_im[meter_slot][m] - sample * $sin(phase);
      end
      meter_samples[meter_slot] = meter_samples[meter_slot] + 1;
    end
  endtask

  // Track the largest coefficient
  task automatic coef_observe();
    real re;
    real im;
    real magnitude;
    re = real'(model.coef_re(coef_watch));
    im = real'(model.coef_im(coef_watch));
    magnitude = $sqrt(re * re + im * im);
    if (magnitude > coef_peak) begin
      coef_peak = magnitude;
      coef_peak_count = count_now;
    end
  endtask

  // Clock domain: reset pin, groups, model and output check
  always @(posedge clk) begin
    logic        group_valid;
    logic [47:0] group_data;
    logic [3:0]  group_ovr;
    logic [63:0] y;
    logic        y_valid;
    int          slot;

    clk_edge = clk_edge + 1;
    observe_output();

    // Measure FFT_DONE irq against the capture apply
    if (fft_measure && running && irq === 1'b1 && fft_irq_count < 0) begin
      fft_irq_count = count_now;
      fft_measure = 1'b0;
    end

    // Raise rst_n again one cycle after a pulse
    if (rst_pulse_high) begin
      rst_pulse_high = 1'b0;
      rst_release_req = 1'b1;
    end

    // Drop rst_n for one cycle on the edge into the chosen COUNT
    if (running && rst_pulse_count >= 0 && count_now + 1 == rst_pulse_count) begin
      rst_assert_req = 1'b1;
      rst_pulse_high = 1'b1;
      rst_pulse_count = -1;
    end

    // Drive rst_n on this clock
    if (rst_assert_req || (rst_fall_armed && $realtime < rst_fall_time
                           && $realtime + clk_period >= rst_fall_time)) begin
      rst_n <= 1'b0;
      rst_assert_req = 1'b0;
      rst_fall_armed = 1'b0;
      zero_from_edge = clk_edge + 4;
      $display("[%0.1f ns] COUNT %0d: rst_n driven low", $realtime, count_now);
    end
    if (rst_release_req) begin
      rst_n <= 1'b1;
      rst_release_req = 1'b0;
      start_edge = clk_edge + 5;
      $display("[%0.1f ns] rst_n driven high", $realtime);
    end

    // Enter reset when the units' copies have acted
    if (running && clk_edge >= zero_from_edge) begin
      running = 1'b0;
      $display("[%0.1f ns] clk domain in reset", $realtime);
    end

    // Leave reset: COUNT 0 starts here
    if (clk_edge == start_edge) begin
      running = 1'b1;
      zero_from_edge = 64'h7FFF_FFFF_FFFF_FFFF;
      model.reset();
      start_edge_time = $realtime;
      count_now = 0;
      lfsr = 23'd1;
      for (int i = 0; i < 4; i++)
        expect_kind[int'((clk_edge + i) & 15)] = EXP_ZERO;
    end

    if (!running && clk_edge >= zero_from_edge)
      expect_kind[int'(clk_edge & 15)] = EXP_ZERO;

    if (running) begin
      if (clk_edge != start_edge)
        count_now = count_now + 1;
      make_group(count_now, lfsr, group_valid, group_data, group_ovr);
      adc_valid <= group_valid;
      adc_data <= group_data;
      adc_ovr <= group_ovr;
      if (count_now == impulse_group) begin
        impulse_drive_edge = clk_edge;
        impulse_lane = lfsr[1:0];
      end
      model.step(group_valid, group_data, group_ovr, y, y_valid);
      if (model.count() != 32'(count_now + 1))
        fail($sformatf("model COUNT %0d after group %0d", model.count(), count_now));
      slot = int'((clk_edge + 4) & 15);
      expect_kind[slot] = EXP_VALUE;
      expect_data[slot] = y;
      expect_valid[slot] = y_valid;
      expect_group[slot] = count_now;
      lfsr = {lfsr[21:0], lfsr[22] ^ lfsr[17]};

      // Interrupt events raised by the clk side
      if (model.fft_done_events != fft_events_seen) begin
        fft_events_seen = model.fft_done_events;
        status_ref[0] = 1'b1;
        status_unknown[0] = 1'b0;
        event_time[0] = $realtime;
        irq_settle($realtime + irq_latency);
      end
      if (model.snap_wrap_events != wrap_events_seen) begin
        wrap_events_seen = model.snap_wrap_events;
        status_ref[1] = 1'b1;
        status_unknown[1] = 1'b0;
        event_time[1] = $realtime;
        irq_settle($realtime + irq_latency);
      end
      if (watch_on)
        watch_sample();
      if (coef_watch >= 0)
        coef_observe();
    end else begin
      // Samples offered during reset must be dropped
      adc_valid <= 1'b1;
      adc_data <= {rand32()[15:0], rand32()};
      adc_ovr <= rand32()[3:0];
    end
  end

  // hclk domain: ready during reset and irq
  always @(posedge hclk) begin
    realtime cycle_start;
    cycle_start = hclk_prev_edge;
    hclk_prev_edge = $realtime;
    if (cycle_start >= 0.0) begin
      if (cycle_start > hreset_from - 0.1 && cycle_start < hreset_to + 0.1) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("hclk reset: ahb_hreadyout %b ahb_hresp %b, expected ready OKAY",
                         ahb_hreadyout, ahb_hresp));
        if (irq !== 1'b0)
          fail("hclk reset: irq high");
      end
      if (cycle_start > irq_settle_until && (status_unknown & enable_ref) == 2'b00
          && irq !== |(status_ref & enable_ref))
        fail($sformatf("irq %b, expected %b (status %02b enable %02b)",
                       irq, |(status_ref & enable_ref), status_ref, enable_ref));
    end
  end

  // AHB-Lite transfers: outputs are sampled at the hclk edge, inputs driven just after it
  localparam realtime DRIVE_SKEW = 0.01;

  realtime     ahb_edge_time = -1.0;
  realtime     ahb_issue_time = -1.0;
  int          last_waits = 0;
  longint      last_complete_count = 0;

  // Wait for an hclk edge unless the caller is already at one
  task automatic ahb_align();
    if ($realtime != ahb_edge_time)
      @(posedge hclk);
    ahb_edge_time = $realtime;
    #(DRIVE_SKEW);
  endtask

  task automatic ahb_address(input logic write, input logic [11:0] address, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'd0;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
  endtask

  // Wait for the address phase to be taken
  task automatic ahb_address_taken();
    int waits;
    waits = 0;
    do begin
      @(posedge hclk);
      waits = waits + 1;
      if (waits > AHB_LIMIT) begin
        fail($sformatf("address phase to %03h never taken", ahb_haddr));
        break;
      end
    end while (ahb_hreadyout !== 1'b1);
    ahb_edge_time = $realtime;
  endtask

  // Wait for the data phase to end and check the two-cycle ERROR shape
  task automatic ahb_data_phase(output logic [31:0] rdata, output logic resp, output logic hung);
    int   waits;
    logic error_first;
    waits = 0;
    hung = 1'b0;
    error_first = 1'b0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp === 1'b1)
        error_first = 1'b1;
      else if (error_first)
        fail("ERROR response dropped before its second cycle");
      waits = waits + 1;
      if (waits > AHB_LIMIT) begin
        fail($sformatf("AHB transfer to %03h hangs after %0d wait states", ahb_haddr, waits));
        hung = 1'b1;
        break;
      end
      @(posedge hclk);
    end
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    if (!hung && resp === 1'b1 && !error_first)
      fail("ERROR response without its first cycle");
    if (!hung && resp !== 1'b1 && error_first)
      fail("ERROR first cycle followed by OKAY");
    last_waits = waits;
    last_complete_count = count_now;
    ahb_edge_time = $realtime;
  endtask

  task automatic ahb_xfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output logic resp);
    logic hung;
    ahb_align();
    ahb_issue_time = ahb_edge_time;
    ahb_address(write, address, size);
    if (!write && address >= 12'h010) begin
      watch_address = address;
      watch_values.delete();
      watch_sample();
      watch_on = 1'b1;
    end
    ahb_address_taken();
    #(DRIVE_SKEW);
    ahb_idle();
    if (write)
      ahb_hwdata = wdata;
    ahb_data_phase(rdata, resp, hung);
    if (watch_on) begin
      watch_sample();
      watch_on = 1'b0;
    end
  endtask

  // Pipelined INCR burst of writes, data taken from burst_data
  logic [31:0] burst_data[256];

  task automatic ahb_write_burst(input logic [11:0] base, input int beats);
    logic [31:0] rdata;
    logic        resp;
    logic        hung;
    ahb_align();
    ahb_address(1'b1, base, 3'd2);
    ahb_hburst = 3'd1;
    ahb_address_taken();
    for (int i = 0; i < beats; i++) begin
      #(DRIVE_SKEW);
      ahb_hwdata = burst_data[i];
      if (i + 1 < beats) begin
        ahb_haddr = base + 12'(4 * (i + 1));
        ahb_htrans = HTRANS_SEQ;
      end else
        ahb_idle();
      ahb_data_phase(rdata, resp, hung);
      if (hung)
        return;
      if (resp !== 1'b0)
        fail($sformatf("burst write %03h got ERROR", base + 12'(4 * i)));
      else
        model.write(base + 12'(4 * i), burst_data[i]);
    end
  endtask

  function automatic void note_write(input logic [11:0] address, input logic [31:0] data);
    if (address >= 12'h010)
      model.write(address, data);
    else if (address == IRQ_STATUS_ADDR) begin
      // An event still crossing may land before or after the clear
      for (int b = 0; b < 2; b++)
        if (data[b]) begin
          if ($realtime - event_time[b] < irq_latency)
            status_unknown[b] = 1'b1;
          else
            status_ref[b] = 1'b0;
        end
      irq_settle($realtime + 3.0 * hclk_period);
    end else if (address == IRQ_ENABLE_ADDR) begin
      enable_ref = data[1:0];
      irq_settle($realtime + 3.0 * hclk_period);
    end
  endfunction

  function automatic string watch_text();
    string text;
    text = "";
    foreach (watch_values[i])
      text = {text, $sformatf(" %08h", watch_values[i])};
    return text;
  endfunction

  // Read data checks against the model or the hclk registers
  function automatic void check_read(input logic [11:0] address, input logic [31:0] data);
    logic found;
    if (address >= 12'h010) begin
      found = 1'b0;
      foreach (watch_values[i])
        if (watch_values[i] == data)
          found = 1'b1;
      if (!found)
        fail($sformatf("read %03h returned %08h, model over the transfer:%s", address, data, watch_text()));
    end else if (address == ID_ADDR) begin
      if (data !== ID_VALUE)
        fail($sformatf("ID read %08h", data));
    end else if (address == IRQ_ENABLE_ADDR) begin
      if (data !== {30'd0, enable_ref})
        fail($sformatf("IRQ_ENABLE read %08h expected %08h", data, {30'd0, enable_ref}));
    end else if ($realtime > irq_settle_until) begin
      for (int b = 0; b < 2; b++)
        if (status_unknown[b]) begin
          status_ref[b] = data[b];
          status_unknown[b] = 1'b0;
        end
      if (data !== {30'd0, status_ref})
        fail($sformatf("%s read %08h expected %08h", address == IRQ_RAW_ADDR ? "IRQ_RAW" : "IRQ_STATUS",
                           data, {30'd0, status_ref}));
    end
  endfunction

  // Transfer engine. Every transfer runs in this one process, because Verilator
  // inlines each task call and the scenarios would otherwise grow past what it
  // compiles in reasonable time.
  typedef enum int {CHECK_NONE, CHECK_WRITE, CHECK_READ, CHECK_VALUE, CHECK_ERROR} check_t;

  logic        command_pending = 1'b0;
  logic        command_write = 1'b0;
  logic [11:0] command_address = '0;
  logic [31:0] command_wdata = '0;
  logic [2:0]  command_size = 3'd2;
  check_t      command_check = CHECK_NONE;
  logic [31:0] command_expected = '0;
  string       command_what = "";
  logic [31:0] command_rdata = '0;
  logic        command_resp = 1'b0;

  initial begin : transfer_engine
    forever begin
      wait (command_pending);
      ahb_xfer(command_write, command_address, command_wdata, command_size, command_rdata, command_resp);
      case (command_check)
        CHECK_WRITE: begin
          if (command_resp !== 1'b0)
            fail($sformatf("write %03h = %08h got ERROR", command_address, command_wdata));
          else
            note_write(command_address, command_wdata);
        end
        CHECK_READ, CHECK_VALUE: begin
          if (command_resp !== 1'b0)
            fail($sformatf("read %03h got ERROR", command_address));
          else begin
            check_read(command_address, command_rdata);
            if (command_check == CHECK_VALUE && command_rdata !== command_expected)
              fail($sformatf("%s: read %03h = %08h, expected %08h", command_what, command_address,
                                 command_rdata, command_expected));
          end
        end
        CHECK_ERROR: begin
          if (command_resp !== 1'b1)
            fail($sformatf("%s: %s %03h expected ERROR, got OKAY", command_what,
                               command_write ? "write" : "read", command_address));
        end
        default: ;
      endcase
      command_pending = 1'b0;
    end
  end

  task automatic bus(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                     input logic [2:0] size, input check_t check, input logic [31:0] expected,
                     input string what);
    command_write = write;
    command_address = address;
    command_wdata = wdata;
    command_size = size;
    command_check = check;
    command_expected = expected;
    command_what = what;
    command_pending = 1'b1;
    wait (!command_pending);
  endtask

  task automatic bus_raw(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                         output logic [31:0] rdata, output logic resp);
    bus(write, address, wdata, 3'd2, CHECK_NONE, 32'd0, "");
    rdata = command_rdata;
    resp = command_resp;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bus(1'b1, address, data, 3'd2, CHECK_WRITE, 32'd0, "");
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bus(1'b0, address, 32'd0, 3'd2, CHECK_READ, 32'd0, "");
    data = command_rdata;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    bus(1'b0, address, 32'd0, 3'd2, CHECK_VALUE, value, what);
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input string what);
    bus(write, address, 32'hDEAD_BEEF, size, CHECK_ERROR, 32'd0, what);
  endtask

  task automatic wait_count(input longint target);
    while (!(running && count_now >= target))
      @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
    ahb_edge_time = $realtime;
  endtask

  // Arm an apply at an absolute COUNT
  task automatic apply_at(input longint at);
    reg_write(APPLY_AT_ADDR, 32'(at));
    reg_write(APPLY_ADDR, 32'h1);
    if (count_now + 2 >= at)
      fail($sformatf("apply at COUNT %0d armed too late (COUNT %0d)", at, count_now));
  endtask

  task automatic apply_armed(input int margin, output longint at);
    at = count_now + margin;
    apply_at(at);
  endtask

  // Twiddle table as firmware writes it
  function automatic logic [31:0] twiddle_word(input int e);
    real c;
    real s;
    int  ci;
    int  si;
    c = $cos(TWO_PI * real'(e) / 1024.0) * 32768.0;
    s = $sin(TWO_PI * real'(e) / 1024.0) * 32768.0;
    ci = int'($floor(c + 0.5));
    si = int'($floor(s + 0.5));
    if (ci > 32767)
      ci = 32767;
    if (si > 32767)
      si = 32767;
    return {16'(si), 16'(ci)};
  endfunction

  task automatic load_twiddles();
    progress("loading twiddles");
    for (int e = 0; e < 256; e++)
      burst_data[e] = twiddle_word(e);
    ahb_write_burst(twiddle_addr(0), 256);
    progress("twiddles loaded");
  endtask

  // Spur meter windows
  task automatic meter_window(input int slot, input longint from, input int groups);
    if (count_now + 2 > from)
      fail($sformatf("meter window at group %0d requested at COUNT %0d", from, count_now));
    meter_slot = slot;
    meter_from = from;
    meter_to = from + groups;
    for (int m = 0; m < 8; m++) begin
      meter_re[slot][m] = 0.0;
      meter_im[slot][m] = 0.0;
    end
    meter_samples[slot] = 0;
    wait_count(meter_to + 6);
    meter_from = -1;
  endtask

  function automatic real meter_power(input int slot, input int m);
    real n;
    n = real'(meter_samples[slot]);
    if (n == 0.0)
      return 0.0;
    return (meter_re[slot][m] * meter_re[slot][m] + meter_im[slot][m] * meter_im[slot][m]) / (n * n);
  endfunction

  // Check that each metered spur fell by at least the given ratio
  task automatic meter_check(input real min_drop, input real min_start, input string what);
    real early;
    real late;
    if (meter_samples[0] < 512 || meter_samples[1] < 512)
      fail($sformatf("%s: meter windows hold %0d and %0d samples", what, meter_samples[0], meter_samples[1]));
    for (int m = 0; m < meter_count; m++) begin
      early = meter_power(0, m);
      late = meter_power(1, m);
      $display("%s spur %0d: residual amplitude %0.2f early, %0.2f late (dout LSB)", what, m,
               $sqrt(early), $sqrt(late));
      if (early < min_start)
        fail($sformatf("%s spur %0d not seen before adaptation (power %0.1f)", what, m, early));
      if (late * min_drop > early)
        fail($sformatf("%s spur %0d residual did not fall: %0.1f to %0.1f", what, m, early, late));
    end
  endtask

  // Configuration helpers
  task automatic two_tone_stimulus(input real amp_a, input real amp_b, input logic [31:0] freq_a,
                                   input logic [31:0] freq_b);
    tone_freq[0] = freq_a;
    tone_freq[1] = freq_b;
    tone_amp[0] = amp_a;
    tone_amp[1] = amp_b;
    tone_phase[0] = rand32();
    tone_phase[1] = rand32();
    spur_count = 8;
    for (int t = 0; t < 8; t++) begin
      spur_tone[t] = t % 2;
      spur_order[t] = t + 2;
      spur_amp[t] = 30.0 + 7.0 * real'(t);
      spur_phase[t] = rand32();
    end
    noise_amp = 2;
  endtask

  task automatic stage_all_tiles(input int shift);
    for (int t = 0; t < 8; t++)
      reg_write(tile_cfg_addr(t), tile_word(1'b1, 1'b1, 1'(t % 2), 1'b0, t + 2, shift));
  endtask

  task automatic read_coefficients(output int re[8], output int im[8]);
    logic [31:0] data;
    for (int t = 0; t < 8; t++) begin
      reg_read(coef_re_addr(t), data);
      re[t] = int'($signed(data));
      reg_read(coef_im_addr(t), data);
      im[t] = int'($signed(data));
    end
  endtask

  task automatic check_sign_extension(input int re[8], input int im[8]);
    for (int t = 0; t < 8; t++)
      if (re[t] > 131071 || re[t] < -131072 || im[t] > 131071 || im[t] < -131072)
        fail($sformatf("tile %0d coefficient %0d %0d outside 18 bits", t, re[t], im[t]));
  endtask

  // Wait for the result of a capture applied at T
  task automatic fft_wait(input longint at);
    wait_count(at + FFT_CYCLES + 4);
  endtask

  task automatic check_fft_result(input int bin, input string what);
    logic [31:0] data;
    reg_read(FFT_RESULT_ADDR, data);
    $display("%s: FFT_RESULT bin %0d valid %b", what, data[9:0], data[16]);
    if (data[16] !== 1'b1 || int'(data[9:0]) != bin)
      fail($sformatf("%s: FFT_RESULT %08h, expected bin %0d valid", what, data, bin));
  endtask

  task automatic check_fft_peak(input real amplitude, input string what);
    logic [31:0] data;
    real         expected;
    reg_read(FFT_PEAK_ADDR, data);
    expected = 64.0 * amplitude * amplitude;
    $display("%s: FFT_PEAK %0d, %0.0f for the tone", what, data, expected);
    if (real'(data) < 0.85 * expected || real'(data) > 1.15 * expected)
      fail($sformatf("%s: FFT_PEAK %0d far from %0.0f", what, data, expected));
  endtask

  // Start-up: both resets from time zero, each released on its own clock
  task automatic start_up();
    repeat (4) @(posedge hclk);
    #(DRIVE_SKEW);
    hresetn = 1'b1;
    hreset_to = $realtime - DRIVE_SKEW + 2.0 * hclk_period;
    ahb_edge_time = $realtime;
    while (clk_edge < 8)
      @(posedge clk);
    rst_release_req = 1'b1;
    wait_count(24);
    irq_settle_until = $realtime + 2.0 * hclk_period;
    progress("out of reset");
    expect_read(ID_ADDR, ID_VALUE, "ID");
    expect_read(IRQ_RAW_ADDR, 32'd0, "IRQ_RAW after reset");
  endtask

  // workload run
  task automatic run_workload();
    longint on_at;
    longint capture_at;
    longint off_at;
    longint impulse_at;
    logic [31:0] data;
    logic [31:0] freq_a;
    logic [31:0] freq_b;
    int          re[8];
    int          im[8];
    freq_a = freq_word(310.0);
    freq_b = 32'd121 << 22;
    two_tone_stimulus(300.0, 150.0, freq_a, freq_b);
    for (int t = 0; t < 8; t++)
      spur_amp[t] = 60.0 + 10.0 * real'(t);

    // Tones, tiles, timer snapshots
    reg_write(IRQ_ENABLE_ADDR, 32'h2);
    reg_write(SNAP_CTRL_ADDR, snap_word(1'b1, 1'b0, 0));
    reg_write(trk_freq_addr(0), freq_a);
    reg_write(trk_freq_addr(1), freq_b + 32'd600);
    reg_write(trk_cfg_addr(0), trk_word(1'b1, 0, 16, 22));
    reg_write(trk_cfg_addr(1), trk_word(1'b1, 1, 16, 16));
    stage_all_tiles(7);
    on_at = count_now + 400;
    apply_at(on_at);
    meter_count = 8;
    for (int t = 0; t < 8; t++)
      meter_step[t] = 32'(spur_order[t]) * tone_freq[spur_tone[t]];
    meter_window(0, on_at - 300, 256);
    progress($sformatf("eight tiles adapting from COUNT %0d", on_at));
    load_twiddles();
    reg_read(trk_freq_addr(0), data);
    read_coefficients(re, im);
    check_sign_extension(re, im);
    reg_read(COUNT_ADDR, data);
    reg_read(SNAP_PTR_ADDR, data);
    reg_read(ring_lo_addr(int'(data[7:0]) - 8), data);
    reg_read(trk_freq_addr(1), data);
    meter_window(1, (count_now + 20 > on_at + 6000) ? count_now + 20 : on_at + 6000, 512);
    progress("spur residuals before and after adaptation");
    meter_check(10.0, 100.0, "workload");

    // Capture with tracker A's window, seed tracker B
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    reg_write(IRQ_STATUS_ADDR, 32'h3);
    reg_write(trk_cfg_addr(1), trk_word(1'b0, 1, 16, 16));
    reg_write(FFT_CTRL_ADDR, fft_word(1'b1, 1'b1, 1'b1, 6));
    capture_at = count_now + 120;
    fft_apply_count = capture_at;
    fft_irq_count = -1;
    apply_at(capture_at);
    if (irq !== 1'b0)
      fail("irq high before the capture");
    fft_measure = 1'b1;
    progress($sformatf("capture applied at COUNT %0d", capture_at));
    wait_count(capture_at + 300);
    reg_read(STATUS_ADDR, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS %08h: FFT_BUSY clear during the transform", data));
    reg_read(FFT_CTRL_ADDR, data);
    wait_count(capture_at + 7000);
    if (fft_irq_count < 0)
      fail("no irq for FFT_DONE within 7000 cycles");
    progress("transform done");
    check_fft_result(121, "workload capture");
    check_fft_peak(150.0, "workload capture");
    reg_read(STATUS_ADDR, data);
    if (data[2:0] !== 3'b100)
      fail($sformatf("STATUS %08h after the transform, expected valid and idle", data));
    expect_read(trk_freq_addr(1), 32'd121 << 22, "tracker B seeded");
    reg_read(IRQ_STATUS_ADDR, data);
    if (data[0] !== 1'b1)
      fail($sformatf("IRQ_STATUS %08h after FFT_DONE", data));
    reg_write(IRQ_STATUS_ADDR, 32'h1);
    reg_read(IRQ_RAW_ADDR, data);
    reg_write(trk_cfg_addr(1), trk_word(1'b1, 1, 16, 16));
    apply_armed(120, on_at);
    wait_count(on_at + 2);

    // Lone impulse: quiet input, tiles off, then one tile from zero
    quiet_from = count_now + 40;
    quiet_to = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int t = 0; t < 8; t++)
      reg_write(tile_cfg_addr(t), tile_word(1'b0, 1'b0, 1'(t % 2), 1'(t == 3), t + 2, 4));
    off_at = count_now + 120;
    if (off_at < quiet_from + 10)
      off_at = quiet_from + 10;
    apply_at(off_at);
    wait_count(off_at + 20);
    reg_write(tile_cfg_addr(3), tile_word(1'b1, 1'b1, 1'b1, 1'b0, 5, 0));
    apply_armed(120, on_at);
    if (on_at < off_at + 30)
      fail("impulse tile enabled too soon");
    impulse_at = on_at + 40;
    impulse_value = 2000;
    impulse_group = impulse_at;
    impulse_watch = 1'b1;
    progress($sformatf("lone impulse in group %0d", impulse_at));
    wait_count(impulse_at + 40);
    if (marker_edge < 0 || loop_edge < 0)
      fail("impulse or its loop response not seen on dout");
    else begin
      $display("FIGURE latency_cycles %0d", marker_edge - impulse_drive_edge);
      $display("FIGURE lms_loop_cycles %0d", loop_edge - marker_edge);
    end
    reg_read(coef_re_addr(3), data);
    reg_read(coef_im_addr(3), data);
    if (last_valid_edge > first_valid_edge)
      $display("FIGURE samples_per_cycle %0.3f",
               4.0 * real'(valid_outputs) / real'(last_valid_edge - first_valid_edge + 1));
    if (fft_irq_count >= 0)
      $display("FIGURE fft_cycles %0d", fft_irq_count - fft_apply_count);
    workload_tail();
  endtask

  // Held coefficients, invalid groups and a reset in traffic, after the figures
  task automatic workload_tail();
    longint at;
    int     gaps_from;
    int     held_re[8];
    int     held_im[8];
    int     re[8];
    int     im[8];

    // Enable every tile on its held coefficient with ADAPT clear, traffic back on
    quiet_to = count_now + 40;
    for (int t = 0; t < 8; t++)
      reg_write(tile_cfg_addr(t), tile_word(1'b1, 1'b0, 1'(t % 2), 1'b0, t + 2, 4));
    apply_armed(120, at);
    progress($sformatf("every tile enabled on its held coefficient, ADAPT clear, from COUNT %0d", at));
    wait_count(at + 20);
    read_coefficients(held_re, held_im);
    for (int t = 0; t < 8; t++)
      if (held_re[t] == 0 && held_im[t] == 0)
        fail($sformatf("tile %0d holds no coefficient to show at its enable", t));
    wait_count(count_now + 400);
    read_coefficients(re, im);
    for (int t = 0; t < 8; t++)
      if (re[t] != held_re[t] || im[t] != held_im[t])
        fail($sformatf("tile %0d coefficient moved with ADAPT clear: %0d %0d to %0d %0d",
                       t, held_re[t], held_im[t], re[t], im[t]));

    // Adapt every tile through invalid groups
    valid_gap_permille = 300;
    stage_all_tiles(6);
    apply_armed(120, at);
    wait_count(at);
    progress("every tile adapting with groups dropped at random");
    gaps_from = invalid_groups;
    wait_count(at + 600);
    read_coefficients(re, im);
    $display("invalid groups while adapting %0d", invalid_groups - gaps_from);
    if (invalid_groups - gaps_from < 100)
      fail("too few invalid groups while the tiles adapt");
    valid_gap_permille = 0;

    // Reset the clk domain in traffic, every tile adapting
    progress("rst_n low in traffic with every tile adapting");
    rst_assert_req = 1'b1;
    while (running)
      @(posedge clk);
    wait_hclk(8);
    rst_release_req = 1'b1;
    while (!running)
      @(posedge clk);
    wait_count(40);

    // Check that every coefficient restarted from zero
    read_coefficients(re, im);
    for (int t = 0; t < 8; t++)
      if (re[t] != 0 || im[t] != 0)
        fail($sformatf("tile %0d coefficient %0d %0d after a reset in traffic", t, re[t], im[t]));

    // Adapt again from zero
    reg_write(trk_freq_addr(0), tone_freq[0]);
    reg_write(trk_freq_addr(1), tone_freq[1]);
    stage_all_tiles(7);
    apply_armed(120, at);
    progress($sformatf("tiles adapting again after the reset from COUNT %0d", at));
    wait_count(at + 600);
    read_coefficients(re, im);
  endtask

  // reset_clk run

  // Write whose address phase is on the bus when rst_n falls
  task automatic ahb_write_with_reset(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        resp;
    logic        hung;
    ahb_align();
    ahb_address(1'b1, address, 3'd2);
    rst_fall_time = ahb_edge_time + hclk_period;
    rst_fall_armed = 1'b1;
    ahb_address_taken();
    if (rst_fall_armed)
      fail("rst_n did not fall during the address phase");
    #(DRIVE_SKEW);
    ahb_idle();
    ahb_hwdata = data;
    ahb_data_phase(rdata, resp, hung);
    if (!hung && resp !== 1'b1)
      fail("transfer open when rst_n fell ended OKAY, expected ERROR");
    else if (!hung)
      progress($sformatf("open transfer ended with ERROR after %0d wait states", last_waits));
  endtask

  task automatic run_reset_clk();
    longint      on_at;
    logic [31:0] data;
    logic [31:0] pointer;
    logic [31:0] ring_lo;
    logic [31:0] ring_hi;
    logic [31:0] first_value;
    realtime     clear_time;
    int          re[8];
    int          im[8];
    two_tone_stimulus(900.0, 350.0, freq_word(310.0), 32'd121 << 22);
    valid_gap_permille = 50;
    reg_write(IRQ_ENABLE_ADDR, 32'h2);
    reg_write(SNAP_CTRL_ADDR, snap_word(1'b1, 1'b0, 0));
    reg_write(trk_freq_addr(0), freq_word(310.0));
    reg_write(trk_freq_addr(1), (32'd121 << 22) + 32'd1500);
    reg_write(trk_cfg_addr(0), trk_word(1'b1, 0, 14, 20));
    reg_write(trk_cfg_addr(1), trk_word(1'b1, 3, 12, 10));
    stage_all_tiles(3);
    apply_armed(120, on_at);
    progress("all tiles adapting, waiting for one ring wrap");

    // One SNAP_WRAP event, so the clk side's event toggle is set when the reset comes
    while (model.snap_wrap_events < 1)
      @(posedge clk);
    wait_count(count_now + 60);
    if (irq !== 1'b1)
      fail("irq low after SNAP_WRAP");
    reg_write(IRQ_STATUS_ADDR, 32'h2);
    reg_read(SNAP_PTR_ADDR, pointer);
    reg_read(ring_lo_addr(int'(pointer[7:0]) - 8), ring_lo);
    reg_read(ring_hi_addr(int'(pointer[7:0]) - 8), ring_hi);
    reg_read(trk_freq_addr(1), data);
    read_coefficients(re, im);
    if (pointer[7:0] == 8'd0 && re[0] == 0)
      fail("no traffic before the reset");

    // rst_n falls while a write is open
    progress("rst_n falls during a write to TILE_CFG[0]");
    ahb_write_with_reset(tile_cfg_addr(0), tile_word(1'b1, 1'b1, 1'b0, 1'b0, 9, 5));

    // clk-domain access during reset gets ERROR, hclk registers answer
    expect_error(1'b0, COUNT_ADDR, 3'd2, "read during clk reset");
    expect_error(1'b1, tile_cfg_addr(1), 3'd2, "write during clk reset");
    expect_error(1'b0, twiddle_addr(3), 3'd2, "twiddle read during clk reset");
    expect_error(1'b0, ring_lo_addr(0), 3'd2, "ring read during clk reset");
    expect_read(ID_ADDR, ID_VALUE, "ID during clk reset");
    reg_read(IRQ_ENABLE_ADDR, data);
    if (running)
      fail("clk domain left reset early");
    wait_hclk(8);

    // Release, then access in the first cycle that must be accepted: two clk and
    // three hclk cycles after the domain leaves reset
    rst_release_req = 1'b1;
    while (!running)
      @(posedge clk);
    clear_time = start_edge_time + 2.0 * clk_period + 3.0 * hclk_period;
    @(posedge hclk);
    while ($realtime + hclk_period < clear_time - 0.001)
      @(posedge hclk);
    ahb_edge_time = $realtime;
    first_value = tile_word(1'b1, 1'b1, 1'b1, 1'b0, 4, 3);
    progress("first access after the clk reset");
    reg_write(tile_cfg_addr(2), first_value);

    // Registers at reset values, SRAM kept, no event from the reset
    expect_read(tile_cfg_addr(0), 32'd0, "TILE_CFG[0] after reset");
    expect_read(tile_cfg_addr(2), first_value, "first write after reset");
    expect_read(SNAP_PTR_ADDR, 32'd0, "SNAP_PTR after reset");
    expect_read(trk_freq_addr(0), 32'd0, "tracker A after reset");
    expect_read(trk_freq_addr(1), 32'd0, "tracker B after reset");
    expect_read(trk_cfg_addr(1), 32'd0, "TRK_CFG[1] after reset");
    expect_read(STATUS_ADDR, 32'd0, "STATUS after reset");
    expect_read(APPLY_ADDR, 32'd0, "APPLY after reset");
    expect_read(SNAP_CTRL_ADDR, 32'd0, "SNAP_CTRL after reset");
    read_coefficients(re, im);
    for (int t = 0; t < 8; t++)
      if (re[t] != 0 || im[t] != 0)
        fail($sformatf("tile %0d coefficient %0d %0d after reset", t, re[t], im[t]));
    reg_read(COUNT_ADDR, data);
    if (data > 32'(count_now + 1))
      fail($sformatf("COUNT %0d after reset, bench COUNT %0d", data, count_now));
    expect_read(ring_lo_addr(int'(pointer[7:0]) - 8), ring_lo, "ring entry kept through reset");
    expect_read(ring_hi_addr(int'(pointer[7:0]) - 8), ring_hi, "ring entry kept through reset");
    expect_read(IRQ_RAW_ADDR, 32'd0, "IRQ_RAW after the clk reset");

    // Traffic again from reset
    reg_write(trk_freq_addr(0), freq_word(310.0));
    reg_write(trk_freq_addr(1), 32'd121 << 22);
    reg_write(trk_cfg_addr(0), trk_word(1'b1, 2, 14, 20));
    for (int t = 0; t < 8; t++)
      if (t != 2)
        reg_write(tile_cfg_addr(t), tile_word(1'b1, 1'b1, 1'(t % 2), 1'b0, t + 2, 3));
    apply_armed(120, on_at);
    progress("tiles adapting again after reset");
    wait_count(on_at + 600);
    read_coefficients(re, im);

    // Restage every tile and hold the apply back
    for (int t = 0; t < 8; t++)
      reg_write(tile_cfg_addr(t), tile_word(1'b1, 1'b1, 1'((t + 1) % 2), 1'b0, 9 - t, 2 + t % 3));
    progress("every tile restaged with the other tone");
    wait_count(count_now + 200);
    apply_armed(120, on_at);
    wait_count(on_at + 300);
  endtask

  // reset_ahb run

  // Write in flight when hresetn falls, hresetn low for low_edges hclk edges,
  // then a write in the first cycle after the reset
  task automatic ahb_write_with_hreset(input logic [11:0] address, input logic [31:0] data,
                                       input int low_edges, input logic [11:0] next_address,
                                       input logic [31:0] next_data, input logic during);
    logic [31:0] rdata;
    logic        resp;
    realtime     taken;
    ahb_align();
    ahb_address(1'b1, address, 3'd2);
    ahb_address_taken();
    taken = $realtime;
    #(DRIVE_SKEW);
    ahb_idle();
    ahb_hwdata = data;
    hresetn = 1'b0;
    model.write(address, data);
    status_ref = 2'b00;
    status_unknown = 2'b00;
    enable_ref = 2'b00;
    irq_settle_until = taken + 2.5 * hclk_period;
    hreset_from = taken + 3.0 * hclk_period;
    hreset_to = 1.0e9;
    progress($sformatf("hresetn falls with a write to %03h in flight", address));

    // Transfers during the reset are ignored with OKAY
    if (during) begin
      repeat (3) @(posedge hclk);
      ahb_edge_time = $realtime;
      bus_raw(1'b1, IRQ_ENABLE_ADDR, 32'h3, rdata, resp);
      if (resp !== 1'b0 || last_waits != 0)
        fail("write to IRQ_ENABLE during hclk reset not OKAY at once");
      bus_raw(1'b1, tile_cfg_addr(6), 32'h0000_0F33, rdata, resp);
      if (resp !== 1'b0 || last_waits != 0)
        fail("write to TILE_CFG[6] during hclk reset not OKAY at once");
      bus_raw(1'b0, COUNT_ADDR, 32'd0, rdata, resp);
      if (resp !== 1'b0 || last_waits != 0)
        fail("read during hclk reset not OKAY at once");
    end
    while ($realtime < taken + real'(low_edges) * hclk_period - 0.1)
      @(posedge hclk);
    if ($realtime > taken + real'(low_edges) * hclk_period + 0.1)
      fail("hresetn released late");
    #(DRIVE_SKEW);
    hresetn = 1'b1;
    hreset_to = taken + real'(low_edges + 2) * hclk_period;
    repeat (2) @(posedge hclk);
    ahb_edge_time = $realtime;
    progress("first write after the hclk reset");
    reg_write(next_address, next_data);
  endtask

  task automatic run_reset_ahb();
    longint      on_at;
    logic [31:0] data;
    logic [31:0] value5;
    logic [31:0] value4;
    logic [31:0] value7;
    logic [31:0] value3;
    logic [31:0] value1;
    logic [31:0] value2;
    realtime     clk_fast_low;
    realtime     clk_fast_high;
    two_tone_stimulus(900.0, 350.0, freq_word(310.0), 32'd121 << 22);
    valid_gap_permille = 100;
    reg_write(IRQ_ENABLE_ADDR, 32'h3);
    reg_write(SNAP_CTRL_ADDR, snap_word(1'b1, 1'b0, 0));
    reg_write(trk_freq_addr(0), freq_word(310.0));
    reg_write(trk_freq_addr(1), 32'd121 << 22);
    reg_write(trk_cfg_addr(0), trk_word(1'b1, 4, 15, 21));
    stage_all_tiles(4);
    apply_armed(120, on_at);
    progress("all tiles adapting, waiting for one ring wrap");
    while (model.snap_wrap_events < 1)
      @(posedge clk);
    wait_count(count_now + 60);
    if (irq !== 1'b1)
      fail("irq low with SNAP_WRAP pending and enabled");
    reg_write(SNAP_CTRL_ADDR, snap_word(1'b0, 1'b0, 0));
    apply_armed(120, on_at);
    wait_count(on_at + 4);
    expect_read(IRQ_STATUS_ADDR, 32'h2, "IRQ_STATUS before the hclk reset");

    // Long reset with transfers during it
    value5 = tile_word(1'b1, 1'b1, 1'b1, 1'b0, 7, 2);
    value4 = tile_word(1'b1, 1'b1, 1'b0, 1'b0, 9, 2);
    ahb_write_with_hreset(tile_cfg_addr(5), value5, 10, tile_cfg_addr(4), value4, 1'b1);
    expect_read(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS after the hclk reset");
    expect_read(IRQ_ENABLE_ADDR, 32'd0, "IRQ_ENABLE after the hclk reset");
    expect_read(IRQ_RAW_ADDR, 32'd0, "IRQ_RAW after the hclk reset");
    expect_read(ID_ADDR, ID_VALUE, "ID after the hclk reset");
    expect_read(tile_cfg_addr(5), value5, "write in flight at hresetn");
    expect_read(tile_cfg_addr(4), value4, "first write after hresetn");
    reg_read(tile_cfg_addr(6), data);

    // Short reset, so the leftover handshake is still busy when it ends
    value7 = tile_word(1'b1, 1'b1, 1'b1, 1'b0, 3, 5);
    value3 = tile_word(1'b1, 1'b1, 1'b0, 1'b0, 8, 3);
    ahb_write_with_hreset(tile_cfg_addr(7), value7, 2, tile_cfg_addr(3), value3, 1'b0);
    expect_read(tile_cfg_addr(7), value7, "write in flight at a short hresetn");
    expect_read(tile_cfg_addr(3), value3, "first write after a short hresetn");

    // Slow clk so that the held request is taken only after hresetn has cleared the slave
    value1 = tile_word(1'b1, 1'b1, 1'b0, 1'b0, 6, 3);
    value2 = tile_word(1'b1, 1'b1, 1'b1, 1'b0, 4, 4);
    clk_fast_low = clk_low;
    clk_fast_high = clk_high;
    clk_low = 3.0;
    clk_high = 3.0;
    progress("clk slowed to 6 ns");
    ahb_write_with_hreset(tile_cfg_addr(1), value1, 4, tile_cfg_addr(2), value2, 1'b0);
    expect_read(tile_cfg_addr(1), value1, "write in flight at hresetn with a slow clk");
    expect_read(tile_cfg_addr(2), value2, "first write after hresetn with a slow clk");
    clk_low = clk_fast_low;
    clk_high = clk_fast_high;
    wait_count(count_now + 4);
    progress("clk back at its period");

    // Status stays clear once enabled again
    reg_write(IRQ_ENABLE_ADDR, 32'h3);
    wait_hclk(12);
    expect_read(IRQ_RAW_ADDR, 32'd0, "IRQ_RAW with interrupts enabled again");
    apply_armed(120, on_at);
    progress("new tile settings applied");
    wait_count(on_at + 500);
  endtask

  // overrange run
  task automatic read_four(output int value[8]);
    logic [31:0] data;
    for (int t = 0; t < 4; t++) begin
      reg_read(coef_re_addr(t), data);
      value[2 * t] = int'($signed(data));
      reg_read(coef_im_addr(t), data);
      value[2 * t + 1] = int'($signed(data));
    end
  endtask

  task automatic run_overrange();
    longint on_at;
    longint at;
    int     first[8];
    int     second[8];
    int     moved;
    two_tone_stimulus(800.0, 400.0, freq_word(290.0), freq_word(655.0));
    for (int t = 0; t < 4; t++)
      spur_amp[t] = 120.0;
    spur_count = 4;
    reg_write(trk_freq_addr(0), freq_word(290.0));
    reg_write(trk_freq_addr(1), freq_word(655.0));
    for (int t = 0; t < 4; t++)
      reg_write(tile_cfg_addr(t), tile_word(1'b1, 1'b1, 1'(t % 2), 1'b0, t + 2, 3));
    apply_armed(120, on_at);

    // Random flags and gaps
    ovr_mode = 1;
    ovr_permille = 150;
    valid_gap_permille = 100;
    progress("random over-range flags on every lane");
    wait_count(on_at + 1200);
    $display("groups flagged on the LMS lane %0d, on other lanes only %0d", ovr_freeze_groups, ovr_other_groups);
    if (ovr_freeze_groups < 50 || ovr_other_groups < 50)
      fail("over-range cases not reached");

    // Flag on the LMS lane only: every update is frozen
    at = count_now + 20;
    pending_at = at;
    pending_ovr_mode = 2;
    pending_scale = 2.0;
    valid_gap_permille = 0;
    progress("flag on the LMS lane of every group");
    wait_count(at + 40);
    read_four(first);
    wait_count(at + 400);
    read_four(second);
    for (int i = 0; i < 8; i++)
      if (first[i] != second[i])
        fail($sformatf("tile %0d coefficient moved while its lane was over range: %0d to %0d",
                       i / 2, first[i], second[i]));

    // Flags on every other lane: updates go on
    at = count_now + 20;
    pending_at = at;
    pending_ovr_mode = 3;
    pending_scale = 0.5;
    progress("flags on every lane but the LMS lane");
    wait_count(at + 40);
    read_four(first);
    wait_count(at + 400);
    read_four(second);
    for (int t = 0; t < 4; t++) begin
      moved = (first[2 * t] != second[2 * t] || first[2 * t + 1] != second[2 * t + 1]) ? 1 : 0;
      if (moved == 0)
        fail($sformatf("tile %0d coefficient frozen by flags on other lanes", t));
    end

    // All lanes flagged with gaps, then clear
    at = count_now + 20;
    pending_at = at;
    pending_ovr_mode = 4;
    pending_scale = 1.0;
    valid_gap_permille = 150;
    wait_count(at + 300);
    at = count_now + 20;
    pending_at = at;
    pending_ovr_mode = 0;
    wait_count(at + 300);
  endtask

  // saturation run
  function automatic logic on_rail(input logic signed [17:0] value);
    return value == 18'sh1FFFF || value == 18'sh20000;
  endfunction

  task automatic run_saturation();
    longint      on_at;
    longint      at;
    int          rail_cycles;
    int          re[8];
    int          im[8];
    real         angle;
    logic [31:0] data;
    logic [31:0] second;
    int          attempts;
    logic        frozen;
    tone_freq[0] = freq_word(400.0);
    tone_amp[0] = 1300.0;
    tone_phase[0] = rand32();
    spur_count = 1;
    spur_tone[0] = 0;
    spur_order[0] = 2;
    spur_amp[0] = 650.0;
    spur_phase[0] = rand32();
    noise_amp = 2;
    reg_write(trk_freq_addr(0), freq_word(400.0));
    for (int t = 0; t < 8; t++)
      reg_write(tile_cfg_addr(t), tile_word(1'b1, 1'b1, 1'b0, 1'b0, 2, 0));
    apply_armed(120, on_at);
    saturated_lanes = 0;
    progress("eight tiles on one spur at the largest step");

    // Count model cycles with a coefficient on a rail
    rail_cycles = 0;
    wait_count(on_at);
    repeat (1000) begin
      @(posedge clk);
      for (int t = 0; t < 8; t++)
        if (on_rail(model.coef_re(t)) || on_rail(model.coef_im(t))) begin
          rail_cycles = rail_cycles + 1;
          break;
        end
    end
    $display("cycles with a coefficient on a rail %0d, saturated output lanes %0d", rail_cycles, saturated_lanes);
    if (rail_cycles == 0)
      fail("coefficient saturation not reached");
    if (saturated_lanes == 0)
      fail("output saturation not reached");

    // Tile 0 alone learns a full-scale spur
    tone_amp[0] = 0.0;
    spur_amp[0] = 1950.0;
    reg_write(tile_cfg_addr(0), tile_word(1'b1, 1'b1, 1'b0, 1'b1, 2, 5));
    for (int t = 1; t < 8; t++)
      reg_write(tile_cfg_addr(t), tile_word(1'b0, 1'b0, 1'b0, 1'b1, 2, 5));
    apply_armed(120, at);
    progress("tile 0 learns a full-scale spur");
    wait_count(at + 2000);

    // Turn the input spur so that tile 0 settles at 45 degrees
    angle = $atan2(real'(model.coef_im(0)), real'(model.coef_re(0)));
    spur_phase[0] = spur_phase[0] + 32'(longint'($floor((TWO_PI / 8.0 - angle) / TWO_PI * PHASE_SCALE)));
    wait_count(count_now + 2000);
    reg_read(coef_re_addr(0), data);
    reg_read(coef_im_addr(0), second);
    $display("tile 0 coefficient %0d %0d", $signed(data), $signed(second));
    if ($signed(data) < 80000 || $signed(second) < 80000)
      fail("tile 0 did not settle near 45 degrees at full scale");

    // Freeze tile 0 and invert the spur: tile 1 needs twice the opposite coefficient and pins on both rails
    reg_write(tile_cfg_addr(0), tile_word(1'b1, 1'b0, 1'b0, 1'b0, 2, 5));
    reg_write(tile_cfg_addr(1), tile_word(1'b1, 1'b1, 1'b0, 1'b0, 2, 5));
    apply_armed(120, at);
    wait_count(at);
    spur_phase[0] = spur_phase[0] + 32'h8000_0000;
    progress("tile 1 driven onto both rails");
    wait_count(at + 1500);

    // Hold every coefficient with over-range flags once tile 1 sits on both rails
    attempts = 0;
    frozen = 1'b0;
    while (!frozen && attempts < 200) begin
      @(posedge clk);
      attempts = attempts + 1;
      if (on_rail(model.coef_re(1)) && on_rail(model.coef_im(1))) begin
        ovr_mode = 4;
        wait_count(count_now + 12);
        if (on_rail(model.coef_re(1)) && on_rail(model.coef_im(1)))
          frozen = 1'b1;
        else
          ovr_mode = 0;
      end
    end
    if (!frozen)
      fail("tile 1 not held on both rails");
    read_coefficients(re, im);
    check_sign_extension(re, im);
    $display("tile 1 coefficient %0d %0d", re[1], im[1]);
    if (re[1] != -131072 || im[1] != -131072)
      fail($sformatf("tile 1 coefficient %0d %0d, expected both parts at -131072", re[1], im[1]));

    // Tile 1 alone on quiet input shows its spur, which must reach the rails
    quiet_from = count_now + 30;
    quiet_to = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int t = 0; t < 8; t++)
      reg_write(tile_cfg_addr(t), tile_word(1'(t == 1), 1'b0, 1'b0, 1'b0, 2, 5));
    apply_armed(120, at);
    if (at < quiet_from + 10)
      fail("quiet input starts too late");
    wait_count(at + 10);
    ovr_mode = 0;
    spur_rail_lanes = 0;
    wait_count(at + 400);
    $display("tile 1 alone: %0d output lanes at +-32767", spur_rail_lanes);
    if (spur_rail_lanes == 0)
      fail("spur saturation not seen");
  endtask

  // Check that the last entry comes from a timer COUNT
  task automatic check_timer_snapshot(input int period);
    logic [31:0] pointer;
    logic [31:0] data;
    reg_read(SNAP_PTR_ADDR, pointer);
    reg_read(ring_hi_addr(int'(pointer[7:0]) - 8), data);
    if ((data[31:7] & 25'((64 << period) - 1)) != 25'd0)
      fail($sformatf("timer snapshot at COUNT %0d with PERIOD %0d", data[31:7], period));
    progress($sformatf("timer with PERIOD %0d, pointer %0d, last snapshot at COUNT %0d",
                       period, pointer[7:0], data[31:7]));
  endtask

  // fold_fs4 and orders23 runs
  task automatic single_tone_run(input logic [31:0] freq, input int orders[2], input int count,
                                 input real spur_size[2], input string what);
    longint on_at;
    logic [31:0] data;
    tone_freq[0] = freq;
    tone_amp[0] = 650.0;
    tone_phase[0] = rand32();
    spur_count = count;
    noise_amp = 2;
    meter_count = count;
    for (int s = 0; s < count; s++) begin
      spur_tone[s] = 0;
      spur_order[s] = orders[s];
      spur_amp[s] = spur_size[s];
      spur_phase[s] = rand32();
      meter_step[s] = 32'(orders[s]) * freq;
    end
    reg_write(trk_freq_addr(0), freq);
    for (int s = 0; s < count; s++)
      reg_write(tile_cfg_addr(s), tile_word(1'b1, 1'b1, 1'b0, 1'b0, orders[s], 7));
    on_at = count_now + 400;
    apply_at(on_at);
    meter_window(0, on_at - 300, 256);
    progress($sformatf("%s: tiles adapting from COUNT %0d", what, on_at));
    meter_window(1, on_at + 6000, 512);
    meter_check(30.0, 1000.0, what);
    for (int s = 0; s < count; s++) begin
      reg_read(coef_re_addr(s), data);
      reg_read(coef_im_addr(s), data);
    end
  endtask

  task automatic run_fold_fs4();
    int  orders[2];
    real sizes[2];
    orders = '{2, 0};
    sizes = '{300.0, 0.0};
    single_tone_run(32'h2000_0000, orders, 1, sizes, "fold_fs4");
  endtask

  task automatic run_orders23();
    int  orders[2];
    real sizes[2];
    orders = '{2, 3};
    sizes = '{200.0, 150.0};
    single_tone_run(freq_word(225.0), orders, 2, sizes, "orders23");
  endtask

  // weak_tone run
  task automatic run_weak_tone();
    longint      on_at;
    longint      at;
    logic [31:0] data;
    logic [31:0] freq_a;
    logic [31:0] freq_b;
    freq_a = 32'd181 << 21;
    freq_b = 32'd333 << 22;
    tone_freq[0] = freq_a;
    tone_freq[1] = freq_b;
    tone_amp[0] = 1800.0;
    tone_amp[1] = 180.0;
    tone_phase[0] = rand32();
    tone_phase[1] = rand32();
    spur_count = 3;
    spur_tone = '{0, 0, 1, 0, 0, 0, 0, 0};
    spur_order = '{2, 3, 2, 2, 2, 2, 2, 2};
    spur_amp[0] = 12.0;
    spur_amp[1] = 8.0;
    spur_amp[2] = 150.0;
    for (int s = 0; s < 3; s++)
      spur_phase[s] = rand32();
    noise_amp = 2;
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    reg_write(trk_freq_addr(0), freq_a);
    reg_write(tile_cfg_addr(0), tile_word(1'b1, 1'b1, 1'b0, 1'b0, 2, 10));
    reg_write(tile_cfg_addr(1), tile_word(1'b1, 1'b1, 1'b0, 1'b0, 3, 10));
    reg_write(tile_cfg_addr(2), tile_word(1'b0, 1'b0, 1'b1, 1'b0, 2, 9));
    reg_write(SNAP_CTRL_ADDR, snap_word(1'b1, 1'b0, 7));
    apply_armed(120, on_at);
    load_twiddles();

    // Without a tracker the strong tone wins
    reg_write(FFT_CTRL_ADDR, fft_word(1'b1, 1'b1, 1'b0, 8));
    apply_armed(120, at);
    progress("capture with no tracker enabled");
    fft_wait(at);
    reg_read(FFT_RESULT_ADDR, data);
    $display("strong tone at bin 90.5 found at bin %0d", data[9:0]);
    if (data[16] !== 1'b1 || (data[9:0] != 10'd90 && data[9:0] != 10'd91))
      fail($sformatf("FFT_RESULT %08h, expected the strong tone at bin 90 or 91", data));
    expect_read(trk_freq_addr(1), 32'd0, "tracker B not seeded without SEED");
    reg_write(IRQ_STATUS_ADDR, 32'h1);

    // Tracker A on the strong tone with its window: the weak tone seeds tracker B
    reg_write(trk_cfg_addr(0), trk_word(1'b1, 0, 20, 24));
    reg_write(FFT_CTRL_ADDR, fft_word(1'b1, 1'b1, 1'b1, 8));
    apply_armed(120, at);
    progress("capture with tracker A and its window");
    fft_wait(at);
    check_fft_result(333, "weak tone");
    check_fft_peak(180.0, "weak tone");
    expect_read(trk_freq_addr(1), 32'd333 << 22, "tracker B seeded with the weak tone");
    reg_read(FFT_PEAK_ADDR, data);
    reg_write(IRQ_STATUS_ADDR, 32'h1);

    // The seeded tracker drives a tile on the weak tone's harmonic
    meter_count = 1;
    meter_step[0] = 32'd2 * freq_b;
    reg_write(tile_cfg_addr(2), tile_word(1'b1, 1'b1, 1'b1, 1'b0, 2, 9));
    on_at = count_now + 400;
    apply_at(on_at);
    meter_window(0, on_at - 300, 256);
    meter_window(1, on_at + 10000, 512);
    meter_check(5.0, 100.0, "weak tone harmonic");
    check_timer_snapshot(7);

    // Capture with adc_valid clear in every other group, tiles and tracker A off
    tone_freq[0] = 32'd100 << 22;
    tone_amp[0] = 1500.0;
    tone_amp[1] = 0.0;
    spur_count = 0;
    valid_alternate = 1'b1;
    reg_write(trk_cfg_addr(0), trk_word(1'b0, 0, 20, 24));
    for (int t = 0; t < 3; t++)
      reg_write(tile_cfg_addr(t), tile_word(1'b0, 1'b0, 1'(t == 2), 1'b0, 2 + t % 2, 9));
    reg_write(FFT_CTRL_ADDR, fft_word(1'b1, 1'b0, 1'b1, 8));
    apply_armed(120, at);
    progress("capture of a bin-100 tone with adc_valid alternating");
    fft_wait(at);

    // Zeros in the gaps halve the tone and put images 128 bins away, so bin 100 holds
    // a quarter of 16 A, as a full capture of amplitude A / 2 would
    check_fft_result(100, "alternating valid");
    check_fft_peak(750.0, "alternating valid");
    expect_read(trk_freq_addr(0), 32'd100 << 22, "tracker A seeded from the capture with gaps");
    reg_write(IRQ_STATUS_ADDR, 32'h1);
    valid_alternate = 1'b0;
  endtask

  // Common period of clk and hclk, after which their phase repeats
  function automatic void common_period(output longint cycles, output realtime span_ns);
    longint clk_ps;
    longint hclk_ps;
    longint a;
    longint b;
    longint r;
    clk_ps = longint'($floor(clk_period * 1000.0 + 0.5));
    hclk_ps = longint'($floor(hclk_period * 1000.0 + 0.5));
    a = clk_ps;
    b = hclk_ps;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    cycles = hclk_ps / a;
    span_ns = real'(clk_ps * (hclk_ps / a)) / 1000.0;
  endfunction

  // sram_rewrite run

  // Measure the access COUNT of a COUNT read issued on a known hclk edge, and give the
  // first COUNT at least margin cycles ahead on which a read issued on the same hclk phase
  // has its access, with the time of that hclk edge
  task automatic access_phase(input longint margin, output longint at, output realtime issue);
    longint      common_cycles;
    longint      periods;
    realtime     common_ns;
    logic [31:0] count_seen;
    common_period(common_cycles, common_ns);
    @(posedge hclk);
    ahb_edge_time = $realtime;
    reg_read(COUNT_ADDR, count_seen);
    periods = 1;
    while (longint'(count_seen) + periods * common_cycles < count_now + margin)
      periods = periods + 1;
    at = longint'(count_seen) + periods * common_cycles;
    issue = ahb_issue_time + real'(periods) * common_ns;
  endtask

  // Issue a read on the hclk edge of a measured phase
  task automatic read_on_phase(input realtime issue, input logic [11:0] address,
                               output logic [31:0] rdata, output logic resp);
    while ($realtime < issue - 0.001)
      @(posedge hclk);
    if ($realtime > issue + 0.001)
      fail($sformatf("hclk edge for the read of %03h missed: %0.3f ns, wanted %0.3f ns", address, $realtime, issue));
    ahb_edge_time = $realtime;
    bus_raw(1'b0, address, 32'd0, rdata, resp);
  endtask

  // Twiddle read whose clk-side access falls in the cycle of an FFT start.
  // The crossing delay depends only on the phase of hclk against clk, which repeats
  // after the common period of both clocks. A COUNT read issued a whole number of
  // common periods earlier therefore gives the COUNT of the twiddle access, as long as
  // both reads take their access in the same cycle. end_busy tells that they do not: a
  // twiddle read timed in the same way for the first idle cycle after a transform found
  // the FFT still busy, so this read lands before the start and must end OKAY.
  task automatic twiddle_start_race(input int e, input logic end_busy, output longint start_at);
    realtime     issue;
    logic [31:0] rdata;
    logic        resp;
    access_phase(200, start_at, issue);
    reg_write(FFT_CTRL_ADDR, fft_word(1'b1, 1'b0, 1'b0, 0));
    apply_at(start_at);
    progress($sformatf("twiddle read timed for the FFT start at COUNT %0d", start_at));
    read_on_phase(issue, twiddle_addr(e), rdata, resp);
    if (!end_busy) begin
      if (resp === 1'b1)
        progress("twiddle read in the start cycle ended with ERROR");
      else
        fail($sformatf("twiddle read in the start cycle ended OKAY with %08h, expected ERROR", rdata));
    end else if (resp === 1'b1) begin
      fail("twiddle read ended with ERROR both in the first idle cycle after a transform and in the start cycle");
    end else if (rdata !== twiddle_word(e)) begin
      fail($sformatf("twiddle read ahead of the start returned %08h, expected %08h", rdata, twiddle_word(e)));
    end else begin
      progress("twiddle read ahead of the start ended OKAY");
    end
  endtask

  task automatic run_sram_rewrite();
    longint      at;
    longint      probe_at;
    realtime     probe_issue;
    logic [31:0] data;
    logic        resp;
    logic        end_busy;
    progress("twiddle word and ring entry written twice");
    reg_write(twiddle_addr(17), 32'h1234_5678);
    expect_read(twiddle_addr(17), 32'h1234_5678, "twiddle first write");
    reg_write(twiddle_addr(17), 32'h0000_0001);
    expect_read(twiddle_addr(17), 32'h0000_0001, "twiddle second write");
    reg_write(ring_lo_addr(5), 32'hFFFF_FFFF);
    reg_write(ring_hi_addr(5), 32'h0000_FFFF);
    expect_read(ring_lo_addr(5), 32'hFFFF_FFFF, "ring low first write");
    expect_read(ring_hi_addr(5), 32'h0000_FFFF, "ring high first write");
    reg_write(ring_lo_addr(5), 32'h0000_0001);
    reg_write(ring_hi_addr(5), 32'h8000_0000);
    expect_read(ring_lo_addr(5), 32'h0000_0001, "ring low second write");
    expect_read(ring_hi_addr(5), 32'h8000_0000, "ring high second write");

    // A low word alone waits in the buffer
    reg_write(ring_lo_addr(6), 32'h1111_1111);
    reg_write(ring_hi_addr(6), 32'h2222_2222);
    reg_write(ring_lo_addr(6), 32'h3333_3333);
    expect_read(ring_lo_addr(6), 32'h1111_1111, "ring low word held in the buffer");
    reg_write(ring_hi_addr(7), 32'h4444_4444);
    expect_read(ring_lo_addr(7), 32'h3333_3333, "buffered low word written with the high word");
    expect_read(ring_hi_addr(7), 32'h4444_4444, "ring high word");

    // Two captures over the same banks
    load_twiddles();
    tone_freq[0] = 32'd200 << 22;
    tone_freq[1] = 32'd77 << 22;
    tone_amp[0] = 900.0;
    tone_amp[1] = 300.0;
    tone_phase[0] = rand32();
    tone_phase[1] = rand32();
    noise_amp = 2;
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    reg_write(FFT_CTRL_ADDR, fft_word(1'b1, 1'b0, 1'b0, 0));

    // Place the captures so that the second ends on a measured access COUNT
    access_phase(2 * FFT_CYCLES + 120, probe_at, probe_issue);
    at = probe_at - 2 * FFT_CYCLES;
    apply_at(at);
    progress("first capture");
    wait_count(at + 300);

    // The next start is taken in the first idle cycle
    reg_write(FFT_CTRL_ADDR, fft_word(1'b1, 1'b1, 1'b0, 3));
    apply_at(at + FFT_CYCLES);
    tone_amp[0] = 200.0;
    tone_amp[1] = 700.0;
    fft_wait(at);
    check_fft_result(200, "first capture");
    check_fft_peak(900.0, "first capture");
    reg_write(IRQ_STATUS_ADDR, 32'h1);
    at = at + FFT_CYCLES;
    progress($sformatf("second capture over the used banks at COUNT %0d", at));

    // Twiddle read timed for the first idle cycle after the second capture
    read_on_phase(probe_issue, twiddle_addr(11), data, resp);
    end_busy = (resp === 1'b1);
    if (end_busy)
      progress($sformatf("twiddle read timed for COUNT %0d, the first idle cycle, ended with ERROR", probe_at));
    else if (data !== twiddle_word(11))
      fail($sformatf("twiddle read after the transform returned %08h, expected %08h", data, twiddle_word(11)));
    else
      progress($sformatf("twiddle read timed for COUNT %0d, the first idle cycle, ended OKAY", probe_at));
    fft_wait(at);
    check_fft_result(77, "second capture");
    check_fft_peak(700.0, "second capture");
    reg_read(STATUS_ADDR, data);
    if (data[2:0] !== 3'b100)
      fail($sformatf("STATUS %08h after back-to-back captures, expected valid, idle, no overrun", data));
    expect_read(trk_freq_addr(0), 32'd0, "no seed without SEED");

    // Race a twiddle read against the FFT start
    twiddle_start_race(9, end_busy, at);
    fft_wait(at);
    expect_read(twiddle_addr(9), twiddle_word(9), "twiddle word after the start race");

    // Hold both trackers on fixed bins for the window test
    reg_write(trk_freq_addr(0), 32'd300 << 22);
    reg_write(trk_freq_addr(1), 32'd80 << 22);
    reg_write(trk_cfg_addr(0), trk_word(1'b1, 7, 16, 16));
    reg_write(trk_cfg_addr(1), trk_word(1'b1, 7, 16, 16));
    apply_armed(100, at);
    wait_count(at + 2);

    // Place on-bin tones, as harmonics of bin 1, on the edges of both windows.
    // Bins 77 and 297 sit on the lower edges of B's and A's windows and must be
    // skipped, so bin 84, just past the upper edge of B's window, wins.
    tone_amp[0] = 0.0;
    tone_amp[1] = 0.0;
    tone_freq[0] = 32'd1 << 22;
    spur_count = 4;
    spur_tone = '{default: 0};
    spur_order = '{77, 297, 84, 200, 2, 2, 2, 2};
    spur_amp = '{700.0, 600.0, 400.0, 250.0, 0.0, 0.0, 0.0, 0.0};
    for (int s = 0; s < 4; s++)
      spur_phase[s] = rand32();
    reg_write(FFT_CTRL_ADDR, fft_word(1'b1, 1'b0, 1'b0, 3));
    apply_armed(120, at);
    progress($sformatf("capture with tones on the window edges at COUNT %0d", at));
    fft_wait(at);
    check_fft_result(84, "window edges");
    check_fft_peak(400.0, "window edges");
    expect_read(trk_freq_addr(1), 32'd80 << 22, "tracker B held");
  endtask

  // collisions run

  // Next COUNT at or after from that is congruent to offset modulo size
  function automatic longint next_slot(input longint from, input longint size, input longint offset);
    longint value;
    value = (from / size) * size + offset;
    while (value < from)
      value = value + size;
    return value;
  endfunction

  // Read or write a ring word so that it is taken just after the snapshot starts
  task automatic ring_collision(input longint trigger, input logic write, input logic [11:0] address,
                                input logic [31:0] wdata, output logic [31:0] rdata);
    logic resp;
    while (!(running && count_now >= trigger - 1))
      @(posedge hclk);
    ahb_edge_time = $realtime;
    bus_raw(write, address, wdata, rdata, resp);
    if (resp !== 1'b0)
      fail($sformatf("ring access %03h during a snapshot got ERROR", address));
    else if (write)
      model.write(address, wdata);
    if (write)
      progress($sformatf("ring write %03h during the snapshot of COUNT %0d, done at COUNT %0d",
                         address, trigger, last_complete_count));
    else
      progress($sformatf("ring read %03h during the snapshot of COUNT %0d, done at COUNT %0d",
                         address, trigger, last_complete_count));
  endtask

  task automatic run_collisions();
    longint      on_at;
    longint      at;
    longint      far;
    longint      fft_at;
    logic [31:0] data;
    logic [31:0] rdata;
    logic        resp;
    logic [31:0] pointer;
    logic [31:0] freq_a;
    logic [31:0] freq_b;
    logic [31:0] freq_a2;
    int          entry;
    int          re[8];
    int          im[8];
    freq_a = freq_word(310.0);
    freq_b = 32'd121 << 22;
    two_tone_stimulus(900.0, 350.0, freq_a, freq_b);
    spur_count = 4;
    for (int t = 0; t < 4; t++)
      spur_amp[t] = 150.0;
    reg_write(trk_freq_addr(0), freq_a + 32'd1500);
    reg_write(trk_freq_addr(1), freq_b);
    reg_write(trk_cfg_addr(0), trk_word(1'b1, 0, 10, 14));
    for (int t = 0; t < 4; t++)
      reg_write(tile_cfg_addr(t), tile_word(1'b1, 1'b1, 1'(t % 2), 1'b0, t + 2, 3));
    apply_armed(120, on_at);
    load_twiddles();

    // Bus protocol
    progress("bus protocol cases");
    expect_error(1'b0, COUNT_ADDR, 3'd0, "byte read");
    expect_error(1'b1, tile_cfg_addr(0), 3'd1, "halfword write");
    expect_error(1'b0, 12'h022, 3'd2, "unaligned read");
    expect_error(1'b1, 12'h005, 3'd2, "unaligned write");
    reg_read(tile_cfg_addr(0), data);
    expect_read(12'h3F0, 32'd0, "unmapped read");
    reg_write(12'h3F0, 32'hFFFF_FFFF);
    expect_read(12'h3F0, 32'd0, "unmapped write ignored");
    reg_write(tile_cfg_addr(6), 32'hFFFF_F0F0);
    expect_read(tile_cfg_addr(6), 32'h0000_00F0, "TILE_CFG reserved bits");
    reg_write(tile_cfg_addr(6), tile_word(1'b0, 1'b0, 1'b0, 1'b0, 8, 4));
    reg_write(trk_cfg_addr(1), 32'hFFFF_FFFE);
    expect_read(trk_cfg_addr(1), 32'h001F_1F0E, "TRK_CFG reserved bits");
    reg_write(trk_cfg_addr(1), trk_word(1'b0, 1, 10, 8));
    expect_read(ID_ADDR, ID_VALUE, "ID");
    if (last_waits != 0)
      fail("hclk register read with wait states");
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    if (last_waits != 0)
      fail("hclk register write with wait states");

    // BUSY, IDLE and an unselected write leave everything alone
    ahb_align();
    ahb_hsel = 1'b1;
    ahb_haddr = tile_cfg_addr(1);
    ahb_hwrite = 1'b1;
    ahb_htrans = HTRANS_BUSY;
    @(posedge hclk);
    #(DRIVE_SKEW);
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = 32'h0000_0FF1;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("BUSY transfer not answered OKAY at once");
    #(DRIVE_SKEW);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_NONSEQ;
    @(posedge hclk);
    #(DRIVE_SKEW);
    ahb_idle();
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("unselected transfer not answered OKAY at once");
    ahb_edge_time = $realtime;
    reg_read(tile_cfg_addr(1), data);

    // NOW while armed applies at once and disarms; only fields that change nothing visible are staged
    progress("NOW, ARM with NOW, disarm and a moved APPLY_AT");
    reg_write(tile_cfg_addr(7), tile_word(1'b0, 1'b0, 1'b1, 1'b0, 6, 2));
    far = count_now + 500;
    reg_write(APPLY_AT_ADDR, 32'(far));
    reg_write(APPLY_ADDR, 32'h1);
    expect_read(APPLY_ADDR, 32'h1, "armed");
    reg_write(APPLY_ADDR, 32'h2);
    expect_read(APPLY_ADDR, 32'h0, "NOW while armed disarms");
    reg_write(tile_cfg_addr(7), tile_word(1'b0, 1'b0, 1'b1, 1'b0, 5, 3));
    reg_write(APPLY_AT_ADDR, 32'(far + 20));
    reg_write(APPLY_ADDR, 32'h1);
    reg_write(APPLY_ADDR, 32'h3);
    expect_read(APPLY_ADDR, 32'h0, "ARM with NOW leaves the block disarmed");

    // Writing zero disarms: the staged enable must not be applied
    reg_write(tile_cfg_addr(7), tile_word(1'b1, 1'b1, 1'b1, 1'b0, 6, 2));
    reg_write(APPLY_AT_ADDR, 32'(far + 40));
    reg_write(APPLY_ADDR, 32'h1);
    expect_read(APPLY_ADDR, 32'h1, "armed again");
    reg_write(APPLY_ADDR, 32'h0);
    expect_read(APPLY_ADDR, 32'h0, "zero disarms");
    wait_count(far + 80);
    expect_read(APPLY_ADDR, 32'h0, "still disarmed");
    reg_read(coef_re_addr(7), data);
    reg_read(coef_im_addr(7), rdata);
    if (data != 32'd0 || rdata != 32'd0)
      fail("tile 7 adapting although no apply took its enable");

    // Rewriting APPLY_AT while armed moves the apply
    far = count_now + 700;
    at = count_now + 250;
    reg_write(APPLY_AT_ADDR, 32'(far));
    reg_write(APPLY_ADDR, 32'h1);
    reg_write(APPLY_AT_ADDR, 32'(at));
    if (count_now + 2 >= at)
      fail("moved APPLY_AT too late");
    wait_count(at + 200);
    expect_read(APPLY_ADDR, 32'h0, "disarmed after the moved apply");
    reg_read(coef_re_addr(7), data);
    reg_read(coef_im_addr(7), rdata);
    if (data == 32'd0 && rdata == 32'd0)
      fail("tile 7 not adapting after the moved apply");
    wait_count(far + 20);

    // ARM while armed re-arms with the present APPLY_AT
    reg_write(tile_cfg_addr(7), tile_word(1'b1, 1'b1, 1'b1, 1'b0, 6, 4));
    at = count_now + 200;
    reg_write(APPLY_AT_ADDR, 32'(at));
    reg_write(APPLY_ADDR, 32'h1);
    reg_write(APPLY_ADDR, 32'h1);
    expect_read(APPLY_ADDR, 32'h1, "re-armed");
    wait_count(at + 10);
    expect_read(APPLY_ADDR, 32'h0, "disarmed after the re-armed apply");

    // Snapshot triggers that meet
    progress("snapshot triggers that meet");
    reg_read(SNAP_PTR_ADDR, pointer);
    reg_write(SNAP_CTRL_ADDR, snap_word(1'b1, 1'b1, 2));
    at = next_slot(count_now + 150, 256, 0);
    apply_at(at);
    wait_count(at + 12);
    expect_read(SNAP_PTR_ADDR, (pointer + 32'd8) & 32'hFF, "timer and REQUEST in one cycle");
    reg_write(SNAP_CTRL_ADDR, snap_word(1'b1, 1'b1, 2));
    at = next_slot(count_now + 120, 256, 3);
    apply_at(at);
    wait_count(at + 12);
    expect_read(SNAP_PTR_ADDR, (pointer + 32'd16) & 32'hFF, "REQUEST while the timer snapshot is written");

    // Run the timer at odd periods
    for (int period = 1; period <= 3; period += 2) begin
      reg_write(SNAP_CTRL_ADDR, snap_word(1'b1, 1'b0, period));
      apply_armed(100, at);
      wait_count(at + 3 * (64 << period) + 20);
      check_timer_snapshot(period);
    end
    reg_write(SNAP_CTRL_ADDR, snap_word(1'b0, 1'b0, 2));
    apply_armed(100, at);
    wait_count(at + 2);

    // Ring access while the snapshot writer is busy
    progress("ring access during snapshots");
    reg_read(SNAP_PTR_ADDR, pointer);
    entry = int'(pointer[7:0]);
    for (int i = 0; i < 24; i++) begin
      reg_write(ring_lo_addr(entry + i), 32'hA5A5_0000 | 32'(i));
      reg_write(ring_hi_addr(entry + i), 32'h5A5A_0000 | 32'(i));
    end
    reg_write(SNAP_CTRL_ADDR, snap_word(1'b0, 1'b1, 2));
    apply_armed(120, at);
    ring_collision(at, 1'b0, ring_lo_addr(entry + 7), 32'd0, rdata);
    data = model.read(ring_lo_addr(entry + 7));
    if (rdata !== data || rdata === (32'hA5A5_0000 | 32'd7))
      fail($sformatf("ring read during the snapshot returned %08h, new entry %08h", rdata, data));
    reg_write(SNAP_CTRL_ADDR, snap_word(1'b0, 1'b1, 2));
    apply_armed(120, at);
    ring_collision(at, 1'b0, ring_hi_addr(entry + 8 + 5), 32'd0, rdata);
    data = model.read(ring_hi_addr(entry + 8 + 5));
    if (rdata !== data || rdata === (32'h5A5A_0000 | 32'd13))
      fail($sformatf("ring read during the snapshot returned %08h, new entry %08h", rdata, data));
    reg_write(ring_lo_addr(entry + 16 + 6), 32'h1111_2222);
    reg_write(SNAP_CTRL_ADDR, snap_word(1'b0, 1'b1, 2));
    apply_armed(120, at);
    ring_collision(at, 1'b1, ring_hi_addr(entry + 16 + 6), 32'h3333_4444, rdata);
    wait_count(at + 12);
    expect_read(ring_lo_addr(entry + 16 + 6), 32'h1111_2222, "ring write during the snapshot, low word");
    expect_read(ring_hi_addr(entry + 16 + 6), 32'h3333_4444, "ring write during the snapshot, high word");
    expect_read(ring_hi_addr(entry + 16 + 5), model.read(ring_hi_addr(entry + 16 + 5)), "snapshot entry");

    // FFT: the seed lands on a loop filter update edge, with frequency loads on both trackers
    progress("FFT collisions");
    reg_write(IRQ_STATUS_ADDR, 32'h3);
    reg_write(FFT_CTRL_ADDR, fft_word(1'b1, 1'b1, 1'b1, 4));
    fft_at = next_slot(count_now + 150, 64, 5);
    apply_at(fft_at);
    wait_count(fft_at + 300);
    expect_error(1'b1, twiddle_addr(9), 3'd2, "twiddle write while the FFT is busy");
    expect_error(1'b0, twiddle_addr(9), 3'd2, "twiddle read while the FFT is busy");
    reg_read(STATUS_ADDR, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS %08h, FFT_BUSY expected", data));

    // Start while busy
    reg_write(FFT_CTRL_ADDR, fft_word(1'b1, 1'b0, 1'b1, 2));
    apply_at(fft_at + 1000);
    wait_count(fft_at + 1010);
    reg_read(STATUS_ADDR, data);
    if (data[1:0] !== 2'b11)
      fail($sformatf("STATUS %08h after a start while busy, FFT_OVERRUN expected", data));
    reg_write(STATUS_ADDR, 32'h2);
    reg_read(STATUS_ADDR, data);
    if (data[1:0] !== 2'b01)
      fail($sformatf("STATUS %08h after clearing FFT_OVERRUN", data));

    // Tracker B's loop runs into the seed edge
    reg_write(trk_cfg_addr(1), trk_word(1'b1, 1, 10, 14));
    reg_write(trk_freq_addr(1), freq_b + 32'd2500);
    apply_at(fft_at + 2000);
    wait_count(fft_at + 2010);
    freq_a2 = freq_a - 32'd300;
    reg_write(trk_freq_addr(0), freq_a2);
    reg_write(trk_freq_addr(1), freq_b + 32'd777);
    reg_write(FFT_CTRL_ADDR, fft_word(1'b1, 1'b0, 1'b0, 1));
    apply_at(fft_at + FFT_CYCLES - 1);
    progress($sformatf("seed, frequency loads and loop update on the edge after COUNT %0d",
                       fft_at + FFT_CYCLES - 1));
    wait_count(fft_at + FFT_CYCLES + 1);
    reg_read(trk_freq_addr(0), data);
    if (last_complete_count < fft_at + FFT_CYCLES + 56 && data !== freq_a2)
      fail($sformatf("tracker A %08h after a load on a loop update edge, expected %08h", data, freq_a2));
    reg_read(trk_freq_addr(1), data);
    if (last_complete_count < fft_at + FFT_CYCLES + 56 && data !== (32'd121 << 22))
      fail($sformatf("tracker B %08h after seed and load on one edge, expected the seed %08h",
                     data, 32'd121 << 22));
    check_fft_result(121, "busy collisions");
    reg_read(STATUS_ADDR, data);
    if (data[2:0] !== 3'b110)
      fail($sformatf("STATUS %08h after a start in the last busy cycle, FFT_OVERRUN and FFT_VALID expected", data));
    expect_read(twiddle_addr(9), twiddle_word(9), "twiddle not written while busy");
    read_coefficients(re, im);
    wait_count(count_now + 200);
  endtask

  // clean_tone run

  // A clean tone at fs/16 (F = 2^28) with an order-2 tile adapting on it. Its twice-phase
  // cosine is orthogonal to the tone over any 16 consecutive samples, so with lanes drawn
  // evenly the tile only sees gradient noise.
  //
  // Bound the coefficient by that noise. Each update correlates a residual of 16 A cos
  // with a table value of 8191 cos at twice the phase, which adds noise of rms
  // 16 A 8191 / 2 / 2^(13 + SHIFT) to each part, while the loop pulls each part back by
  // 8191^2 / 2 / 2^(28 + SHIFT) = 2^-(3 + SHIFT) per update. The steady rms of each part is
  // the noise over sqrt(2 x 2^-(3 + SHIFT)), which is A coefficient steps at SHIFT 8, so
  // the magnitude is about 1.4 A (2,550 for A = 1,800). Lanes of successive groups share
  // one LFSR bit, so the noise is not white, and the bound allows 8 A. With the lane fixed
  // at m mod 4 the mean gradient is not zero, and the coefficient settles at up to 1.1 times
  // the tone amplitude (1.1 x 64 A, about 127,000), nearly nine times the bound.
  //
  // The spur that the tile adds is 16 x - dout, and the input has nothing at 562.5 MHz, so
  // the meter on dout at 2F measures it. At the bound it is |c| 8191 / 2^15 = 2 A, an
  // eighth of the tone's 16 A.
  task automatic run_clean_tone();
    localparam logic [31:0] TONE_STEP = 32'h1000_0000;
    localparam real         AMPLITUDE = 1800.0;
    longint      on_at;
    logic [31:0] data;
    real         bound;
    real         re;
    real         im;
    real         magnitude;
    real         spur;
    real         tone;
    bound = 8.0 * AMPLITUDE;
    tone_freq[0] = TONE_STEP;
    tone_amp[0] = AMPLITUDE;
    tone_phase[0] = rand32();
    spur_count = 0;
    noise_amp = 0;
    meter_count = 2;
    meter_step[0] = 2 * TONE_STEP;
    meter_step[1] = TONE_STEP;

    // Apply SHIFT before the enable, because the first update after an enable reads SHIFT
    // one cycle earlier and would otherwise take the whole step of SHIFT 0
    reg_write(trk_freq_addr(0), TONE_STEP);
    reg_write(tile_cfg_addr(0), tile_word(1'b0, 1'b1, 1'b0, 1'b0, 2, 8));
    apply_armed(120, on_at);
    wait_count(on_at + 2);
    reg_write(tile_cfg_addr(0), tile_word(1'b1, 1'b1, 1'b0, 1'b0, 2, 8));
    on_at = count_now + 400;
    apply_at(on_at);
    meter_window(0, on_at - 300, 256);
    spur = $sqrt(meter_power(0, 0));
    tone = $sqrt(meter_power(0, 1));
    $display("before adaptation: 562.5 MHz %0.2f, tone %0.2f (dout LSB)", spur, tone);
    if (tone < 7.0 * AMPLITUDE || tone > 9.0 * AMPLITUDE)
      fail($sformatf("tone measured at %0.1f, expected about %0.1f", tone, 8.0 * AMPLITUDE));
    if (spur > 0.01 * tone)
      fail($sformatf("input already holds 562.5 MHz at %0.1f", spur));

    // Watch the live coefficient from the apply on
    wait_count(on_at);
    coef_watch = 0;
    coef_peak = 0.0;
    progress($sformatf("order-2 tile adapting on a clean fs/16 tone from COUNT %0d", on_at));
    for (int w = 1; w <= 4; w++) begin
      meter_window(1, on_at + 2000 * w, 512);
      reg_read(coef_re_addr(0), data);
      re = real'($signed(data));
      reg_read(coef_im_addr(0), data);
      im = real'($signed(data));
      magnitude = $sqrt(re * re + im * im);
      spur = $sqrt(meter_power(1, 0));
      tone = $sqrt(meter_power(1, 1));
      $display("after %0d groups: coefficient %0d %0d (|c| %0.0f, bound %0.0f), 562.5 MHz %0.2f, tone %0.2f",
               2000 * w, int'(re), int'(im), magnitude, bound, spur, tone);
      if (magnitude > bound)
        fail($sformatf("coefficient %0.0f above the gradient-noise bound %0.0f", magnitude, bound));
      if (spur * 8.0 > tone)
        fail($sformatf("tile adds %0.1f at 562.5 MHz against a tone of %0.1f", spur, tone));
    end
    coef_watch = -1;
    $display("largest coefficient %0.0f at COUNT %0d, bound %0.0f", coef_peak, coef_peak_count, bound);
    if (coef_peak > bound)
      fail($sformatf("coefficient reached %0.0f at COUNT %0d, above the bound %0.0f",
                     coef_peak, coef_peak_count, bound));
  endtask

  // reset_pulse run

  // One-cycle rst_n pulse whose reset edge falls offset clk cycles after the edge on
  // which the clk side writes TILE_CFG[0]. A COUNT read calibrates the crossing, since the
  // write issued a whole number of common periods later is performed in the same phase.
  task automatic pulse_during_write(input int offset, input logic [31:0] value, input logic [31:0] next_value);
    longint      common_cycles;
    longint      periods;
    longint      write_count;
    longint      at;
    realtime     common_ns;
    realtime     issued;
    realtime     target;
    realtime     clear_time;
    realtime     ended;
    realtime     reset_edge_time;
    logic [31:0] count_seen;
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    common_period(common_cycles, common_ns);

    // Find the access COUNT of a transfer issued on a known hclk edge
    @(posedge hclk);
    ahb_edge_time = $realtime;
    reg_read(COUNT_ADDR, count_seen);
    issued = ahb_issue_time;
    periods = 1;
    while (longint'(count_seen) + periods * common_cycles < count_now + 50)
      periods = periods + 1;
    write_count = longint'(count_seen) + periods * common_cycles;
    target = issued + real'(periods) * common_ns;
    rst_pulse_count = write_count + offset - 3;

    // Issue the write on the same hclk phase
    while ($realtime < target - 0.001)
      @(posedge hclk);
    if ($realtime > target + 0.001)
      fail($sformatf("hclk edge for the write missed: %0.3f ns, wanted %0.3f ns", $realtime, target));
    ahb_edge_time = $realtime;
    bus_raw(1'b1, tile_cfg_addr(0), value, rdata, resp);
    waits = last_waits;
    ended = ahb_edge_time;
    while (!(running && start_edge_time > target))
      @(posedge clk);

    // The pulse's first reset edge lies two edges before the last
    reset_edge_time = start_edge_time - 2.0 * clk_period;
    progress($sformatf("reset edge %0d cycles after the write of COUNT %0d and %0.3f ns after the request rose: %s after %0d wait states, %0.3f ns after the reset edge",
                       offset, write_count, reset_edge_time - (target + 2.0 * hclk_period),
                       resp === 1'b1 ? "ERROR" : "OKAY", waits, ended - reset_edge_time));
    if (ended < reset_edge_time)
      fail("write ended before the reset edge, so the case was not reached");

    // Bound the wait states. The reset edge falls at most six hclk cycles after the issue,
    // its status reaches the slave within three more and an ERROR takes two.
    if (waits > 12)
      fail($sformatf("write open at a one-cycle reset took %0d wait states", waits));
    if (offset <= 0 && resp !== 1'b1)
      fail($sformatf("write not performed before the reset edge (offset %0d) ended OKAY", offset));

    // First access after the reset: two clk and three hclk cycles, plus a status round trip
    clear_time = start_edge_time + 2.0 * clk_period + 7.0 * hclk_period;
    @(posedge hclk);
    while ($realtime + hclk_period < clear_time - 0.001)
      @(posedge hclk);
    ahb_edge_time = $realtime;
    reg_write(tile_cfg_addr(1), next_value);
    expect_read(tile_cfg_addr(0), 32'd0, "TILE_CFG[0] after a one-cycle reset");
    expect_read(tile_cfg_addr(1), next_value, "first write after a one-cycle reset");

    // Apply: tile 0 must stay off, so dout follows the model from reset
    reg_write(trk_freq_addr(0), freq_word(310.0));
    apply_armed(120, at);
    wait_count(at + 600);
    expect_read(tile_cfg_addr(0), 32'd0, "TILE_CFG[0] after the apply");
    expect_read(coef_re_addr(0), 32'd0, "tile 0 coefficient after the apply");
    expect_read(coef_im_addr(0), 32'd0, "tile 0 coefficient after the apply");
  endtask

  task automatic run_reset_pulse();
    longint      on_at;
    logic [31:0] value;
    logic [31:0] next_value;
    int          offsets[8] = '{-5, -3, -1, 0, 1, 2, 4, 7};
    two_tone_stimulus(900.0, 350.0, freq_word(310.0), 32'd121 << 22);
    value = tile_word(1'b1, 1'b1, 1'b0, 1'b0, 2, 4);
    next_value = tile_word(1'b1, 1'b1, 1'b0, 1'b0, 2, 3);

    // Writes open at a one-cycle reset, tiles idle
    foreach (offsets[i]) begin
      pulse_during_write(offsets[i], value, next_value);
      reg_write(tile_cfg_addr(1), tile_word(1'b0, 1'b0, 1'b0, 1'b0, 2, 3));
      apply_armed(120, on_at);
      wait_count(on_at + 20);
    end

    // Same with every tile adapting when the pulse comes
    reg_write(trk_freq_addr(0), freq_word(310.0));
    reg_write(trk_freq_addr(1), 32'd121 << 22);
    stage_all_tiles(3);
    apply_armed(120, on_at);
    progress("all tiles adapting before a one-cycle reset");
    wait_count(on_at + 1500);
    pulse_during_write(2, value, next_value);
  endtask

  // Twiddle words through clk resets, part of the sram_rewrite run

  // clk reset of more than 16 cycles in traffic, then a register write issued delay hclk
  // cycles after the first cycle in which it must be accepted
  task automatic reset_then_write(input int delay, input logic [11:0] address, input logic [31:0] value);
    realtime clear_time;
    progress($sformatf("rst_n low, first write %0d hclk cycles after the earliest", delay));
    rst_assert_req = 1'b1;
    while (running)
      @(posedge clk);
    wait_hclk(8);
    rst_release_req = 1'b1;
    while (!running)
      @(posedge clk);
    clear_time = start_edge_time + 2.0 * clk_period + 3.0 * hclk_period;
    @(posedge hclk);
    while ($realtime + hclk_period < clear_time - 0.001)
      @(posedge hclk);
    repeat (delay)
      @(posedge hclk);
    ahb_edge_time = $realtime;
    reg_write(address, value);
    progress($sformatf("first write after the reset done at COUNT %0d", last_complete_count));
    expect_read(address, value, "first write after the clk reset");
  endtask

  task automatic run_reset_sram();
    longint on_at;
    two_tone_stimulus(900.0, 350.0, freq_word(310.0), 32'd121 << 22);
    valid_gap_permille = 50;

    // Fill the twiddle words whose index equals the word offset of a register, since a
    // register write must never reach them, then adapt in traffic
    progress("writing twiddle words 0 to 63");
    for (int e = 0; e < 64; e++)
      burst_data[e] = twiddle_word(e);
    ahb_write_burst(twiddle_addr(0), 64);
    reg_write(trk_freq_addr(0), freq_word(310.0));
    reg_write(trk_freq_addr(1), 32'd121 << 22);
    stage_all_tiles(3);
    apply_armed(120, on_at);
    wait_count(on_at + 200);

    // Reset four times, each followed at once by a write to another register, so that
    // the first access lands on different clk cycles after the reset
    for (int i = 0; i < 4; i++)
      reset_then_write(i, tile_cfg_addr(2 * i + 1), tile_word(1'b1, 1'b1, 1'(i % 2), 1'b0, i + 3, 5));

    // Read the words back
    progress("reading back twiddle words 0 to 63 after four clk resets");
    for (int e = 0; e < 64; e++)
      expect_read(twiddle_addr(e), twiddle_word(e), $sformatf("twiddle word %0d kept through clk resets", e));
    progress("twiddle words read back");
  endtask

  // readback run

  // Write each copy of a register with its own pattern, then with the complement, and read
  // it back through the field mask. A write that reaches another copy shows as well.
  task automatic readback_rounds(input logic [11:0] base, input int copies, input int stride,
                                 input logic [31:0] mask, input logic [31:0] pattern, input string what);
    logic [31:0] value[8];
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < copies; i++) begin
        value[i] = pattern ^ (32'h1111_1111 * 32'(i));
        if (round == 1)
          value[i] = ~value[i];
        reg_write(base + 12'(stride * i), value[i]);
      end
      for (int i = 0; i < copies; i++)
        expect_read(base + 12'(stride * i), value[i] & mask, $sformatf("%s %0d, round %0d", what, i, round));
    end
  endtask

  task automatic run_readback();
    longint      at;
    logic [31:0] data;
    logic [31:0] freq[2];
    logic [31:0] ring_words[512];
    int          re[8];
    int          im[8];

    // hclk registers
    progress("hclk registers");
    reg_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
    expect_read(IRQ_ENABLE_ADDR, 32'h3, "IRQ_ENABLE all ones");
    reg_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFD);
    expect_read(IRQ_ENABLE_ADDR, 32'h1, "IRQ_ENABLE FFT_DONE");
    reg_write(IRQ_ENABLE_ADDR, 32'h0000_0002);
    expect_read(IRQ_ENABLE_ADDR, 32'h2, "IRQ_ENABLE SNAP_WRAP");
    reg_write(IRQ_ENABLE_ADDR, 32'h0);
    expect_read(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE cleared");
    reg_write(ID_ADDR, 32'h0);
    expect_read(ID_ADDR, ID_VALUE, "ID after a write");
    reg_write(IRQ_RAW_ADDR, 32'hFFFF_FFFF);
    expect_read(IRQ_RAW_ADDR, 32'h0, "IRQ_RAW after a write");

    // Live frequency words, loaded by an armed apply while every other staged field is zero.
    // An apply with NOW acts on a cycle that the model does not know, and the phase it
    // leaves behind would show once the tiles adapt.
    progress("tracker frequency words");
    for (int round = 0; round < 2; round++) begin
      freq[0] = (round == 0) ? 32'hA53C_96E1 : 32'h5AC3_691E;
      freq[1] = ~freq[0] ^ 32'h0F0F_0F0F;
      reg_write(trk_freq_addr(0), freq[0]);
      reg_write(trk_freq_addr(1), freq[1]);
      reg_read(trk_freq_addr(0), data);
      apply_armed(120, at);
      wait_count(at + 2);
      expect_read(trk_freq_addr(0), freq[0], $sformatf("TRK_FREQ[0] after the apply, round %0d", round));
      expect_read(trk_freq_addr(1), freq[1], $sformatf("TRK_FREQ[1] after the apply, round %0d", round));
    end

    // Staged registers of every tile and tracker, and the control words
    progress("staged registers");
    readback_rounds(tile_cfg_addr(0), 8, 4, 32'h0000_0FFF, 32'hC3A5_5A3C, "TILE_CFG");
    readback_rounds(trk_cfg_addr(0), 2, 4, 32'h001F_1F0F, 32'h96C3_A55A, "TRK_CFG");
    readback_rounds(FFT_CTRL_ADDR, 1, 4, 32'h0000_3F07, 32'hE1D2_A5B4, "FFT_CTRL");
    readback_rounds(SNAP_CTRL_ADDR, 1, 4, 32'h0000_0F03, 32'h7B3C_A5E1, "SNAP_CTRL");
    readback_rounds(APPLY_AT_ADDR, 1, 4, 32'hFFFF_FFFF, 32'hA5C3_3C5A, "APPLY_AT");

    // Clear the staged copies, so that no later apply takes the patterns
    for (int t = 0; t < 8; t++)
      reg_write(tile_cfg_addr(t), 32'd0);
    for (int a = 0; a < 2; a++)
      reg_write(trk_cfg_addr(a), 32'd0);
    reg_write(FFT_CTRL_ADDR, 32'd0);
    reg_write(SNAP_CTRL_ADDR, 32'd0);
    for (int t = 0; t < 8; t++)
      expect_read(tile_cfg_addr(t), 32'd0, "TILE_CFG cleared");
    expect_read(trk_cfg_addr(0), 32'd0, "TRK_CFG[0] cleared");
    expect_read(trk_cfg_addr(1), 32'd0, "TRK_CFG[1] cleared");
    expect_read(FFT_CTRL_ADDR, 32'd0, "FFT_CTRL cleared");
    expect_read(SNAP_CTRL_ADDR, 32'd0, "SNAP_CTRL cleared");

    // Armed bit, with the apply far ahead
    reg_write(APPLY_AT_ADDR, 32'(count_now + 100000));
    reg_write(APPLY_ADDR, 32'hFFFF_FFFD);
    expect_read(APPLY_ADDR, 32'h1, "APPLY armed with the reserved bits set");
    reg_write(APPLY_ADDR, 32'h0);
    expect_read(APPLY_ADDR, 32'h0, "APPLY disarmed");

    // Read-only registers ignore writes
    progress("read-only registers");
    reg_write(STATUS_ADDR, 32'hFFFF_FFFF);
    expect_read(STATUS_ADDR, 32'h0, "STATUS after a write of ones");
    reg_write(SNAP_PTR_ADDR, 32'hFFFF_FFFF);
    expect_read(SNAP_PTR_ADDR, 32'h0, "SNAP_PTR after a write");
    reg_write(FFT_RESULT_ADDR, 32'hFFFF_FFFF);
    expect_read(FFT_RESULT_ADDR, 32'h0, "FFT_RESULT after a write");
    reg_write(FFT_PEAK_ADDR, 32'hFFFF_FFFF);
    expect_read(FFT_PEAK_ADDR, 32'h0, "FFT_PEAK after a write");
    reg_write(COUNT_ADDR, 32'h0);
    reg_read(COUNT_ADDR, data);
    for (int t = 0; t < 8; t++) begin
      reg_write(coef_re_addr(t), 32'hFFFF_FFFF);
      reg_write(coef_im_addr(t), 32'hFFFF_FFFF);
    end
    read_coefficients(re, im);
    for (int t = 0; t < 8; t++)
      if (re[t] != 0 || im[t] != 0)
        fail($sformatf("tile %0d coefficient %0d %0d after writes to COEF_RE and COEF_IM", t, re[t], im[t]));

    // Twiddle window, one burst of words drawn at random
    progress("twiddle window, 256 words");
    for (int e = 0; e < 256; e++)
      burst_data[e] = rand32();
    ahb_write_burst(twiddle_addr(0), 256);
    for (int e = 0; e < 256; e++)
      expect_read(twiddle_addr(e), burst_data[e], $sformatf("twiddle word %0d", e));

    // Ring window, low word then high word of every entry
    progress("ring window, 256 entries");
    foreach (ring_words[i])
      ring_words[i] = rand32();
    for (int e = 0; e < 256; e++) begin
      reg_write(ring_lo_addr(e), ring_words[2 * e]);
      reg_write(ring_hi_addr(e), ring_words[2 * e + 1]);
    end
    for (int e = 0; e < 256; e++) begin
      expect_read(ring_lo_addr(e), ring_words[2 * e], $sformatf("RING_LO[%0d]", e));
      expect_read(ring_hi_addr(e), ring_words[2 * e + 1], $sformatf("RING_HI[%0d]", e));
    end

    // Coefficients of every tile once they adapt
    progress("coefficients of every tile");
    two_tone_stimulus(900.0, 350.0, freq_word(310.0), 32'd121 << 22);
    reg_write(trk_freq_addr(0), freq_word(310.0));
    reg_write(trk_freq_addr(1), 32'd121 << 22);
    stage_all_tiles(3);
    apply_armed(120, at);
    wait_count(at + 800);
    read_coefficients(re, im);
    check_sign_extension(re, im);
    for (int t = 0; t < 8; t++)
      if (re[t] == 0 && im[t] == 0)
        fail($sformatf("tile %0d coefficient still zero after 800 cycles of adaptation", t));
    expect_read(tile_cfg_addr(5), tile_word(1'b1, 1'b1, 1'b1, 1'b0, 7, 3), "TILE_CFG[5] after the apply");
  endtask

  // reset_fft run

  // Capture a tone on one bin and reset the clk domain offset cycles into the transform,
  // by a one-cycle pulse of rst_n or by a long reset. A capture of a tone on another bin
  // must then find that bin and seed tracker A with it.
  task automatic fft_reset_case(input int offset, input logic pulse, input int old_bin, input int new_bin);
    longint      at;
    logic [31:0] data;
    tone_freq[0] = 32'(old_bin) << 22;
    tone_phase[0] = rand32();
    reg_write(FFT_CTRL_ADDR, fft_word(1'b1, 1'b0, 1'b1, 4));
    apply_armed(120, at);
    if (pulse)
      rst_pulse_count = at + offset;
    wait_count(at + 20);
    reg_read(STATUS_ADDR, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS %08h: FFT_BUSY clear after the capture's apply", data));
    if (pulse) begin
      progress($sformatf("one-cycle rst_n pulse %0d cycles after the capture of bin %0d", offset, old_bin));
    end else begin
      wait_count(at + offset);
      progress($sformatf("rst_n low %0d cycles after the capture of bin %0d", offset, old_bin));
      rst_assert_req = 1'b1;
    end
    while (running)
      @(posedge clk);
    if (!pulse) begin
      wait_hclk(8);
      rst_release_req = 1'b1;
    end
    while (!running)
      @(posedge clk);

    // Idle and without a result after the reset, with the twiddles kept
    wait_count(30);
    expect_read(STATUS_ADDR, 32'd0, "STATUS after a reset in the transform");
    expect_read(FFT_RESULT_ADDR, 32'd0, "FFT_RESULT after a reset in the transform");
    expect_read(FFT_PEAK_ADDR, 32'd0, "FFT_PEAK after a reset in the transform");
    expect_read(twiddle_addr(old_bin & 255), twiddle_word(old_bin & 255), "twiddle word kept through the reset");

    // New capture
    tone_freq[0] = 32'(new_bin) << 22;
    reg_write(FFT_CTRL_ADDR, fft_word(1'b1, 1'b0, 1'b1, 4));
    apply_armed(120, at);
    progress($sformatf("capture of bin %0d at COUNT %0d after the reset", new_bin, at));
    fft_wait(at);
    check_fft_result(new_bin, "capture after a reset in the transform");
    check_fft_peak(800.0, "capture after a reset in the transform");
    expect_read(STATUS_ADDR, 32'h4, "STATUS after the capture");
    expect_read(trk_freq_addr(0), 32'(new_bin) << 22, "tracker A seeded after a reset in the transform");
    expect_read(IRQ_STATUS_ADDR, 32'h1, "FFT_DONE of the capture after the reset");
    reg_write(IRQ_STATUS_ADDR, 32'h1);
  endtask

  task automatic run_reset_fft();
    tone_amp[0] = 800.0;
    tone_amp[1] = 0.0;
    spur_count = 0;
    noise_amp = 2;
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    load_twiddles();

    // Long reset and pulse in the stages, pulse in the capture, long reset in the search
    fft_reset_case(2000, 1'b0, 150, 203);
    fft_reset_case(3100, 1'b1, 203, 77);
    fft_reset_case(150, 1'b1, 77, 321);
    fft_reset_case(5650, 1'b0, 321, 150);
  endtask

  // reset_first run

  // Time of the clk edge that ends the domain's reset. The release is known five clk edges
  // ahead, which leaves time to meet the hclk edge before it.
  task automatic clk_exit_time(output realtime exit_time);
    do begin
      @(posedge clk);
      #(DRIVE_SKEW);
    end while (start_edge <= clk_edge);
    exit_time = $realtime - DRIVE_SKEW + real'(start_edge - clk_edge) * clk_period;
  endtask

  // Write the tile registers back to back, the first address phase taken on the first hclk
  // edge after the clk domain leaves reset. The slave ends each with ERROR and writes
  // nothing until it takes clk-domain transfers again, which it must do from the bound on.
  task automatic writes_from_exit(input realtime exit_time, input realtime bound, input string what);
    logic [31:0] value[8];
    logic        okay[8];
    logic [31:0] rdata;
    logic        resp;
    realtime     taken;
    int          errors_seen;
    @(posedge hclk);
    while ($realtime + hclk_period <= exit_time)
      @(posedge hclk);
    if ($realtime > exit_time)
      fail($sformatf("%s: hclk edge before the end of the reset missed", what));
    ahb_edge_time = $realtime;
    errors_seen = 0;
    for (int t = 0; t < 8; t++) begin
      value[t] = tile_word(1'b1, 1'(t % 2), 1'b1, 1'b0, t + 2, 15 - t);
      bus_raw(1'b1, tile_cfg_addr(t), value[t], rdata, resp);
      taken = ahb_issue_time + hclk_period;
      okay[t] = (resp === 1'b0);
      if (okay[t])
        note_write(tile_cfg_addr(t), value[t]);
      else
        errors_seen = errors_seen + 1;
      if (t == 0 && okay[t])
        progress($sformatf("%s: first write taken %0.3f ns after the reset ended, OKAY", what, taken - exit_time));
      else if (t == 0)
        progress($sformatf("%s: first write taken %0.3f ns after the reset ended, ERROR", what, taken - exit_time));
      if (!okay[t] && taken >= bound - 0.001)
        fail($sformatf("%s: write taken %0.3f ns after the reset ended got ERROR, bound %0.3f ns",
                       what, taken - exit_time, bound - exit_time));
      if (!okay[t] && t > 0 && okay[t - 1])
        fail($sformatf("%s: ERROR after an OKAY", what));
    end
    progress($sformatf("%s: %0d writes ended with ERROR before the first OKAY", what, errors_seen));
    for (int t = 0; t < 8; t++)
      expect_read(tile_cfg_addr(t), okay[t] ? value[t] : 32'd0, $sformatf("%s: TILE_CFG[%0d]", what, t));
  endtask

  // Hold hresetn low for low_edges hclk edges, with no transfer open, and stop on the last
  // reset edge, so that the next transfer's address phase is the first after the reset
  task automatic hclk_reset(input int low_edges);
    realtime fall;
    @(posedge hclk);
    fall = $realtime;
    #(DRIVE_SKEW);
    hresetn = 1'b0;
    status_ref = 2'b00;
    status_unknown = 2'b00;
    enable_ref = 2'b00;
    irq_settle_until = fall + 2.5 * hclk_period;
    hreset_from = fall + 3.0 * hclk_period;
    hreset_to = 1.0e9;
    progress($sformatf("hresetn low for %0d hclk edges", low_edges));
    while ($realtime < fall + real'(low_edges) * hclk_period - 0.1)
      @(posedge hclk);
    #(DRIVE_SKEW);
    hresetn = 1'b1;
    hreset_to = fall + real'(low_edges + 2) * hclk_period;
    repeat (2)
      @(posedge hclk);
    ahb_edge_time = $realtime;
  endtask

  task automatic run_reset_first();
    realtime     exit_time;
    logic [31:0] data;
    logic [31:0] rdata;
    logic        resp;
    two_tone_stimulus(900.0, 350.0, freq_word(310.0), 32'd121 << 22);
    valid_gap_permille = 50;

    // hclk register in the first cycle after hresetn
    reg_write(IRQ_ENABLE_ADDR, 32'h3);
    hclk_reset(4);
    bus_raw(1'b1, IRQ_ENABLE_ADDR, 32'h2, rdata, resp);
    if (resp !== 1'b0 || last_waits != 0)
      fail($sformatf("IRQ_ENABLE write in the first cycle after hresetn: resp %b after %0d wait states",
                     resp, last_waits));
    else
      note_write(IRQ_ENABLE_ADDR, 32'h2);
    expect_read(IRQ_ENABLE_ADDR, 32'h2, "IRQ_ENABLE written in the first cycle after hresetn");

    // clk-domain read in the first cycle after hresetn
    hclk_reset(3);
    reg_read(COUNT_ADDR, data);
    progress($sformatf("COUNT read in the first cycle after hresetn: %0d", data));
    hclk_reset(6);
    reg_write(tile_cfg_addr(6), tile_word(1'b0, 1'b1, 1'b1, 1'b0, 4, 9));
    expect_read(tile_cfg_addr(6), tile_word(1'b0, 1'b1, 1'b1, 1'b0, 4, 9), "TILE_CFG[6] written in the first cycle after hresetn");

    // Long clk reset
    progress("rst_n low, writes from the first cycle after it");
    rst_assert_req = 1'b1;
    while (running)
      @(posedge clk);
    wait_hclk(8);
    rst_release_req = 1'b1;
    clk_exit_time(exit_time);
    writes_from_exit(exit_time, exit_time + 2.0 * clk_period + 3.0 * hclk_period, "long clk reset");

    // One-cycle pulse: the status round trip adds up to four hclk cycles to the bound
    progress("one-cycle rst_n pulse, writes from the first cycle after it");
    rst_pulse_count = count_now + 40;
    clk_exit_time(exit_time);
    writes_from_exit(exit_time, exit_time + 2.0 * clk_period + 7.0 * hclk_period, "one-cycle clk reset");

    // Both resets, hresetn released first: the clk-domain access in its first cycle finds
    // the clk domain still in reset
    progress("both resets, hresetn released first");
    rst_assert_req = 1'b1;
    while (running)
      @(posedge clk);
    hclk_reset(4);
    expect_read(ID_ADDR, ID_VALUE, "ID in the first cycle after hresetn with the clk domain in reset");
    if (last_waits != 0)
      fail("ID read with wait states after hresetn");
    expect_error(1'b0, COUNT_ADDR, 3'd2, "COUNT read after hresetn with the clk domain in reset");
    expect_error(1'b1, tile_cfg_addr(2), 3'd2, "write after hresetn with the clk domain in reset");
    wait_hclk(4);
    rst_release_req = 1'b1;
    clk_exit_time(exit_time);
    writes_from_exit(exit_time, exit_time + 2.0 * clk_period + 3.0 * hclk_period, "clk reset after hresetn");
    expect_read(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE after both resets");
    wait_count(count_now + 200);
  endtask

  // Main
  initial begin : main
    longint phase_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("errors=%d", error_limit)) begin
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk_period = $floor(period_ns * 1000.0 + 0.5) / 1000.0;
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low = clk_period - clk_high;

    // Vary the hclk phase per run, away from the clk edges
    phase_ps = 113;
    foreach (test_name[i])
      phase_ps = (phase_ps * 31 + longint'(test_name[i])) % 2500;
    phase_ps = (phase_ps + 397 * seed) % 2500;
    if (((phase_ps - longint'(clk_low * 1000.0)) % 889 + 889) % 889 < 60)
      phase_ps = phase_ps + 150;
    hclk_phase = phase_ps / 1000.0;
    hreset_from = hclk_phase + 2.0 * hclk_period;
    hreset_to = 1.0e9;
    rng = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    model = new();

    $display("test %s seed %0d clk %0.3f ns hclk %0.3f ns phase %0.3f ns", test_name, seed,
             clk_period, hclk_period, hclk_phase);

    fork
      forever begin
        #(clk_low) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #(hclk_phase) hclk = 1'b1;
        forever begin
          #(hclk_half) hclk = 1'b0;
          #(hclk_half) hclk = 1'b1;
        end
      end
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    start_up();
    case (test_name)
      "workload": run_workload();
      "reset_clk": run_reset_clk();
      "reset_ahb": run_reset_ahb();
      "overrange": run_overrange();
      "saturation": run_saturation();
      "collisions": run_collisions();
      "weak_tone": run_weak_tone();
      "fold_fs4": run_fold_fs4();
      "orders23": run_orders23();
      "sram_rewrite": begin
        run_sram_rewrite();
        run_reset_sram();
      end
      "clean_tone": run_clean_tone();
      "reset_pulse": run_reset_pulse();
      "readback": run_readback();
      "reset_fft": run_reset_fft();
      "reset_first": run_reset_first();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_count(count_now + 8);
    progress($sformatf("%0d cycles compared", compared_cycles));
    if (compared_cycles < 100)
      fail("too few cycles compared");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", errors);
    $finish;
  end

endmodule
