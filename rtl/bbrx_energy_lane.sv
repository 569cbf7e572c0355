// ----------------------------------------------------------------
// bbrx_energy_lane.sv  -  symbol energy accumulation for one column
// ----------------------------------------------------------------

module bbrx_energy_lane
  import bbrx_pkg::*;
(
  input  logic                     clock,

  // Symbol sums of the column's rows
  input  logic [ROWS-1:0][8:0]     sum_i,
  input  logic [ROWS-1:0][8:0]     sum_q,

  // Control
  input  logic [ROWS-1:0]          select,
  input  logic                     square,
  input  logic                     accumulate,
  input  logic                     first,

  output logic [19:0]              energy
);

  // ----------------------------------------------------------------
  // Row select and magnitude
  // ----------------------------------------------------------------

  logic [8:0] selected_i;
  logic [8:0] selected_q;
  logic [7:0] magnitude_i;
  logic [7:0] magnitude_q;

  always_comb begin
    selected_i = '0;
    selected_q = '0;
    for (int r = 0; r < ROWS; r++) begin
      selected_i = selected_i | (sum_i[r] & {9{select[r]}});
      selected_q = selected_q | (sum_q[r] & {9{select[r]}});
    end
  end

  // A symbol sum is at most 248 in magnitude, so eight bits hold it
  always_ff @(posedge clock) begin
    if (|select) begin
      magnitude_i <= selected_i[8] ? 8'(-selected_i) : selected_i[7:0];
      magnitude_q <= selected_q[8] ? 8'(-selected_q) : selected_q[7:0];
    end
  end

  // ----------------------------------------------------------------
  // Sum of squares, carry-save
  // ----------------------------------------------------------------

  function automatic logic [33:0] carry_save(
    input logic [16:0] a,
    input logic [16:0] b,
    input logic [16:0] c
  );
    logic [16:0] sum;
    logic [16:0] carry;
    sum   = a ^ b ^ c;
    carry = 17'(((a & b) | (a & c) | (b & c)) << 1);
    return {carry, sum};
  endfunction

  // Row n of x^2 holds x[n] * 4^n and the cross terms x[n] x[m] 2^(n+m+1), m > n
  function automatic logic [16:0] square_row(input logic [7:0] x, input int n);
    logic [16:0] row;
    row = (17'(x) >> (n + 1)) << (2 * n + 2);
    row = row | (17'd1 << (2 * n));
    return x[n] ? row : 17'd0;
  endfunction

  logic [15:0][16:0] partial;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      partial[2*n]   = square_row(magnitude_i, n);
      partial[2*n+1] = square_row(magnitude_q, n);
    end
  end

  // Wallace tree, 16 rows to 2. The sums stay below 2^17, so no carry is lost.
  logic [4:0][16:0] level1_sum;
  logic [4:0][16:0] level1_carry;
  logic [2:0][16:0] level2_sum;
  logic [2:0][16:0] level2_carry;
  logic [1:0][16:0] level3_sum;
  logic [1:0][16:0] level3_carry;
  logic [1:0][16:0] level4_sum;
  logic [1:0][16:0] level4_carry;
  logic [16:0]      level5_sum;
  logic [16:0]      level5_carry;
  logic [16:0]      level6_sum;
  logic [16:0]      level6_carry;

  assign {level1_carry[0], level1_sum[0]} = carry_save(partial[0],  partial[1],  partial[2]);
  assign {level1_carry[1], level1_sum[1]} = carry_save(partial[3],  partial[4],  partial[5]);
  assign {level1_carry[2], level1_sum[2]} = carry_save(partial[6],  partial[7],  partial[8]);
  assign {level1_carry[3], level1_sum[3]} = carry_save(partial[9],  partial[10], partial[11]);
  assign {level1_carry[4], level1_sum[4]} = carry_save(partial[12], partial[13], partial[14]);

  assign {level2_carry[0], level2_sum[0]} = carry_save(level1_sum[0],   level1_carry[0], level1_sum[1]);
  assign {level2_carry[1], level2_sum[1]} = carry_save(level1_carry[1], level1_sum[2],   level1_carry[2]);
  assign {level2_carry[2], level2_sum[2]} = carry_save(level1_sum[3],   level1_carry[3], level1_sum[4]);

  assign {level3_carry[0], level3_sum[0]} = carry_save(level2_sum[0],   level2_carry[0], level2_sum[1]);
  assign {level3_carry[1], level3_sum[1]} = carry_save(level2_carry[1], level2_sum[2],   level2_carry[2]);

  assign {level4_carry[0], level4_sum[0]} = carry_save(level3_sum[0],   level3_carry[0], level3_sum[1]);
  assign {level4_carry[1], level4_sum[1]} = carry_save(level3_carry[1], level1_carry[4], partial[15]);

  assign {level5_carry, level5_sum} = carry_save(level4_sum[0], level4_carry[0], level4_sum[1]);

  assign {level6_carry, level6_sum} = carry_save(level5_sum, level5_carry, level4_carry[1]);

  logic [16:0] square_sum;
  logic [16:0] square_carry;

  always_ff @(posedge clock) begin
    if (square) begin
      square_sum   <= level6_sum;
      square_carry <= level6_carry;
    end
  end

  // ----------------------------------------------------------------
  // Hypothesis energies
  // ----------------------------------------------------------------

  // The rows' symbol ends arrive in row order, so the R energies circulate:
  // the head is the row being updated and its new value enters at the tail
  logic [ROWS-1:0][19:0] store;
  logic [19:0]           head;
  logic [19:0]           total_sum;
  logic [19:0]           total_carry;

  assign head = first ? 20'd0 : store[0];

  always_comb begin
    total_sum   = head ^ 20'(square_sum) ^ 20'(square_carry);
    total_carry = 20'(((head & 20'(square_sum)) | (head & 20'(square_carry)) | (20'(square_sum) & 20'(square_carry))) << 1);
  end

  always_ff @(posedge clock) begin
    if (accumulate) begin
      store <= {total_sum + total_carry, store[ROWS-1:1]};
    end
  end

  assign energy = store[ROWS-1];

endmodule
