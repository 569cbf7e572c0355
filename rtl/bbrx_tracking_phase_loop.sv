// ----------------------------------------------------------------
// bbrx_tracking_phase_loop.sv  -  carrier loop and NCO
// ----------------------------------------------------------------

module bbrx_tracking_phase_loop (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               load,
  input  logic               chip_step,
  input  logic               chip_middle,
  input  logic               chip_last,
  input  logic               prompt_valid,
  input  logic signed [10:0] prompt_i,
  input  logic signed [10:0] prompt_q,
  input  logic               frame_started,
  input  logic [3:0]         phase_shift,
  input  logic [3:0]         frequency_shift,
  input  logic [3:0]         aid_shift,
  input  logic [2:0]         lock_symbols,
  output logic [15:0]        nco_phase
);

  // Preamble symbol (0, 0) lies at 45 degrees
  localparam logic [15:0] PREAMBLE_ANGLE = 16'h2000;

  // ----------------------------------------------------------------
  // Prompt angle
  // ----------------------------------------------------------------

  logic        angle_done;
  logic [15:0] angle;

  bbrx_tracking_arctangent u_arctangent (
    .clock   (clock),
    .reset_n (reset_n),
    .clear   (load),
    .start   (prompt_valid),
    .in_i    (prompt_i),
    .in_q    (prompt_q),
    .done    (angle_done),
    .angle   (angle)
  );

  // ----------------------------------------------------------------
  // Sequencer states
  // ----------------------------------------------------------------

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_AID_COARSE,
    STEP_AID_FINE,
    STEP_AID_DIFFERENCE,
    STEP_AID_SCALE,
    STEP_INTEGRAL,
    STEP_PHASE,
    STEP_WAIT
  } step_t;

  step_t step;

  // ----------------------------------------------------------------
  // Errors
  // ----------------------------------------------------------------

  // A correction reaches the NCO at the end of the symbol that follows the
  // one it was measured on. That next symbol is measured without it, so the
  // reference includes the last correction.
  logic [15:0] frequency;
  logic        locked;
  logic        symbol_locked;
  logic        error_locked;
  logic [15:0] reference;
  logic [15:0] middle_phase;
  logic [15:0] carrier_phase;
  logic [15:0] carrier_previous;
  logic        carrier_valid;
  logic [15:0] offset;
  logic [15:0] error;
  logic [15:0] rotation;
  logic        close;
  logic [2:0]  lock_run;

  // The NCO phase at the middle chip is the mean over the symbol, so the
  // angle plus that phase is the carrier phase, free of NCO history.
  assign carrier_phase = angle + middle_phase;
  assign rotation      = carrier_phase - carrier_previous;

  // Decision-directed, the error is taken modulo 90 degrees around the
  // nearest symbol
  assign offset       = angle - reference;
  assign error_locked = (step == STEP_IDLE) ? locked : symbol_locked;
  assign error        = error_locked ? {{2{offset[13]}}, offset[13:0]} : offset;
  assign close        = (offset[15:12] == 4'b0000) || (offset[15:12] == 4'b1111);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      middle_phase <= '0;
    end else if (chip_middle) begin
      middle_phase <= nco_phase;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      carrier_previous <= '0;
      carrier_valid    <= 1'b0;
    end else if (load) begin
      carrier_valid <= 1'b0;
    end else if ((step == STEP_IDLE) && angle_done) begin
      carrier_previous <= carrier_phase;
      carrier_valid    <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------

  // Before lock the frequency comes from the aid: the carrier rotation over
  // one symbol, divided by 31 as (x >>> 5) + (x >>> 10), less the present
  // frequency, scaled by 1, 1/2, 1/4 up to 2^-aid_shift. The phase error is
  // corrected in full. After lock the integral path sets the frequency and
  // the phase error is scaled by 2^-phase_shift.
  logic        start_aid;
  logic        start_integral;
  logic [1:0]  aid_count;
  logic [3:0]  aid_scale;
  logic [15:0] shift_value;
  logic [3:0]  shift_count;
  logic        shift_round;
  logic        shift_done;
  logic [15:0] shift_result;
  logic [15:0] aid_sum;
  logic [15:0] phase_pending;
  logic [15:0] frequency_pending;
  logic        pending;
  logic        boundary;
  logic        apply;

  assign start_aid      = (step == STEP_IDLE) && angle_done && !locked && carrier_valid;
  assign start_integral = (step == STEP_IDLE) && angle_done && locked;
  assign aid_scale      = (4'(aid_count) < aid_shift) ? 4'(aid_count) : aid_shift;
  assign shift_done     = (shift_count == 4'd0);
  assign shift_result   = shift_value + 16'(shift_round);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      step          <= STEP_IDLE;
      symbol_locked <= 1'b0;
      aid_sum       <= '0;
    end else if (load) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (angle_done) begin
            symbol_locked <= locked;
            if (start_aid) begin
              step <= STEP_AID_COARSE;
            end else if (start_integral) begin
              step <= STEP_INTEGRAL;
            end else begin
              step <= STEP_PHASE;
            end
          end
        end
        STEP_AID_COARSE: begin
          if (shift_done) begin
            aid_sum <= shift_result;
            step    <= STEP_AID_FINE;
          end
        end
        STEP_AID_FINE: begin
          if (shift_done) begin
            aid_sum <= aid_sum + shift_result;
            step    <= STEP_AID_DIFFERENCE;
          end
        end
        STEP_AID_DIFFERENCE: begin
          step <= STEP_AID_SCALE;
        end
        STEP_AID_SCALE: begin
          if (shift_done) begin
            step <= STEP_PHASE;
          end
        end
        STEP_INTEGRAL: begin
          if (shift_done) begin
            step <= STEP_PHASE;
          end
        end
        STEP_PHASE: begin
          if (shift_done) begin
            step <= STEP_WAIT;
          end
        end
        default: begin
          if (apply) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Serial shifter, rounds half up
  // ----------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      shift_value <= '0;
      shift_count <= '0;
      shift_round <= 1'b0;
    end else if (start_aid) begin
      shift_value <= rotation;
      shift_count <= 4'd5;
      shift_round <= 1'b0;
    end else if (start_integral) begin
      shift_value <= error;
      shift_count <= frequency_shift;
      shift_round <= 1'b0;
    end else if ((step == STEP_AID_COARSE) && shift_done) begin
      shift_count <= 4'd5;
    end else if (step == STEP_AID_DIFFERENCE) begin
      shift_value <= aid_sum - frequency;
      shift_count <= aid_scale;
      shift_round <= 1'b0;
    end else if (((step == STEP_IDLE) && angle_done) ||
                 (((step == STEP_AID_SCALE) || (step == STEP_INTEGRAL)) && shift_done)) begin
      shift_value <= error;
      shift_count <= error_locked ? phase_shift : 4'd0;
      shift_round <= 1'b0;
    end else if (!shift_done) begin
      shift_value <= {shift_value[15], shift_value[15:1]};
      shift_count <= shift_count - 4'd1;
      shift_round <= shift_value[0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      aid_count <= '0;
    end else if (load) begin
      aid_count <= '0;
    end else if ((step == STEP_AID_SCALE) && shift_done && (aid_count != 2'd3)) begin
      aid_count <= aid_count + 2'd1;
    end
  end

  // ----------------------------------------------------------------
  // Corrections
  // ----------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase_pending     <= '0;
      frequency_pending <= '0;
      pending           <= 1'b0;
    end else if (load) begin
      pending <= 1'b0;
    end else if ((step == STEP_IDLE) && angle_done) begin
      frequency_pending <= '0;
    end else if ((step == STEP_AID_SCALE) && shift_done) begin
      frequency_pending <= shift_result;
    end else if ((step == STEP_INTEGRAL) && shift_done) begin
      frequency_pending <= shift_result;
    end else if ((step == STEP_PHASE) && shift_done) begin
      phase_pending <= shift_result;
      pending       <= 1'b1;
    end else if (apply) begin
      pending <= 1'b0;
    end
  end

  // Between the last chip of a symbol and the first of the next
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      boundary <= 1'b0;
    end else if (load) begin
      boundary <= 1'b0;
    end else if (chip_last) begin
      boundary <= 1'b1;
    end else if (chip_step || apply) begin
      boundary <= 1'b0;
    end
  end

  assign apply = boundary && !chip_step;

  // ----------------------------------------------------------------
  // NCO
  // ----------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      nco_phase <= '0;
    end else if (load) begin
      nco_phase <= '0;
    end else if (chip_step) begin
      nco_phase <= nco_phase + frequency;
    end else if (apply && pending) begin
      nco_phase <= nco_phase + phase_pending;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frequency <= '0;
    end else if (load) begin
      frequency <= '0;
    end else if (apply && pending) begin
      frequency <= frequency + frequency_pending;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reference <= PREAMBLE_ANGLE;
    end else if (load) begin
      reference <= PREAMBLE_ANGLE;
    end else if (apply) begin
      reference <= PREAMBLE_ANGLE + (pending ? phase_pending : 16'd0);
    end
  end

  // ----------------------------------------------------------------
  // Data-aided to decision-directed
  // ----------------------------------------------------------------

  // Lock after lock_symbols preamble symbols in a row within 22.5 degrees,
  // or at the start-of-frame, whichever comes first (0: start-of-frame only).
  // Only symbols measured after the first frequency aid reached the NCO
  // count, so a small first rotation cannot lock the loop at the wrong
  // frequency.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      locked   <= 1'b0;
      lock_run <= '0;
    end else if (load) begin
      locked   <= 1'b0;
      lock_run <= '0;
    end else if (frame_started) begin
      locked <= 1'b1;
    end else if ((step == STEP_IDLE) && angle_done && !locked) begin
      if (!close || (aid_count < 2'd2)) begin
        lock_run <= '0;
      end else begin
        if (lock_run != 3'd7) begin
          lock_run <= lock_run + 3'd1;
        end
        if ((lock_symbols != 3'd0) && ({1'b0, lock_run} + 4'd1 >= {1'b0, lock_symbols})) begin
          locked <= 1'b1;
        end
      end
    end
  end

endmodule
