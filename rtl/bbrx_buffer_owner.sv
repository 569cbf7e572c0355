// ----------------------------------------------------------------
// bbrx_buffer_owner.sv  -  packet buffer full flags and descriptors
// ----------------------------------------------------------------

module bbrx_buffer_owner (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       frame_done,
  input  logic       commit_valid,
  input  logic       commit_buffer,
  input  logic [8:0] commit_bytes,
  input  logic       commit_crc_good,
  input  logic       buffer_overrun,
  input  logic [1:0] release_level,
  output logic [1:0] buffer_free,
  output logic [1:0] full_level,
  output logic [8:0] buffer0_bytes,
  output logic [8:0] buffer1_bytes,
  output logic [1:0] buffer_crc_good,
  output logic [3:0] buffer0_sequence,
  output logic [3:0] buffer1_sequence,
  output logic [7:0] overruns
);

  // ----------------------------------------------------------------
  // Completed frames
  // ----------------------------------------------------------------

  // Frames without a buffer count too, so a gap shows a lost frame
  logic [3:0] frames_completed;
  logic [3:0] sequence_next;

  assign sequence_next = frames_completed + 4'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frames_completed <= 4'd0;
    end else if (frame_done) begin
      frames_completed <= sequence_next;
    end
  end

  // ----------------------------------------------------------------
  // Full flags and descriptors
  // ----------------------------------------------------------------

  logic [1:0] commit_to;

  assign commit_to[0] = commit_valid & ~commit_buffer & ~full_level[0];
  assign commit_to[1] = commit_valid &  commit_buffer & ~full_level[1];

  // Set by a commit, cleared once the fabric's release is seen
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      full_level <= 2'b00;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (commit_to[i]) begin
          full_level[i] <= 1'b1;
        end else if (release_level[i]) begin
          full_level[i] <= 1'b0;
        end
      end
    end
  end

  // Written only while the buffer is not full, so stable while full
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer0_bytes    <= 9'd0;
      buffer1_bytes    <= 9'd0;
      buffer_crc_good  <= 2'b00;
      buffer0_sequence <= 4'd0;
      buffer1_sequence <= 4'd0;
    end else begin
      if (commit_to[0]) begin
        buffer0_bytes      <= commit_bytes;
        buffer_crc_good[0] <= commit_crc_good;
        buffer0_sequence   <= sequence_next;
      end
      if (commit_to[1]) begin
        buffer1_bytes      <= commit_bytes;
        buffer_crc_good[1] <= commit_crc_good;
        buffer1_sequence   <= sequence_next;
      end
    end
  end

  // Free once full is clear and the fabric has dropped its release
  assign buffer_free = ~full_level & ~release_level;

  // ----------------------------------------------------------------
  // Overruns
  // ----------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      overruns <= 8'h00;
    end else if (buffer_overrun && overruns != 8'hFF) begin
      overruns <= overruns + 8'h01;
    end
  end

endmodule
