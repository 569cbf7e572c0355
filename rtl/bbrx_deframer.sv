// ----------------------------------------------------------------
// bbrx_deframer.sv  -  start-of-frame search, byte assembly, packet writer
// ----------------------------------------------------------------

module bbrx_deframer
  import bbrx_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic        stop,
  input  logic [7:0]  sfd_deadline,
  input  logic        symbol_valid,
  input  logic [1:0]  symbol_bits,
  input  logic [1:0]  buffer_free,
  output logic        frame_started,
  output logic        sfd_timeout,
  output logic        frame_done,
  output logic        frame_crc_good,
  output logic        buffer_write,
  output logic        buffer_select,
  output logic [7:0]  buffer_address,
  output logic [31:0] buffer_data,
  output logic [3:0]  buffer_mask,
  output logic        commit_valid,
  output logic        commit_buffer,
  output logic [8:0]  commit_bytes,
  output logic        commit_crc_good,
  output logic        buffer_overrun,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        byte_last,
  output logic        byte_good,
  output logic        stream_abort
);

  typedef enum logic [1:0] {
    DEFRAME_IDLE,
    DEFRAME_HUNT,
    DEFRAME_FRAME
  } deframe_state_t;

  deframe_state_t state;

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------

  logic       symbol_pending;
  logic [1:0] symbol_pair;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      symbol_pending <= 1'b0;
      symbol_pair    <= 2'b00;
    end else begin
      symbol_pending <= symbol_valid & ~start & ~stop;
      if (symbol_valid) begin
        symbol_pair <= symbol_bits;
      end
    end
  end

  // ----------------------------------------------------------------
  // Delimiter search and byte assembly
  // ----------------------------------------------------------------

  // symbol_pair[0] is b0, the earlier bit, so it lands below b1. The
  // shift registers keep all but the newest pair.
  logic [13:0] delimiter;
  logic [15:0] delimiter_next;
  logic [5:0]  byte_shift;
  logic [7:0]  byte_shift_next;
  logic [7:0]  symbols_left;
  logic [1:0]  symbol_in_byte;
  logic [8:0]  byte_index;
  logic [8:0]  last_index;
  logic        buffer_owned;

  logic        byte_ready;
  logic [7:0]  byte_value;
  logic [8:0]  byte_number;
  logic        byte_is_last;

  logic        frame_open;

  assign delimiter_next  = {symbol_pair, delimiter};
  assign byte_shift_next = {symbol_pair, byte_shift};

  // A frame is open from the delimiter until its last byte leaves
  assign frame_open = (state == DEFRAME_FRAME) | byte_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state          <= DEFRAME_IDLE;
      delimiter      <= 14'h0000;
      byte_shift     <= 6'h00;
      symbols_left   <= 8'h00;
      symbol_in_byte <= 2'd0;
      byte_index     <= 9'd0;
      last_index     <= 9'd0;
      buffer_owned   <= 1'b0;
      buffer_select  <= 1'b0;
      buffer_overrun <= 1'b0;
      frame_started  <= 1'b0;
      sfd_timeout    <= 1'b0;
      byte_ready     <= 1'b0;
      byte_value     <= 8'h00;
      byte_number    <= 9'd0;
      byte_is_last   <= 1'b0;
    end else begin
      frame_started  <= 1'b0;
      sfd_timeout    <= 1'b0;
      buffer_overrun <= 1'b0;
      byte_ready     <= 1'b0;

      if (stop) begin
        state <= DEFRAME_IDLE;
      end else if (start) begin
        state        <= DEFRAME_HUNT;
        delimiter    <= 14'h0000;
        symbols_left <= sfd_deadline;
      end else if (symbol_pending) begin
        case (state)
          DEFRAME_HUNT: begin
            delimiter <= delimiter_next[15:2];
            if (delimiter_next == SFD) begin
              state          <= DEFRAME_FRAME;
              frame_started  <= 1'b1;
              buffer_owned   <= buffer_free[0] | buffer_free[1];
              buffer_select  <= ~buffer_free[0];
              buffer_overrun <= ~buffer_free[0] & ~buffer_free[1];
              symbol_in_byte <= 2'd0;
              byte_index     <= 9'd0;
            end else if (symbols_left <= 8'd1) begin
              state       <= DEFRAME_IDLE;
              sfd_timeout <= 1'b1;
            end else begin
              symbols_left <= symbols_left - 8'd1;
            end
          end

          DEFRAME_FRAME: begin
            byte_shift     <= byte_shift_next[7:2];
            symbol_in_byte <= symbol_in_byte + 2'd1;
            if (symbol_in_byte == 2'd3) begin
              byte_ready   <= 1'b1;
              byte_value   <= byte_shift_next;
              byte_number  <= byte_index;
              byte_is_last <= (byte_index != 9'd0) && (byte_index == last_index);
              byte_index   <= byte_index + 9'd1;
              if (byte_index == 9'd0) begin
                last_index <= {1'b0, byte_shift_next} + 9'd2;
              end
              if ((byte_index != 9'd0) && (byte_index == last_index)) begin
                state <= DEFRAME_IDLE;
              end
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // ----------------------------------------------------------------
  // CRC
  // ----------------------------------------------------------------

  logic crc_next_zero;

  bbrx_crc16 u_crc16 (
    .clock     (clock),
    .reset_n   (reset_n),
    .clear     (frame_started),
    .update    (byte_ready & ~stop),
    .data      (byte_value),
    .next_zero (crc_next_zero)
  );

  // ----------------------------------------------------------------
  // Buffer write, commit and stream byte
  // ----------------------------------------------------------------

  // Stop takes priority over a byte leaving in the same cycle, so a
  // frame is either committed before the stop or aborted by it
  logic byte_leaves;

  assign byte_leaves = byte_ready & ~stop & ~start;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_write    <= 1'b0;
      buffer_address  <= 8'h00;
      buffer_data     <= 32'h0000_0000;
      buffer_mask     <= 4'h0;
      byte_valid      <= 1'b0;
      byte_data       <= 8'h00;
      byte_last       <= 1'b0;
      byte_good       <= 1'b0;
      frame_done      <= 1'b0;
      frame_crc_good  <= 1'b0;
      commit_valid    <= 1'b0;
      commit_buffer   <= 1'b0;
      commit_bytes    <= 9'd0;
      commit_crc_good <= 1'b0;
      stream_abort    <= 1'b0;
    end else begin
      buffer_write <= byte_leaves & buffer_owned;
      byte_valid   <= byte_leaves;
      frame_done   <= byte_leaves & byte_is_last;
      commit_valid <= byte_leaves & byte_is_last & buffer_owned;
      stream_abort <= (stop | start) & frame_open;

      if (byte_leaves) begin
        buffer_address <= {1'b0, byte_number[8:2]};
        buffer_data    <= {4{byte_value}};
        buffer_mask    <= 4'b0001 << byte_number[1:0];
        byte_data      <= byte_value;
        byte_last      <= byte_is_last;
        byte_good      <= byte_is_last & crc_next_zero;
      end

      if (byte_leaves & byte_is_last) begin
        frame_crc_good  <= crc_next_zero;
        commit_buffer   <= buffer_select;
        commit_bytes    <= byte_number + 9'd1;
        commit_crc_good <= crc_next_zero;
      end
    end
  end

endmodule
