// ----------------------------------------------------------------
// bbrx_register_file.sv  -  registers, buffer release and interrupt
// ----------------------------------------------------------------

module bbrx_register_file
  import bbrx_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  // Data phase of an accepted register transfer
  input  logic        access,
  input  logic        write,
  input  logic [5:0]  index,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // Command and configuration
  output logic        command_request,
  output logic        command_arm,
  output logic        command_abort,
  input  logic        command_busy,
  output logic [23:0] slot_delay,
  output logic [23:0] slot_length,
  output logic [2:0]  windows,
  output logic [5:0]  latest_symbol,
  output logic [7:0]  sfd_deadline,
  output logic [7:0]  threshold,
  output logic [31:0] loop_config,

  // Core status
  input  logic        core_ready,
  input  logic [2:0]  state,
  input  logic [2:0]  result,
  input  logic [3:0]  slots_ended,
  input  logic        arm_refused,
  input  logic        slot_end,
  input  logic        core_reset,
  output logic        core_reset_clear,
  input  logic [4:0]  peak_offset,
  input  logic [2:0]  peak_phase,
  input  logic        peak_found,
  input  logic [2:0]  peak_window,
  input  logic [19:0] peak_energy,
  input  logic [15:0] search_cycles,
  input  logic [7:0]  search_passes,
  input  logic [7:0]  stream_overflows,
  input  logic [7:0]  buffer_overruns,
  input  logic [7:0]  converter_losses,

  // Packet buffers
  input  logic [1:0]  buffer_full,
  output logic [1:0]  buffer_release,
  output logic [1:0]  buffer_owned,

  // Buffer descriptors, core_clk
  input  logic [8:0]  core_buffer0_bytes,
  input  logic [8:0]  core_buffer1_bytes,
  input  logic [1:0]  core_buffer_crc_good,
  input  logic [3:0]  core_buffer0_sequence,
  input  logic [3:0]  core_buffer1_sequence,

  output logic        irq
);

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam logic [5:0] INDEX_CTRL          = 6'h00;
  localparam logic [5:0] INDEX_STATUS        = 6'h01;
  localparam logic [5:0] INDEX_SLOT_DELAY    = 6'h02;
  localparam logic [5:0] INDEX_SLOT_LENGTH   = 6'h03;
  localparam logic [5:0] INDEX_SEARCH_CFG    = 6'h04;
  localparam logic [5:0] INDEX_THRESHOLD     = 6'h05;
  localparam logic [5:0] INDEX_LOOP_CFG      = 6'h06;
  localparam logic [5:0] INDEX_IRQ_ENABLE    = 6'h07;
  localparam logic [5:0] INDEX_IRQ_STATUS    = 6'h08;
  localparam logic [5:0] INDEX_BUF0_STATUS   = 6'h09;
  localparam logic [5:0] INDEX_BUF1_STATUS   = 6'h0A;
  localparam logic [5:0] INDEX_PEAK          = 6'h0B;
  localparam logic [5:0] INDEX_PEAK_ENERGY   = 6'h0C;
  localparam logic [5:0] INDEX_SEARCH_TIME   = 6'h0D;
  localparam logic [5:0] INDEX_STREAM_STATUS = 6'h0E;
  localparam logic [5:0] INDEX_ID            = 6'h0F;

  localparam logic [15:0] DESIGN_ID = 16'hBB01;

  logic write_ctrl;
  logic write_irq_status;
  logic write_buffer0;
  logic write_buffer1;

  assign write_ctrl       = access & write & (index == INDEX_CTRL);
  assign write_irq_status = access & write & (index == INDEX_IRQ_STATUS);
  assign write_buffer0    = access & write & (index == INDEX_BUF0_STATUS);
  assign write_buffer1    = access & write & (index == INDEX_BUF1_STATUS);

  // ----------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------

  logic [3:0] irq_enable;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_delay    <= 24'd64;
      slot_length   <= 24'hFF_FFFF;
      windows       <= 3'd2;
      latest_symbol <= 6'd32;
      sfd_deadline  <= 8'd48;
      threshold     <= 8'd64;
      loop_config   <= LOOP_CONFIG_RESET;
      irq_enable    <= 4'b0111;
    end else if (access && write) begin
      case (index)
        INDEX_SLOT_DELAY: begin
          slot_delay <= write_data[23:0];
        end
        INDEX_SLOT_LENGTH: begin
          slot_length <= write_data[23:0];
        end
        INDEX_SEARCH_CFG: begin
          windows       <= write_data[2:0];
          latest_symbol <= write_data[13:8];
          sfd_deadline  <= write_data[23:16];
        end
        INDEX_THRESHOLD: begin
          threshold <= write_data[7:0];
        end
        INDEX_LOOP_CFG: begin
          loop_config <= write_data & LOOP_CONFIG_MASK;
        end
        INDEX_IRQ_ENABLE: begin
          irq_enable <= write_data[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Commands
  // ----------------------------------------------------------------

  // ARM goes out at once with the configuration as it stands, so writes
  // after the ARM never reach its snapshot. ABORT waits for the crossing
  // and is never dropped; with both bits set the write is an ABORT.
  logic abort_pending;
  logic abort_wanted;
  logic issue_abort;
  logic issue_arm;
  logic busy;

  assign busy         = abort_pending | command_busy | (state != STATE_IDLE);
  assign abort_wanted = abort_pending | (write_ctrl & write_data[1]);
  assign issue_abort  = abort_wanted & ~command_busy;
  assign issue_arm    = write_ctrl & write_data[0] & ~write_data[1] & ~busy;

  assign command_request = issue_abort | issue_arm;
  assign command_abort   = issue_abort;
  assign command_arm     = issue_arm;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      abort_pending <= 1'b0;
    end else begin
      abort_pending <= abort_wanted & command_busy;
    end
  end

  // ----------------------------------------------------------------
  // Buffer release
  // ----------------------------------------------------------------

  // Full flags count only while the core is seen out of reset. Release
  // rises on a write while full is seen and falls once full is seen low.
  logic [1:0] full_seen;
  logic [1:0] full_shown;
  logic [1:0] release_write;

  assign full_seen     = buffer_full & {2{core_ready}};
  assign full_shown    = full_seen & ~buffer_release;
  assign release_write = {write_buffer1 & write_data[0], write_buffer0 & write_data[0]} & full_shown;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_release <= 2'b00;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (release_write[i]) begin
          buffer_release[i] <= 1'b1;
        end else if (!buffer_full[i]) begin
          buffer_release[i] <= 1'b0;
        end
      end
    end
  end

  // A read issued beside a release write already sees the buffer released
  assign buffer_owned = full_shown & ~release_write;

  // ----------------------------------------------------------------
  // Buffer descriptors
  // ----------------------------------------------------------------

  // The core's descriptors cross here, qualified by the synchronised full
  // flag. They are copied while it is low and at the edge where it rises,
  // one period after its first stage took the flag, then held while high.
  logic [8:0] descriptor0_bytes;
  logic [8:0] descriptor1_bytes;
  logic [1:0] descriptor_crc_good;
  logic [3:0] descriptor0_sequence;
  logic [3:0] descriptor1_sequence;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      descriptor0_bytes    <= 9'd0;
      descriptor1_bytes    <= 9'd0;
      descriptor_crc_good  <= 2'b00;
      descriptor0_sequence <= 4'd0;
      descriptor1_sequence <= 4'd0;
    end else begin
      if (!buffer_full[0]) begin
        descriptor0_bytes      <= core_buffer0_bytes;
        descriptor_crc_good[0] <= core_buffer_crc_good[0];
        descriptor0_sequence   <= core_buffer0_sequence;
      end
      if (!buffer_full[1]) begin
        descriptor1_bytes      <= core_buffer1_bytes;
        descriptor_crc_good[1] <= core_buffer_crc_good[1];
        descriptor1_sequence   <= core_buffer1_sequence;
      end
    end
  end

  // ----------------------------------------------------------------
  // Interrupt
  // ----------------------------------------------------------------

  // A slot end arriving with a clearing write stays set. The core-reset
  // flag is kept with the status copy, outside the fabric reset.
  logic       slot_end_flag;
  logic [3:0] irq_status;

  assign irq_status       = {core_reset, slot_end_flag, full_shown};
  assign core_reset_clear = write_irq_status & write_data[3];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_end_flag <= 1'b0;
      irq           <= 1'b0;
    end else begin
      if (slot_end) begin
        slot_end_flag <= 1'b1;
      end else if (write_irq_status && write_data[2]) begin
        slot_end_flag <= 1'b0;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  logic [31:0] buffer0_status;
  logic [31:0] buffer1_status;

  // The copies are settled only while full is seen, so they read 0 else
  assign buffer0_status = full_shown[0] ? {7'd0, descriptor0_bytes, 8'd0, descriptor0_sequence, 2'd0, descriptor_crc_good[0], 1'b1} : 32'd0;
  assign buffer1_status = full_shown[1] ? {7'd0, descriptor1_bytes, 8'd0, descriptor1_sequence, 2'd0, descriptor_crc_good[1], 1'b1} : 32'd0;

  always_comb begin
    read_data = 32'd0;
    case (index)
      INDEX_CTRL:          read_data = {31'd0, busy};
      INDEX_STATUS:        read_data = {12'd0, slots_ended, 6'd0, arm_refused, core_ready, 1'b0, result, 1'b0, state};
      INDEX_SLOT_DELAY:    read_data = {8'd0, slot_delay};
      INDEX_SLOT_LENGTH:   read_data = {8'd0, slot_length};
      INDEX_SEARCH_CFG:    read_data = {8'd0, sfd_deadline, 2'd0, latest_symbol, 5'd0, windows};
      INDEX_THRESHOLD:     read_data = {24'd0, threshold};
      INDEX_LOOP_CFG:      read_data = loop_config;
      INDEX_IRQ_ENABLE:    read_data = {28'd0, irq_enable};
      INDEX_IRQ_STATUS:    read_data = {28'd0, irq_status};
      INDEX_BUF0_STATUS:   read_data = buffer0_status;
      INDEX_BUF1_STATUS:   read_data = buffer1_status;
      INDEX_PEAK:          read_data = {9'd0, peak_window, 3'd0, peak_found, 5'd0, peak_phase, 3'd0, peak_offset};
      INDEX_PEAK_ENERGY:   read_data = {12'd0, peak_energy};
      INDEX_SEARCH_TIME:   read_data = {8'd0, search_passes, search_cycles};
      INDEX_STREAM_STATUS: read_data = {8'd0, converter_losses, buffer_overruns, stream_overflows};
      INDEX_ID:            read_data = {DESIGN_ID, 8'd0, 8'(CORRELATORS)};
      default:             read_data = 32'd0;
    endcase
  end

endmodule
