// Activity window of a testbench run
`timescale 1ns/1ps

module nador_l1d_power_window;
  nador_l1d_tb tb ();

  real   from_ns;
  real   to_ns;
  string vcd_file;

  // Dump the design between the two times
  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) ||
        !$value$plusargs("window_to_ns=%f", to_ns) ||
        !$value$plusargs("vcd=%s", vcd_file))
      $fatal(1, "power window: give +window_from_ns, +window_to_ns and +vcd");
    $display("power window: dumping %0.1f to %0.1f ns into %s", from_ns, to_ns, vcd_file);
    #(from_ns);
    $dumpfile(vcd_file);
    $dumpvars(0, tb.dut);
    #(to_ns - from_ns);
    $dumpoff;
    $dumpflush;
  end
endmodule
