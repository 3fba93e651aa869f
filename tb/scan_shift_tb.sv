`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;             // shift at 100 MHz on both clocks
  localparam int PREAMBLE_BITS = 64;
  localparam int MARKER_BITS = 16;
  localparam int PATTERN_BITS = PREAMBLE_BITS + MARKER_BITS + 16;
  localparam int MAX_REPORTS = 10;

  // PORTS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;
  wire          s_pix_tready;
  wire          s_gauge_tready;
  wire  [127:0] m_rec_tdata;
  wire          m_rec_tvalid;
  wire          m_rec_tlast;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;

  hsce dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_pix_tdata    (128'd0),
    .s_pix_tvalid   (1'b0),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tlast    (1'b0),
    .s_pix_tuser    (2'd0),
    .s_gauge_tdata  (64'd0),
    .s_gauge_tvalid (1'b0),
    .s_gauge_tready (s_gauge_tready),
    .s_gauge_tlast  (1'b0),
    .m_rec_tdata    (m_rec_tdata),
    .m_rec_tvalid   (m_rec_tvalid),
    .m_rec_tready   (1'b0),
    .m_rec_tlast    (m_rec_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Both clocks rise together, since each chain stays on one clock.
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) ring_clk = ~ring_clk;

  // PATTERN
  // Pairs of zeros and ones, then a marker that names the chain, then pairs again and zeros. The marker tells
  // a shift of two stages from an inversion and one chain from another.
  function automatic bit pattern_bit(int chain, int index);
    logic [MARKER_BITS-1:0] marker;
    marker = {8'b1110_0100, 3'b000, 5'(chain)};
    if (index < 0)
      return 1'b0;
    if (index < PREAMBLE_BITS)
      return index % 4 >= 2;
    if (index < PREAMBLE_BITS + MARKER_BITS)
      return marker[MARKER_BITS - 1 - (index - PREAMBLE_BITS)];
    if (index < PATTERN_BITS)
      return index % 4 >= 2;
    return 1'b0;
  endfunction

  // SHIFT AND COMPARE
  // Bit n enters at the falling edge before rising edge n, so after edge n the chain's output shows bit
  // n - length + 1.
  int longest = 0;
  int errors [CHAIN_COUNT];
  int checked [CHAIN_COUNT];
  int reports = 0;

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
      $display("chain %0d: %0d flops, %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting");
    end

    for (int edge_index = 0; edge_index < longest + PATTERN_BITS + 8; edge_index++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = pattern_bit(chain, edge_index);
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int index;
        logic expected;
        index = edge_index - CHAIN_LENGTH[chain] + 1;
        if (index < 0 || CHAIN_LENGTH[chain] == 0)
          continue;
        expected = pattern_bit(chain, index) ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (reports < MAX_REPORTS) begin
            $display("chain %0d edge %0d: scan_out %b, expected %b (pattern bit %0d)", chain, edge_index,
                     scan_out[chain], expected, index);
            reports++;
          end
        end
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_LENGTH[chain] == 0 || errors[chain] != 0)
          failed++;
        $display("chain %0d: %0d of %0d bits wrong", chain, errors[chain], checked[chain]);
      end
      $display("%0d passed, %0d failed", CHAIN_COUNT - failed, failed);
      if (failed != 0)
        $error("SCAN SHIFT FAIL");
      else
        $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
