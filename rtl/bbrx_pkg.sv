// ----------------------------------------------------------------
// bbrx_pkg.sv  -  receiver size and air-interface constants
// ----------------------------------------------------------------

package bbrx_pkg;

  // ----------------------------------------------------------------
  // Size
  // ----------------------------------------------------------------

  localparam int CORRELATORS  = 32;
  localparam int PHASES       = 8;
  localparam int ROWS         = CORRELATORS / PHASES;
  localparam int CODE_LENGTH  = 31;
  localparam int PASSES       = (CODE_LENGTH + ROWS - 1) / ROWS;
  localparam int WINDOW_CHIPS = 248;
  localparam int WINDOW_CAP   = (CORRELATORS == 24) ? 1 : (CORRELATORS == 48) ? 3 : 2;
  localparam int SCAN_CHAINS  = 8;

  // ----------------------------------------------------------------
  // Air interface
  // ----------------------------------------------------------------

  // CODE[n] is chip n of the m-sequence x^5 + x^2 + 1; bit 0 is +1
  localparam logic [30:0] CODE = 31'b0011010010000101011101100011111;

  // Start-of-frame delimiter, bit i received i-th (bytes 0xD7, 0x46)
  localparam logic [15:0] SFD = 16'h46D7;

  // Tracking loop settings after reset, and the writable LOOP_CFG bits
  localparam logic [31:0] LOOP_CONFIG_RESET = 32'h0023_32A1;
  localparam logic [31:0] LOOP_CONFIG_MASK  = 32'h0073_7FFF;

  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;
  localparam logic [15:0] CRC_INITIAL    = 16'hFFFF;

  // ----------------------------------------------------------------
  // Receiver states and slot results
  // ----------------------------------------------------------------

  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_ARMED  = 3'd1;
  localparam logic [2:0] STATE_SEARCH = 3'd2;
  localparam logic [2:0] STATE_TRACK  = 3'd3;
  localparam logic [2:0] STATE_FRAME  = 3'd4;

  localparam logic [2:0] RESULT_NONE         = 3'd0;
  localparam logic [2:0] RESULT_PACKET_GOOD  = 3'd1;
  localparam logic [2:0] RESULT_CRC_ERROR    = 3'd2;
  localparam logic [2:0] RESULT_NO_PEAK      = 3'd3;
  localparam logic [2:0] RESULT_SFD_TIMEOUT  = 3'd4;
  localparam logic [2:0] RESULT_SLOT_TIMEOUT = 3'd5;
  localparam logic [2:0] RESULT_STREAM_LOST  = 3'd6;
  localparam logic [2:0] RESULT_ABORTED      = 3'd7;

endpackage
