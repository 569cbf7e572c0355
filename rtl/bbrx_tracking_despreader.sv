// ----------------------------------------------------------------
// bbrx_tracking_despreader.sv  -  early, prompt and late symbol sums
// ----------------------------------------------------------------

module bbrx_tracking_despreader (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic signed [5:0]  in_i,
  input  logic signed [5:0]  in_q,
  input  logic [1:0]         in_tap,
  input  logic               in_last,
  output logic               sum_valid,
  output logic [1:0]         sum_tap,
  output logic signed [10:0] sum_i,
  output logic signed [10:0] sum_q
);

  // Taps 0 early, 1 prompt, 2 late, one accumulator pair each
  logic signed [10:0] accumulator_i [3];
  logic signed [10:0] accumulator_q [3];
  logic signed [10:0] next_i;
  logic signed [10:0] next_q;

  assign next_i = accumulator_i[in_tap] + 11'(in_i);
  assign next_q = accumulator_q[in_tap] + 11'(in_q);

  // The last chip of a symbol empties its accumulator, so the next symbol
  // starts from zero whichever chip it starts on.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int tap = 0; tap < 3; tap++) begin
        accumulator_i[tap] <= '0;
        accumulator_q[tap] <= '0;
      end
    end else if (clear) begin
      for (int tap = 0; tap < 3; tap++) begin
        accumulator_i[tap] <= '0;
        accumulator_q[tap] <= '0;
      end
    end else if (in_valid) begin
      accumulator_i[in_tap] <= in_last ? 11'sd0 : next_i;
      accumulator_q[in_tap] <= in_last ? 11'sd0 : next_q;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      sum_tap   <= '0;
      sum_i     <= '0;
      sum_q     <= '0;
    end else begin
      sum_valid <= in_valid && in_last && !clear;
      if (in_valid && in_last) begin
        sum_tap <= in_tap;
        sum_i   <= next_i;
        sum_q   <= next_q;
      end
    end
  end

endmodule
