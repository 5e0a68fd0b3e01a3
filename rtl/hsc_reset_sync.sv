// Reset synchronizer

module hsc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic rst_n_sync;

  // Pass the pin to the first stage only
  hsc_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n_in),
    .data_out (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
