// Reset synchronizer

module zrop_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_q;
  logic out_q;

  // Sample assertion and release alike, so that the domain enters and
  // leaves reset on its own clock edges and every reset path is timed
  always_ff @(posedge clk) begin
    stage_q <= rst_in_n;
    out_q <= stage_q;
  end

  assign rst_out_n = out_q;

endmodule
