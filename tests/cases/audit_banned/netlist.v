// ----------------------------------------------------------------
// netlist.v  -  netlist with cells outside the approved lists
// ----------------------------------------------------------------

module audit_banned (core_clk, adc_clk, fab_clk, a, b, c, d, enable, y, q);
  input core_clk;
  input adc_clk;
  input fab_clk;
  input a;
  input b;
  input c;
  input d;
  input enable;
  output y;
  output [1:0] q;
  wire core_clk;
  wire adc_clk;
  wire fab_clk;
  wire a;
  wire b;
  wire c;
  wire d;
  wire enable;
  wire y;
  wire [1:0] q;
  wire nand_out;
  wire delayed;
  wire gated_clock;
  wire buffered_clock;
  wire free_clock;
  wire tie_high;

  // Four-high stack
  sg13g2_nand4_1 u_nand4 (
    .A(a),
    .B(b),
    .C(c),
    .D(d),
    .Y(nand_out)
  );

  // Delay cell
  sg13g2_dlygate4sd3_1 u_delay (
    .A(nand_out),
    .X(delayed)
  );

  // Clock gate without test enable
  sg13g2_lgcp_1 u_gate (
    .CLK(core_clk),
    .GATE(enable),
    .GCLK(gated_clock)
  );

  // Drive 1 buffer on a clock net
  sg13g2_buf_1 u_clock_buffer (
    .A(gated_clock),
    .X(buffered_clock)
  );

  sg13g2_tiehi u_tie (
    .L_HI(tie_high)
  );

  sg13g2_dfrbp_1 \u_state_reg[0]  (
    .CLK(buffered_clock),
    .D(delayed),
    .Q(q[0]),
    .RESET_B(tie_high)
  );

  // Approved path: drive 4 buffer and a flip-flop
  sg13g2_buf_4 u_clock_root (
    .A(adc_clk),
    .X(free_clock)
  );

  sg13g2_dfrbp_1 \u_state_reg[1]  (
    .CLK(free_clock),
    .D(a),
    .Q(q[1]),
    .RESET_B(tie_high)
  );

  assign y = nand_out;
endmodule
