// Idle netlist activity bench

module zrop_idle_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  zrop_idle_tb idle ();

  // Dump the pins of every cell from the start of the quiet stretch,
  // so that the dump's span is the window that the power is averaged over
  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path))
      path = "power.vcd";
    wait (idle.idle_from > 0.0);
    $display("idle power: dump from %0.3f ns", $realtime);
    $dumpfile(path);
    $dumpvars(2, idle.dut);
  end

endmodule
