// ----------------------------------------------------------------
// power_window_tb.sv  -  workload bench with one activity window
// ----------------------------------------------------------------

`timescale 1ns/1ps

module power_window_tb;

  bbrx_tb bench ();

  real   from_ns;
  real   to_ns;
  string vcd_file;

  // Without a window the workload runs to its end and prints its figures
  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)
        && $value$plusargs("window_vcd=%s", vcd_file)) begin
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(1, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("WINDOW %0.0f ns to %0.0f ns in %s", from_ns, $realtime, vcd_file);
      $finish;
    end
  end

endmodule
