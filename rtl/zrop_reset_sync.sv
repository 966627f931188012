// Reset synchronizer

module zrop_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_q;
  logic out_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q <= 1'b0;
      out_q <= 1'b0;
    end else begin
      stage_q <= 1'b1;
      out_q <= stage_q;
    end
  end

  assign rst_out_n = out_q;

endmodule
