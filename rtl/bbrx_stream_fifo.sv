// ----------------------------------------------------------------
// bbrx_stream_fifo.sv  -  chip words from converter to core clock
// ----------------------------------------------------------------

module bbrx_stream_fifo (
  input  logic        write_clock,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        write_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        write_valid,
  input  logic [63:0] write_data,

  input  logic        read_clock,
  input  logic        read_reset_n,
  output logic        read_valid,
  output logic [63:0] read_data,
  output logic        write_side_alive
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // ----------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------

  logic [63:0] storage [DEPTH];

  // ----------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_gray;
  logic [3:0] read_pointer_gray;
  logic [3:0] read_pointer_gray_write;
  logic       full;
  logic       push;

  bbrx_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_pointer_gray),
    .data_out (read_pointer_gray_write)
  );

  assign full = (write_pointer_gray == {~read_pointer_gray_write[3:2], read_pointer_gray_write[1:0]});
  assign push = write_valid && !full;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else if (push) begin
      write_pointer      <= write_pointer + 4'd1;
      write_pointer_gray <= binary_to_gray(write_pointer + 4'd1);
    end
  end

  always_ff @(posedge write_clock) begin
    if (push) begin
      storage[write_pointer[2:0]] <= write_data;
    end
  end

  // ----------------------------------------------------------------
  // Write side alive, read clock
  // ----------------------------------------------------------------

  logic       alive;
  logic [1:0] alive_settle;
  logic       hold;

  // The write-side reset itself is the flag, so it drops at once and rises
  // without waiting for the gated write clock.
  bbrx_sync u_write_alive_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_reset_n),
    .data_out (alive)
  );

  // The read side waits two more cycles after the flag rises, until the
  // write pointer has passed its synchroniser and retiming register.
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      alive_settle <= '0;
    end else begin
      alive_settle <= {alive_settle[0], alive};
    end
  end

  assign hold             = !(alive && alive_settle[0] && alive_settle[1]);
  assign write_side_alive = alive;

  // ----------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------

  logic [3:0] write_pointer_gray_sync;
  logic [3:0] write_pointer_gray_read;
  logic [3:0] read_pointer;
  logic       pop;

  bbrx_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_pointer_gray),
    .data_out (write_pointer_gray_sync)
  );

  // A third stage on the write pointer makes a write-side reset show on the
  // alive flag no later than on the pointer, so no word is read from a
  // pointer that is being cleared.
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      write_pointer_gray_read <= '0;
    end else begin
      write_pointer_gray_read <= write_pointer_gray_sync;
    end
  end

  assign pop = !hold && (write_pointer_gray_read != read_pointer_gray);

  // While held, the read pointer follows the write pointer, so the FIFO is
  // empty when the hold ends after either side's reset.
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else if (hold) begin
      read_pointer      <= gray_to_binary(write_pointer_gray_read);
      read_pointer_gray <= write_pointer_gray_read;
    end else if (pop) begin
      read_pointer      <= read_pointer + 4'd1;
      read_pointer_gray <= binary_to_gray(read_pointer + 4'd1);
    end
  end

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pop;
    end
  end

  // Held between pops, so the consumer may use it until the next word
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_data <= '0;
    end else if (pop) begin
      read_data <= storage[read_pointer[2:0]];
    end
  end

endmodule
