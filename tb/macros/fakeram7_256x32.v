// Simulation model of the fakeram7_256x32 SRAM macro.
module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0]  wd_in,
  output reg  [31:0]  rd_out
);

  reg [31:0]  mem [0:255];

  // A write replaces the word and returns the old contents. A cycle without
  // the enable leaves the read data unknown, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
