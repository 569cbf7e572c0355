// ----------------------------------------------------------------
// bbrx.sv  -  DSSS QPSK baseband receiver, top level
// ----------------------------------------------------------------

module bbrx
  import bbrx_pkg::*;
(
  // Converter
  input  logic                   adc_clk,
  input  logic                   adc_rst_n,
  input  logic [63:0]            adc_data,

  // AHB-Lite slave
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,
  output logic                   irq,

  // MAC stream
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  output logic [7:0]             mac_tdata,
  output logic                   mac_tvalid,
  output logic                   mac_tlast,
  output logic                   mac_tuser,
  input  logic                   mac_tready,

  // Test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  logic core_reset_n;
  logic adc_reset_n;

  bbrx_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  bbrx_reset_sync u_adc_reset_sync (
    .clock       (adc_clk),
    .reset_in_n  (adc_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (adc_reset_n)
  );

  // The fabric releases fab_rst_n on a fab_clk edge, so it is used directly

  // ----------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------

  logic fe_run;
  logic fe_run_adc;
  logic fe_gate_enable;
  logic fe_clock;

  logic search_gate_enable;
  logic track_gate_enable;
  logic deframe_gate_enable;
  logic stream_gate_enable;
  logic search_clock;
  logic track_clock;
  logic deframe_clock;
  logic stream_clock;

  // Slot start crosses to the converter clock beside the front-end gate
  bbrx_sync u_fe_run_sync (
    .clock    (adc_clk),
    .reset_n  (adc_reset_n),
    .data_in  (fe_run),
    .data_out (fe_run_adc)
  );

  always_ff @(posedge adc_clk or negedge adc_reset_n) begin
    if (!adc_reset_n) begin
      fe_gate_enable <= 1'b0;
    end else begin
      fe_gate_enable <= fe_run_adc;
    end
  end

  bbrx_clock_gate u_fe_gate (
    .clock       (adc_clk),
    .enable      (fe_gate_enable),
    .test_enable (scan_en),
    .gated_clock (fe_clock)
  );

  bbrx_clock_gate u_search_gate (
    .clock       (core_clk),
    .enable      (search_gate_enable),
    .test_enable (scan_en),
    .gated_clock (search_clock)
  );

  bbrx_clock_gate u_track_gate (
    .clock       (core_clk),
    .enable      (track_gate_enable),
    .test_enable (scan_en),
    .gated_clock (track_clock)
  );

  bbrx_clock_gate u_deframe_gate (
    .clock       (core_clk),
    .enable      (deframe_gate_enable),
    .test_enable (scan_en),
    .gated_clock (deframe_clock)
  );

  bbrx_clock_gate u_stream_gate (
    .clock       (core_clk),
    .enable      (stream_gate_enable),
    .test_enable (scan_en),
    .gated_clock (stream_clock)
  );

  // ----------------------------------------------------------------
  // Front end and stream FIFO
  // ----------------------------------------------------------------

  logic        fe_chip_valid;
  logic [63:0] fe_chip_word;
  logic        chip_valid;
  logic [63:0] chip_word;
  logic        write_side_alive;

  bbrx_front_end u_front_end (
    .clock      (fe_clock),
    .reset_n    (adc_reset_n),
    .run        (fe_run_adc),
    .adc_data   (adc_data),
    .chip_valid (fe_chip_valid),
    .chip_word  (fe_chip_word)
  );

  bbrx_stream_fifo u_stream_fifo (
    .write_clock      (fe_clock),
    .write_reset_n    (adc_reset_n),
    .write_valid      (fe_chip_valid),
    .write_data       (fe_chip_word),
    .read_clock       (core_clk),
    .read_reset_n     (core_reset_n),
    .read_valid       (chip_valid),
    .read_data        (chip_word),
    .write_side_alive (write_side_alive)
  );

  // ----------------------------------------------------------------
  // Configuration and status crossings
  // ----------------------------------------------------------------

  logic        fab_command_arm;
  logic        fab_command_abort;
  logic        fab_command_request;
  logic        fab_command_busy;
  logic        fab_core_ready;
  logic        fab_command_acknowledge;
  logic        core_command_acknowledge;
  logic [23:0] fab_slot_delay;
  logic [23:0] fab_slot_length;
  logic [2:0]  fab_windows;
  logic [5:0]  fab_latest_symbol;
  logic [7:0]  fab_sfd_deadline;
  logic [7:0]  fab_threshold;
  logic [31:0] fab_loop_config;

  logic        core_idle;
  logic        command_valid;
  logic        command_arm;
  logic        command_arm_refused;
  logic        command_abort;
  logic [23:0] cfg_slot_delay;
  logic [23:0] cfg_slot_length;
  logic [2:0]  cfg_windows;
  logic [5:0]  cfg_latest_symbol;
  logic [7:0]  cfg_sfd_deadline;
  logic [7:0]  cfg_threshold;
  logic [31:0] cfg_loop_config;

  bbrx_config_sync u_config_sync (
    .fab_clock           (fab_clk),
    .fab_reset_n         (fab_rst_n),
    .fab_request         (fab_command_request),
    .fab_arm             (fab_command_arm),
    .fab_abort           (fab_command_abort),
    .fab_slot_delay      (fab_slot_delay),
    .fab_slot_length     (fab_slot_length),
    .fab_windows         (fab_windows),
    .fab_latest_symbol   (fab_latest_symbol),
    .fab_sfd_deadline    (fab_sfd_deadline),
    .fab_threshold       (fab_threshold),
    .fab_loop_config     (fab_loop_config),
    .fab_acknowledge     (fab_command_acknowledge),
    .fab_core_ready      (fab_core_ready),
    .fab_busy            (fab_command_busy),
    .core_clock          (core_clk),
    .core_reset_n        (core_reset_n),
    .core_idle           (core_idle),
    .core_acknowledge    (core_command_acknowledge),
    .core_command_valid  (command_valid),
    .core_arm            (command_arm),
    .core_arm_refused    (command_arm_refused),
    .core_abort          (command_abort),
    .core_slot_delay     (cfg_slot_delay),
    .core_slot_length    (cfg_slot_length),
    .core_windows        (cfg_windows),
    .core_latest_symbol  (cfg_latest_symbol),
    .core_sfd_deadline   (cfg_sfd_deadline),
    .core_threshold      (cfg_threshold),
    .core_loop_config    (cfg_loop_config)
  );

  // Status snapshot, core side
  logic [2:0]  core_state;
  logic [2:0]  core_result;
  logic [3:0]  core_slots_ended;
  logic        core_arm_refused;
  logic [4:0]  core_peak_offset;
  logic [2:0]  core_peak_phase;
  logic        core_peak_found;
  logic [2:0]  core_peak_window;
  logic [19:0] core_peak_energy;
  logic [15:0] core_search_cycles;
  logic [7:0]  core_search_passes;
  logic [7:0]  core_stream_overflows;
  logic [7:0]  core_buffer_overruns;
  logic [7:0]  core_converter_losses;

  // Status snapshot, fabric side
  logic [2:0]  fab_state;
  logic [2:0]  fab_result;
  logic [3:0]  fab_slots_ended;
  logic        fab_arm_refused;
  logic        fab_slot_end;
  logic        fab_core_reset;
  logic        fab_core_reset_clear;
  logic [4:0]  fab_peak_offset;
  logic [2:0]  fab_peak_phase;
  logic        fab_peak_found;
  logic [2:0]  fab_peak_window;
  logic [19:0] fab_peak_energy;
  logic [15:0] fab_search_cycles;
  logic [7:0]  fab_search_passes;
  logic [7:0]  fab_stream_overflows;
  logic [7:0]  fab_buffer_overruns;
  logic [7:0]  fab_converter_losses;

  bbrx_status_sync u_status_sync (
    .core_clock             (core_clk),
    .core_reset_n           (core_reset_n),
    .core_state             (core_state),
    .core_result            (core_result),
    .core_slots_ended       (core_slots_ended),
    .core_arm_refused       (core_arm_refused),
    .core_peak_offset       (core_peak_offset),
    .core_peak_phase        (core_peak_phase),
    .core_peak_found        (core_peak_found),
    .core_peak_window       (core_peak_window),
    .core_peak_energy       (core_peak_energy),
    .core_search_cycles     (core_search_cycles),
    .core_search_passes     (core_search_passes),
    .core_stream_overflows  (core_stream_overflows),
    .core_buffer_overruns   (core_buffer_overruns),
    .core_converter_losses  (core_converter_losses),
    .core_acknowledge       (core_command_acknowledge),
    .fab_clock              (fab_clk),
    .fab_reset_n            (fab_rst_n),
    .fab_core_ready         (fab_core_ready),
    .fab_state              (fab_state),
    .fab_result             (fab_result),
    .fab_slots_ended        (fab_slots_ended),
    .fab_arm_refused        (fab_arm_refused),
    .fab_slot_end           (fab_slot_end),
    .fab_core_reset         (fab_core_reset),
    .fab_core_reset_clear   (fab_core_reset_clear),
    .fab_peak_offset        (fab_peak_offset),
    .fab_peak_phase         (fab_peak_phase),
    .fab_peak_found         (fab_peak_found),
    .fab_peak_window        (fab_peak_window),
    .fab_peak_energy        (fab_peak_energy),
    .fab_search_cycles      (fab_search_cycles),
    .fab_search_passes      (fab_search_passes),
    .fab_stream_overflows   (fab_stream_overflows),
    .fab_buffer_overruns    (fab_buffer_overruns),
    .fab_converter_losses   (fab_converter_losses),
    .fab_acknowledge        (fab_command_acknowledge)
  );

  // ----------------------------------------------------------------
  // Slot control
  // ----------------------------------------------------------------

  logic [4:0]  chip_index;
  logic [15:0] symbol_count;
  logic        search_start;
  logic        search_stop;
  logic        search_result_valid;
  logic        search_result_found;
  logic [4:0]  search_result_offset;
  logic [2:0]  search_result_phase;
  logic [19:0] search_result_energy;
  logic [2:0]  search_result_window;
  logic [15:0] search_cycles;
  logic [7:0]  search_passes;
  logic        search_busy;
  logic        track_start;
  logic        track_stop;
  logic [4:0]  track_offset;
  logic [2:0]  track_phase;
  logic        deframe_start;
  logic        deframe_stop;
  logic        frame_started;
  logic        sfd_timeout;
  logic        frame_done;
  logic        frame_crc_good;
  logic        stream_not_empty;

  bbrx_slot_control u_slot_control (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .command_valid        (command_valid),
    .command_arm          (command_arm),
    .command_arm_refused  (command_arm_refused),
    .command_abort        (command_abort),
    .slot_delay           (cfg_slot_delay),
    .slot_length          (cfg_slot_length),
    .windows              (cfg_windows),
    .latest_symbol        (cfg_latest_symbol),
    .chip_valid           (chip_valid),
    .write_side_alive     (write_side_alive),
    .search_result_valid  (search_result_valid),
    .search_result_found  (search_result_found),
    .search_result_offset (search_result_offset),
    .search_result_phase  (search_result_phase),
    .frame_started        (frame_started),
    .sfd_timeout          (sfd_timeout),
    .frame_done           (frame_done),
    .frame_crc_good       (frame_crc_good),
    .stream_not_empty     (stream_not_empty),
    .fe_run               (fe_run),
    .search_gate_enable   (search_gate_enable),
    .track_gate_enable    (track_gate_enable),
    .deframe_gate_enable  (deframe_gate_enable),
    .stream_gate_enable   (stream_gate_enable),
    .chip_index           (chip_index),
    .symbol_count         (symbol_count),
    .search_start         (search_start),
    .search_stop          (search_stop),
    .track_start          (track_start),
    .track_stop           (track_stop),
    .track_offset         (track_offset),
    .track_phase          (track_phase),
    .deframe_start        (deframe_start),
    .deframe_stop         (deframe_stop),
    .state                (core_state),
    .result               (core_result),
    .slots_ended          (core_slots_ended),
    .arm_refused          (core_arm_refused),
    .peak_window          (core_peak_window),
    .converter_losses     (core_converter_losses)
  );

  assign core_idle = (core_state == STATE_IDLE);

  // The search holds its last result, which the status snapshot reads
  assign core_peak_offset   = search_result_offset;
  assign core_peak_phase    = search_result_phase;
  assign core_peak_found    = search_result_found;
  assign core_peak_energy   = search_result_energy;
  assign core_search_cycles = search_cycles;
  assign core_search_passes = search_passes;

  // ----------------------------------------------------------------
  // Search
  // ----------------------------------------------------------------

  bbrx_search u_search (
    .clock         (search_clock),
    .reset_n       (core_reset_n),
    .chip_valid    (chip_valid),
    .chip_word     (chip_word),
    .chip_index    (chip_index),
    .start         (search_start),
    .stop          (search_stop),
    .windows       (cfg_windows),
    .threshold     (cfg_threshold),
    .result_valid  (search_result_valid),
    .result_found  (search_result_found),
    .result_offset (search_result_offset),
    .result_phase  (search_result_phase),
    .result_energy (search_result_energy),
    .result_window (search_result_window),
    .cycles        (search_cycles),
    .passes        (search_passes),
    .busy          (search_busy)
  );

  // ----------------------------------------------------------------
  // Tracking
  // ----------------------------------------------------------------

  logic       symbol_valid;
  logic [1:0] symbol_bits;

  bbrx_tracking u_tracking (
    .clock         (track_clock),
    .reset_n       (core_reset_n),
    .chip_valid    (chip_valid),
    .chip_word     (chip_word),
    .chip_index    (chip_index),
    .start         (track_start),
    .stop          (track_stop),
    .start_offset  (track_offset),
    .start_phase   (track_phase),
    .frame_started (frame_started),
    .loop_config   (cfg_loop_config),
    .symbol_valid  (symbol_valid),
    .symbol_bits   (symbol_bits)
  );

  // ----------------------------------------------------------------
  // Deframer, packet buffers and MAC stream
  // ----------------------------------------------------------------

  logic        buffer_write;
  logic        buffer_select;
  logic [7:0]  buffer_address;
  logic [31:0] buffer_data;
  logic [3:0]  buffer_mask;
  logic        commit_valid;
  logic        commit_buffer;
  logic [8:0]  commit_bytes;
  logic        commit_crc_good;
  logic [1:0]  buffer_free;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic        byte_good;
  logic        stream_abort;
  logic        buffer_overrun;

  bbrx_deframer u_deframer (
    .clock           (deframe_clock),
    .reset_n         (core_reset_n),
    .start           (deframe_start),
    .stop            (deframe_stop),
    .sfd_deadline    (cfg_sfd_deadline),
    .symbol_valid    (symbol_valid),
    .symbol_bits     (symbol_bits),
    .buffer_free     (buffer_free),
    .frame_started   (frame_started),
    .sfd_timeout     (sfd_timeout),
    .frame_done      (frame_done),
    .frame_crc_good  (frame_crc_good),
    .buffer_write    (buffer_write),
    .buffer_select   (buffer_select),
    .buffer_address  (buffer_address),
    .buffer_data     (buffer_data),
    .buffer_mask     (buffer_mask),
    .commit_valid    (commit_valid),
    .commit_buffer   (commit_buffer),
    .commit_bytes    (commit_bytes),
    .commit_crc_good (commit_crc_good),
    .buffer_overrun  (buffer_overrun),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .byte_last       (byte_last),
    .byte_good       (byte_good),
    .stream_abort    (stream_abort)
  );

  bbrx_mac_stream u_mac_stream (
    .clock      (stream_clock),
    .reset_n    (core_reset_n),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .byte_last  (byte_last),
    .byte_good  (byte_good),
    .abort      (stream_abort),
    .mac_tdata  (mac_tdata),
    .mac_tvalid (mac_tvalid),
    .mac_tlast  (mac_tlast),
    .mac_tuser  (mac_tuser),
    .mac_tready (mac_tready),
    .not_empty  (stream_not_empty),
    .overflows  (core_stream_overflows)
  );

  // Buffer ownership, four-phase handshake of levels
  logic [1:0]  core_buffer_full;
  logic [1:0]  fab_buffer_full;
  logic [1:0]  fab_buffer_release;
  logic [1:0]  core_buffer_release;
  logic [8:0]  core_buffer0_bytes;
  logic [8:0]  core_buffer1_bytes;
  logic [1:0]  core_buffer_crc_good;
  logic [3:0]  core_buffer0_sequence;
  logic [3:0]  core_buffer1_sequence;

  bbrx_buffer_owner u_buffer_owner (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .frame_done       (frame_done),
    .commit_valid     (commit_valid),
    .commit_buffer    (commit_buffer),
    .commit_bytes     (commit_bytes),
    .commit_crc_good  (commit_crc_good),
    .buffer_overrun   (buffer_overrun),
    .release_level    (core_buffer_release),
    .buffer_free      (buffer_free),
    .full_level       (core_buffer_full),
    .buffer0_bytes    (core_buffer0_bytes),
    .buffer1_bytes    (core_buffer1_bytes),
    .buffer_crc_good  (core_buffer_crc_good),
    .buffer0_sequence (core_buffer0_sequence),
    .buffer1_sequence (core_buffer1_sequence),
    .overruns         (core_buffer_overruns)
  );

  bbrx_sync #(.WIDTH(2)) u_release_sync (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (fab_buffer_release),
    .data_out (core_buffer_release)
  );

  bbrx_sync #(.WIDTH(2)) u_full_sync (
    .clock    (fab_clk),
    .reset_n  (fab_rst_n),
    .data_in  (core_buffer_full),
    .data_out (fab_buffer_full)
  );

  logic        read_enable;
  logic        read_select;
  logic [7:0]  read_address;
  logic [31:0] buffer0_read_data;
  logic [31:0] buffer1_read_data;

  bbrx_sram_dual u_packet_buffer0 (
    .write_clock   (deframe_clock),
    .write_enable  (buffer_write & ~buffer_select),
    .write_address (buffer_address),
    .write_data    (buffer_data),
    .write_mask    (buffer_mask),
    .read_clock    (fab_clk),
    .read_enable   (read_enable & ~read_select),
    .read_address  (read_address),
    .read_data     (buffer0_read_data)
  );

  bbrx_sram_dual u_packet_buffer1 (
    .write_clock   (deframe_clock),
    .write_enable  (buffer_write & buffer_select),
    .write_address (buffer_address),
    .write_data    (buffer_data),
    .write_mask    (buffer_mask),
    .read_clock    (fab_clk),
    .read_enable   (read_enable & read_select),
    .read_address  (read_address),
    .read_data     (buffer1_read_data)
  );

  // ----------------------------------------------------------------
  // AHB slave, registers and packet reader
  // ----------------------------------------------------------------

  logic        register_access;
  logic        register_write;
  logic [5:0]  register_index;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic [1:0]  fab_buffer_owned;
  logic        buffer_access;
  logic        buffer_access_select;
  logic [7:0]  buffer_access_address;
  logic [31:0] buffer_access_data;

  bbrx_ahb_slave u_ahb_slave (
    .clock                 (fab_clk),
    .reset_n               (fab_rst_n),
    .hsel                  (ahb_hsel),
    .haddr                 (ahb_haddr),
    .htrans                (ahb_htrans),
    .hwrite                (ahb_hwrite),
    .hsize                 (ahb_hsize),
    .hwdata                (ahb_hwdata),
    .hready                (ahb_hready),
    .hreadyout             (ahb_hreadyout),
    .hrdata                (ahb_hrdata),
    .hresp                 (ahb_hresp),
    .core_ready            (fab_core_ready),
    .buffer_owned          (fab_buffer_owned),
    .register_access       (register_access),
    .register_write        (register_write),
    .register_index        (register_index),
    .register_write_data   (register_write_data),
    .register_read_data    (register_read_data),
    .buffer_access         (buffer_access),
    .buffer_select         (buffer_access_select),
    .buffer_address        (buffer_access_address),
    .buffer_read_data      (buffer_access_data)
  );

  bbrx_packet_reader u_packet_reader (
    .clock             (fab_clk),
    .reset_n           (fab_rst_n),
    .access            (buffer_access),
    .select            (buffer_access_select),
    .address           (buffer_access_address),
    .read_data         (buffer_access_data),
    .sram_read_enable  (read_enable),
    .sram_select       (read_select),
    .sram_address      (read_address),
    .sram0_read_data   (buffer0_read_data),
    .sram1_read_data   (buffer1_read_data)
  );

  bbrx_register_file u_register_file (
    .clock                 (fab_clk),
    .reset_n               (fab_rst_n),
    .access                (register_access),
    .write                 (register_write),
    .index                 (register_index),
    .write_data            (register_write_data),
    .read_data             (register_read_data),
    .command_request       (fab_command_request),
    .command_arm           (fab_command_arm),
    .command_abort         (fab_command_abort),
    .command_busy          (fab_command_busy),
    .slot_delay            (fab_slot_delay),
    .slot_length           (fab_slot_length),
    .windows               (fab_windows),
    .latest_symbol         (fab_latest_symbol),
    .sfd_deadline          (fab_sfd_deadline),
    .threshold             (fab_threshold),
    .loop_config           (fab_loop_config),
    .core_ready            (fab_core_ready),
    .state                 (fab_state),
    .result                (fab_result),
    .slots_ended           (fab_slots_ended),
    .arm_refused           (fab_arm_refused),
    .slot_end              (fab_slot_end),
    .core_reset            (fab_core_reset),
    .core_reset_clear      (fab_core_reset_clear),
    .peak_offset           (fab_peak_offset),
    .peak_phase            (fab_peak_phase),
    .peak_found            (fab_peak_found),
    .peak_window           (fab_peak_window),
    .peak_energy           (fab_peak_energy),
    .search_cycles         (fab_search_cycles),
    .search_passes         (fab_search_passes),
    .stream_overflows      (fab_stream_overflows),
    .buffer_overruns       (fab_buffer_overruns),
    .converter_losses      (fab_converter_losses),
    .buffer_full           (fab_buffer_full),
    .buffer_release        (fab_buffer_release),
    .buffer_owned          (fab_buffer_owned),
    .core_buffer0_bytes    (core_buffer0_bytes),
    .core_buffer1_bytes    (core_buffer1_bytes),
    .core_buffer_crc_good  (core_buffer_crc_good),
    .core_buffer0_sequence (core_buffer0_sequence),
    .core_buffer1_sequence (core_buffer1_sequence),
    .irq                   (irq)
  );

  // ----------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------

  // Chains are stitched by placement; the flow rewires these outputs
  assign scan_out = '0;

endmodule
