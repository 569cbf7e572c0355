// ----------------------------------------------------------------
// bbrx_packet_reader.sv  -  packet buffer reads on the fabric clock
// ----------------------------------------------------------------

module bbrx_packet_reader (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        access,
  input  logic        select,
  input  logic [7:0]  address,
  output logic [31:0] read_data,
  output logic        sram_read_enable,
  output logic        sram_select,
  output logic [7:0]  sram_address,
  input  logic [31:0] sram0_read_data,
  input  logic [31:0] sram1_read_data
);

  // SRAM data valid in the second cycle
  logic data_valid;
  logic data_select;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sram_read_enable <= 1'b0;
      sram_select      <= 1'b0;
      sram_address     <= 8'h00;
      data_valid       <= 1'b0;
      data_select      <= 1'b0;
    end else begin
      sram_read_enable <= access;
      if (access) begin
        sram_select  <= select;
        sram_address <= address;
      end
      data_valid  <= sram_read_enable;
      data_select <= sram_select;
    end
  end

  // The SRAM outputs reach the bus through this mux alone: 5.32 ns
  // clock-to-output leaves about 4 ns of the 9.4 ns before the output delay
  always_comb begin
    if (!data_valid) begin
      read_data = 32'd0;
    end else if (data_select) begin
      read_data = sram1_read_data;
    end else begin
      read_data = sram0_read_data;
    end
  end

endmodule
