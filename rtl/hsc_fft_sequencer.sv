// FFT sequencer
module hsc_fft_sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,

  output logic       busy,
  output logic       capture,
  output logic [7:0] capture_address,
  output logic       dest_b,
  output logic       read_valid,
  output logic [8:0] read_index,
  output logic       read_high,
  output logic       read_first,
  output logic       read_source_b,
  output logic       read_search,
  output logic [7:0] twiddle_address,
  output logic       last,
  output logic       done
);

  // Step 0 is the capture, steps 1 to 10 the stages and step 11 the search.
  // The tick is the issue slot within the step.
  localparam logic [3:0] StepCapture = 4'd0;
  localparam logic [3:0] StepFirst = 4'd1;
  localparam logic [3:0] StepSearch = 4'd11;
  localparam logic [9:0] CaptureEnd = 10'd256;
  localparam logic [9:0] StageEnd = 10'd527;
  localparam logic [9:0] SearchEnd = 10'd284;

  logic [3:0] step;
  logic [9:0] tick;
  logic       searching;
  logic       step_end;
  logic       issue;

  assign searching = step == StepSearch;
  assign dest_b = step[0];

  // Decode the end of each step
  always_comb begin
    if (step == StepCapture) begin
      step_end = tick == CaptureEnd;
    end else if (searching) begin
      step_end = tick == SearchEnd;
    end else begin
      step_end = tick == StageEnd;
    end
  end

  // Advance the step and tick
  // The capture starts the tick at -1, so that the group captured in a
  // cycle is the tick of that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= StepCapture;
      tick <= '0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      step <= StepCapture;
      tick <= '1;
    end else if (busy && step_end) begin
      busy <= !searching;
      step <= searching ? StepCapture : step + 4'd1;
      tick <= '0;
    end else if (busy) begin
      tick <= tick + 10'd1;
    end
  end

  // Capture groups 0 to 255, flagged one cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
    end else begin
      capture <= busy && step == StepCapture && (tick == '1 || tick < CaptureEnd - 10'd1);
    end
  end

  assign capture_address = tick[7:0];

  // Issue 512 butterflies per stage and 256 search reads
  always_comb begin
    if (searching) begin
      issue = tick[9:8] == 2'b00;
    end else begin
      issue = step != StepCapture && !tick[9];
    end
  end

  // Mask the index to the twiddle, e = (i >> (9 - s)) << (9 - s)
  logic [8:0] twiddle_mask;

  for (genvar k = 0; k < 9; k++) begin : g_mask
    assign twiddle_mask[k] = step >= 4'(10 - k);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_index <= '0;
      read_high <= 1'b0;
      read_first <= 1'b0;
      read_source_b <= 1'b0;
      read_search <= 1'b0;
    end else begin
      read_valid <= busy && issue;
      read_index <= tick[8:0];
      read_high <= tick[8] && twiddle_mask[8];
      read_first <= step == StepFirst;
      read_source_b <= !step[0];
      read_search <= searching;
    end
  end

  assign twiddle_address = read_index[7:0] & twiddle_mask[7:0];

  // Pulse done in the last cycle of the search
  assign last = busy && searching && tick == SearchEnd - 10'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= last;
    end
  end

endmodule
