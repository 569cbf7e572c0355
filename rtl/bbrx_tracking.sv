// ----------------------------------------------------------------
// bbrx_tracking.sv  -  code and carrier tracking, symbol decisions
// ----------------------------------------------------------------

module bbrx_tracking
  import bbrx_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        chip_valid,
  input  logic [63:0] chip_word,
  input  logic [4:0]  chip_index,
  input  logic        start,
  input  logic        stop,
  input  logic [4:0]  start_offset,
  input  logic [2:0]  start_phase,
  input  logic        frame_started,
  input  logic [31:0] loop_config,
  output logic        symbol_valid,
  output logic [1:0]  symbol_bits
);

  // ----------------------------------------------------------------
  // Loop configuration
  // ----------------------------------------------------------------

  logic [3:0] phase_shift;
  logic [3:0] frequency_shift;
  logic [3:0] aid_shift;
  logic [2:0] threshold_shift;
  logic [1:0] block_shift;
  logic [2:0] lock_symbols;

  assign phase_shift     = loop_config[3:0];
  assign frequency_shift = loop_config[7:4];
  assign aid_shift       = loop_config[11:8];
  assign threshold_shift = loop_config[14:12];
  assign block_shift     = loop_config[17:16];
  assign lock_symbols    = loop_config[22:20];

  // ----------------------------------------------------------------
  // Start and stop
  // ----------------------------------------------------------------

  typedef enum logic [1:0] {
    TRACK_IDLE,
    TRACK_WAIT,
    TRACK_RUN
  } track_state_t;

  track_state_t state;
  logic [4:0]   wait_offset;
  logic         chip_step;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state       <= TRACK_IDLE;
      wait_offset <= '0;
    end else if (stop) begin
      state <= TRACK_IDLE;
    end else if (start) begin
      state       <= TRACK_WAIT;
      wait_offset <= start_offset;
    end else if ((state == TRACK_WAIT) && chip_valid && (chip_index == wait_offset)) begin
      state <= TRACK_RUN;
    end
  end

  // The chip with the found offset enters the current word here, so the
  // first step, one chip later, despreads it with code index 0.
  assign chip_step = (state == TRACK_RUN) && chip_valid && !stop && !start;

  // ----------------------------------------------------------------
  // Previous, current and next chip words
  // ----------------------------------------------------------------

  // The stream FIFO holds chip_word until its next pop, so it serves as the
  // next word. Only phases 6 and 7 of the previous word can be selected.
  logic [63:0] current_word;
  logic [15:0] previous_phases;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      current_word    <= '0;
      previous_phases <= '0;
    end else if (chip_valid) begin
      current_word    <= chip_word;
      previous_phases <= current_word[63:48];
    end
  end

  // ----------------------------------------------------------------
  // Early, prompt and late select
  // ----------------------------------------------------------------

  // Indices 6 to 17 of the 24 phases, as 0 to 11
  logic [7:0] window [12];
  logic [2:0] prompt_phase;
  logic [7:0] early_sample;
  logic [7:0] prompt_sample;
  logic [7:0] late_sample;

  always_comb begin
    window[0]  = previous_phases[7:0];
    window[1]  = previous_phases[15:8];
    for (int p = 0; p < 8; p++) begin
      window[p + 2] = current_word[8 * p +: 8];
    end
    window[10] = chip_word[7:0];
    window[11] = chip_word[15:8];
  end

  assign early_sample  = window[4'(prompt_phase)];
  assign prompt_sample = window[4'(prompt_phase) + 4'd2];
  assign late_sample   = window[4'(prompt_phase) + 4'd4];

  // ----------------------------------------------------------------
  // Chip registers
  // ----------------------------------------------------------------

  logic [4:0]  code_index;
  logic        skip;
  logic [15:0] nco_phase;
  logic [7:0]  chip_early;
  logic [7:0]  chip_prompt;
  logic [7:0]  chip_late;
  logic [1:0]  chip_quadrant;
  logic [3:0]  chip_angle;
  logic        chip_last;
  logic        chip_use;

  // A code chip of 1 is a chip value of -1, a half turn of the derotation
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_early    <= '0;
      chip_prompt   <= '0;
      chip_late     <= '0;
      chip_quadrant <= '0;
      chip_angle    <= '0;
      chip_last     <= 1'b0;
      chip_use      <= 1'b0;
    end else if (chip_step) begin
      chip_early    <= early_sample;
      chip_prompt   <= prompt_sample;
      chip_late     <= late_sample;
      chip_quadrant <= nco_phase[15:14] + {CODE[code_index], 1'b0};
      chip_angle    <= nco_phase[13:10];
      chip_last     <= (code_index == 5'd30);
      chip_use      <= !skip;
    end
  end

  // ----------------------------------------------------------------
  // Derotation, time-shared over the taps
  // ----------------------------------------------------------------

  logic [1:0] issue_tap;
  logic       issue_active;
  logic [7:0] issue_sample;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_tap    <= '0;
      issue_active <= 1'b0;
    end else if (chip_step) begin
      issue_tap    <= 2'd0;
      issue_active <= 1'b1;
    end else if (stop || start) begin
      issue_active <= 1'b0;
    end else if (issue_active) begin
      issue_tap <= issue_tap + 2'd1;
      if (issue_tap == 2'd2) begin
        issue_active <= 1'b0;
      end
    end
  end

  always_comb begin
    case (issue_tap)
      2'd0:    issue_sample = chip_early;
      2'd1:    issue_sample = chip_prompt;
      default: issue_sample = chip_late;
    endcase
  end

  logic              rotated_valid;
  logic signed [5:0] rotated_i;
  logic signed [5:0] rotated_q;
  logic [2:0]        rotated_tag;

  bbrx_tracking_derotator u_derotator (
    .clock       (clock),
    .reset_n     (reset_n),
    .in_valid    (issue_active && chip_use),
    .in_sample   (issue_sample),
    .in_quadrant (chip_quadrant),
    .in_angle    (chip_angle),
    .in_tag      ({issue_tap, chip_last}),
    .out_valid   (rotated_valid),
    .out_i       (rotated_i),
    .out_q       (rotated_q),
    .out_tag     (rotated_tag)
  );

  // ----------------------------------------------------------------
  // Despreading
  // ----------------------------------------------------------------

  logic               sum_valid;
  logic [1:0]         sum_tap;
  logic signed [10:0] sum_i;
  logic signed [10:0] sum_q;
  logic               restart;

  assign restart = start || stop;

  bbrx_tracking_despreader u_despreader (
    .clock     (clock),
    .reset_n   (reset_n),
    .clear     (restart),
    .in_valid  (rotated_valid),
    .in_i      (rotated_i),
    .in_q      (rotated_q),
    .in_tap    (rotated_tag[2:1]),
    .in_last   (rotated_tag[0]),
    .sum_valid (sum_valid),
    .sum_tap   (sum_tap),
    .sum_i     (sum_i),
    .sum_q     (sum_q)
  );

  // ----------------------------------------------------------------
  // Decisions
  // ----------------------------------------------------------------

  logic prompt_valid;

  assign prompt_valid = sum_valid && (sum_tap == 2'd1) && (state == TRACK_RUN);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      symbol_valid <= 1'b0;
      symbol_bits  <= '0;
    end else begin
      symbol_valid <= prompt_valid && !restart;
      if (prompt_valid) begin
        symbol_bits <= {sum_q[10], sum_i[10]};
      end
    end
  end

  // ----------------------------------------------------------------
  // Carrier loop
  // ----------------------------------------------------------------

  bbrx_tracking_phase_loop u_phase_loop (
    .clock           (clock),
    .reset_n         (reset_n),
    .load            (start),
    .chip_step       (chip_step),
    .chip_middle     (chip_step && !skip && (code_index == 5'd15)),
    .chip_last       (chip_step && !skip && (code_index == 5'd30)),
    .prompt_valid    (prompt_valid && !restart),
    .prompt_i        (sum_i),
    .prompt_q        (sum_q),
    .frame_started   (frame_started),
    .phase_shift     (phase_shift),
    .frequency_shift (frequency_shift),
    .aid_shift       (aid_shift),
    .lock_symbols    (lock_symbols),
    .nco_phase       (nco_phase)
  );

  // ----------------------------------------------------------------
  // Delay-locked loop
  // ----------------------------------------------------------------

  logic       decided;
  logic [2:0] decided_phase;
  logic       move_later;
  logic       move_earlier;

  bbrx_tracking_dll u_dll (
    .clock           (clock),
    .reset_n         (reset_n),
    .load            (start),
    .load_phase      (start_phase),
    .chip_step       (chip_step),
    .sum_valid       (sum_valid && (state == TRACK_RUN) && !restart),
    .sum_tap         (sum_tap),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .block_shift     (block_shift),
    .threshold_shift (threshold_shift),
    .prompt_phase    (prompt_phase),
    .code_index      (code_index),
    .skip            (skip),
    .decided         (decided),
    .decided_phase   (decided_phase),
    .move_later      (move_later),
    .move_earlier    (move_earlier)
  );

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // Icarus has no concurrent assertions, so its four-state run skips them
`ifndef SYNTHESIS
`ifndef __ICARUS__

  // The select acts in the cycle after the loop filter decides
  property select_follows_decision;
    @(posedge clock) disable iff (!reset_n)
      (decided && !start) |=> (prompt_phase == $past(decided_phase));
  endproperty

  assert property (select_follows_decision)
    else $error("prompt select is not the phase decided one cycle earlier");

  // A step out of the chip moves the code index in the same cycle
  property code_index_follows_step;
    @(posedge clock) disable iff (!reset_n)
      (move_later && !chip_step && !start) |=> (code_index == (($past(code_index) == 5'd0) ? 5'd30 : $past(code_index) - 5'd1));
  endproperty

  assert property (code_index_follows_step)
    else $error("code index did not move with the chip boundary step");

  // The derotator issues three taps, so chips must be three cycles apart. The
  // gated clock stops between slots, so the two edges after a start still hold
  // the last slot's values in $past
  property chip_spacing;
    @(posedge clock) disable iff (!reset_n)
      chip_valid && !start && !$past(start) && !$past(start, 2) |-> !$past(chip_valid) && !$past(chip_valid, 2);
  endproperty

  assert property (chip_spacing)
    else $error("chip words closer than three cycles");

  // An earlier step never passes over the last chip of a symbol
  property earlier_step_inside_symbol;
    @(posedge clock) disable iff (!reset_n)
      move_earlier |-> (code_index != 5'd30);
  endproperty

  assert property (earlier_step_inside_symbol)
    else $error("earlier step at the last chip of a symbol");

`endif
`endif

endmodule
