// AXI clock divider

module zrop_clock_divider (
  input  logic clk,
  input  logic phase,
  input  logic test_mode,
  input  logic scan_en,
  output logic axi_clk
);

  logic phase_q;
  logic div_q;

  // The divider has no reset, so neither reset stops axi_clk. A high
  // phase sample passes the next edge, and otherwise every second edge
  // passes on its own.
  always_ff @(posedge clk) begin
    phase_q <= phase;
    div_q <= phase_q | ~div_q;
  end

  zrop_clock_gate u_gate (
    .clk         (clk),
    .enable      (test_mode | phase_q | ~div_q),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule
