// Netlist activity bench

module zrop_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  zrop_tb bench ();

  // Dump the pins of every cell for the whole run, because the power tool
  // annotates pins by name and not the nets of the dump
  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path))
      path = "power.vcd";
    $dumpfile(path);
    $dumpvars(2, bench.dut);
  end

endmodule
