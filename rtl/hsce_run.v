// Pixels that one claim takes: the centre, and on a straight run the open pixels after it in the word.
module hsce_run (
  input  wire [7:0] open_pixels,
  input  wire [2:0] lane,              // centre, 1 to 6 on a run
  input  wire       run,
  input  wire       west,
  output reg  [7:0] claimed
);

  // A run stops before lane 7 going east and before lane 0 going west, so that every pixel of it has its
  // window inside the word.
  always @(*) begin
    reg going;
    claimed = 8'd0;
    claimed[lane] = 1'b1;
    going = run & open_pixels[lane];
    if (!west) begin
      for (int k = 1; k <= 6; k = k + 1) begin
        if (k > lane) begin
          going = going & open_pixels[k];
          claimed[k] = going;
        end
      end
    end else begin
      for (int k = 6; k >= 1; k = k - 1) begin
        if (k < lane) begin
          going = going & open_pixels[k];
          claimed[k] = going;
        end
      end
    end
  end

endmodule
