// ----------------------------------------------------------------
// bbrx_status_sync.sv  -  status snapshot, core to fabric
// ----------------------------------------------------------------

module bbrx_status_sync (
  // Core side
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic [2:0]  core_state,
  input  logic [2:0]  core_result,
  input  logic [3:0]  core_slots_ended,
  input  logic        core_arm_refused,
  input  logic [4:0]  core_peak_offset,
  input  logic [2:0]  core_peak_phase,
  input  logic        core_peak_found,
  input  logic [2:0]  core_peak_window,
  input  logic [19:0] core_peak_energy,
  input  logic [15:0] core_search_cycles,
  input  logic [7:0]  core_search_passes,
  input  logic [7:0]  core_stream_overflows,
  input  logic [7:0]  core_buffer_overruns,
  input  logic [7:0]  core_converter_losses,
  input  logic        core_acknowledge,

  // Fabric side
  input  logic        fab_clock,
  input  logic        fab_reset_n,
  output logic        fab_core_ready,
  output logic [2:0]  fab_state,
  output logic [2:0]  fab_result,
  output logic [3:0]  fab_slots_ended,
  output logic        fab_arm_refused,
  output logic        fab_slot_end,
  output logic        fab_core_reset,
  input  logic        fab_core_reset_clear,
  output logic [4:0]  fab_peak_offset,
  output logic [2:0]  fab_peak_phase,
  output logic        fab_peak_found,
  output logic [2:0]  fab_peak_window,
  output logic [19:0] fab_peak_energy,
  output logic [15:0] fab_search_cycles,
  output logic [7:0]  fab_search_passes,
  output logic [7:0]  fab_stream_overflows,
  output logic [7:0]  fab_buffer_overruns,
  output logic [7:0]  fab_converter_losses,
  output logic        fab_acknowledge
);

  typedef struct packed {
    logic        reset_mark;
    logic        arm_refused;
    logic        acknowledge;
    logic [2:0]  state;
    logic [2:0]  result;
    logic [3:0]  slots_ended;
    logic [4:0]  peak_offset;
    logic [2:0]  peak_phase;
    logic        peak_found;
    logic [2:0]  peak_window;
    logic [19:0] peak_energy;
    logic [15:0] search_cycles;
    logic [7:0]  search_passes;
    logic [7:0]  stream_overflows;
    logic [7:0]  buffer_overruns;
    logic [7:0]  converter_losses;
  } status_t;

  logic core_alive;
  logic core_request;
  logic core_seen_ack;
  logic core_launch;
  logic core_reset_mark;
  logic core_mark_first;
  logic fab_request;
  logic fab_alive;
  logic fab_seen_request;
  logic fab_capture;
  logic fab_ready;

  status_t core_fields;
  status_t core_snapshot;
  status_t fab_snapshot;

  // ----------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------

  assign core_fields.reset_mark       = core_reset_mark;
  assign core_fields.arm_refused      = core_arm_refused;
  assign core_fields.acknowledge      = core_acknowledge;
  assign core_fields.state            = core_state;
  assign core_fields.result           = core_result;
  assign core_fields.slots_ended      = core_slots_ended;
  assign core_fields.peak_offset      = core_peak_offset;
  assign core_fields.peak_phase       = core_peak_phase;
  assign core_fields.peak_found       = core_peak_found;
  assign core_fields.peak_window      = core_peak_window;
  assign core_fields.peak_energy      = core_peak_energy;
  assign core_fields.search_cycles    = core_search_cycles;
  assign core_fields.search_passes    = core_search_passes;
  assign core_fields.stream_overflows = core_stream_overflows;
  assign core_fields.buffer_overruns  = core_buffer_overruns;
  assign core_fields.converter_losses = core_converter_losses;

  bbrx_sync u_ack_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (fab_seen_request),
    .data_out (core_seen_ack)
  );

  // A new snapshot leaves as soon as the previous handshake is over. None
  // leaves in the cycle after reset, so a reset in mid-capture never changes
  // the snapshot that the fabric is taking.
  assign core_launch = core_alive & ~core_request & ~core_seen_ack;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_alive   <= 1'b0;
      core_request <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      if (core_launch) begin
        core_request <= 1'b1;
      end else if (core_seen_ack) begin
        core_request <= 1'b0;
      end
    end
  end

  // The core-reset mark is cleared at the end of the second handshake after
  // the reset. The first can end on a seen-request level left over from
  // before a short reset, with no snapshot taken.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_reset_mark <= 1'b1;
      core_mark_first <= 1'b0;
    end else if (core_request && core_seen_ack) begin
      core_mark_first <= 1'b1;
      if (core_mark_first) begin
        core_reset_mark <= 1'b0;
      end
    end
  end

  // No reset, so a core reset never changes a snapshot being taken
  always_ff @(posedge core_clock) begin
    if (core_launch) begin
      core_snapshot <= core_fields;
    end
  end

  // ----------------------------------------------------------------
  // Fabric side
  // ----------------------------------------------------------------

  // The fabric copy has no fabric reset, so the core's status and its
  // readiness stay known across a fabric reset. Its synchronisers settle
  // within three fab_clk cycles of a core reset with the clock running.
  bbrx_sync u_request_sync (
    .clock    (fab_clock),
    .reset_n  (1'b1),
    .data_in  (core_request),
    .data_out (fab_request)
  );

  bbrx_sync u_alive_sync (
    .clock    (fab_clock),
    .reset_n  (1'b1),
    .data_in  (core_alive),
    .data_out (fab_alive)
  );

  assign fab_capture = fab_request & ~fab_seen_request;

  always_ff @(posedge fab_clock) begin
    fab_seen_request <= fab_request;
    if (fab_capture) begin
      fab_snapshot <= core_snapshot;
    end
  end

  // Ready once a snapshot taken after the core reset has arrived
  always_ff @(posedge fab_clock) begin
    if (!fab_alive) begin
      fab_ready <= 1'b0;
    end else if (fab_capture) begin
      fab_ready <= 1'b1;
    end
  end

  assign fab_core_ready       = fab_ready;
  assign fab_acknowledge      = fab_snapshot.acknowledge & fab_ready;
  assign fab_state            = fab_snapshot.state;
  assign fab_result           = fab_snapshot.result;
  assign fab_slots_ended      = fab_snapshot.slots_ended;
  assign fab_arm_refused      = fab_snapshot.arm_refused;
  assign fab_peak_offset      = fab_snapshot.peak_offset;
  assign fab_peak_phase       = fab_snapshot.peak_phase;
  assign fab_peak_found       = fab_snapshot.peak_found;
  assign fab_peak_window      = fab_snapshot.peak_window;
  assign fab_peak_energy      = fab_snapshot.peak_energy;
  assign fab_search_cycles    = fab_snapshot.search_cycles;
  assign fab_search_passes    = fab_snapshot.search_passes;
  assign fab_stream_overflows = fab_snapshot.stream_overflows;
  assign fab_buffer_overruns  = fab_snapshot.buffer_overruns;
  assign fab_converter_losses = fab_snapshot.converter_losses;

  // ----------------------------------------------------------------
  // Core reset flag
  // ----------------------------------------------------------------

  // Set by every snapshot that carries the mark, and while the core is seen
  // in reset, which also settles it at power-on. It has no fabric reset, so
  // a fabric reset never hides a core reset. A clear in the cycle of a set
  // loses.
  always_ff @(posedge fab_clock) begin
    if (!fab_alive || (fab_capture && core_snapshot.reset_mark)) begin
      fab_core_reset <= 1'b1;
    end else if (fab_core_reset_clear) begin
      fab_core_reset <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Slot end
  // ----------------------------------------------------------------

  // One pulse for every snapshot whose slot count has moved on
  always_ff @(posedge fab_clock or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      fab_slot_end <= 1'b0;
    end else begin
      fab_slot_end <= fab_capture & fab_ready & (core_snapshot.slots_ended != fab_snapshot.slots_ended);
    end
  end

endmodule
