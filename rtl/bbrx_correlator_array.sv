// ----------------------------------------------------------------
// bbrx_correlator_array.sv  -  eight phase columns of R correlators
// ----------------------------------------------------------------

module bbrx_correlator_array
  import bbrx_pkg::*;
(
  input  logic                               clock,
  input  logic                               reset_n,
  input  logic                               clear,

  // Column stage
  input  logic                               column_valid,
  input  logic [63:0]                        column_word,
  input  logic [ROWS-1:0]                    row_code,

  // Correlator input stage
  input  logic [ROWS-1:0]                    row_restart,

  output logic [PHASES-1:0][ROWS-1:0][8:0]   sum_i,
  output logic [PHASES-1:0][ROWS-1:0][8:0]   sum_q
);

  logic accumulate;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      accumulate <= 1'b0;
    end else begin
      accumulate <= !clear && column_valid;
    end
  end

  for (genvar p = 0; p < PHASES; p++) begin : g_column
    for (genvar r = 0; r < ROWS; r++) begin : g_row

      bbrx_correlator u_correlator (
        .clock      (clock),
        .load       (column_valid),
        .sample     (column_word[8*p+7:8*p]),
        .code       (row_code[r]),
        .accumulate (accumulate),
        .restart    (row_restart[r]),
        .sum_i      (sum_i[p][r]),
        .sum_q      (sum_q[p][r])
      );

    end
  end

endmodule
