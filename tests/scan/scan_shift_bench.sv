// Scan shift driver and checker

module scan_shift_bench #(
  parameter int CHAINS = 4,
  parameter int PATTERN_BITS = 640,
  parameter int MAX_CYCLES = 8192
) (
  input  logic              clk,
  output logic              reset_n,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int  traced_length [CHAINS];
  int  traced_inversion [CHAINS];
  bit  driven [CHAINS][MAX_CYCLES];
  bit  seen [CHAINS][MAX_CYCLES];
  int  cycles;
  int  longest;
  int  failures;

  // Pseudo-random bits with one run of ones and one of zeros
  function automatic bit pattern_bit(int chain, int cycle);
    logic [15:0] state;
    if (cycle >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (cycle >= 200 && cycle < 232) begin
      return 1'b1;
    end
    if (cycle >= 300 && cycle < 332) begin
      return 1'b0;
    end
    state = 16'hace1 ^ 16'(chain * 16'h1f35);
    for (int step = 0; step <= cycle; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  // Length at which the whole driven stream comes back, or 0
  function automatic int first_arrival(int chain, output int inversion);
    for (int length = 1; length + PATTERN_BITS <= cycles; length++) begin
      bit flip;
      bit match;
      flip = seen[chain][length] ^ driven[chain][0];
      match = 1'b1;
      for (int cycle = 0; cycle + length < cycles; cycle++) begin
        if ((seen[chain][cycle + length] ^ flip) != driven[chain][cycle]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        inversion = int'(flip);
        return length;
      end
    end
    inversion = 0;
    return 0;
  endfunction

  initial begin
    int measured;
    int inversion;

    // Take the traced chains
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), traced_length[chain])) begin
        $display("SCAN ERROR no +length%0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("inversion%0d=%%d", chain), traced_inversion[chain])) begin
        $display("SCAN ERROR no +inversion%0d", chain);
        $finish;
      end
      if (traced_length[chain] > longest) begin
        longest = traced_length[chain];
      end
    end
    cycles = PATTERN_BITS + longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d cycles needed, bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // Reset in mission mode
    reset_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (8) @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(negedge clk);
    $display("SCAN reset done at %0t ps", $time);

    // Shift the pattern in and flush it out
    scan_en = 1'b1;
    $display("SCAN shifting %0d cycles, %0d pattern bits into %0d chains", cycles, PATTERN_BITS, CHAINS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        driven[chain][cycle] = pattern_bit(chain, cycle);
        scan_in[chain] = driven[chain][cycle];
      end
      if (cycle % 1000 == 999) begin
        $display("SCAN shifted %0d cycles", cycle + 1);
      end
    end
    scan_en = 1'b0;

    // Compare each chain's output with its input
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = first_arrival(chain, inversion);
      if (measured == 0) begin
        $display("SCAN chain %0d: traced %0d flops inversion %0d, pattern never arrived, FAIL",
                 chain, traced_length[chain], traced_inversion[chain]);
        failures++;
      end else if (measured != traced_length[chain] || inversion != traced_inversion[chain]) begin
        $display("SCAN chain %0d: traced %0d flops inversion %0d, measured %0d flops inversion %0d, %0d bits compared, FAIL",
                 chain, traced_length[chain], traced_inversion[chain], measured, inversion, cycles - measured);
        failures++;
      end else begin
        $display("SCAN chain %0d: traced %0d flops inversion %0d, measured %0d flops inversion %0d, %0d bits compared, PASS",
                 chain, traced_length[chain], traced_inversion[chain], measured, inversion, cycles - measured);
      end
    end
    if (failures == 0) begin
      $display("SCAN RESULT PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN RESULT FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
