// ----------------------------------------------------------------
// bbrx_search_sequencer.sv  -  code taps and symbol timing per row
// ----------------------------------------------------------------

module bbrx_search_sequencer
  import bbrx_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        clear,

  // Replay position, pin-register stage
  input  logic                        pass_start,
  input  logic [3:0]                  pass,
  input  logic [1:0]                  window,

  // Column stage
  input  logic                        column_valid,
  output logic [ROWS-1:0]             row_code,

  // Correlator input stage
  output logic [ROWS-1:0]             row_restart,

  // Energy lanes
  output logic [PHASES-1:0][ROWS-1:0] lane_select,
  output logic                        lane_square,
  output logic                        lane_accumulate,
  output logic [PHASES-1:0]           lane_first,

  // Peak picker
  output logic                        hypothesis_valid,
  output logic [5:0]                  hypothesis_offset,
  output logic [1:0]                  hypothesis_window
);

  localparam int          SYMBOLS   = 7;
  localparam logic [4:0]  LAST_CHIP = 5'(CODE_LENGTH - 1);

  // ----------------------------------------------------------------
  // Pass tables
  // ----------------------------------------------------------------

  // Row 0 of pass j starts at offset jR, so its code index at address 0 is -jR
  logic [4:0] pass_code_start;
  logic [5:0] group_offset;
  logic [3:0] group_pass;

  always_comb begin
    pass_code_start = '0;
    group_offset    = '0;
    for (int j = 0; j < PASSES; j++) begin
      if (pass == 4'(j)) begin
        pass_code_start = 5'((CODE_LENGTH - (j * ROWS) % CODE_LENGTH) % CODE_LENGTH);
      end
      if (group_pass == 4'(j)) begin
        group_offset = 6'(j * ROWS);
      end
    end
  end

  // ----------------------------------------------------------------
  // Row 0 code index, column stage
  // ----------------------------------------------------------------

  logic [4:0] chip_count;
  logic [4:0] chip_count_next;

  always_comb begin
    if (pass_start) begin
      chip_count_next = pass_code_start;
    end else if (chip_count == LAST_CHIP) begin
      chip_count_next = 5'd0;
    end else begin
      chip_count_next = chip_count + 5'd1;
    end
  end

  // Row r runs r cycles behind row 0, so its taps and flags are row 0's
  // delayed by r. Near a pass boundary the delayed values still belong to
  // the old pass, which is what that row's last symbol needs.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_count  <= '0;
      row_code    <= '0;
      row_restart <= '0;
    end else begin
      chip_count  <= chip_count_next;
      row_code    <= {row_code[ROWS-2:0], CODE[chip_count_next]};
      row_restart <= {row_restart[ROWS-2:0], chip_count == 5'd0};
    end
  end

  // ----------------------------------------------------------------
  // Symbol ends of row 0
  // ----------------------------------------------------------------

  // Before row 0's first chip of a pass the count wraps through 30 once,
  // ending a partial symbol, so ends count only once a symbol has started
  logic       symbol_started;
  logic [2:0] symbols_ended;
  logic       symbol_end;
  logic [3:0] column_pass;
  logic [1:0] column_window;

  assign symbol_end = column_valid && symbol_started && (chip_count == LAST_CHIP)
                      && (symbols_ended != 3'(SYMBOLS));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      symbol_started <= 1'b0;
      symbols_ended  <= '0;
      column_pass    <= '0;
      column_window  <= '0;
    end else if (clear) begin
      symbol_started <= 1'b0;
      symbols_ended  <= '0;
    end else if (pass_start) begin
      symbol_started <= 1'b0;
      symbols_ended  <= '0;
      column_pass    <= pass;
      column_window  <= window;
    end else begin
      if (column_valid && (chip_count == 5'd0)) begin
        symbol_started <= 1'b1;
      end
      if (symbol_end) begin
        symbols_ended <= symbols_ended + 3'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Symbol group
  // ----------------------------------------------------------------

  // The R rows end one symbol on consecutive cycles, a group. Groups are
  // 31 cycles apart, so one set of group registers serves every row.
  logic       group_last;
  logic [1:0] group_window;
  logic       symbol_end_input;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      group_last   <= 1'b0;
      group_pass   <= '0;
      group_window <= '0;
    end else if (symbol_end) begin
      group_last   <= (symbols_ended == 3'(SYMBOLS - 1));
      group_pass   <= column_pass;
      group_window <= column_window;
    end
  end

  // ----------------------------------------------------------------
  // Lane control
  // ----------------------------------------------------------------

  logic [ROWS-1:0] row_select;
  logic            square_valid;
  logic [2:0]      square_row;
  logic [2:0]      select_row;
  logic [2:0]      accumulate_row;

  always_comb begin
    select_row = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (row_select[r]) begin
        select_row = 3'(r);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      symbol_end_input <= 1'b0;
      row_select       <= '0;
      square_valid     <= 1'b0;
      square_row       <= '0;
      lane_accumulate  <= 1'b0;
      accumulate_row   <= '0;
    end else if (clear) begin
      symbol_end_input <= 1'b0;
      row_select       <= '0;
      square_valid     <= 1'b0;
      lane_accumulate  <= 1'b0;
    end else begin
      symbol_end_input <= symbol_end;
      row_select       <= {row_select[ROWS-2:0], symbol_end_input};
      square_valid     <= |row_select;
      square_row       <= select_row;
      lane_accumulate  <= square_valid;
      accumulate_row   <= square_row;
    end
  end

  assign lane_square = square_valid;

  // One row a cycle reaches the lanes, the sharing that one lane a column rests on
  assert property (@(posedge clock) disable iff (!reset_n)
    (row_select & (row_select - 1'b1)) == '0);

  // ----------------------------------------------------------------
  // Lane copies
  // ----------------------------------------------------------------

  for (genvar p = 0; p < PHASES; p++) begin : g_lane

    logic [ROWS-1:0] select;
    logic            first;

    // One copy a lane, kept from merging, so no register drives all eight lanes
    (* keep *)
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        select <= '0;
      end else if (clear) begin
        select <= '0;
      end else begin
        select <= {row_select[ROWS-2:0], symbol_end_input};
      end
    end

    (* keep *)
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        first <= 1'b0;
      end else if (symbol_end) begin
        first <= (symbols_ended == 3'd0);
      end
    end

    assign lane_select[p] = select;
    assign lane_first[p]  = first;

  end

  // ----------------------------------------------------------------
  // Finished hypotheses
  // ----------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hypothesis_valid  <= 1'b0;
      hypothesis_offset <= '0;
      hypothesis_window <= '0;
    end else if (clear) begin
      hypothesis_valid  <= 1'b0;
    end else begin
      hypothesis_valid  <= lane_accumulate && group_last;
      hypothesis_offset <= group_offset + 6'(accumulate_row);
      hypothesis_window <= group_window;
    end
  end

endmodule
