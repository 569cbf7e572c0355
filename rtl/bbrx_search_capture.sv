// ----------------------------------------------------------------
// bbrx_search_capture.sv  -  window capture, search banks and replay
// ----------------------------------------------------------------

module bbrx_search_capture
  import bbrx_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  // Chip stream
  input  logic        chip_valid,
  input  logic [63:0] chip_word,
  input  logic [4:0]  chip_index,

  // Control
  input  logic        start,
  input  logic        stop,
  input  logic [1:0]  window_count,

  // Replay position
  output logic        window_first_read,
  output logic [1:0]  window_first_number,
  output logic        replay_pass_start,
  output logic [3:0]  replay_pass,
  output logic [1:0]  replay_window,

  // Phase columns
  output logic        column_valid,
  output logic [63:0] column_word
);

  localparam logic [7:0] LAST_ADDRESS = 8'(WINDOW_CHIPS - 1);
  localparam logic [3:0] LAST_PASS    = 4'(PASSES - 1);

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_CAPTURE,
    BANK_FULL,
    BANK_SEARCH
  } bank_state_t;

  logic clear;

  assign clear = start || stop;

  // ----------------------------------------------------------------
  // Capture
  // ----------------------------------------------------------------

  bank_state_t bank_state [2];

  logic       capture_pending;
  logic       capture_active;
  logic       capture_bank;
  logic [7:0] capture_address;
  logic [1:0] windows_left;

  logic       restart;
  logic       capture_ready;
  logic       capture_target;
  logic       capture_bank_free;
  logic       capture_begin;
  logic       capture_write;
  logic       capture_last;
  logic [7:0] capture_write_address;

  // Slot control raises start in the cycle after it clears chip_index, so
  // a chip in the start cycle is chip 0 and opens window 1 in bank 0
  assign restart           = start && !stop;
  assign capture_ready     = restart || (capture_pending && !stop);
  assign capture_target    = restart ? 1'b0 : capture_bank;
  assign capture_bank_free = restart || (bank_state[capture_bank] == BANK_FREE);

  assign capture_begin         = capture_ready && chip_valid && (chip_index == 5'd0) && capture_bank_free;
  assign capture_write         = capture_begin || (!clear && capture_active && chip_valid);
  assign capture_last          = !clear && capture_active && chip_valid && (capture_address == LAST_ADDRESS);
  assign capture_write_address = capture_begin ? 8'd0 : capture_address;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_pending <= 1'b0;
      capture_active  <= 1'b0;
      capture_bank    <= 1'b0;
      capture_address <= '0;
      windows_left    <= '0;
    end else if (clear) begin
      capture_pending <= restart && !capture_begin;
      capture_active  <= capture_begin;
      capture_bank    <= 1'b0;
      capture_address <= capture_begin ? 8'd1 : 8'd0;
      windows_left    <= restart ? window_count : 2'd0;
    end else begin
      if (capture_begin) begin
        capture_pending <= 1'b0;
        capture_active  <= 1'b1;
      end
      if (capture_write) begin
        capture_address <= capture_write_address + 8'd1;
      end
      if (capture_last) begin
        capture_active  <= 1'b0;
        capture_pending <= (windows_left != 2'd1);
        capture_bank    <= ~capture_bank;
        capture_address <= '0;
        windows_left    <= windows_left - 2'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Replay address count
  // ----------------------------------------------------------------

  logic       replay_active;
  logic       replay_bank;
  logic [7:0] replay_address;
  logic [3:0] replay_pass_count;
  logic [1:0] replay_window_number;

  logic replay_last;
  logic replay_next_bank;
  logic replay_begin;

  assign replay_last      = replay_active && (replay_address == LAST_ADDRESS)
                            && (replay_pass_count == LAST_PASS);
  assign replay_next_bank = replay_last ? ~replay_bank : replay_bank;
  assign replay_begin     = (!replay_active || replay_last)
                            && (bank_state[replay_next_bank] == BANK_FULL);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      replay_active        <= 1'b0;
      replay_bank          <= 1'b0;
      replay_address       <= '0;
      replay_pass_count    <= '0;
      replay_window_number <= 2'd1;
    end else if (clear) begin
      replay_active        <= 1'b0;
      replay_bank          <= 1'b0;
      replay_address       <= '0;
      replay_pass_count    <= '0;
      replay_window_number <= 2'd1;
    end else begin
      if (replay_last) begin
        replay_active        <= 1'b0;
        replay_bank          <= ~replay_bank;
        replay_window_number <= replay_window_number + 2'd1;
      end else if (replay_active) begin
        replay_address <= replay_address + 8'd1;
        if (replay_address == LAST_ADDRESS) begin
          replay_address    <= '0;
          replay_pass_count <= replay_pass_count + 4'd1;
        end
      end
      if (replay_begin) begin
        replay_active     <= 1'b1;
        replay_address    <= '0;
        replay_pass_count <= '0;
      end
    end
  end

  assign window_first_read   = replay_active && (replay_address == 8'd0) && (replay_pass_count == 4'd0);
  assign window_first_number = replay_window_number;

  // ----------------------------------------------------------------
  // Bank states
  // ----------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
    end else if (clear) begin
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
      if (capture_begin) begin
        bank_state[0] <= BANK_CAPTURE;
      end
    end else begin
      if (capture_begin) begin
        bank_state[capture_bank] <= BANK_CAPTURE;
      end
      if (capture_last) begin
        bank_state[capture_bank] <= BANK_FULL;
      end
      if (replay_last) begin
        bank_state[replay_bank] <= BANK_FREE;
      end
      if (replay_begin) begin
        bank_state[replay_next_bank] <= BANK_SEARCH;
      end
    end
  end

  // ----------------------------------------------------------------
  // SRAM pins
  // ----------------------------------------------------------------

  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [63:0]      write_data;
  logic [1:0][63:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank_pins

    logic replay_read;
    logic capture_into;

    assign replay_read  = !clear && replay_active && (replay_bank == 1'(b));
    assign capture_into = capture_write && (capture_target == 1'(b));

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b]  <= 1'b0;
      end else begin
        bank_enable[b] <= replay_read || capture_into;
        bank_write[b]  <= capture_into;
      end
    end

    always_ff @(posedge clock) begin
      if (replay_read) begin
        bank_address[b] <= replay_address;
      end else if (capture_into) begin
        bank_address[b] <= capture_write_address;
      end
    end

  end

  always_ff @(posedge clock) begin
    if (capture_write) begin
      write_data <= chip_word;
    end
  end

  // A bank is searched only when full and written only when free, so its
  // single port never sees a read and a write in the same cycle
  assert property (@(posedge clock) disable iff (!reset_n)
    !(replay_active && !clear && capture_write && (replay_bank == capture_target)));

  // ----------------------------------------------------------------
  // Search banks
  // ----------------------------------------------------------------

  // Phases 0 to 3 in the first SRAM of a bank, phases 4 to 7 in the second
  bbrx_sram_single u_bank0_low (
    .clock      (clock),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data[31:0]),
    .read_data  (read_data[0][31:0])
  );

  bbrx_sram_single u_bank0_high (
    .clock      (clock),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data[63:32]),
    .read_data  (read_data[0][63:32])
  );

  bbrx_sram_single u_bank1_low (
    .clock      (clock),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data[31:0]),
    .read_data  (read_data[1][31:0])
  );

  bbrx_sram_single u_bank1_high (
    .clock      (clock),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data[63:32]),
    .read_data  (read_data[1][63:32])
  );

  // ----------------------------------------------------------------
  // Replay distribution
  // ----------------------------------------------------------------

  // The SRAM leaves little of the period after its clock-to-output, so the
  // registers under the data pins take the pins with no logic in front
  logic [1:0][63:0] pin_data;

  always_ff @(posedge clock) begin
    pin_data <= read_data;
  end

  // Position of each read through the address, SRAM and pin stages
  logic [3:1]       read_valid;
  logic [3:1]       read_bank;
  logic [3:1]       read_pass_start;
  logic [3:1][3:0]  read_pass;
  logic [3:1][1:0]  read_window;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid      <= '0;
      read_bank       <= '0;
      read_pass_start <= '0;
      read_pass       <= '0;
      read_window     <= '0;
    end else if (clear) begin
      read_valid      <= '0;
      read_pass_start <= '0;
    end else begin
      read_valid[1]      <= replay_active;
      read_bank[1]       <= replay_bank;
      read_pass_start[1] <= replay_active && (replay_address == 8'd0);
      read_pass[1]       <= replay_pass_count;
      read_window[1]     <= replay_window_number;

      read_valid[3:2]      <= read_valid[2:1];
      read_bank[3:2]       <= read_bank[2:1];
      read_pass_start[3:2] <= read_pass_start[2:1];
      read_pass[3:2]       <= read_pass[2:1];
      read_window[3:2]     <= read_window[2:1];
    end
  end

  assign replay_pass_start = read_pass_start[3];
  assign replay_pass       = read_pass[3];
  assign replay_window     = read_window[3];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= !clear && read_valid[3];
    end
  end

  always_ff @(posedge clock) begin
    if (read_valid[3]) begin
      column_word <= pin_data[read_bank[3]];
    end
  end

endmodule
