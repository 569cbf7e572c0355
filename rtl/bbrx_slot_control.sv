// ----------------------------------------------------------------
// bbrx_slot_control.sv  -  slot timers, receiver states and gate enables
// ----------------------------------------------------------------

module bbrx_slot_control
  import bbrx_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  // Command and slot configuration
  input  logic        command_valid,
  input  logic        command_arm,
  input  logic        command_arm_refused,
  input  logic        command_abort,
  input  logic [23:0] slot_delay,
  input  logic [23:0] slot_length,
  input  logic [2:0]  windows,
  input  logic [5:0]  latest_symbol,

  // Chip stream
  input  logic        chip_valid,
  input  logic        write_side_alive,

  // Search
  input  logic        search_result_valid,
  input  logic        search_result_found,
  input  logic [4:0]  search_result_offset,
  input  logic [2:0]  search_result_phase,

  // Deframer and MAC stream
  input  logic        frame_started,
  input  logic        sfd_timeout,
  input  logic        frame_done,
  input  logic        frame_crc_good,
  input  logic        stream_not_empty,

  // Trunk gates
  output logic        fe_run,
  output logic        search_gate_enable,
  output logic        track_gate_enable,
  output logic        deframe_gate_enable,
  output logic        stream_gate_enable,

  // Chip counters
  output logic [4:0]  chip_index,
  output logic [15:0] symbol_count,

  // Unit control
  output logic        search_start,
  output logic        search_stop,
  output logic        track_start,
  output logic        track_stop,
  output logic [4:0]  track_offset,
  output logic [2:0]  track_phase,
  output logic        deframe_start,
  output logic        deframe_stop,

  // Status
  output logic [2:0]  state,
  output logic [2:0]  result,
  output logic [3:0]  slots_ended,
  output logic        arm_refused,
  output logic [2:0]  peak_window,
  output logic [7:0]  converter_losses
);

  localparam logic [1:0] CAP = 2'(WINDOW_CAP);

  logic        in_idle;
  logic        in_armed;
  logic        in_search;
  logic        in_track;
  logic        in_frame;
  logic        slot_running;

  assign in_idle      = (state == STATE_IDLE);
  assign in_armed     = (state == STATE_ARMED);
  assign in_search    = (state == STATE_SEARCH);
  assign in_track     = (state == STATE_TRACK);
  assign in_frame     = (state == STATE_FRAME);
  assign slot_running = in_search | in_track | in_frame;

  // ----------------------------------------------------------------
  // Search results
  // ----------------------------------------------------------------

  // The result is registered first and acted on in the next cycle. The
  // search holds its result fields until its next result, so only the
  // window number of the slot is kept here.
  logic       ending;
  logic [1:0] windows_done;
  logic [1:0] window_limit;
  logic       result_seen;
  logic       result_accepted;
  logic       result_capture;
  logic       windows_left;

  assign result_capture = search_result_valid & in_search & ~ending;
  assign windows_left   = (windows_done < window_limit);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_seen     <= 1'b0;
      result_accepted <= 1'b0;
      peak_window     <= 3'd0;
    end else begin
      result_seen <= result_capture;
      if (result_capture) begin
        result_accepted <= search_result_found & (symbol_count <= {10'd0, latest_symbol});
        peak_window     <= {1'b0, windows_done} + 3'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Slot end
  // ----------------------------------------------------------------

  logic       arm_request;
  logic       abort_request;
  logic       timer_done;
  logic       end_packet;
  logic       end_lost;
  logic       end_timeout;
  logic       end_sfd;
  logic       end_no_peak;
  logic       end_slot;
  logic [2:0] end_cause_next;
  logic [2:0] end_cause;

  // The crossing passes an ARM only while idle and refuses any other
  assign arm_request   = command_valid & command_arm;
  assign abort_request = command_valid & command_abort & ~in_idle;

  assign end_packet  = in_frame & frame_done;
  assign end_lost    = slot_running & ~write_side_alive;
  assign end_timeout = slot_running & timer_done;
  assign end_sfd     = in_track & sfd_timeout & ~windows_left;
  assign end_no_peak = in_search & result_seen & ~result_accepted & ~windows_left;
  assign end_slot    = ~ending & (end_packet | end_lost | abort_request | end_timeout | end_sfd | end_no_peak);

  // Causes that meet in one cycle: a finished frame first, then loss,
  // abort, slot length, start-of-frame timeout and no peak
  always_comb begin
    if (end_packet) begin
      end_cause_next = frame_crc_good ? RESULT_PACKET_GOOD : RESULT_CRC_ERROR;
    end else if (end_lost) begin
      end_cause_next = RESULT_STREAM_LOST;
    end else if (abort_request) begin
      end_cause_next = RESULT_ABORTED;
    end else if (end_timeout) begin
      end_cause_next = RESULT_SLOT_TIMEOUT;
    end else if (end_sfd) begin
      end_cause_next = RESULT_SFD_TIMEOUT;
    end else begin
      end_cause_next = RESULT_NO_PEAK;
    end
  end

  // A frame that completes in the cycle its stop is sent was committed
  // before the deframer saw the stop, so it sets the result
  logic [2:0] final_result;

  always_comb begin
    if (in_frame & frame_done) begin
      final_result = frame_crc_good ? RESULT_PACKET_GOOD : RESULT_CRC_ERROR;
    end else begin
      final_result = end_cause;
    end
  end

  // ----------------------------------------------------------------
  // Receiver state
  // ----------------------------------------------------------------

  logic       slot_start;
  logic       accept_peak;
  logic       frame_begins;
  logic       search_again;
  logic [2:0] state_next;

  assign slot_start   = in_armed & timer_done & ~end_slot & ~ending;
  assign accept_peak  = in_search & result_seen & result_accepted & ~end_slot & ~ending;
  assign frame_begins = in_track & frame_started & ~end_slot & ~ending;
  assign search_again = in_track & sfd_timeout & windows_left & ~end_slot & ~ending;

  always_comb begin
    state_next = state;
    if (ending) begin
      state_next = STATE_IDLE;
    end else if (!end_slot) begin
      if (arm_request) begin
        state_next = STATE_ARMED;
      end else if (slot_start) begin
        state_next = STATE_SEARCH;
      end else if (accept_peak) begin
        state_next = STATE_TRACK;
      end else if (frame_begins) begin
        state_next = STATE_FRAME;
      end else if (search_again) begin
        state_next = STATE_SEARCH;
      end
    end
  end

  // Last ARM that reached the core refused
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      arm_refused <= 1'b0;
    end else if (arm_request) begin
      arm_refused <= 1'b0;
    end else if (command_arm_refused) begin
      arm_refused <= 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state            <= STATE_IDLE;
      ending           <= 1'b0;
      end_cause        <= RESULT_NONE;
      result           <= RESULT_NONE;
      slots_ended      <= 4'd0;
      converter_losses <= 8'h00;
    end else begin
      state  <= state_next;
      ending <= end_slot;
      if (end_slot) begin
        end_cause <= end_cause_next;
      end
      if (ending) begin
        result      <= final_result;
        slots_ended <= slots_ended + 4'd1;
        if (final_result == RESULT_STREAM_LOST && converter_losses != 8'hFF) begin
          converter_losses <= converter_losses + 8'h01;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Slot timer
  // ----------------------------------------------------------------

  // One down counter serves the delay while armed and the slot length
  // after the start; timer_done is registered beside it
  logic [23:0] timer;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      timer      <= 24'd0;
      timer_done <= 1'b0;
    end else if (arm_request && !end_slot && !ending) begin
      timer      <= slot_delay;
      timer_done <= (slot_delay == 24'd0);
    end else if (slot_start) begin
      timer      <= slot_length;
      timer_done <= (slot_length == 24'd0);
    end else if (!timer_done && !in_idle) begin
      timer      <= timer - 24'd1;
      timer_done <= (timer == 24'd1);
    end
  end

  // ----------------------------------------------------------------
  // Windows of the slot
  // ----------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      windows_done <= 2'd0;
      window_limit <= 2'd1;
    end else if (slot_start) begin
      windows_done <= 2'd0;
      if (windows == 3'd0) begin
        window_limit <= 2'd1;
      end else if (windows > 3'(CAP)) begin
        window_limit <= CAP;
      end else begin
        window_limit <= windows[1:0];
      end
    end else if (result_capture && windows_done != 2'd3) begin
      windows_done <= windows_done + 2'd1;
    end
  end

  // ----------------------------------------------------------------
  // Chip counters
  // ----------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_index   <= 5'd0;
      symbol_count <= 16'd0;
    end else if (slot_start) begin
      chip_index   <= 5'd0;
      symbol_count <= 16'd0;
    end else if (chip_valid) begin
      if (chip_index == 5'd30) begin
        chip_index   <= 5'd0;
        symbol_count <= symbol_count + 16'd1;
      end else begin
        chip_index <= chip_index + 5'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Unit starts and stops
  // ----------------------------------------------------------------

  logic search_stop_next;
  logic track_stop_next;

  assign search_stop_next = in_search & (end_slot | accept_peak);
  assign track_stop_next  = (in_track | in_frame) & (end_slot | search_again);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      search_start  <= 1'b0;
      search_stop   <= 1'b0;
      track_start   <= 1'b0;
      track_stop    <= 1'b0;
      deframe_start <= 1'b0;
      deframe_stop  <= 1'b0;
      track_offset  <= 5'd0;
      track_phase   <= 3'd0;
    end else begin
      search_start  <= slot_start | search_again;
      search_stop   <= search_stop_next;
      track_start   <= accept_peak;
      track_stop    <= track_stop_next;
      deframe_start <= accept_peak;
      deframe_stop  <= track_stop_next;
      if (accept_peak) begin
        track_offset <= search_result_offset;
        track_phase  <= search_result_phase;
      end
    end
  end

  // ----------------------------------------------------------------
  // Trunk-gate enables
  // ----------------------------------------------------------------

  // A gate stays open in the cycle of its unit's stop and the one after,
  // so the stop is seen and the unit's last pulses are cleared
  logic search_run_next;
  logic track_run_next;
  logic deframe_enable_next;

  assign search_run_next     = (state_next == STATE_SEARCH) & ~end_slot;
  assign track_run_next      = ((state_next == STATE_TRACK) | (state_next == STATE_FRAME)) & ~end_slot;
  assign deframe_enable_next = track_run_next | track_stop_next | deframe_stop;

  // The stream gate also covers the cycle after the deframer's gate
  // closes, when its last beat or closing beat enters the FIFO. It resets
  // open, so the edge after the release opens the port for the closing beat
  // that the reset leaves in the FIFO.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fe_run              <= 1'b0;
      search_gate_enable  <= 1'b0;
      track_gate_enable   <= 1'b0;
      deframe_gate_enable <= 1'b0;
      stream_gate_enable  <= 1'b1;
    end else begin
      fe_run              <= search_run_next | track_run_next;
      search_gate_enable  <= search_run_next | search_stop_next | search_stop;
      track_gate_enable   <= track_run_next | track_stop_next | track_stop;
      deframe_gate_enable <= deframe_enable_next;
      stream_gate_enable  <= deframe_enable_next | deframe_gate_enable | stream_not_empty;
    end
  end

endmodule
