// ----------------------------------------------------------------
// four_state_tb.sv  -  control outputs of the netlist after reset
// ----------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 7.518;
  localparam real ADC_PERIOD  = 40.0;
  localparam real FAB_PERIOD  = 20.0;
  localparam real RESET_NS    = 400.0;
  localparam real SETTLE_NS   = 200.0;
  localparam real CHECK_NS    = 4000.0;
  localparam int  OUTPUTS     = 6;

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  logic core_clk = 1'b0;
  logic adc_clk  = 1'b0;
  logic fab_clk  = 1'b0;

  initial begin
    #1.307;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #5.171;
    forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
  end

  initial begin
    #12.893;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // ----------------------------------------------------------------
  // Netlist, every input held at a known level
  // ----------------------------------------------------------------

  logic        core_rst_n = 1'b0;
  logic        adc_rst_n  = 1'b0;
  logic        fab_rst_n  = 1'b0;
  logic [63:0] adc_data   = '0;
  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        mac_tready = 1'b1;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [7:0]  scan_in    = '0;

  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         irq;
  wire  [7:0]  mac_tdata;
  wire         mac_tvalid;
  wire         mac_tlast;
  wire         mac_tuser;
  wire  [7:0]  scan_out;

  bbrx dut (
    .adc_clk       (adc_clk),
    .adc_rst_n     (adc_rst_n),
    .adc_data      (adc_data),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mac_tdata     (mac_tdata),
    .mac_tvalid    (mac_tvalid),
    .mac_tlast     (mac_tlast),
    .mac_tuser     (mac_tuser),
    .mac_tready    (mac_tready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------

  wire [OUTPUTS-1:0] controls = {mac_tvalid, mac_tlast, mac_tuser, ahb_hreadyout, ahb_hresp, irq};

  string names [OUTPUTS] = '{"mac_tvalid", "mac_tlast", "mac_tuser", "ahb_hreadyout", "ahb_hresp", "irq"};

  bit    checking = 1'b0;
  bit    seen [OUTPUTS];
  int    samples  = 0;

  task automatic sample();
    logic value;
    samples++;
    for (int i = 0; i < OUTPUTS; i++) begin
      value = controls[OUTPUTS-1-i];
      if (value !== 1'b0 && value !== 1'b1 && !seen[i]) begin
        seen[i] = 1'b1;
        $display("FOUR_STATE UNKNOWN %s %b at %0.3f ns", names[i], value, $realtime);
      end
    end
  endtask

  always @(controls or posedge core_clk or posedge fab_clk or posedge adc_clk) begin
    if (checking) begin
      #0.5 sample();
    end
  end

  // ----------------------------------------------------------------
  // Resets asserted, then released
  // ----------------------------------------------------------------

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("FOUR_STATE OUTPUT %s", names[i]);
    end

    #(RESET_NS);
    core_rst_n = 1'b1;
    adc_rst_n  = 1'b1;

    // The fabric releases its reset on a fab_clk edge
    @(posedge fab_clk);
    fab_rst_n <= 1'b1;

    #(SETTLE_NS);
    checking = 1'b1;
    sample();
    #(CHECK_NS);
    checking = 1'b0;
    $display("FOUR_STATE END %0d samples from %0.0f ns to %0.0f ns", samples, $realtime - CHECK_NS, $realtime);
    $finish;
  end

endmodule
