// Reset synchroniser with asynchronous assertion and two-stage release.
module hsce_reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  input  wire scan_mode,
  output wire reset_n_out
);

  reg first_stage;
  reg second_stage;

  // In test mode the output stage releases at the first edge after the pin, so that the tester controls the
  // reset. The pin reaches the logic only through the flops' clears, never around them.
  always @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage | scan_mode;
    end
  end

  assign reset_n_out = second_stage;

endmodule
