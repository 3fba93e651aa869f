`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 0.909;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.3;          // the clocks are asynchronous
  localparam int RESET_CYCLES = 4;              // minimum length of each reset
  localparam int RING_CYCLES_AFTER = 16;
  localparam int MAX_REPORTS = 10;

  // PORTS
  // Data inputs stay unknown while their valid is low.
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  wire          s_pix_tready;
  wire          s_gauge_tready;
  wire  [127:0] m_rec_tdata;
  wire          m_rec_tvalid;
  wire          m_rec_tlast;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  wire  [16:0]  scan_out;

  hsce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_pix_tdata    (128'bx),
    .s_pix_tvalid   (1'b0),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tlast    (1'bx),
    .s_pix_tuser    (2'bx),
    .s_gauge_tdata  (64'bx),
    .s_gauge_tvalid (1'b0),
    .s_gauge_tready (s_gauge_tready),
    .s_gauge_tlast  (1'bx),
    .m_rec_tdata    (m_rec_tdata),
    .m_rec_tvalid   (m_rec_tvalid),
    .m_rec_tready   (1'b1),
    .m_rec_tlast    (m_rec_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'bx),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // RESETS
  // Both are low from the start, with every register unknown, and each rises after its minimum length.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // CONTROL OUTPUTS
  // Sampled in the middle of each cycle of their clock, from the release of their reset to the end.
  int errors = 0;
  int samples = 0;

  task automatic judge(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      if (errors < MAX_REPORTS)
        $display("%0.3f ns: %s is %b after reset", $realtime, name, value);
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      judge("s_pix_tready", s_pix_tready);
      judge("s_gauge_tready", s_gauge_tready);
      judge("m_rec_tvalid", m_rec_tvalid);
      judge("m_rec_tlast", m_rec_tlast);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n)
      judge("ring_out_valid", ring_out_valid);
  end

  initial begin
    wait (ring_rst_n);
    repeat (RING_CYCLES_AFTER) @(posedge ring_clk);
    @(negedge ring_clk);
    $display("%0d samples of the control outputs, %0d unknown", samples, errors);
    $display("data outputs now: m_rec_tdata %s, ring_out_data %s, scan_out %s",
             $isunknown(m_rec_tdata) ? "unknown" : "known", $isunknown(ring_out_data) ? "unknown" : "known",
             $isunknown(scan_out) ? "unknown" : "known");
    if (samples == 0 || errors != 0)
      $error("RESET X FAIL");
    else
      $display("RESET X PASS");
    $finish;
  end

endmodule
