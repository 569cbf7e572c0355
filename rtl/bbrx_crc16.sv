// ----------------------------------------------------------------
// bbrx_crc16.sv  -  CRC-16 over received frame bytes
// ----------------------------------------------------------------

module bbrx_crc16
  import bbrx_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        update,
  input  logic [7:0]  data,
  output logic        next_zero
);

  logic [15:0] crc;
  logic [15:0] crc_next;

  // Byte in, MSB first
  always_comb begin
    crc_next = crc;
    for (int i = 7; i >= 0; i--) begin
      if (crc_next[15] ^ data[i]) begin
        crc_next = {crc_next[14:0], 1'b0} ^ CRC_POLYNOMIAL;
      end else begin
        crc_next = {crc_next[14:0], 1'b0};
      end
    end
  end

  assign next_zero = (crc_next == 16'h0000);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      crc <= CRC_INITIAL;
    end else if (clear) begin
      crc <= CRC_INITIAL;
    end else if (update) begin
      crc <= crc_next;
    end
  end

endmodule
