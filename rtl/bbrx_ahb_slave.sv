// ----------------------------------------------------------------
// bbrx_ahb_slave.sv  -  AHB-Lite transfer decode and responses
// ----------------------------------------------------------------

module bbrx_ahb_slave (
  input  logic        clock,
  input  logic        reset_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Core seen out of reset, buffers shown full
  input  logic        core_ready,
  input  logic [1:0]  buffer_owned,

  // Register file, data phase
  output logic        register_access,
  output logic        register_write,
  output logic [5:0]  register_index,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,

  // Packet reader, address phase
  output logic        buffer_access,
  output logic        buffer_select,
  output logic [7:0]  buffer_address,
  input  logic [31:0] buffer_read_data
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  // ----------------------------------------------------------------
  // Address phase
  // ----------------------------------------------------------------

  // A new transfer is taken only in the last cycle of the previous data
  // phase, when this slave's own hreadyout is high
  logic       transfer;
  logic       to_buffer;
  logic       to_register;
  logic       mapped;
  logic [5:0] index;
  logic       core_side;
  logic       error;

  assign transfer    = hsel & hready & htrans[1] & hreadyout;
  assign to_buffer   = ~haddr[11];
  assign to_register =  haddr[11];
  assign mapped      = (haddr[10:6] == 5'd0);
  assign index       = haddr[7:2];

  // CTRL, STATUS, PEAK, PEAK_ENERGY, SEARCH_TIME and STREAM_STATUS
  assign core_side = (index == 6'h00) | (index == 6'h01) | ((index >= 6'h0B) & (index <= 6'h0E));

  // A buffer the fabric does not own is never read, so the two ports never
  // meet on one buffer
  assign error = (to_buffer & hwrite)
               | (to_buffer & ~buffer_owned[haddr[10]])
               | (to_register & ~mapped)
               | (to_register & hwrite & (hsize != SIZE_WORD))
               | (to_register & core_side & ~core_ready);

  assign buffer_access  = transfer & to_buffer & ~error;
  assign buffer_select  = haddr[10];
  assign buffer_address = haddr[9:2];

  // ----------------------------------------------------------------
  // Data phase
  // ----------------------------------------------------------------

  // ERROR takes two cycles (hreadyout low, then high, hresp high in
  // both); a buffer read takes one wait state for the SRAM
  logic error_first;
  logic buffer_wait;
  logic buffer_phase;
  logic register_read;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hreadyout       <= 1'b1;
      hresp           <= 1'b0;
      error_first     <= 1'b0;
      buffer_wait     <= 1'b0;
      buffer_phase    <= 1'b0;
      register_access <= 1'b0;
      register_write  <= 1'b0;
      register_read   <= 1'b0;
      register_index  <= 6'd0;
    end else begin
      register_access <= 1'b0;
      register_read   <= 1'b0;

      if (error_first) begin
        error_first <= 1'b0;
        hreadyout   <= 1'b1;
      end else if (buffer_wait) begin
        buffer_wait <= 1'b0;
        hreadyout   <= 1'b1;
      end else if (transfer && error) begin
        error_first  <= 1'b1;
        hreadyout    <= 1'b0;
        hresp        <= 1'b1;
        buffer_phase <= 1'b0;
      end else if (transfer && to_buffer) begin
        buffer_wait  <= 1'b1;
        hreadyout    <= 1'b0;
        hresp        <= 1'b0;
        buffer_phase <= 1'b1;
      end else if (transfer) begin
        hresp           <= 1'b0;
        buffer_phase    <= 1'b0;
        register_access <= 1'b1;
        register_write  <= hwrite;
        register_read   <= ~hwrite;
        register_index  <= index;
      end else begin
        hresp        <= 1'b0;
        buffer_phase <= 1'b0;
      end
    end
  end

  assign register_write_data = hwdata;

  always_comb begin
    if (buffer_phase) begin
      hrdata = buffer_read_data;
    end else if (register_read) begin
      hrdata = register_read_data;
    end else begin
      hrdata = 32'd0;
    end
  end

endmodule
