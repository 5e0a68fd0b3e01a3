// Spur adder tree

module hsc_spur_sum (
  input  logic         clk,
  input  logic         rst,
  input  logic [511:0] spur,
  output logic [75:0]  total
);

  logic [15:0] south  [4][4];
  logic [15:0] north  [4][4];
  logic [16:0] column [4][4];
  logic [17:0] half   [2][4];
  logic [18:0] sum    [4];

  // Split tile spurs by column and lane
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        south[j][k] = spur[64*j + 16*k +: 16];
        north[j][k] = spur[64*(j + 4) + 16*k +: 16];
      end
    end
  end

  // Add north and south of each column
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        if (rst)
          column[j][k] <= '0;
        else
          column[j][k] <= {south[j][k][15], south[j][k]} + {north[j][k][15], north[j][k]};
      end
    end
  end

  // Add columns 0 and 1 (west) and 2 and 3 (east)
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        if (rst)
          half[h][k] <= '0;
        else
          half[h][k] <= {column[2*h][k][16], column[2*h][k]} + {column[2*h + 1][k][16], column[2*h + 1][k]};
      end
    end
  end

  // Add the halves at the centre
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst)
        sum[k] <= '0;
      else
        sum[k] <= {half[0][k][17], half[0][k]} + {half[1][k][17], half[1][k]};
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      total[19*k +: 19] = sum[k];
    end
  end

endmodule
