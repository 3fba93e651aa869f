// Reset synchroniser with asynchronous assertion and two-stage release.
module hsce_reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  input  wire scan_mode,
  output wire reset_n_out
);

  reg first_stage;
  reg second_stage;

  // Test mode hands the reset pin to the logic by setting the output stage. A mux at the output let synthesis
  // keep a redundant term that passed the pin on in functional mode too.
  wire bypass_n = !(scan_mode && reset_n_in);

  always @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  always @(posedge clk or negedge reset_n_in or negedge bypass_n) begin
    if (!reset_n_in) begin
      second_stage <= 1'b0;
    end else if (!bypass_n) begin
      second_stage <= 1'b1;
    end else begin
      second_stage <= first_stage;
    end
  end

  assign reset_n_out = second_stage;

endmodule
