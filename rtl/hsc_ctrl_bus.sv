// clk half of the crossing and register bus

module hsc_ctrl_bus (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,
  input  logic [9:0]  held_address,
  input  logic        held_write,
  input  logic [31:0] held_write_data,
  input  logic        clk_reset_seen,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        reset_status,
  input  logic        fft_done,
  input  logic        snap_wrap,
  output logic [1:0]  event_toggle,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        fft_busy,
  output logic        tw_request,
  output logic        tw_write,
  output logic [7:0]  tw_address,
  output logic [31:0] tw_write_data,
  input  logic        tw_grant,
  input  logic [31:0] tw_read_data,
  output logic        ring_request,
  output logic        ring_write,
  output logic [7:0]  ring_address,
  output logic [63:0] ring_write_data,
  input  logic        ring_grant,
  input  logic [63:0] ring_read_data
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] DECODE = 3'd1;
  localparam logic [2:0] ACCESS = 3'd2;
  localparam logic [2:0] GRANT  = 3'd3;
  localparam logic [2:0] RETURN = 3'd4;

  logic [2:0]  state;
  logic        request_seen;
  logic        reset_acknowledged;
  logic        start;
  logic        bus_write;
  logic [9:0]  bus_address;
  logic [31:0] bus_write_data;
  logic [31:0] ring_low;
  logic        twiddle;
  logic        ring;
  logic        ring_high;
  logic        ring_buffer;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;

  // Synchronize the request and the hclk side's view of the reset status
  hsc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  hsc_sync u_reset_seen_sync (
    .clk      (clk),
    .data_in  (clk_reset_seen),
    .data_out (reset_acknowledged)
  );

  // Hold the reset status until the hclk side has seen it and dropped its request
  // Requiring the request low here also keeps a request from before the reset from being served.
  always_ff @(posedge clk) begin
    if (rst)
      reset_status <= 1'b1;
    else if (reset_acknowledged && !request_seen)
      reset_status <= 1'b0;
  end

  // Capture the held transfer once the request is seen
  assign start = (state == IDLE) & ~acknowledge & request_seen & ~reset_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_address    <= '0;
      bus_write      <= 1'b0;
      bus_write_data <= '0;
    end else if (start) begin
      bus_address    <= held_address;
      bus_write      <= held_write;
      bus_write_data <= held_write_data;
    end
  end

  // Decode the window
  assign twiddle     = (bus_address[9:8] == 2'b01);
  assign ring        = bus_address[9];
  assign ring_high   = bus_address[0];
  assign ring_buffer = ring & bus_write & ~ring_high;

  // Finish register accesses a cycle after the access, SRAM accesses after the grant
  // The register file decodes the address in DECODE and registers its read words at the end of
  // ACCESS, so neither the decode nor the read multiplexer crosses the die in the same cycle.
  always_comb begin
    finish       = 1'b0;
    finish_error = 1'b0;
    finish_data  = reg_read_data;
    case (state)
      ACCESS: begin
        if (twiddle) begin
          finish       = fft_busy;
          finish_error = fft_busy;
        end else if (ring) begin
          finish = ring_buffer;
        end
      end
      GRANT: begin
        finish       = tw_request & ~tw_grant & fft_busy;
        finish_error = 1'b1;
      end
      RETURN: begin
        finish = 1'b1;
        if (twiddle)
          finish_data = tw_read_data;
        else if (ring && ring_high)
          finish_data = ring_read_data[63:32];
        else if (ring)
          finish_data = ring_read_data[31:0];
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  // Sequence the access and the handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      acknowledge  <= 1'b0;
      tw_request   <= 1'b0;
      ring_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start)
            state <= DECODE;
        end
        DECODE: begin
          state <= ACCESS;
        end
        ACCESS: begin
          if (finish)
            state <= IDLE;
          else if (twiddle || ring)
            state <= GRANT;
          else
            state <= RETURN;
          tw_request   <= twiddle & ~fft_busy;
          ring_request <= ring & ~ring_buffer;
        end
        GRANT: begin
          if (finish)
            state <= IDLE;
          else if ((tw_request && tw_grant) || (ring_request && ring_grant))
            state <= RETURN;
          if (tw_grant || fft_busy)
            tw_request <= 1'b0;
          if (ring_grant)
            ring_request <= 1'b0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (finish)
        acknowledge <= 1'b1;
      else if (!request_seen)
        acknowledge <= 1'b0;
    end
  end

  // Return data and error held with the acknowledge
  // These registers load only as the acknowledge rises and have no reset, so that the hclk side
  // never samples them while they change, not even when a clk reset meets a finished transfer.
  always_ff @(posedge clk) begin
    if (finish) begin
      response_data  <= finish_data;
      response_error <= finish_error;
    end
  end

  // Buffer the low word of a ring entry
  always_ff @(posedge clk) begin
    if (rst)
      ring_low <= '0;
    else if (state == ACCESS && ring_buffer)
      ring_low <= bus_write_data;
  end

  // Turn event pulses into toggles for hclk
  always_ff @(posedge clk) begin
    if (rst)
      event_toggle <= 2'd0;
    else
      event_toggle <= event_toggle ^ {snap_wrap, fft_done};
  end

  assign reg_write      = (state == DECODE) & bus_write & (bus_address[9:8] == 2'b00);
  assign reg_address    = bus_address;
  assign reg_write_data = bus_write_data;

  assign tw_write      = bus_write;
  assign tw_address    = bus_address[7:0];
  assign tw_write_data = bus_write_data;

  assign ring_write      = bus_write;
  assign ring_address    = bus_address[8:1];
  assign ring_write_data = {bus_write_data, ring_low};

endmodule
