// Interrupt status and enable

module hsc_ctrl_irq (
  input  logic       hclk,
  input  logic       hrst,
  input  logic [1:0] event_toggle,
  input  logic       clk_reset_seen,
  input  logic [1:0] status_clear,
  input  logic       enable_write,
  input  logic [1:0] enable_data,
  output logic [1:0] irq_status,
  output logic [1:0] irq_enable,
  output logic       irq
);

  logic [1:0] toggle_seen;
  logic [1:0] toggle_delayed;
  logic [1:0] toggle_last;
  logic       reset_mask;
  logic [1:0] events;

  // Synchronize the event toggles
  for (genvar i = 0; i < 2; i++) begin : g_toggle
    hsc_sync u_toggle_sync (
      .clk      (hclk),
      .data_in  (event_toggle[i]),
      .data_out (toggle_seen[i])
    );
  end

  // Detect toggle edges outside a clk-domain reset
  // The toggles are delayed one cycle more than the reset status, and the mask is held one
  // cycle longer, so that toggles cleared by the clk reset never count as events. These stages
  // follow the synchronizers through hresetn as well, so no edge appears when it ends.
  always_ff @(posedge hclk) begin
    toggle_delayed <= toggle_seen;
    toggle_last    <= toggle_delayed;
    reset_mask     <= clk_reset_seen;
  end

  assign events = (toggle_delayed ^ toggle_last) & {2{~(clk_reset_seen | reset_mask)}};

  // Set on events, clear on W1C, events first
  always_ff @(posedge hclk) begin
    if (hrst) begin
      irq_status <= 2'd0;
      irq_enable <= 2'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | events;
      if (enable_write)
        irq_enable <= enable_data;
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
