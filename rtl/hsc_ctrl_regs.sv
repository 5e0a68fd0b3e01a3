// clk-domain register file and configuration apply

module hsc_ctrl_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         reg_write,
  input  logic [9:0]   reg_address,
  input  logic [31:0]  reg_write_data,
  output logic [31:0]  reg_read_data,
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
  input  logic         fft_valid,
  input  logic [9:0]   fft_bin,
  input  logic [31:0]  fft_peak,
  input  logic [7:0]   snap_ptr,
  input  logic [287:0] coef
);

  // Word addresses
  localparam logic [9:0] COUNT_WORD      = 10'd4;
  localparam logic [9:0] APPLY_AT_WORD   = 10'd5;
  localparam logic [9:0] APPLY_WORD      = 10'd6;
  localparam logic [9:0] STATUS_WORD     = 10'd7;
  localparam logic [9:0] TILE_CFG_WORD   = 10'd8;
  localparam logic [9:0] TRK_CFG_WORD    = 10'd16;
  localparam logic [9:0] TRK_FREQ_WORD   = 10'd18;
  localparam logic [9:0] FFT_CTRL_WORD   = 10'd20;
  localparam logic [9:0] FFT_RESULT_WORD = 10'd21;
  localparam logic [9:0] FFT_PEAK_WORD   = 10'd22;
  localparam logic [9:0] SNAP_CTRL_WORD  = 10'd24;
  localparam logic [9:0] SNAP_PTR_WORD   = 10'd25;

  logic [31:0] count_next;
  logic [31:0] apply_at;
  logic        armed;
  logic        apply;
  logic        apply_hit;
  logic        apply_now;
  logic        armed_next;
  logic [31:0] apply_at_next;
  logic        overrun;

  logic        write_apply_at;
  logic        write_apply;
  logic        write_status;
  logic [7:0]  write_tile;
  logic [1:0]  write_tracker;
  logic [1:0]  write_frequency;
  logic        write_fft;
  logic        write_snap;
  logic [9:0]  read_address;
  logic [31:0] local_word;
  logic [31:0] local_read;
  logic [31:0] frequency_read;
  logic [17:0] coef_read [2];
  logic [1:0]  read_source;

  // Staged copies, and their values after this cycle's write
  logic [11:0] tile_staged [8];
  logic [11:0] tile_written [8];
  logic [13:0] tracker_staged [2];
  logic [13:0] tracker_written [2];
  logic [31:0] frequency_staged [2];
  logic [1:0]  load_pending;
  logic [1:0]  load_written;
  logic [8:0]  fft_staged;
  logic [8:0]  fft_written;
  logic [5:0]  snap_staged;
  logic [5:0]  snap_written;

  // Place the tracker fields in their register word
  function automatic logic [31:0] tracker_image(input logic [13:0] fields);
    return {11'd0, fields[13:9], 3'd0, fields[8:4], 4'd0, fields[3:0]};
  endfunction

  // Decode writes a cycle ahead of the access
  // The bus raises reg_write in its DECODE cycle and performs the write in the ACCESS cycle
  // after it, so each strobe leaves a register beside the field that it writes.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_apply_at  <= 1'b0;
      write_apply     <= 1'b0;
      write_status    <= 1'b0;
      write_fft       <= 1'b0;
      write_snap      <= 1'b0;
      write_tile      <= '0;
      write_tracker   <= '0;
      write_frequency <= '0;
    end else begin
      write_apply_at <= reg_write & (reg_address == APPLY_AT_WORD);
      write_apply    <= reg_write & (reg_address == APPLY_WORD);
      write_status   <= reg_write & (reg_address == STATUS_WORD);
      write_fft      <= reg_write & (reg_address == FFT_CTRL_WORD);
      write_snap     <= reg_write & (reg_address == SNAP_CTRL_WORD);
      for (int t = 0; t < 8; t++) begin
        write_tile[t] <= reg_write & (reg_address == TILE_CFG_WORD + 10'(t));
      end
      for (int a = 0; a < 2; a++) begin
        write_tracker[a]   <= reg_write & (reg_address == TRK_CFG_WORD + 10'(a));
        write_frequency[a] <= reg_write & (reg_address == TRK_FREQ_WORD + 10'(a));
      end
    end
  end

  // Count samples
  assign count_next = count + 32'd1;

  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else
      count <= count_next;
  end

  // Apply on the edge into COUNT == APPLY_AT, or one cycle after a NOW write
  // The match is found a cycle early from the next values of ARM and APPLY_AT, so that
  // the apply leaves a register and its fanout to every active register has a whole cycle.
  assign apply_at_next = write_apply_at ? reg_write_data : apply_at;
  assign armed_next    = write_apply ? (reg_write_data[0] & ~reg_write_data[1]) : (armed & ~apply);
  assign apply         = apply_hit | apply_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_at  <= '0;
      armed     <= 1'b0;
      apply_hit <= 1'b0;
      apply_now <= 1'b0;
    end else begin
      apply_at  <= apply_at_next;
      armed     <= armed_next;
      apply_hit <= armed_next & (count + 32'd2 == apply_at_next);
      apply_now <= write_apply & reg_write_data[1];
    end
  end

  // Merge this cycle's writes into the staged values
  // An apply takes the value that the staged register holds from the apply cycle on.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tile_written[t] = write_tile[t] ? reg_write_data[11:0] : tile_staged[t];
    end
    for (int a = 0; a < 2; a++) begin
      if (write_tracker[a])
        tracker_written[a] = {reg_write_data[20:16], reg_write_data[12:8], reg_write_data[3:0]};
      else
        tracker_written[a] = tracker_staged[a];
    end
    load_written = load_pending | write_frequency;
    fft_written  = write_fft ? {reg_write_data[13:8], reg_write_data[2:0]} : fft_staged;
    snap_written = write_snap ? {reg_write_data[11:8], reg_write_data[1:0]} : snap_staged;
  end

  // Update staged registers, clearing the one-shot bits at an apply
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < 8; t++) begin
        tile_staged[t] <= '0;
      end
      for (int a = 0; a < 2; a++) begin
        tracker_staged[a]   <= '0;
        frequency_staged[a] <= '0;
      end
      load_pending <= 2'd0;
      fft_staged   <= '0;
      snap_staged  <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        tile_staged[t]    <= tile_written[t];
        tile_staged[t][3] <= tile_written[t][3] & ~apply;
      end
      for (int a = 0; a < 2; a++) begin
        tracker_staged[a] <= tracker_written[a];
        if (write_frequency[a])
          frequency_staged[a] <= reg_write_data;
      end
      load_pending   <= load_written & {2{~apply}};
      fft_staged     <= fft_written;
      fft_staged[0]  <= fft_written[0] & ~apply;
      snap_staged    <= snap_written;
      snap_staged[1] <= snap_written[1] & ~apply;
    end
  end

  // Move staged values to the active registers, pulses for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_enable   <= '0;
      tile_adapt    <= '0;
      tile_tone     <= '0;
      tile_clear    <= '0;
      tile_order    <= '0;
      tile_shift    <= '0;
      trk_enable    <= '0;
      trk_tile      <= '0;
      trk_kp        <= '0;
      trk_ki        <= '0;
      trk_load      <= '0;
      fft_start     <= 1'b0;
      fft_target    <= 1'b0;
      fft_seed      <= 1'b0;
      fft_window    <= '0;
      snap_timer_en <= 1'b0;
      snap_period   <= '0;
      snap_request  <= 1'b0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        tile_clear[t] <= apply & tile_written[t][3];
        if (apply) begin
          tile_enable[t]       <= tile_written[t][0];
          tile_adapt[t]        <= tile_written[t][1];
          tile_tone[t]         <= tile_written[t][2];
          tile_order[4*t +: 4] <= tile_written[t][7:4];
          tile_shift[4*t +: 4] <= tile_written[t][11:8];
        end
      end
      for (int a = 0; a < 2; a++) begin
        trk_load[a] <= apply & load_written[a];
        if (apply) begin
          trk_enable[a]      <= tracker_written[a][0];
          trk_tile[3*a +: 3] <= tracker_written[a][3:1];
          trk_kp[5*a +: 5]   <= tracker_written[a][8:4];
          trk_ki[5*a +: 5]   <= tracker_written[a][13:9];
        end
      end
      fft_start    <= apply & fft_written[0];
      snap_request <= apply & snap_written[1];
      if (apply) begin
        fft_target    <= fft_written[1];
        fft_seed      <= fft_written[2];
        fft_window    <= fft_written[8:3];
        snap_timer_en <= snap_written[0];
        snap_period   <= snap_written[5:2];
      end
    end
  end

  // The tracker samples the staged frequency only in the load cycle
  assign trk_load_value = {frequency_staged[1], frequency_staged[0]};

  // Keep FFT_OVERRUN until written with a one
  always_ff @(posedge clk) begin
    if (rst)
      overrun <= 1'b0;
    else
      overrun <= (overrun & ~(write_status & reg_write_data[1])) | fft_overrun;
  end

  // Copy the address for the read multiplexers
  always_ff @(posedge clk) begin
    if (rst)
      read_address <= '0;
    else
      read_address <= reg_address;
  end

  // Select the words held beside the register file
  always_comb begin
    local_word = '0;
    case (read_address)
      COUNT_WORD:      local_word = count;
      APPLY_AT_WORD:   local_word = apply_at;
      APPLY_WORD:      local_word = {31'd0, armed};
      STATUS_WORD:     local_word = {29'd0, fft_valid, overrun, fft_busy};
      FFT_CTRL_WORD:   local_word = {18'd0, fft_staged[8:3], 5'd0, fft_staged[2:0]};
      FFT_RESULT_WORD: local_word = {15'd0, fft_valid, 6'd0, fft_bin};
      FFT_PEAK_WORD:   local_word = fft_peak;
      SNAP_CTRL_WORD:  local_word = {20'd0, snap_staged[5:2], 6'd0, snap_staged[1:0]};
      SNAP_PTR_WORD:   local_word = {24'd0, snap_ptr};
      default:         local_word = '0;
    endcase
    if (read_address[9:3] == 7'd1)
      local_word = {20'd0, tile_staged[read_address[2:0]]};
    if (read_address[9:1] == 9'd8)
      local_word = tracker_image(tracker_staged[read_address[0]]);
  end

  // Register the read words in the access cycle
  // The local word, the tracker frequency and the coefficient are registered apart, each
  // beside its source, and the bus picks one of them in the cycle after the access.
  // Each half of the spine has its own coefficient word, selected from its four tiles, since
  // one word taken from all eight tiles crossed the spine twice in a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      local_read     <= '0;
      frequency_read <= '0;
      coef_read[0]   <= '0;
      coef_read[1]   <= '0;
      read_source    <= '0;
    end else begin
      local_read     <= local_word;
      frequency_read <= trk_freq[32*read_address[0] +: 32];
      coef_read[0]   <= coef[18*{read_address[3], 1'b0, read_address[1:0]} +: 18];
      coef_read[1]   <= coef[18*{read_address[3], 1'b1, read_address[1:0]} +: 18];
      if (read_address[9:1] == 9'd9)
        read_source <= 2'd1;
      else if (read_address[9:4] == 6'd2)
        read_source <= 2'd2;
      else
        read_source <= 2'd0;
    end
  end

  // Pick the read word
  always_comb begin
    case (read_source)
      2'd1:    reg_read_data = frequency_read;
      2'd2:    reg_read_data = 32'($signed(coef_read[read_address[2]]));
      default: reg_read_data = local_read;
    endcase
  end

endmodule
