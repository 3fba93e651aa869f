// Reset synchroniser with asynchronous assertion and two-stage release.
module hsce_reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  input  wire scan_mode,
  output wire reset_n_out
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode hands the reset pin straight to the logic
  assign reset_n_out = scan_mode ? reset_n_in : second_stage;

endmodule
