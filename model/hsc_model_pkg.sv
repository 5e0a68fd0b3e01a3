// Ricaurte-HSC reference model

package hsc_model_pkg;

  import hsc_pkg::*;

  localparam int HISTORY = 64;
  localparam int ADDRESS_BITS = $clog2(4 * QW_DEPTH);
  localparam int TILES = 8;
  localparam int POINTS = 1024;
  localparam int CAPTURE_GROUPS = 256;
  localparam int FFT_CYCLES = 5824;
  localparam int RING_ENTRIES = 256;
  localparam logic [31:0] ID_VALUE = 32'h4853_4301;

  // Active configuration of one cycle, pulses included
  typedef struct packed {
    logic [7:0] tile_enable;
    logic [7:0] tile_adapt;
    logic [7:0] tile_tone;
    logic [7:0] tile_clear;
    logic [7:0][3:0] tile_order;
    logic [7:0][3:0] tile_shift;
    logic [1:0] tracker_enable;
    logic [1:0][2:0] tracker_tile;
    logic [1:0][4:0] tracker_kp;
    logic [1:0][4:0] tracker_ki;
    logic [1:0] tracker_load;
    logic [1:0][31:0] tracker_load_value;
    logic fft_start;
    logic fft_target;
    logic fft_seed;
    logic [5:0] fft_window;
    logic snap_timer_enable;
    logic [3:0] snap_period;
    logic snap_request;
  } active_config_t;

  class hsc_model;

    // events for the interrupt checks
    int unsigned fft_done_events;
    int unsigned fft_done_count;
    int unsigned snap_wrap_events;
    int unsigned snap_wrap_count;

    // bins of the last transform, natural order
    int fft_bin_re[POINTS];
    int fft_bin_im[POINTS];

    // quarter-wave table
    int quarter[QW_DEPTH];

    // memories, kept through reset
    logic [31:0] twiddle[256];
    logic [63:0] ring[RING_ENTRIES];

    // counter and lane select
    logic [31:0] current_count;
    logic [22:0] lane_register;

    // staged registers
    logic [31:0] apply_at;
    bit armed;
    bit apply_now;
    logic [11:0] staged_tile[TILES];
    logic [31:0] staged_tracker[2];
    logic [31:0] staged_freq[2];
    bit freq_written[2];
    logic [31:0] staged_fft;
    logic [31:0] staged_snap;

    // per-cycle history, indexed by COUNT modulo HISTORY
    active_config_t config_history[HISTORY];
    int coef_re_history[TILES][HISTORY];
    int coef_im_history[TILES][HISTORY];
    int accumulator_re[TILES];
    int accumulator_im[TILES];
    logic [31:0] phase_history[2][HISTORY];
    logic [31:0] freq_history[2][HISTORY];

    // residual of each group and the table values of its lane
    int residual[HISTORY];
    bit residual_valid[HISTORY];
    bit residual_freeze[HISTORY];
    int residual_cos[TILES][HISTORY];
    int residual_sin[TILES][HISTORY];

    // loop filter state
    bit tracker_has_sample[2];
    int tracker_sample_re[2];
    int tracker_sample_im[2];
    bit tracker_update_pending[2];
    logic [31:0] tracker_update_cycle[2];
    logic [31:0] tracker_update_freq[2];
    logic [31:0] tracker_update_phase[2];

    // FFT state
    bit fft_busy;
    logic [31:0] fft_begin;
    bit fft_latched_target;
    bit fft_latched_seed;
    logic [5:0] fft_latched_window;
    logic [1:0] fft_latched_enable;
    logic [31:0] fft_latched_freq[2];
    int fft_capture[POINTS];
    int fft_work_re[POINTS];
    int fft_work_im[POINTS];
    int fft_next_re[POINTS];
    int fft_next_im[POINTS];
    bit fft_overrun;
    bit fft_valid;
    logic [9:0] fft_bin;
    logic [31:0] fft_peak;
    bit seed_pending;
    bit seed_target;
    logic [31:0] seed_value;

    // snapshot state
    logic [7:0] snap_pointer;
    bit snap_writing;
    logic [31:0] snap_trigger;
    logic [7:0] snap_base;
    logic [31:0] ring_low_buffer;
    logic [11:0] ring_wait_address[$];
    logic [31:0] ring_wait_data[$];

    function new();
      real angle;
      for (int i = 0; i < QW_DEPTH; i++) begin
        angle = 3.14159265358979323846 * real'(2 * i + 1) / real'(4 * QW_DEPTH);
        quarter[i] = $rtoi(8191.0 * $sin(angle) + 0.5);
      end
      foreach (twiddle[e]) twiddle[e] = '0;
      foreach (ring[e]) ring[e] = '0;
      fft_done_events = 0;
      fft_done_count = 0;
      snap_wrap_events = 0;
      snap_wrap_count = 0;
      reset();
    endfunction

    // Arithmetic helpers

    static function longint rnd(longint value, int bits);
      if (bits == 0)
        return value;
      return (value + (longint'(1) <<< (bits - 1))) >>> bits;
    endfunction

    static function longint saturate(longint value, int bits);
      longint high = (longint'(1) <<< (bits - 1)) - 1;
      longint low = -(longint'(1) <<< (bits - 1));
      if (value > high)
        return high;
      if (value < low)
        return low;
      return value;
    endfunction

    static function int slot(logic [31:0] cycle);
      return int'(cycle % HISTORY);
    endfunction

    static function int bitreverse10(int value);
      int result = 0;
      for (int b = 0; b < 10; b++)
        if (value[b])
          result |= 1 << (9 - b);
      return result;
    endfunction

    static function int signed16(logic [15:0] value);
      return int'($signed(value));
    endfunction

    // Reset of the clk domain

    function void reset();
      current_count = 0;
      lane_register = 23'h000001;
      apply_at = 0;
      armed = 0;
      apply_now = 0;
      foreach (staged_tile[t]) staged_tile[t] = '0;
      for (int a = 0; a < 2; a++) begin
        staged_tracker[a] = 0;
        staged_freq[a] = 0;
        freq_written[a] = 0;
        tracker_has_sample[a] = 0;
        tracker_sample_re[a] = 0;
        tracker_sample_im[a] = 0;
        tracker_update_pending[a] = 0;
        tracker_update_cycle[a] = 0;
        tracker_update_freq[a] = 0;
        tracker_update_phase[a] = 0;
        fft_latched_freq[a] = 0;
      end
      staged_fft = 0;
      staged_snap = 0;
      for (int h = 0; h < HISTORY; h++) begin
        config_history[h] = '0;
        residual[h] = 0;
        residual_valid[h] = 0;
        residual_freeze[h] = 0;
        for (int a = 0; a < 2; a++) begin
          phase_history[a][h] = 0;
          freq_history[a][h] = 0;
        end
        for (int t = 0; t < TILES; t++) begin
          coef_re_history[t][h] = 0;
          coef_im_history[t][h] = 0;
          residual_cos[t][h] = 0;
          residual_sin[t][h] = 0;
        end
      end
      for (int t = 0; t < TILES; t++) begin
        accumulator_re[t] = 0;
        accumulator_im[t] = 0;
      end
      fft_busy = 0;
      fft_begin = 0;
      fft_latched_target = 0;
      fft_latched_seed = 0;
      fft_latched_window = 0;
      fft_latched_enable = 0;
      fft_overrun = 0;
      fft_valid = 0;
      fft_bin = 0;
      fft_peak = 0;
      seed_pending = 0;
      seed_target = 0;
      seed_value = 0;
      snap_pointer = 0;
      snap_writing = 0;
      snap_trigger = 0;
      snap_base = 0;
      ring_low_buffer = 0;
      ring_wait_address.delete();
      ring_wait_data.delete();
    endfunction

    function int unsigned count();
      return current_count;
    endfunction

    // Observation helpers

    function logic signed [17:0] coef_re(input int tile);
      return 18'(coef_re_history[tile][slot(current_count)]);
    endfunction

    function logic signed [17:0] coef_im(input int tile);
      return 18'(coef_im_history[tile][slot(current_count)]);
    endfunction

    function logic [31:0] tracker_freq(input int tracker);
      return freq_history[tracker][slot(current_count)];
    endfunction

    // Control port writes

    function void write(input logic [11:0] address, input logic [31:0] data);
      int index;
      if (address[1:0] != 2'b00)
        return;

      // twiddle window
      if (address >= 12'h400 && address < 12'h800) begin
        if (!fft_busy)
          twiddle[address[9:2]] = data;
        return;
      end

      // ring window, held back while the snapshot writer runs
      if (address >= 12'h800) begin
        if (snap_writing) begin
          ring_wait_address.push_back(address);
          ring_wait_data.push_back(data);
        end else begin
          ring_write(address, data);
        end
        return;
      end

      // registers
      if (address >= 12'h020 && address < 12'h040) begin
        index = int'(address[4:2]);
        staged_tile[index] = data[11:0];
        return;
      end
      case (address)
        12'h014: apply_at = data;
        12'h018: begin
          if (data[1]) begin
            apply_now = 1;
            armed = 0;
          end else begin
            armed = data[0];
          end
        end
        12'h01C: if (data[1]) fft_overrun = 0;
        12'h040: staged_tracker[0] = data & 32'h001F_1F0F;
        12'h044: staged_tracker[1] = data & 32'h001F_1F0F;
        12'h048: begin
          staged_freq[0] = data;
          freq_written[0] = 1;
        end
        12'h04C: begin
          staged_freq[1] = data;
          freq_written[1] = 1;
        end
        12'h050: staged_fft = data & 32'h0000_3F07;
        12'h060: staged_snap = data & 32'h0000_0F03;
        default: ;
      endcase
    endfunction

    function void ring_write(logic [11:0] address, logic [31:0] data);
      if (address[2])
        ring[address[10:3]] = {data, ring_low_buffer};
      else
        ring_low_buffer = data;
    endfunction

    // Control port reads

    function logic [31:0] read(input logic [11:0] address);
      int index;
      if (address[1:0] != 2'b00)
        return 0;
      if (address >= 12'h400 && address < 12'h800)
        return fft_busy ? 32'h0 : twiddle[address[9:2]];
      if (address >= 12'h800)
        return address[2] ? ring[address[10:3]][63:32] : ring[address[10:3]][31:0];
      if (address >= 12'h020 && address < 12'h040)
        return {20'h0, staged_tile[address[4:2]]};
      if (address >= 12'h080 && address < 12'h0C0) begin
        index = int'(address[5:3]);
        if (address[2])
          return 32'(coef_im(index));
        return 32'(coef_re(index));
      end
      case (address)
        12'h000: return ID_VALUE;
        12'h010: return current_count;
        12'h014: return apply_at;
        12'h018: return {31'h0, armed};
        12'h01C: return {29'h0, fft_valid, fft_overrun, fft_busy};
        12'h040: return staged_tracker[0];
        12'h044: return staged_tracker[1];
        12'h048: return tracker_freq(0);
        12'h04C: return tracker_freq(1);
        12'h050: return staged_fft;
        12'h054: return {15'h0, fft_valid, 6'h0, fft_bin};
        12'h058: return fft_peak;
        12'h060: return staged_snap;
        12'h064: return {24'h0, snap_pointer};
        default: return 0;
      endcase
    endfunction

    // Configuration apply

    function active_config_t staged_config();
      active_config_t next = '0;
      for (int t = 0; t < TILES; t++) begin
        next.tile_enable[t] = staged_tile[t][0];
        next.tile_adapt[t] = staged_tile[t][1];
        next.tile_tone[t] = staged_tile[t][2];
        next.tile_clear[t] = staged_tile[t][3];
        next.tile_order[t] = staged_tile[t][7:4];
        next.tile_shift[t] = staged_tile[t][11:8];
      end
      for (int a = 0; a < 2; a++) begin
        next.tracker_enable[a] = staged_tracker[a][0];
        next.tracker_tile[a] = staged_tracker[a][3:1];
        next.tracker_kp[a] = staged_tracker[a][12:8];
        next.tracker_ki[a] = staged_tracker[a][20:16];
        next.tracker_load[a] = freq_written[a];
        next.tracker_load_value[a] = staged_freq[a];
      end
      next.fft_start = staged_fft[0];
      next.fft_target = staged_fft[1];
      next.fft_seed = staged_fft[2];
      next.fft_window = staged_fft[13:8];
      next.snap_timer_enable = staged_snap[0];
      next.snap_request = staged_snap[1];
      next.snap_period = staged_snap[11:8];
      return next;
    endfunction

    function void apply_step(logic [31:0] c);
      active_config_t next = config_history[slot(c - 1)];
      bit armed_hit = armed && (apply_at == c);

      // pulses last one cycle
      next.tile_clear = '0;
      next.tracker_load = '0;
      next.fft_start = 0;
      next.snap_request = 0;

      if (apply_now || armed_hit) begin
        next = staged_config();
        for (int t = 0; t < TILES; t++)
          staged_tile[t][3] = 0;
        staged_fft[0] = 0;
        staged_snap[1] = 0;
        freq_written[0] = 0;
        freq_written[1] = 0;
        apply_now = 0;
        if (armed_hit)
          armed = 0;
      end
      config_history[slot(c)] = next;
    endfunction

    // Sine and cosine from the quarter-wave table

    function void table_lookup(logic [31:0] theta, output int sine, output int cosine);
      int quadrant = int'(theta[31:30]);
      int index = int'(theta[29:32-ADDRESS_BITS]);
      int direct = quarter[index];
      int mirror = quarter[QW_DEPTH - 1 - index];
      case (quadrant)
        0: begin
          sine = direct;
          cosine = mirror;
        end
        1: begin
          sine = mirror;
          cosine = -direct;
        end
        2: begin
          sine = -direct;
          cosine = -mirror;
        end
        default: begin
          sine = -mirror;
          cosine = direct;
        end
      endcase
    endfunction

    // Lane phase of a tile for group n

    function logic [31:0] lane_phase(int tile, logic [31:0] n, int lane);
      active_config_t phase_config = config_history[slot(n - 12)];
      int tone = int'(phase_config.tile_tone[tile]);
      logic [31:0] order = 32'(phase_config.tile_order[tile]);
      logic [31:0] phase = phase_history[tone][slot(n - 12)];
      logic [31:0] step = freq_history[tone][slot(n - 12)];
      logic [31:0] lane_start = phase + step * 32'(lane);
      return lane_start * order;
    endfunction

    // Data path for group n

    function void group_step(logic [31:0] n, logic valid, logic [47:0] data, logic [3:0] ovr,
                             output logic [63:0] y);
      active_config_t spur_config = config_history[slot(n - 5)];
      int lane = int'(lane_register[1:0]);
      longint spur_sum[4];
      int sample[4];
      int corrected[4];
      int sine;
      int cosine;
      int c_re;
      int c_im;

      for (int k = 0; k < 4; k++) begin
        spur_sum[k] = 0;
        sample[k] = valid ? int'($signed(data[12*k +: 12])) : 0;
      end

      // spur of each tile
      for (int t = 0; t < TILES; t++) begin
        c_re = coef_re_history[t][slot(n - 5)];
        c_im = coef_im_history[t][slot(n - 5)];
        for (int k = 0; k < 4; k++) begin
          table_lookup(lane_phase(t, n, k), sine, cosine);
          if (k == lane) begin
            residual_cos[t][slot(n)] = cosine;
            residual_sin[t][slot(n)] = sine;
          end
          if (spur_config.tile_enable[t])
            spur_sum[k] += saturate(rnd(longint'(c_re) * cosine - longint'(c_im) * sine, 15), 16);
        end
      end

      // subtract and saturate
      for (int k = 0; k < 4; k++) begin
        corrected[k] = int'(saturate(16 * longint'(sample[k]) - spur_sum[k], 16));
        y[16*k +: 16] = 16'(corrected[k]);
      end

      // residual for the tiles
      residual[slot(n)] = corrected[lane];
      residual_valid[slot(n)] = valid;
      residual_freeze[slot(n)] = valid && ovr[lane];
    endfunction

    // LMS update: coefficient register of cycle c + 1

    function void coefficient_step(logic [31:0] c);
      int r_slot = slot(c - 6);
      active_config_t shift_config = config_history[slot(c - 3)];
      active_config_t gate_config = config_history[slot(c - 3)];
      active_config_t clear_config = config_history[slot(c - 2)];
      int c_re;
      int c_im;
      longint d_re;
      longint d_im;
      int shift;

      for (int t = 0; t < TILES; t++) begin
        c_re = accumulator_re[t];
        c_im = accumulator_im[t];
        if (clear_config.tile_clear[t]) begin
          c_re = 0;
          c_im = 0;
        end else if (residual_valid[r_slot] && !residual_freeze[r_slot] &&
                     gate_config.tile_enable[t] && gate_config.tile_adapt[t]) begin
          shift = int'(shift_config.tile_shift[t]);
          d_re = rnd(longint'(residual[r_slot]) * residual_cos[t][r_slot], shift);
          d_im = rnd(longint'(residual[r_slot]) * residual_sin[t][r_slot], shift);
          c_re = int'(saturate(longint'(c_re) + d_re, 31));
          c_im = int'(saturate(longint'(c_im) - d_im, 31));
        end
        accumulator_re[t] = c_re;
        accumulator_im[t] = c_im;

        // coefficient is the accumulator's upper 18 bits
        coef_re_history[t][slot(c + 1)] = c_re >>> 13;
        coef_im_history[t][slot(c + 1)] = c_im >>> 13;
      end
    endfunction

    // Trackers: P and F of cycle c + 1

    function void tracker_step(logic [31:0] c);
      active_config_t active = config_history[slot(c)];
      logic [31:0] phase;
      logic [31:0] freq;
      logic [31:0] next_phase;
      logic [31:0] next_freq;
      longint error;
      int tile;
      int c_re;
      int c_im;
      bit seed;
      bit load;
      bit update;

      for (int a = 0; a < 2; a++) begin
        phase = phase_history[a][slot(c)];
        freq = freq_history[a][slot(c)];

        // sample the steering coefficient
        if (!active.tracker_enable[a]) begin
          tracker_has_sample[a] = 0;
        end else if (c % 64 == 0) begin
          tile = int'(active.tracker_tile[a]);
          c_re = coef_re_history[tile][slot(c - 1)];
          c_im = coef_im_history[tile][slot(c - 1)];
          if (tracker_has_sample[a]) begin
            error = longint'(c_im) * tracker_sample_re[a] - longint'(c_re) * tracker_sample_im[a];
            tracker_update_pending[a] = 1;
            tracker_update_cycle[a] = c + 4;
            tracker_update_freq[a] = 32'(rnd(error, int'(active.tracker_ki[a])));
            tracker_update_phase[a] = 32'(rnd(error, int'(active.tracker_kp[a])));
          end
          tracker_sample_re[a] = c_re;
          tracker_sample_im[a] = c_im;
          tracker_has_sample[a] = 1;
        end

        // edge at the end of cycle c
        seed = seed_pending && (seed_target == a[0]);
        load = active.tracker_load[a];
        update = tracker_update_pending[a] && (tracker_update_cycle[a] == c);
        if (update)
          tracker_update_pending[a] = 0;

        next_phase = phase + (freq << 2);
        if (seed) begin
          next_freq = seed_value;
        end else if (load) begin
          next_freq = active.tracker_load_value[a];
        end else if (update) begin
          next_freq = freq + tracker_update_freq[a];
          next_phase = next_phase + tracker_update_phase[a];
        end else begin
          next_freq = freq;
        end
        if (seed || load)
          tracker_has_sample[a] = 0;

        phase_history[a][slot(c + 1)] = next_phase;
        freq_history[a][slot(c + 1)] = next_freq;
      end
      seed_pending = 0;
    endfunction

    // FFT start and capture

    function void fft_start_step(logic [31:0] c);
      active_config_t active = config_history[slot(c)];
      if (!active.fft_start)
        return;
      if (fft_busy) begin
        fft_overrun = 1;
        return;
      end
      fft_busy = 1;
      fft_begin = c;
      fft_latched_target = active.fft_target;
      fft_latched_seed = active.fft_seed;
      fft_latched_window = active.fft_window;
      fft_latched_enable = active.tracker_enable;
      for (int a = 0; a < 2; a++)
        fft_latched_freq[a] = freq_history[a][slot(c)];
    endfunction

    function void fft_capture_step(logic [31:0] c, logic valid, logic [63:0] y);
      logic [31:0] group = c - fft_begin;
      if (!fft_busy || group >= CAPTURE_GROUPS)
        return;
      for (int k = 0; k < 4; k++)
        fft_capture[4 * int'(group) + k] = valid ? signed16(y[16*k +: 16]) : 0;
    endfunction

    // Twiddle as multiplied, W(e) for e = 0..511

    function void twiddle_factor(int e, output longint w_re, output longint w_im);
      logic [31:0] word;
      if (e < 256) begin
        word = twiddle[e];
        w_re = longint'(signed16(word[15:0]));
        w_im = -longint'(signed16(word[31:16]));
      end else begin
        word = twiddle[e - 256];
        w_re = -longint'(signed16(word[31:16]));
        w_im = -longint'(signed16(word[15:0]));
      end
    endfunction

    // Ten constant-geometry stages

    function void fft_transform();
      longint a_re;
      longint a_im;
      longint b_re;
      longint b_im;
      longint w_re;
      longint w_im;
      longint t_re;
      longint t_im;
      int e;

      for (int m = 0; m < POINTS; m++) begin
        fft_work_re[bitreverse10(m)] = fft_capture[m];
        fft_work_im[bitreverse10(m)] = 0;
      end

      for (int s = 0; s < 10; s++) begin
        for (int i = 0; i < 512; i++) begin
          a_re = longint'(fft_work_re[2 * i]);
          a_im = longint'(fft_work_im[2 * i]);
          b_re = longint'(fft_work_re[2 * i + 1]);
          b_im = longint'(fft_work_im[2 * i + 1]);
          e = (i >> (9 - s)) << (9 - s);
          twiddle_factor(e, w_re, w_im);
          t_re = b_re * w_re - b_im * w_im;
          t_im = b_re * w_im + b_im * w_re;
          fft_next_re[i] = int'(saturate(rnd(a_re * 32768 + t_re, 16), 16));
          fft_next_im[i] = int'(saturate(rnd(a_im * 32768 + t_im, 16), 16));
          fft_next_re[i + 512] = int'(saturate(rnd(a_re * 32768 - t_re, 16), 16));
          fft_next_im[i + 512] = int'(saturate(rnd(a_im * 32768 - t_im, 16), 16));
        end
        fft_work_re = fft_next_re;
        fft_work_im = fft_next_im;
      end

      fft_bin_re = fft_work_re;
      fft_bin_im = fft_work_im;
    endfunction

    // Peak search with the trackers' exclusion window

    function void fft_search();
      int excluded[2];
      longint magnitude;
      longint best = 0;
      bit found = 0;
      int best_bin = 0;
      bit skip;

      for (int a = 0; a < 2; a++) begin
        excluded[a] = int'(((longint'(fft_latched_freq[a]) + (longint'(1) <<< 21)) >>> 22) % 1024);
        if (excluded[a] > 512)
          excluded[a] = 1024 - excluded[a];
      end

      for (int k = 1; k < 512; k++) begin
        skip = 0;
        for (int a = 0; a < 2; a++) begin
          if (fft_latched_enable[a] && (k - excluded[a] <= int'(fft_latched_window)) &&
              (excluded[a] - k <= int'(fft_latched_window)))
            skip = 1;
        end
        if (!skip) begin
          magnitude = longint'(fft_bin_re[k]) * fft_bin_re[k] + longint'(fft_bin_im[k]) * fft_bin_im[k];
          if (!found || magnitude > best) begin
            found = 1;
            best = magnitude;
            best_bin = k;
          end
        end
      end

      fft_valid = found;
      fft_bin = found ? 10'(best_bin) : 10'h0;
      fft_peak = found ? 32'(best) : 32'h0;
    endfunction

    // FFT end: results and seed from cycle c + 1

    function void fft_finish_step(logic [31:0] c);
      if (!fft_busy || (c - fft_begin) != FFT_CYCLES - 1)
        return;
      fft_transform();
      fft_search();
      fft_busy = 0;
      fft_done_events++;
      fft_done_count = c + 1;
      if (fft_latched_seed && fft_valid) begin
        seed_pending = 1;
        seed_target = fft_latched_target;
        seed_value = {fft_bin, 22'h0};
      end
    endfunction

    // Snapshot triggers and ring writes

    function void snapshot_step(logic [31:0] c);
      active_config_t active = config_history[slot(c)];
      logic [31:0] period_mask = (32'h1 << (6 + int'(active.snap_period))) - 1;
      bit trigger = active.snap_request || (active.snap_timer_enable && ((c & period_mask) == 0));
      int tile;
      logic [7:0] entry;

      if (!snap_writing) begin
        if (trigger) begin
          snap_writing = 1;
          snap_trigger = c;
          snap_base = snap_pointer;
        end
        return;
      end

      // tile i is written in cycle trigger + 1 + i
      tile = int'(c - snap_trigger) - 1;
      entry = snap_base + 8'(tile);
      ring[entry] = {snap_trigger[24:0], 3'(tile),
                     18'(coef_im_history[tile][slot(c - 2)]),
                     18'(coef_re_history[tile][slot(c - 2)])};
      if (tile == TILES - 1) begin
        snap_writing = 0;
        if (snap_pointer >= 8'd248) begin
          snap_wrap_events++;
          snap_wrap_count = c + 1;
        end
        snap_pointer = snap_pointer + 8'd8;
        while (ring_wait_address.size() > 0)
          ring_write(ring_wait_address.pop_front(), ring_wait_data.pop_front());
      end
    endfunction

    // One cycle of the clk domain, group COUNT

    function void step(input logic valid, input logic [47:0] data, input logic [3:0] ovr,
                       output logic [63:0] y, output logic y_valid);
      logic [31:0] c = current_count;

      apply_step(c);
      group_step(c, valid, data, ovr, y);
      y_valid = valid;

      fft_start_step(c);
      fft_capture_step(c, valid, y);
      fft_finish_step(c);
      snapshot_step(c);

      tracker_step(c);
      coefficient_step(c);

      lane_register = {lane_register[21:0], lane_register[22] ^ lane_register[17]};
      current_count = c + 1;
    endfunction

  endclass

endpackage
