// ----------------------------------------------------------------
// bbrx_peak_picker.sv  -  running peak, energy sum and threshold test
// ----------------------------------------------------------------

module bbrx_peak_picker
  import bbrx_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    clear,

  // Finished hypotheses, one offset at all eight phases
  input  logic                    hypothesis_valid,
  input  logic [5:0]              hypothesis_offset,
  input  logic [1:0]              hypothesis_window,
  input  logic [PHASES-1:0][19:0] energy,

  input  logic [7:0]              threshold,

  output logic                    result_next,
  output logic [1:0]              result_next_window,
  output logic                    result_valid,
  output logic                    result_found,
  output logic [4:0]              result_offset,
  output logic [2:0]              result_phase,
  output logic [19:0]             result_energy,
  output logic [1:0]              result_window,
  output logic [27:0]             energy_sum
);

  localparam logic [5:0] LAST_OFFSET = 6'(CODE_LENGTH - 1);

  // ----------------------------------------------------------------
  // Phase and sum trees
  // ----------------------------------------------------------------

  // Each level keeps the left entry on a tie, so the lower phase wins
  logic             pair_valid;
  logic [5:0]       pair_offset;
  logic [1:0]       pair_window;
  logic [3:0][19:0] pair_energy;
  logic [3:0]       pair_phase;
  logic [3:0][20:0] pair_sum;

  logic             quad_valid;
  logic [5:0]       quad_offset;
  logic [1:0]       quad_window;
  logic [1:0][19:0] quad_energy;
  logic [1:0][1:0]  quad_phase;
  logic [1:0][21:0] quad_sum;

  logic             best_valid;
  logic [5:0]       best_offset;
  logic [1:0]       best_window;
  logic [19:0]      best_energy;
  logic [2:0]       best_phase;
  logic [22:0]      best_sum;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pair_valid  <= 1'b0;
      pair_offset <= '0;
      pair_window <= '0;
      quad_valid  <= 1'b0;
      quad_offset <= '0;
      quad_window <= '0;
      best_valid  <= 1'b0;
      best_offset <= '0;
      best_window <= '0;
    end else if (clear) begin
      pair_valid  <= 1'b0;
      quad_valid  <= 1'b0;
      best_valid  <= 1'b0;
    end else begin
      pair_valid  <= hypothesis_valid;
      pair_offset <= hypothesis_offset;
      pair_window <= hypothesis_window;
      quad_valid  <= pair_valid;
      quad_offset <= pair_offset;
      quad_window <= pair_window;
      best_valid  <= quad_valid;
      best_offset <= quad_offset;
      best_window <= quad_window;
    end
  end

  always_ff @(posedge clock) begin
    if (hypothesis_valid) begin
      for (int i = 0; i < 4; i++) begin
        pair_phase[i]  <= energy[2*i+1] > energy[2*i];
        pair_energy[i] <= (energy[2*i+1] > energy[2*i]) ? energy[2*i+1] : energy[2*i];
        pair_sum[i]    <= 21'(energy[2*i]) + 21'(energy[2*i+1]);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (pair_valid) begin
      for (int i = 0; i < 2; i++) begin
        quad_phase[i]  <= (pair_energy[2*i+1] > pair_energy[2*i]) ? {1'b1, pair_phase[2*i+1]} : {1'b0, pair_phase[2*i]};
        quad_energy[i] <= (pair_energy[2*i+1] > pair_energy[2*i]) ? pair_energy[2*i+1] : pair_energy[2*i];
        quad_sum[i]    <= 22'(pair_sum[2*i]) + 22'(pair_sum[2*i+1]);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (quad_valid) begin
      best_phase  <= (quad_energy[1] > quad_energy[0]) ? {1'b1, quad_phase[1]} : {1'b0, quad_phase[0]};
      best_energy <= (quad_energy[1] > quad_energy[0]) ? quad_energy[1] : quad_energy[0];
      best_sum    <= 23'(quad_sum[0]) + 23'(quad_sum[1]);
    end
  end

  // ----------------------------------------------------------------
  // Running peak and energy sum
  // ----------------------------------------------------------------

  // Offsets arrive in rising order, so a later offset replaces the peak only
  // when strictly larger. Offsets of 31 and above are masked.
  logic        best_counts;
  logic        best_first;
  logic [19:0] peak_energy;
  logic [4:0]  peak_offset;
  logic [2:0]  peak_phase;
  logic        peak_final;
  logic [1:0]  peak_window;

  assign best_counts = best_valid && (best_offset <= LAST_OFFSET);
  assign best_first  = (best_offset == 6'd0);

  always_ff @(posedge clock) begin
    if (best_counts) begin
      if (best_first || (best_energy > peak_energy)) begin
        peak_energy <= best_energy;
        peak_offset <= best_offset[4:0];
        peak_phase  <= best_phase;
      end
      if (best_first) begin
        energy_sum <= 28'(best_sum);
      end else begin
        energy_sum <= energy_sum + 28'(best_sum);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      peak_final  <= 1'b0;
      peak_window <= '0;
    end else if (clear) begin
      peak_final  <= 1'b0;
    end else begin
      peak_final <= best_valid && (best_offset == LAST_OFFSET);
      if (best_valid) begin
        peak_window <= best_window;
      end
    end
  end

  // ----------------------------------------------------------------
  // Threshold test
  // ----------------------------------------------------------------

  // Found when 3968 peak > threshold E_sum. Step 0 sets the test value to
  // -31 peak, and steps 1 to 8 take threshold E_sum bit by bit from the
  // top. The seven doublings after step 1 make the start -3968 peak, so the
  // window is found when the final value is negative. Each step adds the
  // low 19 bits in one cycle and the high 18 bits with the carry in the
  // next, to keep the carry chains short.
  localparam int LOW_BITS  = 19;
  localparam int HIGH_BITS = 18;

  logic                 test_active;
  logic [3:0]           test_step;
  logic                 test_high;
  logic [1:0]           test_window;
  logic [LOW_BITS-1:0]  test_low;
  logic [HIGH_BITS-1:0] test_upper;
  logic                 test_carry;
  logic                 test_shift_bit;
  logic [7:0]           test_threshold;
  logic                 test_setup;
  logic                 test_doubles;
  logic [36:0]          test_base;
  logic [36:0]          test_addend;
  logic [LOW_BITS:0]    low_next;
  logic [HIGH_BITS-1:0] high_next;

  assign test_setup   = (test_step == 4'd0);
  assign test_doubles = (test_step > 4'd1);

  always_comb begin
    if (test_setup) begin
      test_base   = 37'(peak_energy);
      test_addend = ~(37'(peak_energy) << 5);
    end else if (test_doubles) begin
      test_base   = {test_upper[HIGH_BITS-2:0], test_shift_bit, test_low[LOW_BITS-2:0], 1'b0};
      test_addend = test_threshold[7] ? 37'(energy_sum) : 37'd0;
    end else begin
      test_base   = {test_upper, test_low};
      test_addend = test_threshold[7] ? 37'(energy_sum) : 37'd0;
    end
  end

  // The setup step subtracts, so its low half takes a carry of 1
  assign low_next  = {1'b0, test_base[LOW_BITS-1:0]} + {1'b0, test_addend[LOW_BITS-1:0]} + (LOW_BITS+1)'(test_setup);
  assign high_next = test_base[36:LOW_BITS] + test_addend[36:LOW_BITS] + HIGH_BITS'(test_carry);

  assign result_next        = test_active && test_high && (test_step == 4'd8);
  assign result_next_window = test_window;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      test_active <= 1'b0;
      test_step   <= '0;
      test_high   <= 1'b0;
      test_window <= '0;
    end else if (clear) begin
      test_active <= 1'b0;
      test_step   <= '0;
      test_high   <= 1'b0;
    end else if (peak_final) begin
      test_active <= 1'b1;
      test_step   <= 4'd0;
      test_high   <= 1'b0;
      test_window <= peak_window;
    end else if (test_active) begin
      test_high <= ~test_high;
      if (test_high) begin
        test_step <= test_step + 4'd1;
      end
      if (result_next) begin
        test_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (peak_final) begin
      test_threshold <= threshold;
    end else if (test_active && !test_high) begin
      test_low       <= low_next[LOW_BITS-1:0];
      test_carry     <= low_next[LOW_BITS];
      test_shift_bit <= test_low[LOW_BITS-1];
    end else if (test_active && test_high) begin
      test_upper <= high_next;
      if (!test_setup) begin
        test_threshold <= {test_threshold[6:0], 1'b0};
      end
    end
  end

  // ----------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_valid  <= 1'b0;
      result_found  <= 1'b0;
      result_offset <= '0;
      result_phase  <= '0;
      result_energy <= '0;
      result_window <= '0;
    end else begin
      result_valid <= !clear && result_next;
      if (result_next) begin
        result_found  <= high_next[HIGH_BITS-1];
        result_offset <= peak_offset;
        result_phase  <= peak_phase;
        result_energy <= peak_energy;
        result_window <= test_window;
      end
    end
  end

endmodule
