// ----------------------------------------------------------------
// bbrx_tracking_dll.sv  -  delay-locked loop, prompt and code index
// ----------------------------------------------------------------

module bbrx_tracking_dll (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               load,
  input  logic [2:0]         load_phase,
  input  logic               chip_step,
  input  logic               sum_valid,
  input  logic [1:0]         sum_tap,
  input  logic signed [10:0] sum_i,
  input  logic signed [10:0] sum_q,
  input  logic [1:0]         block_shift,
  input  logic [2:0]         threshold_shift,
  output logic [2:0]         prompt_phase,
  output logic [4:0]         code_index,
  output logic               skip,
  output logic               decided,
  output logic [2:0]         decided_phase,
  output logic               move_later,
  output logic               move_earlier
);

  localparam logic [1:0] TAP_EARLY  = 2'd0;
  localparam logic [1:0] TAP_PROMPT = 2'd1;
  localparam logic [1:0] TAP_LATE   = 2'd2;
  localparam logic [4:0] LAST_CHIP  = 5'd30;

  // ----------------------------------------------------------------
  // Magnitudes, |I| + |Q|
  // ----------------------------------------------------------------

  logic        magnitude_valid;
  logic [1:0]  magnitude_tap;
  logic [11:0] magnitude;
  logic [10:0] absolute_i;
  logic [10:0] absolute_q;

  // One's complement, a bias of half a step that early and late share
  assign absolute_i = sum_i ^ {11{sum_i[10]}};
  assign absolute_q = sum_q ^ {11{sum_q[10]}};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      magnitude_valid <= 1'b0;
      magnitude_tap   <= '0;
      magnitude       <= '0;
    end else begin
      magnitude_valid <= sum_valid && !load;
      if (sum_valid) begin
        magnitude_tap <= sum_tap;
        magnitude     <= 12'(absolute_i) + 12'(absolute_q);
      end
    end
  end

  // ----------------------------------------------------------------
  // Block sums
  // ----------------------------------------------------------------

  logic signed [15:0] difference;
  logic [14:0]        strength;
  logic [14:0]        threshold;
  logic [2:0]         block_count;
  logic [2:0]         block_last;
  logic               block_end;

  assign block_last = 3'((4'd1 << block_shift) - 4'd1);

  // Late minus early over the block, against the prompt sum scaled down
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      difference  <= '0;
      strength    <= '0;
      threshold   <= '0;
      block_count <= '0;
      block_end   <= 1'b0;
    end else if (load || block_end) begin
      difference  <= '0;
      strength    <= '0;
      block_count <= load ? 3'd0 : block_count;
      block_end   <= 1'b0;
    end else if (magnitude_valid) begin
      case (magnitude_tap)
        TAP_EARLY: begin
          difference <= difference - 16'(magnitude);
        end
        TAP_PROMPT: begin
          strength <= strength + 15'(magnitude);
        end
        TAP_LATE: begin
          difference <= difference + 16'(magnitude);
          if (block_count == block_last) begin
            block_count <= '0;
            block_end   <= 1'b1;
            threshold   <= strength >> threshold_shift;
          end else begin
            block_count <= block_count + 3'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Decision
  // ----------------------------------------------------------------

  logic later;
  logic earlier;

  assign later         = block_end && (difference > $signed({1'b0, threshold}));
  assign earlier       = block_end && (difference < -$signed({1'b0, threshold}));
  assign decided       = later || earlier;
  assign decided_phase = later ? prompt_phase + 3'd1 : prompt_phase - 3'd1;
  assign move_later    = later && (prompt_phase == 3'd7);
  assign move_earlier  = earlier && (prompt_phase == 3'd0);

  // The prompt phase register is the decision register and drives the
  // selects directly.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      prompt_phase <= '0;
    end else if (load) begin
      prompt_phase <= load_phase;
    end else if (decided) begin
      prompt_phase <= decided_phase;
    end
  end

  // ----------------------------------------------------------------
  // Code index
  // ----------------------------------------------------------------

  // A step out of the current chip moves the code index in the same cycle.
  // Later: the next chip repeats a code chip and is skipped. Earlier: one
  // code chip is passed over, so that symbol sums 30 chips.
  logic [4:0] index_minus_one;
  logic [4:0] index_plus_one;
  logic [4:0] index_plus_two;

  assign index_minus_one = (code_index == 5'd0) ? LAST_CHIP : code_index - 5'd1;
  assign index_plus_one  = (code_index == LAST_CHIP) ? 5'd0 : code_index + 5'd1;
  assign index_plus_two  = (code_index == LAST_CHIP) ? 5'd1 :
                           (code_index == LAST_CHIP - 5'd1) ? 5'd0 : code_index + 5'd2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      code_index <= '0;
    end else if (load) begin
      code_index <= '0;
    end else begin
      case ({chip_step, move_later, move_earlier})
        3'b100:  code_index <= index_plus_one;
        3'b010:  code_index <= index_minus_one;
        3'b001:  code_index <= index_plus_one;
        3'b101:  code_index <= index_plus_two;
        default: code_index <= code_index;
      endcase
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      skip <= 1'b0;
    end else if (load) begin
      skip <= 1'b0;
    end else if (move_later) begin
      skip <= 1'b1;
    end else if (chip_step) begin
      skip <= 1'b0;
    end
  end

endmodule
