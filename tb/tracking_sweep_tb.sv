// ----------------------------------------------------------------
// tracking_sweep_tb.sv  -  tracking and deframer on recorded chip words
// ----------------------------------------------------------------

`timescale 1ns/1ps

module tracking_sweep_tb;

  localparam real CORE_PERIOD = 7.518;
  localparam real CHIP_PERIOD = 40.0;
  localparam int  MAX_CHIPS   = 8192;

  logic clock   = 1'b0;
  logic reset_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clock = ~clock;

  // ----------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------

  logic        chip_valid   = 1'b0;
  logic [63:0] chip_word    = '0;
  logic [4:0]  chip_index   = '0;
  logic        start        = 1'b0;
  logic [4:0]  start_offset = '0;
  logic [2:0]  start_phase  = '0;
  logic [31:0] loop_config  = 32'h0023_32A1;
  logic [7:0]  sfd_deadline = 8'd60;
  logic        frame_started;
  logic        symbol_valid;
  logic [1:0]  symbol_bits;
  logic        sfd_timeout;
  logic        frame_done;
  logic        frame_crc_good;

  bbrx_tracking u_tracking (
    .clock         (clock),
    .reset_n       (reset_n),
    .chip_valid    (chip_valid),
    .chip_word     (chip_word),
    .chip_index    (chip_index),
    .start         (start),
    .stop          (1'b0),
    .start_offset  (start_offset),
    .start_phase   (start_phase),
    .frame_started (frame_started),
    .loop_config   (loop_config),
    .symbol_valid  (symbol_valid),
    .symbol_bits   (symbol_bits)
  );

  bbrx_deframer u_deframer (
    .clock          (clock),
    .reset_n        (reset_n),
    .start          (start),
    .stop           (1'b0),
    .sfd_deadline   (sfd_deadline),
    .symbol_valid   (symbol_valid),
    .symbol_bits    (symbol_bits),
    .buffer_free    (2'b11),
    .frame_started  (frame_started),
    .sfd_timeout    (sfd_timeout),
    .frame_done     (frame_done),
    .frame_crc_good (frame_crc_good),
    .buffer_write   (),
    .buffer_select  (),
    .buffer_address (),
    .buffer_data    (),
    .buffer_mask    (),
    .commit_valid   (),
    .commit_buffer  (),
    .commit_bytes   (),
    .buffer_overrun (),
    .byte_valid     (),
    .byte_data      (),
    .byte_last      (),
    .byte_good      (),
    .stream_abort   ()
  );

  // ----------------------------------------------------------------
  // Episodes
  // ----------------------------------------------------------------

  // Each episode is one start on a stream of chip words. A line
  // "EPISODE id chips offset phase after" is followed by the words; the
  // start pulse falls two cycles after chip 'after' is delivered.
  logic [63:0] words [MAX_CHIPS];
  int          episodes;

  task automatic run_episode(input int id, input int chips, input int after);
    int  cycle;
    int  next;
    int  symbols;
    int  sfd_symbol;
    bit  finished;
    bit  good;
    bit  timeout;

    reset_n = 1'b0;
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    cycle      = 0;
    next       = 0;
    symbols    = 0;
    sfd_symbol = -1;
    finished   = 1'b0;
    good       = 1'b0;
    timeout    = 1'b0;

    // Chips 5.32 core cycles apart, as the converter clock delivers them
    while (!finished && next < chips) begin
      @(negedge clock);
      chip_valid = 1'b0;
      start      = 1'b0;
      if (cycle == int'($floor(next * CHIP_PERIOD / CORE_PERIOD)) + 4) begin
        chip_valid = 1'b1;
        chip_word  = words[next];
        chip_index = 5'(next % 31);
        next++;
      end else if (next == after + 1 && cycle == int'($floor(after * CHIP_PERIOD / CORE_PERIOD)) + 6) begin
        start = 1'b1;
      end
      @(posedge clock);
      cycle++;
      if (symbol_valid) begin
        symbols++;
      end
      if (frame_started && sfd_symbol < 0) begin
        sfd_symbol = symbols;
      end
      if (sfd_timeout) begin
        timeout  = 1'b1;
        finished = 1'b1;
      end
      if (frame_done) begin
        good     = frame_crc_good;
        finished = 1'b1;
      end
    end
    chip_valid = 1'b0;
    $display("RESULT %0d good %0d timeout %0d sfd_symbol %0d", id, good, timeout, sfd_symbol);
  endtask

  initial begin
    string path;
    string tag;
    int    file;
    int    count;
    int    id;
    int    chips;
    int    after;
    int    offset;
    int    phase;

    if (!$value$plusargs("episodes=%s", path)) begin
      $fatal(1, "no +episodes=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    episodes = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%s %d %d %d %d %d\n", tag, id, chips, offset, phase, after);
      if (count <= 0) begin
        break;
      end
      if (count != 6 || tag != "EPISODE" || chips > MAX_CHIPS) begin
        $fatal(1, "bad episode header after %0d episodes", episodes);
      end
      for (int n = 0; n < chips; n++) begin
        if ($fscanf(file, "%h\n", words[n]) != 1) begin
          $fatal(1, "episode %0d ends after %0d of %0d words", id, n, chips);
        end
      end
      start_offset = 5'(offset);
      start_phase  = 3'(phase);
      run_episode(id, chips, after);
      episodes++;
    end
    $display("EPISODES %0d", episodes);
    $finish;
  end

endmodule
