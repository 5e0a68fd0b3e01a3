// Tile configuration and reset spine

module hsc_config_spine (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  tile_enable,
  input  logic [7:0]  tile_adapt,
  input  logic [7:0]  tile_tone,
  input  logic [7:0]  tile_clear,
  input  logic [31:0] tile_order,
  input  logic [31:0] tile_shift,
  output logic        tile_rst_n,
  output logic [7:0]  cfg_enable,
  output logic [7:0]  cfg_adapt,
  output logic [7:0]  cfg_tone,
  output logic [7:0]  cfg_clear,
  output logic [31:0] cfg_order,
  output logic [31:0] cfg_shift
);

  // Register the reset for the tiles
  always_ff @(posedge clk) begin
    tile_rst_n <= !rst;
  end

  // Register the active configuration on its way to the tiles
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= '0;
      cfg_adapt  <= '0;
      cfg_tone   <= '0;
      cfg_clear  <= '0;
      cfg_order  <= '0;
      cfg_shift  <= '0;
    end else begin
      cfg_enable <= tile_enable;
      cfg_adapt  <= tile_adapt;
      cfg_tone   <= tile_tone;
      cfg_clear  <= tile_clear;
      cfg_order  <= tile_order;
      cfg_shift  <= tile_shift;
    end
  end

endmodule
