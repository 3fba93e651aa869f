// Flip-flop with an asynchronous clear, for the handshake outputs.
module hsce_async_flop (
  input  wire clk,
  input  wire clear_n,
  input  wire d,
  output reg  q
);

  always @(posedge clk or negedge clear_n) begin
    if (!clear_n)
      q <= 1'b0;
    else
      q <= d;
  end

endmodule
