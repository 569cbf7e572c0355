// ----------------------------------------------------------------
// bbrx_search.sv  -  preamble search over code offset and phase
// ----------------------------------------------------------------

module bbrx_search
  import bbrx_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  // Chip stream
  input  logic        chip_valid,
  input  logic [63:0] chip_word,
  input  logic [4:0]  chip_index,

  // Control
  input  logic        start,
  input  logic        stop,
  input  logic [2:0]  windows,
  input  logic [7:0]  threshold,

  // Result
  output logic        result_valid,
  output logic        result_found,
  output logic [4:0]  result_offset,
  output logic [2:0]  result_phase,
  output logic [19:0] result_energy,
  output logic [2:0]  result_window,
  output logic [15:0] cycles,
  output logic [7:0]  passes,
  output logic        busy
);

  logic clear;

  assign clear = start || stop;

  // ----------------------------------------------------------------
  // Window count
  // ----------------------------------------------------------------

  logic [1:0] window_count;

  always_comb begin
    if (windows == 3'd0) begin
      window_count = 2'd1;
    end else if (windows > 3'(WINDOW_CAP)) begin
      window_count = 2'(WINDOW_CAP);
    end else begin
      window_count = windows[1:0];
    end
  end

  // ----------------------------------------------------------------
  // Capture and replay
  // ----------------------------------------------------------------

  logic        window_first_read;
  logic [1:0]  window_first_number;
  logic        replay_pass_start;
  logic [3:0]  replay_pass;
  logic [1:0]  replay_window;
  logic        column_valid;
  logic [63:0] column_word;

  bbrx_search_capture u_capture (
    .clock               (clock),
    .reset_n             (reset_n),
    .chip_valid          (chip_valid),
    .chip_word           (chip_word),
    .chip_index          (chip_index),
    .start               (start),
    .stop                (stop),
    .window_count        (window_count),
    .window_first_read   (window_first_read),
    .window_first_number (window_first_number),
    .replay_pass_start   (replay_pass_start),
    .replay_pass         (replay_pass),
    .replay_window       (replay_window),
    .column_valid        (column_valid),
    .column_word         (column_word)
  );

  // ----------------------------------------------------------------
  // Row timing
  // ----------------------------------------------------------------

  logic [ROWS-1:0]             row_code;
  logic [ROWS-1:0]             row_restart;
  logic [PHASES-1:0][ROWS-1:0] lane_select;
  logic                        lane_square;
  logic                        lane_accumulate;
  logic [PHASES-1:0]           lane_first;
  logic                        hypothesis_valid;
  logic [5:0]                  hypothesis_offset;
  logic [1:0]                  hypothesis_window;

  bbrx_search_sequencer u_sequencer (
    .clock             (clock),
    .reset_n           (reset_n),
    .clear             (clear),
    .pass_start        (replay_pass_start),
    .pass              (replay_pass),
    .window            (replay_window),
    .column_valid      (column_valid),
    .row_code          (row_code),
    .row_restart       (row_restart),
    .lane_select       (lane_select),
    .lane_square       (lane_square),
    .lane_accumulate   (lane_accumulate),
    .lane_first        (lane_first),
    .hypothesis_valid  (hypothesis_valid),
    .hypothesis_offset (hypothesis_offset),
    .hypothesis_window (hypothesis_window)
  );

  // ----------------------------------------------------------------
  // Correlators
  // ----------------------------------------------------------------

  logic [PHASES-1:0][ROWS-1:0][8:0] sum_i;
  logic [PHASES-1:0][ROWS-1:0][8:0] sum_q;

  bbrx_correlator_array u_array (
    .clock        (clock),
    .reset_n      (reset_n),
    .clear        (clear),
    .column_valid (column_valid),
    .column_word  (column_word),
    .row_code     (row_code),
    .row_restart  (row_restart),
    .sum_i        (sum_i),
    .sum_q        (sum_q)
  );

  // ----------------------------------------------------------------
  // Energy lanes
  // ----------------------------------------------------------------

  logic [PHASES-1:0][19:0] energy;

  for (genvar p = 0; p < PHASES; p++) begin : g_lane

    bbrx_energy_lane u_lane (
      .clock      (clock),
      .sum_i      (sum_i[p]),
      .sum_q      (sum_q[p]),
      .select     (lane_select[p]),
      .square     (lane_square),
      .accumulate (lane_accumulate),
      .first      (lane_first[p]),
      .energy     (energy[p])
    );

  end

  // ----------------------------------------------------------------
  // Peak picker
  // ----------------------------------------------------------------

  logic        result_next;
  logic [1:0]  result_next_window;
  logic [1:0]  picked_window;
  logic [27:0] energy_sum;

  bbrx_peak_picker u_picker (
    .clock              (clock),
    .reset_n            (reset_n),
    .clear              (clear),
    .hypothesis_valid   (hypothesis_valid),
    .hypothesis_offset  (hypothesis_offset),
    .hypothesis_window  (hypothesis_window),
    .energy             (energy),
    .threshold          (threshold),
    .result_next        (result_next),
    .result_next_window (result_next_window),
    .result_valid       (result_valid),
    .result_found       (result_found),
    .result_offset      (result_offset),
    .result_phase       (result_phase),
    .result_energy      (result_energy),
    .result_window      (picked_window),
    .energy_sum         (energy_sum)
  );

  assign result_window = {1'b0, picked_window};

  // Passes read 0 until the first result
  logic result_seen;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_seen <= 1'b0;
    end else if (result_valid) begin
      result_seen <= 1'b1;
    end
  end

  assign passes = result_seen ? 8'(PASSES) : 8'd0;

  // ----------------------------------------------------------------
  // Search time
  // ----------------------------------------------------------------

  // Window n's search can start before window n - 1's result, so each bank
  // keeps its own count, from the first read address to the result
  logic [1:0]       count_running;
  logic [1:0][11:0] count_value;
  logic             first_read_bank;
  logic             result_bank;

  assign first_read_bank = ~window_first_number[0];
  assign result_bank     = ~result_next_window[0];

  for (genvar b = 0; b < 2; b++) begin : g_search_time

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        count_running[b] <= 1'b0;
        count_value[b]   <= '0;
      end else if (clear) begin
        count_running[b] <= 1'b0;
      end else if (window_first_read && (first_read_bank == 1'(b))) begin
        count_running[b] <= 1'b1;
        count_value[b]   <= '0;
      end else if (count_running[b]) begin
        count_value[b] <= count_value[b] + 12'd1;
        if (result_next && (result_bank == 1'(b))) begin
          count_running[b] <= 1'b0;
        end
      end
    end

  end

  // The count reads 0 while the address register holds the first read
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycles <= '0;
    end else if (result_next) begin
      cycles <= 16'(count_value[result_bank]) + 16'd1;
    end
  end

  // ----------------------------------------------------------------
  // Busy
  // ----------------------------------------------------------------

  logic [1:0] results_left;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      results_left <= '0;
      busy         <= 1'b0;
    end else if (start) begin
      results_left <= window_count;
      busy         <= 1'b1;
    end else if (stop) begin
      results_left <= '0;
      busy         <= 1'b0;
    end else if (result_valid) begin
      results_left <= results_left - 2'd1;
      busy         <= (results_left != 2'd1);
    end
  end

endmodule
