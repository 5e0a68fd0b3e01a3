// Reference model self-test

module automatic hsc_model_check;

  import hsc_model_pkg::*;

  localparam real PI = 3.14159265358979323846;
  localparam real TWO_POW_32 = 4294967296.0;
  localparam int HARMONICS = 10;

  // register offsets
  localparam logic [11:0] COUNT_ADDRESS = 12'h010;
  localparam logic [11:0] APPLY_AT_ADDRESS = 12'h014;
  localparam logic [11:0] APPLY_ADDRESS = 12'h018;
  localparam logic [11:0] STATUS_ADDRESS = 12'h01C;
  localparam logic [11:0] TILE_CFG_ADDRESS = 12'h020;
  localparam logic [11:0] TRK_CFG_ADDRESS = 12'h040;
  localparam logic [11:0] TRK_FREQ_ADDRESS = 12'h048;
  localparam logic [11:0] FFT_CTRL_ADDRESS = 12'h050;
  localparam logic [11:0] FFT_RESULT_ADDRESS = 12'h054;
  localparam logic [11:0] FFT_PEAK_ADDRESS = 12'h058;
  localparam logic [11:0] SNAP_CTRL_ADDRESS = 12'h060;
  localparam logic [11:0] SNAP_PTR_ADDRESS = 12'h064;
  localparam logic [11:0] COEF_ADDRESS = 12'h080;
  localparam logic [11:0] TWIDDLE_ADDRESS = 12'h400;
  localparam logic [11:0] RING_ADDRESS = 12'h800;

  hsc_model model;
  int passed = 0;
  int failed = 0;

  // input: up to two tones, each with harmonic amplitudes and phases
  logic [31:0] tone_word[2];
  real tone_amplitude[2][HARMONICS];
  real tone_phase[2][HARMONICS];

  // last group driven
  int x_last[4];
  int y_last[4];
  bit y_valid_last;

  // captured groups of the last FFT
  int captured[1024];

  function real absolute(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function void check(bit condition, string name, string detail);
    if (condition) begin
      passed++;
      $display("  PASS %s (%s)", name, detail);
    end else begin
      failed++;
      $display("  FAIL %s (%s)", name, detail);
    end
  endfunction

  // Stimulus

  function void clear_tones();
    for (int j = 0; j < 2; j++) begin
      tone_word[j] = 0;
      for (int h = 0; h < HARMONICS; h++) begin
        tone_amplitude[j][h] = 0.0;
        tone_phase[j][h] = 0.0;
      end
    end
  endfunction

  function real tone_angle(int j, int h, longint sample);
    logic [31:0] base = 32'(longint'(tone_word[j]) * sample);
    logic [31:0] theta = base * 32'(h);
    return 2.0 * PI * real'(theta) / TWO_POW_32 + tone_phase[j][h];
  endfunction

  function real harmonic_value(longint sample, int first, int last);
    real total = 0.0;
    for (int j = 0; j < 2; j++)
      for (int h = first; h <= last; h++)
        if (tone_amplitude[j][h] != 0.0)
          total += tone_amplitude[j][h] * $cos(tone_angle(j, h, sample));
    return total;
  endfunction

  function int quantize(real value);
    int result = int'($floor(value + 0.5));
    if (result > 2047)
      result = 2047;
    if (result < -2048)
      result = -2048;
    return result;
  endfunction

  // Drive one group and unpack the result

  function void drive(bit valid, int x[4], logic [3:0] ovr);
    logic [47:0] data;
    logic [63:0] y;
    logic y_valid;
    for (int k = 0; k < 4; k++) begin
      data[12*k +: 12] = 12'(x[k]);
      x_last[k] = x[k];
    end
    model.step(valid, data, ovr, y, y_valid);
    for (int k = 0; k < 4; k++)
      y_last[k] = int'($signed(y[16*k +: 16]));
    y_valid_last = y_valid;
  endfunction

  function void drive_tones(bit valid);
    int x[4];
    longint n = longint'(model.count());
    for (int k = 0; k < 4; k++)
      x[k] = quantize(harmonic_value(4 * n + longint'(k), 1, HARMONICS - 1));
    drive(valid, x, 4'h0);
  endfunction

  function void run_tones(int groups);
    for (int g = 0; g < groups; g++)
      drive_tones(1);
  endfunction

  function void drive_value(int lane, int value);
    int x[4];
    for (int k = 0; k < 4; k++)
      x[k] = (k == lane) ? value : 0;
    drive(1, x, 4'h0);
  endfunction

  // True when the last group left the block without a spur
  function bit output_is_input();
    for (int k = 0; k < 4; k++)
      if (y_last[k] != 16 * x_last[k])
        return 0;
    return 1;
  endfunction

  // Control port helpers

  function void apply_now();
    model.write(APPLY_ADDRESS, 32'h2);
  endfunction

  function logic [31:0] tile_config(bit enable, bit adapt, bit tone, bit clear, int order, int shift);
    return {20'h0, 4'(shift), 4'(order), clear, tone, adapt, enable};
  endfunction

  function void load_twiddles();
    int cosine;
    int sine;
    for (int e = 0; e < 256; e++) begin
      cosine = int'($floor(32768.0 * $cos(2.0 * PI * e / 1024.0) + 0.5));
      sine = int'($floor(32768.0 * $sin(2.0 * PI * e / 1024.0) + 0.5));
      if (cosine > 32767)
        cosine = 32767;
      if (sine > 32767)
        sine = 32767;
      model.write(TWIDDLE_ADDRESS + 12'(4 * e), {16'(sine), 16'(cosine)});
    end
  endfunction

  // Lane select sequence, from the polynomial
  function int lane_of_group(int group);
    logic [22:0] state = 23'h000001;
    for (int g = 0; g < group; g++)
      state = {state[21:0], state[22] ^ state[17]};
    return int'(state[1:0]);
  endfunction

  // (a) LMS cancels harmonics of a tracked tone

  function void lms_case(string name, logic [31:0] word, real tone, int orders[8], real amplitudes[8], int tiles,
                         int shift, int groups, real required_factor);
    real fundamental;
    real spur_power_in;
    real spur_power_out;
    real early_out;
    real factor;
    int window = 1000;
    longint n;

    $display("LMS cancellation: %s", name);
    model.reset();
    clear_tones();
    tone_word[0] = word;
    tone_amplitude[0][1] = tone;
    for (int t = 0; t < tiles; t++) begin
      tone_amplitude[0][orders[t]] = amplitudes[t];
      tone_phase[0][orders[t]] = 0.7 * real'(t + 1);
    end

    model.write(TRK_FREQ_ADDRESS, word);
    for (int t = 0; t < tiles; t++)
      model.write(TILE_CFG_ADDRESS + 12'(4 * t), tile_config(1, 1, 0, 0, orders[t], shift));
    apply_now();

    spur_power_in = 0.0;
    spur_power_out = 0.0;
    early_out = 0.0;
    for (int g = 0; g < groups; g++) begin
      n = longint'(model.count());
      drive_tones(1);
      for (int k = 0; k < 4; k++) begin
        fundamental = 16.0 * tone_amplitude[0][1] * $cos(tone_angle(0, 1, 4 * n + longint'(k)));
        if (g < window)
          early_out += (real'(y_last[k]) - fundamental) ** 2;
        if (g >= groups - window) begin
          spur_power_in += (16.0 * real'(x_last[k]) - fundamental) ** 2;
          spur_power_out += (real'(y_last[k]) - fundamental) ** 2;
        end
      end
    end
    spur_power_in /= real'(4 * window);
    spur_power_out /= real'(4 * window);
    early_out /= real'(4 * window);
    factor = spur_power_in / spur_power_out;
    $display("  spur power at the input %0.1f, output first %0d groups %0.1f, last %0d groups %0.2f",
             spur_power_in, window, early_out, window, spur_power_out);
    check(factor >= required_factor, {name, " spur power reduction"},
          $sformatf("factor %0.0f, required %0.0f", factor, required_factor));
  endfunction

  // (b) FFT bins against a floating-point DFT

  function void capture_and_compare();
    logic [31:0] begin_count;
    real dft_re;
    real dft_im;
    real error;
    real worst = 0.0;
    real square_sum = 0.0;
    real bound = 0.0;
    real largest = 0.0;
    real stage_magnitude;
    real cosine_table[1024];
    real best_magnitude = -1.0;
    int best_bin = 0;
    real model_magnitude;
    real float_magnitude;
    logic [31:0] result;
    logic [31:0] peak;
    int index;

    $display("FFT against a floating-point DFT");

    // Freeze the adapted tiles so that invalid groups still carry a spur sum, then add a strong
    // second tone with one harmonic
    for (int t = 0; t < 8; t++)
      model.write(TILE_CFG_ADDRESS + 12'(4 * t), tile_config(1, 0, 0, 0, t + 2, 6));
    tone_word[1] = 32'($rtoi(1234.5e6 / 4.5e9 * TWO_POW_32));
    tone_amplitude[1][1] = 1500.0;
    tone_amplitude[1][3] = 120.0;
    tone_phase[1][3] = 2.0;
    apply_now();
    run_tones(20);

    model.write(FFT_CTRL_ADDRESS, 32'h1);
    apply_now();
    begin_count = model.count();

    // capture 256 groups, groups 100 to 115 invalid
    for (int m = 0; m < 256; m++) begin
      drive_tones(!(m >= 100 && m < 116));
      for (int k = 0; k < 4; k++)
        captured[4 * m + k] = y_valid_last ? y_last[k] : 0;
    end
    check((model.read(STATUS_ADDRESS) & 32'h1) != 0, "FFT busy during the transform", "STATUS bit 0");
    while (model.count() != begin_count + 5824)
      drive_tones(1);
    check(model.fft_done_events == 1 && model.fft_done_count == begin_count + 5824,
          "FFT done after 5824 cycles", $sformatf("done at T+%0d", model.fft_done_count - begin_count));
    check((model.read(STATUS_ADDRESS) & 32'h1) == 0, "FFT idle at T+5824", "STATUS bit 0");

    // error bound: each stage adds at most half an LSB per part and |b| |dW| / 2
    for (int m = 0; m < 1024; m++)
      if (absolute(real'(captured[m])) > largest)
        largest = absolute(real'(captured[m]));
    stage_magnitude = largest;
    for (int s = 0; s < 10; s++) begin
      bound = bound * (1.0 + 1.0 / 65536.0) + $sqrt(0.5) + stage_magnitude / 65536.0;
      stage_magnitude = stage_magnitude * (1.0 + 1.0 / 65536.0) + $sqrt(0.5);
    end

    for (int i = 0; i < 1024; i++)
      cosine_table[i] = $cos(2.0 * PI * i / 1024.0);
    for (int k = 0; k < 1024; k++) begin
      dft_re = 0.0;
      dft_im = 0.0;
      for (int m = 0; m < 1024; m++) begin
        index = (k * m) % 1024;
        dft_re += captured[m] * cosine_table[index];
        dft_im -= captured[m] * cosine_table[(index + 768) % 1024];
      end
      dft_re /= 1024.0;
      dft_im /= 1024.0;
      error = $sqrt((model.fft_bin_re[k] - dft_re) ** 2 + (model.fft_bin_im[k] - dft_im) ** 2);
      square_sum += error ** 2;
      if (error > worst)
        worst = error;
      float_magnitude = dft_re ** 2 + dft_im ** 2;
      if (k >= 1 && k <= 511 && float_magnitude > best_magnitude) begin
        best_magnitude = float_magnitude;
        best_bin = k;
      end
    end
    $display("  largest input %0.0f, worst bin error %0.3f, rms %0.3f LSB", largest, worst,
             $sqrt(square_sum / 1024.0));
    check(worst <= bound, "every bin within the rounding bound",
          $sformatf("worst %0.3f, bound %0.3f", worst, bound));
    check($sqrt(square_sum / 1024.0) <= 0.75, "rms bin error within the rounding noise",
          $sformatf("rms %0.3f, limit 0.75", $sqrt(square_sum / 1024.0)));

    result = model.read(FFT_RESULT_ADDRESS);
    peak = model.read(FFT_PEAK_ADDRESS);
    model_magnitude = real'(peak);
    check(result[16] && int'(result[9:0]) == best_bin, "peak bin is the DFT's largest bin",
          $sformatf("model %0d, DFT %0d", result[9:0], best_bin));
    check(absolute(model_magnitude - best_magnitude) <= (2.0 * $sqrt(best_magnitude) + bound) * bound,
          "peak magnitude matches the DFT",
          $sformatf("model %0d, DFT %0.0f", peak, best_magnitude));
  endfunction

  // (c) peak search with the exclusion window

  function void run_fft(logic [31:0] control, output logic [31:0] begin_count);
    model.write(FFT_CTRL_ADDRESS, control);
    apply_now();
    begin_count = model.count();
    while (model.count() != begin_count + 5824)
      drive_tones(1);
  endfunction

  function void window_cases();
    logic [31:0] begin_count;
    logic [31:0] result;
    logic [31:0] seed_before;
    real expected_peak;

    $display("Peak search and exclusion window");
    model.reset();
    clear_tones();
    tone_word[0] = 32'($rtoi(100.3 * 4194304.0));
    tone_amplitude[0][1] = 1000.0;
    tone_word[1] = 32'(300) << 22;
    tone_amplitude[1][1] = 250.0;
    tone_phase[1][1] = 0.4;

    // strong tone alone wins
    run_fft(32'h0000_0401, begin_count);
    result = model.read(FFT_RESULT_ADDRESS);
    check(result[16] && result[9:0] == 10'd100, "strong tone found without exclusion",
          $sformatf("bin %0d", result[9:0]));

    // tracker A on the strong tone, window 4, seed tracker B
    model.write(TRK_CFG_ADDRESS, 32'h1);
    model.write(TRK_FREQ_ADDRESS, 32'(100) << 22);
    apply_now();
    run_tones(10);
    model.write(FFT_CTRL_ADDRESS, 32'h0000_0407);
    apply_now();
    begin_count = model.count();
    while (model.count() != begin_count + 5823)
      drive_tones(1);
    seed_before = model.tracker_freq(1);
    drive_tones(1);
    result = model.read(FFT_RESULT_ADDRESS);
    check(result[16] && result[9:0] == 10'd300, "weaker tone found when the strong one is excluded",
          $sformatf("bin %0d", result[9:0]));
    expected_peak = (16.0 * 250.0 / 2.0) ** 2;
    check(absolute(real'(model.read(FFT_PEAK_ADDRESS)) - expected_peak) <= 0.03 * expected_peak,
          "weaker tone's power is a quarter of 16 times its amplitude squared",
          $sformatf("peak %0d, expected %0.0f", model.read(FFT_PEAK_ADDRESS), expected_peak));
    check(seed_before == 0 && model.tracker_freq(1) == (32'(300) << 22), "seed holds in F from T+5824",
          $sformatf("F at T+5823 %h, at T+5824 %h", seed_before, model.tracker_freq(1)));

    // tracker B holds a negative frequency that folds onto bin 100
    model.write(TRK_CFG_ADDRESS, 32'h0);
    model.write(TRK_CFG_ADDRESS + 4, 32'h1);
    model.write(TRK_FREQ_ADDRESS + 4, 32'(1024 - 100) << 22);
    apply_now();
    run_tones(10);
    run_fft(32'h0000_0201, begin_count);
    result = model.read(FFT_RESULT_ADDRESS);
    check(result[16] && result[9:0] == 10'd300, "tracker bin above 512 folds", $sformatf("bin %0d", result[9:0]));

    // equal bins go to the lowest one outside the window
    clear_tones();
    model.write(TRK_CFG_ADDRESS + 4, 32'h0);
    model.write(TRK_CFG_ADDRESS, 32'h1);
    model.write(TRK_FREQ_ADDRESS, 32'h0);
    apply_now();
    run_tones(10);
    run_fft(32'h0000_0301, begin_count);
    result = model.read(FFT_RESULT_ADDRESS);
    check(result[16] && result[9:0] == 10'd4 && model.read(FFT_PEAK_ADDRESS) == 0,
          "zero input gives the lowest bin outside the window", $sformatf("bin %0d", result[9:0]));
  endfunction

  // (e) loop filter pulls a detuned tracker onto the tone

  function void tracker_case(int detune);
    logic [31:0] word = 32'($rtoi(317.3e6 / 4.5e9 * TWO_POW_32));
    int first_error;
    int final_error;

    model.reset();
    clear_tones();
    tone_word[0] = word;
    tone_amplitude[0][1] = 8.0;
    tone_amplitude[0][2] = 60.0;
    tone_phase[0][2] = 1.0;
    model.write(TRK_FREQ_ADDRESS, word + 32'(detune));
    model.write(TRK_CFG_ADDRESS, {11'h0, 5'd8, 3'h0, 5'd31, 4'h0, 3'd0, 1'b1});
    model.write(TILE_CFG_ADDRESS, tile_config(1, 1, 0, 0, 2, 5));
    apply_now();
    run_tones(1000);
    first_error = int'(model.tracker_freq(0) - word);
    run_tones(15000);
    final_error = int'(model.tracker_freq(0) - word);
    check(absolute(real'(first_error)) < absolute(real'(detune)) &&
          absolute(real'(final_error)) <= 2000.0,
          $sformatf("tracker detuned by %0d pulls in", detune),
          $sformatf("F error %0d after 1000 groups, %0d after 16000, limit 2000", first_error, final_error));
  endfunction

  // (d) register semantics

  function void register_cases();
    logic [31:0] arm_count;
    logic [31:0] apply_count;
    logic [31:0] value;
    int spur_groups;
    int clean_groups;
    int lane;
    bit clean;
    bit early_clean;
    int coef_snapshot_re[8];
    int coef_snapshot_im[8];
    int pointer;
    logic [63:0] entry;
    bit entries_match;

    $display("Register semantics");

    // staged copies read back as written, reserved bits zero
    model.reset();
    value = model.read(TWIDDLE_ADDRESS + 12'h10);
    model.write(TILE_CFG_ADDRESS + 12'h14, 32'hFFFF_FFFF);
    model.write(TRK_CFG_ADDRESS + 4, 32'hFFFF_FFFF);
    model.write(FFT_CTRL_ADDRESS, 32'hFFFF_FFFF);
    model.write(SNAP_CTRL_ADDRESS, 32'hFFFF_FFFF);
    model.write(APPLY_AT_ADDRESS, 32'hDEAD_BEEF);
    model.write(12'h05C, 32'hFFFF_FFFF);
    check(model.read(TILE_CFG_ADDRESS + 12'h14) == 32'h0000_0FFF &&
          model.read(TRK_CFG_ADDRESS + 4) == 32'h001F_1F0F &&
          model.read(FFT_CTRL_ADDRESS) == 32'h0000_3F07 &&
          model.read(SNAP_CTRL_ADDRESS) == 32'h0000_0F03 &&
          model.read(APPLY_AT_ADDRESS) == 32'hDEAD_BEEF &&
          model.read(12'h05C) == 0,
          "staged registers read back with reserved bits zero",
          $sformatf("TILE_CFG[5] %h TRK_CFG[1] %h FFT_CTRL %h SNAP_CTRL %h",
                    model.read(TILE_CFG_ADDRESS + 12'h14), model.read(TRK_CFG_ADDRESS + 4),
                    model.read(FFT_CTRL_ADDRESS), model.read(SNAP_CTRL_ADDRESS)));
    model.write(TRK_FREQ_ADDRESS + 4, 32'h1234_5678);
    check(model.read(TRK_FREQ_ADDRESS + 4) == 0, "TRK_FREQ reads the live F before the apply",
          $sformatf("%h", model.read(TRK_FREQ_ADDRESS + 4)));
    apply_now();
    drive_value(0, 0);
    check(model.read(TILE_CFG_ADDRESS + 12'h14) == 32'h0000_0FF7 &&
          model.read(FFT_CTRL_ADDRESS) == 32'h0000_3F06 &&
          model.read(SNAP_CTRL_ADDRESS) == 32'h0000_0F01,
          "apply clears CLEAR, START and REQUEST in the staged copy",
          $sformatf("TILE_CFG[5] %h FFT_CTRL %h SNAP_CTRL %h", model.read(TILE_CFG_ADDRESS + 12'h14),
                    model.read(FFT_CTRL_ADDRESS), model.read(SNAP_CTRL_ADDRESS)));
    check(model.read(TRK_FREQ_ADDRESS + 4) == 32'h1234_5678 && model.read(COUNT_ADDRESS) == 1,
          "TRK_FREQ reads the loaded F one cycle after the apply",
          $sformatf("%h at COUNT %0d", model.read(TRK_FREQ_ADDRESS + 4), model.read(COUNT_ADDRESS)));

    // FFT start while busy sets the overrun, W1C clears it, twiddles locked
    model.write(FFT_CTRL_ADDRESS, 32'h1);
    apply_now();
    drive_value(0, 0);
    check(model.read(STATUS_ADDRESS) == 32'h3, "start while busy sets FFT_OVERRUN",
          $sformatf("STATUS %h", model.read(STATUS_ADDRESS)));
    model.write(STATUS_ADDRESS, 32'h2);
    check(model.read(STATUS_ADDRESS) == 32'h1, "W1C clears FFT_OVERRUN", $sformatf("STATUS %h", model.read(STATUS_ADDRESS)));
    model.write(TWIDDLE_ADDRESS + 12'h10, ~value);
    for (int g = 0; g < 5824; g++)
      drive_value(0, 0);
    check(model.read(TWIDDLE_ADDRESS + 12'h10) == value && value != 0, "twiddle write while busy is dropped",
          $sformatf("%h", model.read(TWIDDLE_ADDRESS + 12'h10)));

    // LMS loop: a lone residual changes the output 12 groups later
    model.reset();
    model.write(TRK_FREQ_ADDRESS, 32'h1234_5678);
    model.write(TILE_CFG_ADDRESS, tile_config(1, 1, 0, 0, 3, 0));
    apply_now();
    for (int g = 0; g < 100; g++)
      drive_value(0, 0);
    lane = lane_of_group(100);
    drive_value(lane, 1000);
    early_clean = 1;
    for (int g = 101; g < 112; g++) begin
      drive_value(0, 0);
      early_clean &= output_is_input();
    end
    drive_value(0, 0);
    check(early_clean && !output_is_input(), "residual of group r first changes group r+12",
          $sformatf("groups r+1..r+11 clean %0d, group r+12 spur %0d %0d %0d %0d", early_clean,
                    -y_last[0], -y_last[1], -y_last[2], -y_last[3]));

    // a residual on a lane that was not selected is ignored
    model.reset();
    model.write(TRK_FREQ_ADDRESS, 32'h1234_5678);
    model.write(TILE_CFG_ADDRESS, tile_config(1, 1, 0, 0, 3, 0));
    apply_now();
    for (int g = 0; g < 100; g++)
      drive_value(0, 0);
    drive_value((lane_of_group(100) + 1) % 4, 1000);
    clean = 1;
    for (int g = 101; g < 140; g++) begin
      drive_value(0, 0);
      clean &= output_is_input();
    end
    check(clean && model.coef_re(0) == 0 && model.coef_im(0) == 0, "unselected lane does not adapt",
          $sformatf("coefficient %0d %0d", model.coef_re(0), model.coef_im(0)));

    // adapt eight tiles on a tone, then freeze them
    model.reset();
    clear_tones();
    tone_word[0] = 32'($rtoi(317.3e6 / 4.5e9 * TWO_POW_32));
    tone_amplitude[0][1] = 1200.0;
    for (int h = 2; h < HARMONICS; h++) begin
      tone_amplitude[0][h] = 60.0 - 5.0 * h;
      tone_phase[0][h] = 0.3 * h;
    end
    model.write(TRK_FREQ_ADDRESS, tone_word[0]);
    for (int t = 0; t < 8; t++)
      model.write(TILE_CFG_ADDRESS + 12'(4 * t), tile_config(1, 1, 0, 0, t + 2, 5));
    apply_now();
    run_tones(3000);
    for (int t = 0; t < 8; t++)
      model.write(TILE_CFG_ADDRESS + 12'(4 * t), tile_config(1, 0, 0, 0, t + 2, 5));
    apply_now();
    run_tones(20);

    // armed apply disables every tile at APPLY_AT: spurs vanish at APPLY_AT+5
    arm_count = model.count() + 40;
    for (int t = 0; t < 8; t++)
      model.write(TILE_CFG_ADDRESS + 12'(4 * t), tile_config(0, 0, 0, 0, t + 2, 5));
    model.write(APPLY_AT_ADDRESS, arm_count);
    model.write(APPLY_ADDRESS, 32'h1);
    check(model.read(APPLY_ADDRESS) == 1, "APPLY reads armed", "bit 0");
    spur_groups = 0;
    while (model.count() != arm_count + 5) begin
      drive_tones(1);
      spur_groups += !output_is_input();
    end
    clean_groups = 0;
    for (int g = 0; g < 100; g++) begin
      drive_tones(1);
      clean_groups += output_is_input();
    end
    check(spur_groups == 45 && clean_groups == 100, "armed apply removes the spurs from group APPLY_AT+5",
          $sformatf("%0d of 45 groups before with spur, %0d of 100 after without", spur_groups, clean_groups));
    check(model.read(APPLY_ADDRESS) == 0, "armed apply disarms", "bit 0");

    // NOW enables them again: spurs return five groups after the apply
    for (int t = 0; t < 8; t++)
      model.write(TILE_CFG_ADDRESS + 12'(4 * t), tile_config(1, 0, 0, 0, t + 2, 5));
    apply_now();
    apply_count = model.count();
    clean_groups = 0;
    for (int g = 0; g < 5; g++) begin
      drive_tones(1);
      clean_groups += output_is_input();
    end
    drive_tones(1);
    check(clean_groups == 5 && !output_is_input(), "apply with NOW enables at the next COUNT",
          $sformatf("groups T..T+4 clean %0d of 5, group T+5 with spur %0d", clean_groups, !output_is_input()));

    // snapshot on request while every tile adapts: entries hold the coefficient of cycle c+i-1
    for (int t = 0; t < 8; t++)
      model.write(TILE_CFG_ADDRESS + 12'(4 * t), tile_config(1, 1, 0, 0, t + 2, 2));
    apply_now();
    run_tones(10);
    pointer = int'(model.read(SNAP_PTR_ADDRESS));
    arm_count = model.count() + 20;
    model.write(SNAP_CTRL_ADDRESS, 32'h2);
    model.write(APPLY_AT_ADDRESS, arm_count);
    model.write(APPLY_ADDRESS, 32'h1);
    while (model.count() != arm_count + 9) begin
      for (int t = 0; t < 8; t++) begin
        if (model.count() == arm_count + t - 1) begin
          coef_snapshot_re[t] = int'(model.coef_re(t));
          coef_snapshot_im[t] = int'(model.coef_im(t));
        end
      end
      if (model.count() == arm_count + 3) begin
        model.write(SNAP_CTRL_ADDRESS, 32'h2);
        apply_now();
        model.write(RING_ADDRESS + 12'(8 * ((pointer + 5) % 256)), 32'hCAFE_0005);
        model.write(RING_ADDRESS + 12'(8 * ((pointer + 5) % 256)) + 4, 32'hBEEF_0005);
      end
      drive_tones(1);
    end
    entries_match = 1;
    for (int t = 0; t < 8; t++) begin
      entry[31:0] = model.read(RING_ADDRESS + 12'(8 * ((pointer + t) % 256)));
      entry[63:32] = model.read(RING_ADDRESS + 12'(8 * ((pointer + t) % 256)) + 4);
      if (t == 5)
        entries_match &= (entry == 64'hBEEF_0005_CAFE_0005);
      else
        entries_match &= (entry[17:0] == 18'(coef_snapshot_re[t]) && entry[35:18] == 18'(coef_snapshot_im[t]) &&
                          entry[38:36] == 3'(t) && entry[63:39] == arm_count[24:0]);
    end
    check(entries_match, "snapshot entries, ring write during the snapshot lands after it",
          $sformatf("PTR %0d, trigger at %0d", pointer, arm_count));
    check(model.read(SNAP_PTR_ADDRESS) == 32'((pointer + 8) % 256), "PTR advances by 8, second request dropped",
          $sformatf("PTR %0d", model.read(SNAP_PTR_ADDRESS)));

    // CLEAR at T zeroes the coefficient in cycle T+3
    model.write(TILE_CFG_ADDRESS, tile_config(1, 0, 0, 1, 2, 0));
    apply_now();
    apply_count = model.count();
    run_tones(2);
    check(model.coef_re(0) != 0 || model.coef_im(0) != 0, "coefficient kept until T+2",
          $sformatf("%0d %0d", model.coef_re(0), model.coef_im(0)));
    run_tones(1);
    check(model.coef_re(0) == 0 && model.coef_im(0) == 0 && model.read(COEF_ADDRESS) == 0 &&
          model.read(COEF_ADDRESS + 4) == 0, "CLEAR zeroes the coefficient at T+3",
          $sformatf("%0d %0d at T+%0d", model.coef_re(0), model.coef_im(0), model.count() - apply_count));

    // timer snapshots every 64 cycles wrap the pointer after 32
    model.reset();
    model.write(SNAP_CTRL_ADDRESS, 32'h1);
    apply_now();
    value = model.snap_wrap_events;
    for (int g = 0; g < 32 * 64; g++)
      drive_value(0, 0);
    entry[63:32] = model.read(RING_ADDRESS + 12'(8 * 255) + 4);
    check(model.snap_wrap_events == value + 1 && model.snap_wrap_count == 31 * 64 + 9 &&
          model.read(SNAP_PTR_ADDRESS) == 0 && entry[63:39] == 25'(31 * 64) && entry[38:36] == 3'd7,
          "timer snapshots wrap PTR after 32 of them",
          $sformatf("wrap events %0d at %0d, PTR %0d, last entry from COUNT %0d", model.snap_wrap_events - value,
                    model.snap_wrap_count, model.read(SNAP_PTR_ADDRESS), entry[63:39]));
  endfunction

  initial begin
    int orders[8];
    real amplitudes[8];

    model = new();
    load_twiddles();

    // Keep the tone weak because its own power reaches every tile as gradient noise,
    // about P(tone) 2^-SHIFT / 2 of excess power, through the random lane select.
    // Eight harmonics, orders 8 and 9 folded
    orders = '{2, 3, 4, 5, 6, 7, 8, 9};
    amplitudes = '{40.0, 35.0, 30.0, 25.0, 20.0, 18.0, 15.0, 12.0};
    lms_case("317.3 MHz, orders 2 to 9", 32'($rtoi(317.3e6 / 4.5e9 * TWO_POW_32)), 8.0, orders, amplitudes, 8, 6,
             6000, 1000.0);
    capture_and_compare();

    // order 2 of 562.5 MHz lands on fs/4
    orders = '{2, 3, 0, 0, 0, 0, 0, 0};
    amplitudes = '{50.0, 30.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
    lms_case("562.5 MHz, order 2 at fs/4", 32'h2000_0000, 8.0, orders, amplitudes, 2, 5, 6000, 1000.0);

    window_cases();

    $display("Tracker loop filter");
    tracker_case(100000);
    tracker_case(-100000);

    register_cases();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
