// ----------------------------------------------------------------
// bbrx_mac_stream.sv  -  four-entry MAC stream FIFO with closing beats
// ----------------------------------------------------------------

module bbrx_mac_stream (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  input  logic       byte_last,
  input  logic       byte_good,
  input  logic       abort,
  output logic [7:0] mac_tdata,
  output logic       mac_tvalid,
  output logic       mac_tlast,
  output logic       mac_tuser,
  input  logic       mac_tready,
  output logic       not_empty,
  output logic [7:0] overflows
);

  localparam int DEPTH = 4;

  // Entry 0 is the beat on the port; entries move down as beats leave
  logic [7:0]       entry_data [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_user;

  // Occupied entries form a thermometer code from entry 0 up
  logic [DEPTH-1:0] occupied;

  logic dropping;

  // ----------------------------------------------------------------
  // Admission
  // ----------------------------------------------------------------

  // A data byte needs two free entries, so the last one always remains
  // for the beat that closes the packet. The deframer sends abort only
  // for a frame past its delimiter, so that frame is closed even before
  // its first byte. A frame that finds all four entries taken is dropped
  // whole and only counted.
  logic       byte_fits;
  logic       take_byte;
  logic       overflow;
  logic       byte_dropped;
  logic       close_packet;
  logic       push;
  logic [7:0] push_data;
  logic       push_last;
  logic       push_user;

  assign byte_fits    = ~occupied[DEPTH-2];
  assign take_byte    = byte_valid & ~abort & ~dropping & byte_fits;
  assign overflow     = byte_valid & ~abort & ~dropping & ~byte_fits;
  assign byte_dropped = byte_valid & ~abort & ~take_byte;
  assign close_packet = (abort & ~dropping) | overflow;
  assign push         = take_byte | close_packet;

  always_comb begin
    if (close_packet) begin
      push_data = 8'h00;
      push_last = 1'b1;
      push_user = 1'b0;
    end else begin
      push_data = byte_data;
      push_last = byte_last;
      push_user = byte_last & byte_good;
    end
  end

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------

  logic             port_open;
  logic             pop;
  logic [DEPTH-1:0] occupied_after_pop;
  logic [DEPTH-1:0] push_slot;

  assign pop                = mac_tvalid & mac_tready;
  assign occupied_after_pop = pop ? {1'b0, occupied[DEPTH-1:1]} : occupied;
  assign push_slot          = push ? (~occupied_after_pop & {occupied_after_pop[DEPTH-2:0], 1'b1}) : '0;

  // The core reset leaves a closing beat in entry 0, because the MAC may
  // hold a packet open whose bytes it has taken
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      occupied <= DEPTH'(1);
      for (int i = 0; i < DEPTH; i++) begin
        entry_data[i] <= 8'h00;
      end
      entry_last <= DEPTH'(1);
      entry_user <= '0;
    end else begin
      occupied <= occupied_after_pop | push_slot;
      for (int i = 0; i < DEPTH; i++) begin
        if (push_slot[i]) begin
          entry_data[i] <= push_data;
          entry_last[i] <= push_last;
          entry_user[i] <= push_user;
        end else if (pop && i < DEPTH - 1) begin
          entry_data[i] <= entry_data[i+1];
          entry_last[i] <= entry_last[i+1];
          entry_user[i] <= entry_user[i+1];
        end
      end
    end
  end

  // Port closed until the first edge after the reset is released
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= 1'b1;
    end
  end

  assign mac_tvalid = occupied[0] & port_open;
  assign mac_tdata  = entry_data[0];
  assign mac_tlast  = entry_last[0];
  assign mac_tuser  = entry_user[0];
  assign not_empty  = occupied[0];

  // ----------------------------------------------------------------
  // Dropped bytes
  // ----------------------------------------------------------------

  // After an overflow the rest of the packet is dropped up to its last
  // byte, so the MAC never sees the tail joined to the next packet
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dropping  <= 1'b0;
      overflows <= 8'h00;
    end else begin
      if (abort) begin
        dropping <= 1'b0;
      end else if (byte_valid && !take_byte) begin
        dropping <= ~byte_last;
      end

      if (byte_dropped && overflows != 8'hFF) begin
        overflows <= overflows + 8'h01;
      end
    end
  end

endmodule
