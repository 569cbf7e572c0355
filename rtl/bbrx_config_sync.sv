// ----------------------------------------------------------------
// bbrx_config_sync.sv  -  command and configuration, fabric to core
// ----------------------------------------------------------------

module bbrx_config_sync
  import bbrx_pkg::*;
(
  // Fabric side
  input  logic        fab_clock,
  input  logic        fab_reset_n,
  input  logic        fab_request,
  input  logic        fab_arm,
  input  logic        fab_abort,
  input  logic [23:0] fab_slot_delay,
  input  logic [23:0] fab_slot_length,
  input  logic [2:0]  fab_windows,
  input  logic [5:0]  fab_latest_symbol,
  input  logic [7:0]  fab_sfd_deadline,
  input  logic [7:0]  fab_threshold,
  input  logic [31:0] fab_loop_config,
  input  logic        fab_acknowledge,
  input  logic        fab_core_ready,
  output logic        fab_busy,

  // Core side
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        core_idle,
  output logic        core_acknowledge,
  output logic        core_command_valid,
  output logic        core_arm,
  output logic        core_arm_refused,
  output logic        core_abort,
  output logic [23:0] core_slot_delay,
  output logic [23:0] core_slot_length,
  output logic [2:0]  core_windows,
  output logic [5:0]  core_latest_symbol,
  output logic [7:0]  core_sfd_deadline,
  output logic [7:0]  core_threshold,
  output logic [31:0] core_loop_config
);

  // ----------------------------------------------------------------
  // Fabric side
  // ----------------------------------------------------------------

  // fab_acknowledge is the core's acknowledge as carried by the status
  // snapshot, so the handshake ends only once the fabric's copy of the
  // state already shows the command's effect. A core reset drops the
  // request, so busy is 0 again by the time core ready returns.
  logic fab_request_level;
  logic fab_issue;

  assign fab_issue = fab_request & ~fab_busy;
  assign fab_busy  = fab_request_level | fab_acknowledge;

  always_ff @(posedge fab_clock or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      fab_request_level <= 1'b0;
    end else if (fab_issue) begin
      fab_request_level <= 1'b1;
    end else if (fab_acknowledge | ~fab_core_ready) begin
      fab_request_level <= 1'b0;
    end
  end

  // The snapshot has no reset, so a fabric reset in mid-handshake drops
  // the request but never changes the values the core may be taking
  logic        snapshot_arm;
  logic        snapshot_abort;
  logic [23:0] snapshot_slot_delay;
  logic [23:0] snapshot_slot_length;
  logic [2:0]  snapshot_windows;
  logic [5:0]  snapshot_latest_symbol;
  logic [7:0]  snapshot_sfd_deadline;
  logic [7:0]  snapshot_threshold;
  logic [31:0] snapshot_loop_config;

  always_ff @(posedge fab_clock) begin
    if (fab_issue) begin
      snapshot_arm           <= fab_arm;
      snapshot_abort         <= fab_abort;
      snapshot_slot_delay    <= fab_slot_delay;
      snapshot_slot_length   <= fab_slot_length;
      snapshot_windows       <= fab_windows;
      snapshot_latest_symbol <= fab_latest_symbol;
      snapshot_sfd_deadline  <= fab_sfd_deadline;
      snapshot_threshold     <= fab_threshold;
      snapshot_loop_config   <= fab_loop_config;
    end
  end

  // ----------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------

  // Request and acknowledge leave core reset at 1: a command still in
  // flight at a core reset is taken as already acknowledged, so it is
  // dropped rather than run a second time after the reset
  logic       core_request;
  logic       core_accept;
  logic       core_arm_taken;
  logic       core_acknowledge_level;
  logic [1:0] core_settle;

  bbrx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (fab_request_level),
    .data_out (core_request)
  );

  assign core_accept = core_request & ~core_acknowledge_level;

  // An ARM is taken only while idle. One that arrives while a slot is armed
  // or running is refused and acknowledged, and its configuration is not
  // loaded, so the running slot keeps its own.
  assign core_arm_taken = core_accept & snapshot_arm & core_idle;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_settle            <= 2'b00;
      core_acknowledge_level <= 1'b1;
      core_command_valid     <= 1'b0;
      core_arm               <= 1'b0;
      core_arm_refused       <= 1'b0;
      core_abort             <= 1'b0;
    end else begin
      core_settle            <= {core_settle[0], 1'b1};
      core_acknowledge_level <= core_request;
      core_command_valid     <= core_accept;
      core_arm               <= core_arm_taken;
      core_arm_refused       <= core_accept & snapshot_arm & ~core_idle;
      core_abort             <= core_accept & snapshot_abort;
    end
  end

  // The fabric sees the acknowledge only while the request is seen and
  // once the synchroniser has passed its reset value on, so a core reset
  // never shows it a command in progress that it did not send
  assign core_acknowledge = core_acknowledge_level & core_request & core_settle[1];

  // Configuration taken with ARM only; ABORT leaves the slot's values
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_slot_delay    <= 24'd64;
      core_slot_length   <= 24'hFF_FFFF;
      core_windows       <= 3'd2;
      core_latest_symbol <= 6'd32;
      core_sfd_deadline  <= 8'd48;
      core_threshold     <= 8'd64;
      core_loop_config   <= LOOP_CONFIG_RESET;
    end else if (core_arm_taken) begin
      core_slot_delay    <= snapshot_slot_delay;
      core_slot_length   <= snapshot_slot_length;
      core_windows       <= snapshot_windows;
      core_latest_symbol <= snapshot_latest_symbol;
      core_sfd_deadline  <= snapshot_sfd_deadline;
      core_threshold     <= snapshot_threshold;
      core_loop_config   <= snapshot_loop_config;
    end
  end

endmodule
