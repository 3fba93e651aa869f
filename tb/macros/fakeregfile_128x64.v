// Simulation model of the fakeregfile_128x64 two-port register file macro.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // Write port, one bit a mask bit
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  // Read port; a read of the word being written returns the old contents, and a
  // cycle without the read enable leaves the read data unknown
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 'x;
  end

endmodule
