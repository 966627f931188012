// Reset handshake with a neighbour

module zrop_reset_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic ack,
  output logic req,
  output logic busy
);

  logic ack_q;
  logic low_q;
  logic req_q;

  // register the acknowledge at its pin
  always_ff @(posedge clk) begin
    ack_q <= ack;
  end

  // Remember a low acknowledge since the request rose, so that an
  // acknowledge still high from the previous handshake cannot end this one.
  always_ff @(posedge clk) begin
    low_q <= (req_q & low_q) | ~ack_q;
  end

  // hold the request through the reset and until the acknowledge rises
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_q <= 1'b1;
    else if (low_q && ack_q)
      req_q <= 1'b0;
  end

  assign req = req_q;
  assign busy = req_q;

endmodule
