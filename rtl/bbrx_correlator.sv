// ----------------------------------------------------------------
// bbrx_correlator.sv  -  complex despreader and symbol accumulator
// ----------------------------------------------------------------

module bbrx_correlator (
  input  logic       clock,

  // Column stage
  input  logic       load,
  input  logic [7:0] sample,
  input  logic       code,

  // Correlator input stage
  input  logic       accumulate,
  input  logic       restart,

  output logic [8:0] sum_i,
  output logic [8:0] sum_q
);

  // A chip of value -1 is taken as the one's complement of the sample, one
  // short of its negative. A symbol covers the whole code, whose 16 chips of
  // value -1 are made up by starting each symbol from 16 instead of 0.
  localparam logic [8:0] SYMBOL_START = 9'd16;

  // ----------------------------------------------------------------
  // Correlator input register
  // ----------------------------------------------------------------

  logic [3:0] despread_i;
  logic [3:0] despread_q;

  always_ff @(posedge clock) begin
    if (load) begin
      despread_i <= sample[7:4] ^ {4{code}};
      despread_q <= sample[3:0] ^ {4{code}};
    end
  end

  // ----------------------------------------------------------------
  // Accumulators
  // ----------------------------------------------------------------

  logic [8:0] base_i;
  logic [8:0] base_q;

  assign base_i = restart ? SYMBOL_START : sum_i;
  assign base_q = restart ? SYMBOL_START : sum_q;

  always_ff @(posedge clock) begin
    if (accumulate) begin
      sum_i <= base_i + {{5{despread_i[3]}}, despread_i};
      sum_q <= base_q + {{5{despread_q[3]}}, despread_q};
    end
  end

endmodule
