// AHB-Lite slave and hclk half of the crossing

module hsc_ctrl_ahb (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // Bit 0 only tells IDLE from BUSY and NONSEQ from SEQ
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic [1:0]  irq_status,
  input  logic [1:0]  irq_enable,
  output logic [1:0]  status_clear,
  output logic        enable_write,
  output logic [1:0]  enable_data,
  output logic        request,
  output logic [9:0]  held_address,
  output logic        held_write,
  output logic [31:0] held_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        clk_reset_status,
  output logic        clk_reset_seen
);

  // Data phase states, with hreadyout in bit 3 and hresp in bit 2
  localparam logic [3:0] READY      = 4'b1000;
  localparam logic [3:0] QUEUE      = 4'b0000;
  localparam logic [3:0] BUSY       = 4'b0001;
  localparam logic [3:0] CHECK      = 4'b0010;
  localparam logic [3:0] ERROR      = 4'b0100;
  localparam logic [3:0] ERROR_LAST = 4'b1100;

  localparam logic [31:0] ID = 32'h4853_4301;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic        acknowledge_seen;
  logic        accept;
  logic        bad_transfer;
  logic        local_transfer;
  logic        launch;
  logic        complete;
  logic [9:0]  address;
  logic        write;
  logic        local_read;
  logic        local_write;
  logic [31:0] local_read_data;
  logic [31:0] read_data;
  logic        read_error;

  // Synchronize the handshake and reset status from clk
  hsc_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  hsc_sync u_reset_status_sync (
    .clk      (hclk),
    .data_in  (clk_reset_status),
    .data_out (clk_reset_seen)
  );

  // Decode the address phase
  assign accept         = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign bad_transfer   = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  assign local_transfer = (ahb_haddr[11:4] == 8'd0);

  // Start a transfer only on an idle handshake
  assign launch   = ~hrst & (state == QUEUE) & ~request & ~acknowledge_seen & ~clk_reset_seen;
  assign complete = (state == BUSY) & acknowledge_seen & ~clk_reset_seen;

  // Step the data phase
  always_comb begin
    state_next = state;
    case (state)
      QUEUE: begin
        if (clk_reset_seen)
          state_next = ERROR;
        else if (launch)
          state_next = BUSY;
      end
      BUSY: begin
        if (clk_reset_seen)
          state_next = ERROR;
        else if (acknowledge_seen)
          state_next = CHECK;
      end
      CHECK: begin
        state_next = read_error ? ERROR : READY;
      end
      ERROR: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = READY;
        if (accept) begin
          if (bad_transfer)
            state_next = ERROR;
          else if (!local_transfer)
            state_next = clk_reset_seen ? ERROR : QUEUE;
        end
      end
    endcase
  end

  // Register the phases
  always_ff @(posedge hclk) begin
    if (hrst) begin
      state       <= READY;
      address     <= '0;
      write       <= 1'b0;
      local_read  <= 1'b0;
      local_write <= 1'b0;
      read_data   <= '0;
      read_error  <= 1'b0;
    end else begin
      state       <= state_next;
      local_read  <= accept & ~bad_transfer & local_transfer & ~ahb_hwrite;
      local_write <= accept & ~bad_transfer & local_transfer & ahb_hwrite;
      if (accept) begin
        address <= ahb_haddr[11:2];
        write   <= ahb_hwrite;
      end
      if (complete) begin
        read_data  <= response_data;
        read_error <= response_error;
      end
    end
  end

  // Keep a request through hresetn until its acknowledge arrives
  // A clk-domain reset ends it at once, since that side then waits for the request to fall.
  always_ff @(posedge hclk) begin
    if (acknowledge_seen | clk_reset_seen)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
  end

  // Hold address, data and direction for the clk side
  always_ff @(posedge hclk) begin
    if (launch) begin
      held_address    <= address;
      held_write      <= write;
      held_write_data <= ahb_hwdata;
    end
  end

  // Write the hclk registers
  assign status_clear = (local_write && address[1:0] == 2'd1) ? ahb_hwdata[1:0] : 2'd0;
  assign enable_write = local_write & (address[1:0] == 2'd2);
  assign enable_data  = ahb_hwdata[1:0];

  // Read the hclk registers
  always_comb begin
    case (address[1:0])
      2'd0:    local_read_data = ID;
      2'd2:    local_read_data = {30'd0, irq_enable};
      default: local_read_data = {30'd0, irq_status};
    endcase
  end

  assign ahb_hrdata    = local_read ? local_read_data : read_data;
  assign ahb_hreadyout = state[3];
  assign ahb_hresp     = state[2];

endmodule
