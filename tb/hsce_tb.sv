`timescale 1ns/1ps

module hsce_tb;

  localparam int WIDTH = 2048;
  localparam int BEATS_PER_ROW = 256;
  localparam int MAX_ROWS = 4096;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_FAILURES = 25;
  localparam real RESET_WINDOW_NS = 1.0;
  localparam int CONFIG_SETTLE_CYCLES = 300;      // frame open to the earliest write for the next frame

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [127:0] s_pix_tdata = '0;
  logic         s_pix_tvalid = 1'b0;
  wire          s_pix_tready;
  logic         s_pix_tlast = 1'b0;
  logic [1:0]   s_pix_tuser = '0;
  logic [63:0]  s_gauge_tdata = '0;
  logic         s_gauge_tvalid = 1'b0;
  wire          s_gauge_tready;
  logic         s_gauge_tlast = 1'b0;
  wire  [127:0] m_rec_tdata;
  wire          m_rec_tvalid;
  logic         m_rec_tready = 1'b0;
  wire          m_rec_tlast;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

  hsce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_pix_tdata    (s_pix_tdata),
    .s_pix_tvalid   (s_pix_tvalid),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tlast    (s_pix_tlast),
    .s_pix_tuser    (s_pix_tuser),
    .s_gauge_tdata  (s_gauge_tdata),
    .s_gauge_tvalid (s_gauge_tvalid),
    .s_gauge_tready (s_gauge_tready),
    .s_gauge_tlast  (s_gauge_tlast),
    .m_rec_tdata    (m_rec_tdata),
    .m_rec_tvalid   (m_rec_tvalid),
    .m_rec_tready   (m_rec_tready),
    .m_rec_tlast    (m_rec_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // FAILURES
  int unsigned failures = 0;
  string test_name = "";
  string scenario = "start";

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in +test=%s", failures, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL [%s] at %0.3f ns: %s", scenario, $realtime, message);
    if (failures >= MAX_FAILURES)
      finish_run();
  endtask

  task automatic note(input string message);
    $display("[%s] at %0.3f ns: %s", scenario, $realtime, message);
  endtask

  // CLOCKS
  real period_ns = 0.909;
  real ring_period_ns = 10.0;
  realtime clk_rise_ns = -1.0;
  realtime ring_rise_ns = -1.0;
  real ring_phase_ns = 3.1416;
  int unsigned seed = 1;
  longint unsigned cycle = 0;

  initial begin : core_clock
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      clk_rise_ns = $realtime;
      #(high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts at a fraction of a nanosecond that differs by seed, so the two clocks keep no fixed phase
  initial begin : ring_clock
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    ring_phase_ns = 2.0 + real'($urandom % 6000) / 1000.0 + 0.0371;
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      ring_rise_ns = $realtime;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // INPUT DRIVE
  // Drivers decide at the rising edge and the ports take the value at the falling edge. Most registers sit
  // behind clock gates whose edge comes a delta after clk, so a change made at the rising edge itself would be
  // sampled by them.
  logic [127:0] drive_s_pix_tdata = '0;
  logic         drive_s_pix_tvalid = 1'b0;
  logic         drive_s_pix_tlast = 1'b0;
  logic [1:0]   drive_s_pix_tuser = '0;
  logic [63:0]  drive_s_gauge_tdata = '0;
  logic         drive_s_gauge_tvalid = 1'b0;
  logic         drive_s_gauge_tlast = 1'b0;
  logic         drive_m_rec_tready = 1'b0;
  logic [7:0]   drive_ring_in_data = '0;
  logic         drive_ring_in_valid = 1'b0;

  always @(negedge clk) begin
    s_pix_tdata <= drive_s_pix_tdata;
    s_pix_tvalid <= drive_s_pix_tvalid;
    s_pix_tlast <= drive_s_pix_tlast;
    s_pix_tuser <= drive_s_pix_tuser;
    s_gauge_tdata <= drive_s_gauge_tdata;
    s_gauge_tvalid <= drive_s_gauge_tvalid;
    s_gauge_tlast <= drive_s_gauge_tlast;
    m_rec_tready <= drive_m_rec_tready;
  end

  always @(negedge ring_clk) begin
    ring_in_data <= drive_ring_in_data;
    ring_in_valid <= drive_ring_in_valid;
  end

  // RESET TRACKING
  realtime core_fall_ns = 0.0;
  realtime ring_fall_ns = 0.0;
  int unsigned core_epoch = 0;
  int unsigned ring_epoch = 0;
  int core_since_rise = 0;                  // clk edges seen with rst_n high
  int ring_since_rise = 0;                  // ring_clk edges seen with ring_rst_n high
  bit core_started = 1'b0;                  // rst_n has fallen once
  bit ring_started = 1'b0;
  bit core_garbage = 1'b0;                  // random values on the core inputs
  bit ring_garbage = 1'b0;
  int unsigned input_errors_seen = 0;       // since rst_n, by the bench's own count

  always @(negedge rst_n) begin
    core_fall_ns = $realtime;
    core_epoch++;
    core_started = 1'b1;
  end

  always @(negedge ring_rst_n) begin
    ring_fall_ns = $realtime;
    ring_epoch++;
    ring_started = 1'b1;
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_since_rise <= 0;
    else if (core_since_rise < 1000)
      core_since_rise <= core_since_rise + 1;

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_since_rise <= 0;
    else if (ring_since_rise < 1000)
      ring_since_rise <= ring_since_rise + 1;

  // The logic behind a port is in reset from 1.0 ns after its reset falls until the third clock edge after it
  // rises: two edges release the synchroniser and the third is the first that the logic acts on. In test mode
  // the synchroniser passes the pin on at the next edge, and the logic is taken as held only while its reset is
  // low.
  function automatic bit core_held();
    return core_started && ((!rst_n && ($realtime - core_fall_ns) >= RESET_WINDOW_NS - 1.0e-6)
                            || (rst_n && core_since_rise <= 2 && !scan_mode));
  endfunction

  function automatic bit ring_held();
    return ring_started && ((!ring_rst_n && ($realtime - ring_fall_ns) >= RESET_WINDOW_NS - 1.0e-6)
                            || (ring_rst_n && ring_since_rise <= 2 && !scan_mode));
  endfunction

  function automatic bit core_running();
    return core_started && rst_n && core_since_rise >= 3;
  endfunction

  function automatic bit ring_running();
    return ring_started && ring_rst_n && ring_since_rise >= 3;
  endfunction

  // HANDSHAKES IN RESET
  always @(posedge clk) begin
    if (core_held()) begin
      if (s_pix_tready !== 1'b0)
        fail("s_pix_tready is not low while rst_n holds the input stage");
      if (s_gauge_tready !== 1'b0)
        fail("s_gauge_tready is not low while rst_n holds the gauge input");
      if (m_rec_tvalid !== 1'b0)
        fail("m_rec_tvalid is not low while rst_n holds the output");
    end
    if (core_started && rst_n && core_since_rise == 3) begin
      if (s_pix_tready !== 1'b1)
        fail("s_pix_tready is not high 4 clk cycles after rst_n rose");
      if (s_gauge_tready !== 1'b1)
        fail("s_gauge_tready is not high 4 clk cycles after rst_n rose");
    end
    if (core_started && (rst_n || ($realtime - core_fall_ns) >= RESET_WINDOW_NS - 1.0e-6)) begin
      if ($isunknown({s_pix_tready, s_gauge_tready, m_rec_tvalid, m_rec_tlast}))
        fail($sformatf("unknown control output: s_pix_tready %b s_gauge_tready %b m_rec_tvalid %b m_rec_tlast %b",
                       s_pix_tready, s_gauge_tready, m_rec_tvalid, m_rec_tlast));
      if (m_rec_tvalid === 1'b1 && $isunknown(m_rec_tdata))
        fail($sformatf("unknown m_rec_tdata while valid: %h", m_rec_tdata));
    end
  end

  always @(posedge ring_clk) begin
    if (ring_held() && ring_out_valid !== 1'b0)
      fail("ring_out_valid is not low while ring_rst_n holds the ring node");
    if (ring_started && (ring_rst_n || ($realtime - ring_fall_ns) >= RESET_WINDOW_NS - 1.0e-6)) begin
      if ($isunknown(ring_out_valid))
        fail("unknown ring_out_valid");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail($sformatf("unknown ring_out_data while valid: %h", ring_out_data));
    end
  end

  // RESET CONTROL
  // Reset edges are placed at a given time after a clock edge, never on one, so that the synchronisers see a
  // clean order of events.
  task automatic core_reset_fall(input real after_edge_ns);
    @(posedge clk);
    #(after_edge_ns);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_rise(input real after_edge_ns);
    @(posedge clk);
    #(after_edge_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_fall(input real after_edge_ns);
    @(posedge ring_clk);
    #(after_edge_ns);
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_rise(input real after_edge_ns);
    @(posedge ring_clk);
    #(after_edge_ns);
    ring_rst_n = 1'b1;
  endtask

  // Hold rst_n low for the given number of clk periods, starting now
  task automatic core_reset_pulse(input int periods);
    rst_n = 1'b0;
    #(periods * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int periods);
    ring_rst_n = 1'b0;
    #(periods * ring_period_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_running();
    while (!core_running())
      @(posedge clk);
  endtask

  task automatic wait_ring_running();
    while (!ring_running())
      @(posedge ring_clk);
  endtask

  // Drivers decide in the time step of a rising edge, so that the port holds the value from the falling edge
  // through the whole next rising edge
  task automatic align_clk();
    if (!(clk === 1'b1 && $realtime == clk_rise_ns))
      @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // RING DRIVER
  // Packets wait in a queue, byte 0 in bits 7:0. A length below 4 cuts the packet short, and a gap of idle
  // cycles follows each packet.
  logic [31:0] ring_queue_packet [$];
  int ring_queue_length [$];
  int ring_queue_gap [$];
  int unsigned ring_queue_ticket [$];
  int unsigned ring_tickets = 0;            // packets queued so far
  int unsigned ring_done = 0;               // packets whose last byte was sampled, or that a reset dropped
  bit ring_busy = 1'b0;
  logic [31:0] ring_packet = '0;
  int ring_length = 0;
  int ring_next_byte = 0;
  int ring_gap_left = 0;
  int ring_packet_gap = 0;
  int unsigned ring_ticket = 0;
  bit ring_flushed = 1'b0;
  bit ring_last_driven = 1'b0;
  int unsigned ring_sampled_ticket = 0;     // ticket of the byte that the next edge samples
  int ring_sampled_byte = -1;

  task automatic ring_queue(input logic [31:0] packet, input int length, input int gap,
                            output int unsigned ticket);
    ring_tickets++;
    ticket = ring_tickets;
    ring_queue_packet.push_back(packet);
    ring_queue_length.push_back(length);
    ring_queue_gap.push_back((length < 4 && gap < 1) ? 1 : gap);
    ring_queue_ticket.push_back(ticket);
  endtask

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      drive_ring_in_valid <= ring_garbage ? 1'($urandom) : 1'b0;
      drive_ring_in_data <= 8'($urandom);
      ring_sampled_byte <= -1;

      // Packets queued before the reset are dropped once; those queued during it wait for the release
      if (!ring_flushed) begin
        ring_flushed = 1'b1;
        ring_busy = 1'b0;
        ring_gap_left = 0;
        ring_last_driven = 1'b0;
        ring_queue_packet.delete();
        ring_queue_length.delete();
        ring_queue_gap.delete();
        ring_queue_ticket.delete();
        ring_done = ring_tickets;
      end
    end else begin
      ring_flushed = 1'b0;
      if (ring_last_driven)
        ring_done = ring_ticket;
      ring_last_driven = 1'b0;
      ring_sampled_byte <= -1;

      // The node acts on the edge after next only once its synchroniser has released, and at once in test mode
      if (!ring_busy && ring_gap_left > 0) begin
        ring_gap_left--;
      end else if (!ring_busy && ring_queue_packet.size() > 0 && (ring_since_rise >= 1 || scan_mode)) begin
        ring_packet = ring_queue_packet.pop_front();
        ring_length = ring_queue_length.pop_front();
        ring_packet_gap = ring_queue_gap.pop_front();
        ring_ticket = ring_queue_ticket.pop_front();
        ring_next_byte = 0;
        ring_busy = 1'b1;
      end

      if (ring_garbage) begin
        drive_ring_in_valid <= 1'($urandom);
        drive_ring_in_data <= 8'($urandom);
      end else if (ring_busy) begin
        drive_ring_in_valid <= 1'b1;
        drive_ring_in_data <= ring_packet[8 * ring_next_byte +: 8];
        ring_sampled_ticket <= ring_ticket;
        ring_sampled_byte <= ring_next_byte;
        ring_next_byte++;
        if (ring_next_byte == ring_length) begin
          ring_busy = 1'b0;
          ring_last_driven = 1'b1;
          ring_gap_left = ring_packet_gap;
        end
      end else if (ring_started && ring_since_rise == 0 && !scan_mode) begin
        // A byte at the second edge after the release still meets the synchroniser, so the node must drop it
        drive_ring_in_valid <= 1'b1;
        drive_ring_in_data <= 8'($urandom);
      end else begin
        drive_ring_in_valid <= 1'b0;
      end
    end
  end

  // RING REFERENCE
  localparam logic [15:0] T_LOW_RESET = 16'd200;
  localparam logic [15:0] T_HIGH_RESET = 16'd600;
  localparam logic [15:0] TOLERANCE_RESET = 16'd16;
  localparam logic [15:0] IDENT_BASE = 16'h5CE0;   // ident less N_LINKERS

  logic [15:0] reg_t_low = T_LOW_RESET;
  logic [15:0] reg_t_high = T_HIGH_RESET;
  logic [15:0] reg_tolerance = TOLERANCE_RESET;
  int n_linkers = 0;                        // learnt from the first ident read, 1 to 6
  logic [15:0] status_a [5];                // two candidates for each status register (frames first)
  logic [15:0] status_b [5];
  logic [15:0] status_latest [5];           // what the core should send at its next snapshot
  bit status_pending = 1'b0;                // a snapshot may still be on its way
  bit status_unknown = 1'b0;
  realtime status_settle_ns = 0.0;
  int unsigned input_errors_before_reset = 0; // most that a snapshot taken before rst_n can show
  bit status_since_reset = 1'b0;            // a snapshot has been renewed since rst_n

  int ring_position = 0;
  logic [7:0] ring_head = '0;
  logic [7:0] ring_address = '0;
  logic [7:0] ring_low_byte = '0;
  bit ring_for_node = 1'b0;
  int unsigned ring_packet_ticket = 0;
  logic [15:0] ring_candidate_a = '0;
  logic [15:0] ring_candidate_b = '0;
  bit ring_candidate_a_ok = 1'b0;
  bit ring_candidate_b_ok = 1'b0;
  logic [7:0] ring_read_low = '0;
  bit ring_read_any = 1'b0;                 // a status read whose snapshot is not known

  bit exp_ring_valid = 1'b0;
  logic [7:0] exp_ring_data = '0;
  int exp_ring_kind = 0;                    // 0 exact, 2 low byte of a read, 3 high byte of a read
  int unsigned exp_ring_ticket = 0;
  logic [7:0] exp_ring_address = '0;
  int unsigned exp_ring_epoch = 0;
  logic [15:0] ring_read_value [int unsigned];
  int unsigned ring_bytes_checked = 0;

  initial
    for (int i = 0; i < 5; i++) begin
      status_a[i] = '0;
      status_b[i] = '0;
      status_latest[i] = '0;
    end

  function automatic bit status_address(input logic [7:0] address);
    return address >= 8'h08 && address <= 8'h0C;
  endfunction

  function automatic logic [15:0] register_value(input logic [7:0] address);
    case (address)
      8'h00: return IDENT_BASE + 16'(n_linkers);
      8'h01: return reg_t_low;
      8'h02: return reg_t_high;
      8'h03: return reg_tolerance;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] write_mask(input logic [7:0] address);
    case (address)
      8'h01, 8'h02: return 16'h3FFF;
      8'h03: return 16'h0FFF;
      default: return 16'h0000;
    endcase
  endfunction

  always @(negedge ring_rst_n) begin
    reg_t_low = T_LOW_RESET;
    reg_t_high = T_HIGH_RESET;
    reg_tolerance = TOLERANCE_RESET;
    ring_position = 0;
    exp_ring_valid = 1'b0;
    // The ring reset also clears a snapshot still on its way from the core
    for (int i = 0; i < 5; i++) begin
      status_a[i] = '0;
      status_b[i] = '0;
    end
    status_pending = 1'b0;
    input_errors_before_reset = 0;
  end

  // The snapshot of a frame-end record that has been sent lands whatever the core reset does. A frame-end
  // record may also leave in the first nanosecond of a reset, unchecked, so its snapshot is not known.
  always @(negedge rst_n)
    status_unknown = m_rec_tvalid === 1'b1 && m_rec_tdata[63:62] == 2'b11;

  // The snapshot from before a core reset stays until the next one lands, and its input_errors may exceed the
  // sum of the frame-end fields by errors outside frames and past 255 a frame
  always @(negedge rst_n) begin
    if (input_errors_seen > input_errors_before_reset)
      input_errors_before_reset = input_errors_seen;
    status_since_reset = 1'b0;
  end

  // A snapshot that may be in flight settles once both sides have had time for the handshake
  always @(posedge ring_clk)
    if (status_pending && ring_running() && $realtime > status_settle_ns) begin
      status_pending = 1'b0;
      if (status_since_reset)
        input_errors_before_reset = 0;
      for (int i = 0; i < 5; i++) begin
        status_a[i] = status_latest[i];
        status_b[i] = status_latest[i];
      end
    end

  task automatic status_renewed(input logic [15:0] frames, input logic [15:0] contours, input logic [15:0] truncations,
                                input logic [15:0] input_errors, input logic [15:0] gauge_errors);
    status_unknown = 1'b0;
    status_since_reset = 1'b1;
    for (int i = 0; i < 5; i++)
      status_a[i] = status_pending ? status_b[i] : status_a[i];
    status_latest[0] = frames;
    status_latest[1] = contours;
    status_latest[2] = truncations;
    status_latest[3] = input_errors;
    status_latest[4] = gauge_errors;
    for (int i = 0; i < 5; i++)
      status_b[i] = status_latest[i];
    status_pending = 1'b1;
    status_settle_ns = $realtime + 30.0 * ring_period_ns;
  endtask

  always @(posedge ring_clk) begin
    bit in_window;
    bit match_a;
    bit match_b;
    in_window = ring_started && !ring_rst_n && ($realtime - ring_fall_ns) < RESET_WINDOW_NS - 1.0e-6;

    // Compare what the node sends with the previous edge's expectation
    if (ring_started && !ring_held() && !in_window && exp_ring_epoch == ring_epoch) begin
      if (ring_out_valid !== exp_ring_valid) begin
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, exp_ring_valid));
      end else if (exp_ring_valid) begin
        ring_bytes_checked++;
        case (exp_ring_kind)
          0:
            if (ring_out_data !== exp_ring_data)
              fail($sformatf("ring_out_data %h, expected %h (packet %0d)", ring_out_data, exp_ring_data,
                             exp_ring_ticket));
          2: if (exp_ring_address == 8'h0B || ring_read_any) begin
            ring_read_low = ring_out_data;
          end else begin
            match_a = ring_candidate_a_ok && ring_out_data === ring_candidate_a[7:0];
            match_b = ring_candidate_b_ok && ring_out_data === ring_candidate_b[7:0];
            if (!match_a && !match_b)
              fail($sformatf("read of register %h gives low byte %h, expected %h", exp_ring_address,
                             ring_out_data, ring_candidate_a[7:0]));
            ring_candidate_a_ok = match_a;
            ring_candidate_b_ok = match_b;
            ring_read_low = ring_out_data;
          end
          // Input errors may count beats that came after the last frame-end record and before its snapshot
          3: if (ring_read_any) begin
            ring_read_value[exp_ring_ticket] = {ring_out_data, ring_read_low};
          end else if (exp_ring_address == 8'h0B) begin
            logic [15:0] value;
            value = {ring_out_data, ring_read_low};
            if (value !== ring_candidate_a && value !== ring_candidate_b
                && !(value >= ring_candidate_b && int'(value) <= int'(input_errors_seen))
                && !(value >= ring_candidate_a && int'(value) <= int'(input_errors_before_reset)))
              fail($sformatf("input_errors reads %0d, expected %0d to %0d", value, ring_candidate_b, input_errors_seen));
            ring_read_value[exp_ring_ticket] = value;
          end else begin
            match_a = ring_candidate_a_ok && ring_out_data === ring_candidate_a[15:8];
            match_b = ring_candidate_b_ok && ring_out_data === ring_candidate_b[15:8];
            if (!match_a && !match_b && (ring_candidate_a_ok || ring_candidate_b_ok))
              fail($sformatf("read of register %h gives high byte %h, expected %h", exp_ring_address,
                             ring_out_data, ring_candidate_a_ok ? ring_candidate_a[15:8] : ring_candidate_b[15:8]));
            ring_read_value[exp_ring_ticket] = {ring_out_data, ring_read_low};
          end
          4: begin
            // The block's size is learnt from its first ident read
            ring_read_low = ring_out_data;
            if (ring_out_data < IDENT_BASE[7:0] + 8'd1 || ring_out_data > IDENT_BASE[7:0] + 8'd6)
              fail($sformatf("ident low byte %h is not %h plus 1 to 6 linkers", ring_out_data, IDENT_BASE[7:0]));
          end
          5: begin
            if (ring_out_data !== IDENT_BASE[15:8])
              fail($sformatf("ident high byte %h, expected %h", ring_out_data, IDENT_BASE[15:8]));
            ring_read_value[exp_ring_ticket] = {ring_out_data, ring_read_low};
            if (ring_read_low >= IDENT_BASE[7:0] + 8'd1 && ring_read_low <= IDENT_BASE[7:0] + 8'd6)
              n_linkers = int'(ring_read_low - IDENT_BASE[7:0]);
          end
          default: ;
        endcase
      end
    end

    // Expected response to this edge's input byte
    exp_ring_epoch = ring_epoch;
    exp_ring_valid = 1'b0;
    exp_ring_kind = 0;
    if (!(ring_rst_n && (ring_since_rise >= 2 || scan_mode))) begin
      ring_position = 0;
    end else if (ring_in_valid !== 1'b1) begin
      ring_position = 0;
    end else begin
      exp_ring_valid = 1'b1;
      exp_ring_data = ring_in_data;
      case (ring_position)
        0: begin
          ring_head = ring_in_data;
          ring_packet_ticket = (ring_sampled_byte == 0) ? ring_sampled_ticket : 0;
          ring_for_node = ring_in_data[7:6] <= 2'b01 && ring_in_data[5:0] == 6'd0;
          if (ring_in_data[7:6] <= 2'b01)
            exp_ring_data = ring_for_node ? 8'h80 : {ring_in_data[7:6], ring_in_data[5:0] - 6'd1};
        end
        1: begin
          ring_address = ring_in_data;
          if (ring_for_node && ring_head[7:6] == 2'b01) begin
            if (ring_address == 8'h00 && n_linkers == 0) begin
              ring_candidate_a = IDENT_BASE;
              ring_candidate_b = IDENT_BASE;
            end else if (status_address(ring_address)) begin
              ring_candidate_a = status_a[3'(ring_address - 8'h08)];
              ring_candidate_b = status_b[3'(ring_address - 8'h08)];
              ring_read_any = status_unknown;
            end else begin
              ring_candidate_a = register_value(ring_address);
              ring_candidate_b = ring_candidate_a;
            end
            ring_candidate_a_ok = 1'b1;
            ring_candidate_b_ok = 1'b1;
            if (!status_address(ring_address))
              ring_read_any = 1'b0;
          end
        end
        2: begin
          ring_low_byte = ring_in_data;
          if (ring_for_node && ring_head[7:6] == 2'b01) begin
            exp_ring_kind = 2;
            exp_ring_address = ring_address;
            if (ring_address == 8'h00 && n_linkers == 0)
              exp_ring_kind = 4;
          end
        end
        default: begin
          if (ring_for_node && ring_head[7:6] == 2'b01) begin
            exp_ring_kind = 3;
            exp_ring_address = ring_address;
            exp_ring_ticket = ring_packet_ticket;
            if (ring_address == 8'h00 && n_linkers == 0)
              exp_ring_kind = 5;
          end
          if (ring_for_node && ring_head[7:6] == 2'b00) begin
            case (ring_address)
              8'h01: reg_t_low = {ring_in_data, ring_low_byte} & write_mask(8'h01);
              8'h02: reg_t_high = {ring_in_data, ring_low_byte} & write_mask(8'h02);
              8'h03: reg_tolerance = {ring_in_data, ring_low_byte} & write_mask(8'h03);
              default: ;
            endcase
          end
        end
      endcase
      ring_position = (ring_position + 1) % 4;
    end
  end


  // RING REQUESTS
  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    int unsigned ticket;
    ring_queue({data, address, 8'h00}, 4, 0, ticket);
    while (ring_done < ticket)
      @(posedge ring_clk);
  endtask

  // A read's value is what the checker saw; a reset that drops the packet gives 16'hxxxx
  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    int unsigned ticket;
    int unsigned epoch;
    epoch = ring_epoch;
    ring_queue({16'hA5C3, address, 8'h40}, 4, 1, ticket);
    while (ring_done < ticket && ring_epoch == epoch)
      @(posedge ring_clk);
    repeat (3) begin
      if (ring_read_value.exists(ticket) || ring_epoch != epoch)
        break;
      @(posedge ring_clk);
    end
    if (!ring_read_value.exists(ticket) && ring_epoch == epoch)
      fail($sformatf("read of register %h (packet %0d) got no response", address, ticket));
    value = ring_read_value.exists(ticket) ? ring_read_value[ticket] : 16'hxxxx;
  endtask

  task automatic ring_read_expect(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // Background packets for other extractors, responses, reserved packets, cut packets and reads of this node
  bit ring_background = 1'b0;
  int unsigned ring_background_sent = 0;

  always @(posedge ring_clk) begin
    logic [7:0] head;
    logic [7:0] address;
    int length;
    int unsigned ticket;
    int pick;
    if (ring_background && ring_running() && ring_queue_packet.size() == 0 && ($urandom % 3) == 0) begin
      pick = $urandom % 100;
      length = 4;
      address = 8'($urandom);
      if (pick < 40) begin
        head = {1'b0, 1'($urandom), 6'(1 + $urandom % 63)};
      end else if (pick < 55) begin
        head = {2'b10, 6'($urandom)};
      end else if (pick < 65) begin
        head = {2'b11, 6'($urandom)};
      end else if (pick < 85) begin
        head = 8'h40;
        address = 8'($urandom % 16);
      end else if (pick < 92) begin
        // Writes that must change nothing: to read-only and unused addresses
        head = 8'h00;
        address = (($urandom % 2) == 0) ? 8'h00 : 8'(8'h04 + $urandom % 12);
      end else begin
        // Cut packets, some of them writes to the thresholds of this node
        head = (($urandom % 2) == 0) ? 8'h00 : {2'($urandom), 6'($urandom)};
        address = 8'(1 + $urandom % 3);
        length = 1 + $urandom % 3;
      end
      ring_queue({16'($urandom), address, head}, length, ($urandom % 4 == 0) ? int'(1 + $urandom % 3) : 0,
                 ticket);
      ring_background_sent++;
    end
  end

  // CASE VECTORS
  localparam string CASE_ROOT = "tests/cases";
  localparam int FLAG_TLAST = 0;
  localparam int FLAG_FIRST = 1;
  localparam int FLAG_LAST = 2;
  localparam int FLAG_HOLD = 3;

  logic [131:0] hex_words [$];

  string case_names [$];
  int case_beat_first [$];
  int case_beat_count [$];
  int case_gauge_first [$];
  int case_gauge_count [$];
  int case_frame_first [$];
  int case_frame_count [$];
  int case_back_pressure [$];
  int case_cycles [$];
  int case_edges [$];
  bit case_may_truncate [$];                // a case whose frame may report truncations

  logic [131:0] pixel_beats [$];            // flags in 131:128 (hold, last of frame, first of frame, tlast)
  logic [64:0] gauge_beats [$];             // tlast in bit 64

  int frame_case [$];
  logic [15:0] frame_t_low [$];
  logic [15:0] frame_t_high [$];
  logic [15:0] frame_tolerance [$];
  logic [127:0] frame_end_expected [$];
  int frame_contours_low [$];
  int frame_contours_high [$];
  int frame_climbing [$];                   // components that climb more than 20 rows above their top strong pixel
  int frame_crossings [$];                  // most crossings in a row
  int frame_point_count [$];
  int frame_result_first [$];
  int frame_result_count [$];
  int frame_gauge_errors [$];               // dropped gauges of each frame's list, not saturated
  logic [127:0] gauge_results [$];
  int gauge_result_tile [$];                // tile of each accepted gauge, beside its result
  logic [6:0] linked_byte [longint];        // direction code and offset field of each linked pixel
  logic [3:0] edge_flags [longint];         // climbing, linked, seed, strong of each edge pixel
  logic [7:0] edge_byte [longint];          // edge-map byte of each edge pixel, visited clear
  int order_frame [$];
  int order_first [$];
  int order_count [$];
  longint order_points [$];

  function automatic longint pixel_key(input int frame, input int x, input int y);
    return (longint'(frame) << 24) | (longint'(y) << 11) | longint'(x);
  endfunction

  function automatic int read_hex(input string path);
    int handle;
    string line;
    logic [131:0] word;
    hex_words.delete();
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    while ($fgets(line, handle) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", word) == 1)
        hex_words.push_back(word);
    end
    $fclose(handle);
    return hex_words.size();
  endfunction

  function automatic int find_case(input string name);
    foreach (case_names[i])
      if (case_names[i] == name)
        return i;
    return -1;
  endfunction

  task automatic read_case_file(input string name, input string file, input int expected_words, output bit ok);
    int words;
    words = read_hex({CASE_ROOT, "/", name, "/", file});
    ok = 1'b1;
    if (words < 0) begin
      fail($sformatf("case %s: %s/%s/%s cannot be read", name, CASE_ROOT, name, file));
      ok = 1'b0;
    end else if (expected_words >= 0 && words != expected_words) begin
      fail($sformatf("case %s: %s holds %0d words, case.hex says %0d", name, file, words, expected_words));
      ok = 1'b0;
    end
  endtask

  // Null beats are skipped, and a gauge is dropped when its tile does not rise or 256 are already accepted
  task automatic count_gauge_errors(input int first, input int count);
    int accepted;
    int errors;
    int last_tile;
    int tile;
    accepted = 0;
    errors = 0;
    last_tile = -1;
    for (int i = first; i < first + count; i++) begin
      tile = int'(gauge_beats[i][22:17]) * 32 + int'(gauge_beats[i][10:6]);
      if (!gauge_beats[i][25]) begin
        if (accepted == 256 || tile <= last_tile) begin
          errors++;
        end else begin
          accepted++;
          last_tile = tile;
          gauge_result_tile.push_back(tile);
        end
      end
      if (gauge_beats[i][64]) begin
        frame_gauge_errors.push_back(errors);
        accepted = 0;
        errors = 0;
        last_tile = -1;
      end
    end
  endtask

  task automatic read_case(input string name, output int id);
    bit ok;
    int summary [10];
    int frame_first;
    int result_next;
    int frame;
    int x;
    int y;
    longint key;
    id = find_case(name);
    if (id >= 0)
      return;

    read_case_file(name, "case.hex", 10, ok);
    if (!ok) begin
      id = -1;
      return;
    end
    foreach (summary[i])
      summary[i] = int'(hex_words[i]);

    id = case_names.size();
    frame_first = frame_case.size();
    case_names.push_back(name);
    case_beat_first.push_back(pixel_beats.size());
    case_beat_count.push_back(summary[0]);
    case_gauge_first.push_back(gauge_beats.size());
    case_gauge_count.push_back(summary[1]);
    case_frame_first.push_back(frame_first);
    case_frame_count.push_back(summary[2]);
    case_back_pressure.push_back(summary[8]);
    case_cycles.push_back(summary[9]);
    case_edges.push_back(summary[5]);
    case_may_truncate.push_back(1'b0);

    read_case_file(name, "pixels.hex", summary[0], ok);
    foreach (hex_words[i])
      pixel_beats.push_back(hex_words[i]);
    read_case_file(name, "gauges.hex", summary[1], ok);
    foreach (hex_words[i])
      gauge_beats.push_back(hex_words[i][64:0]);
    count_gauge_errors(case_gauge_first[id], summary[1]);

    read_case_file(name, "config.hex", summary[2], ok);
    for (int n = 0; n < summary[2]; n++) begin
      frame_case.push_back(id);
      frame_t_low.push_back(ok ? hex_words[n][47:32] : T_LOW_RESET);
      frame_t_high.push_back(ok ? hex_words[n][31:16] : T_HIGH_RESET);
      frame_tolerance.push_back(ok ? hex_words[n][15:0] : TOLERANCE_RESET);
      frame_point_count.push_back(0);
    end
    read_case_file(name, "frame_end.hex", summary[2], ok);
    for (int n = 0; n < summary[2]; n++)
      frame_end_expected.push_back(ok ? hex_words[n][127:0] : 128'd0);
    read_case_file(name, "contours.hex", summary[2], ok);
    for (int n = 0; n < summary[2]; n++) begin
      frame_contours_low.push_back(ok ? int'(hex_words[n][31:16]) : 0);
      frame_contours_high.push_back(ok ? int'(hex_words[n][15:0]) : 0);
      frame_climbing.push_back(ok ? int'(hex_words[n][47:32]) : 0);
      frame_crossings.push_back(ok ? int'(hex_words[n][63:48]) : 0);
    end

    read_case_file(name, "points.hex", summary[3], ok);
    foreach (hex_words[i]) begin
      frame = int'(hex_words[i][51:36]);
      y = int'(hex_words[i][35:24]);
      x = int'(hex_words[i][23:12]);
      key = pixel_key(frame_first + frame, x, y);
      if (frame >= summary[2] || linked_byte.exists(key))
        fail($sformatf("case %s: points.hex word %0d is out of place", name, i));
      linked_byte[key] = {hex_words[i][9:8], hex_words[i][4:0]};
      frame_point_count[frame_first + frame]++;
    end

    read_case_file(name, "edges.hex", summary[5], ok);
    foreach (hex_words[i]) begin
      frame = int'(hex_words[i][55:40]);
      y = int'(hex_words[i][39:28]);
      x = int'(hex_words[i][27:16]);
      key = pixel_key(frame_first + frame, x, y);
      edge_flags[key] = hex_words[i][11:8];
      edge_byte[key] = hex_words[i][7:0];
      if (hex_words[i][10] != linked_byte.exists(key)
          || (hex_words[i][10] && linked_byte[key] != hex_words[i][6:0]))
        fail($sformatf("case %s: edges.hex and points.hex disagree at frame %0d (%0d, %0d)", name, frame, x, y));
    end

    // Gauge results run frame after frame, as many a frame as it accepts
    read_case_file(name, "gauge_results.hex", summary[4], ok);
    result_next = 0;
    for (int n = 0; n < summary[2]; n++) begin
      int accepted;
      accepted = int'(frame_end_expected[frame_first + n][104:96]);
      frame_result_first.push_back(gauge_results.size());
      frame_result_count.push_back(accepted);
      for (int k = 0; k < accepted; k++)
        gauge_results.push_back(result_next + k < hex_words.size() ? hex_words[result_next + k][127:0] : 128'd0);
      result_next += accepted;
    end
    if (result_next != summary[4])
      fail($sformatf("case %s: %0d gauge results for %0d accepted gauges", name, summary[4], result_next));

    if (summary[6] > 0) begin
      int order_base;
      order_base = order_frame.size();
      read_case_file(name, "order.hex", summary[6], ok);
      foreach (hex_words[i]) begin
        int segment;
        segment = int'(hex_words[i][63:52]);
        frame = int'(hex_words[i][51:36]);
        if (segment >= order_frame.size() - order_base) begin
          order_frame.push_back(frame_first + frame);
          order_first.push_back(order_points.size());
          order_count.push_back(0);
        end
        order_points.push_back(pixel_key(frame_first + frame, int'(hex_words[i][23:12]), int'(hex_words[i][35:24])));
        order_count[order_count.size() - 1]++;
      end
    end
    note($sformatf("case %s: %0d frames, %0d beats, %0d linked pixels, %0d gauge results", name, summary[2],
                   summary[0], summary[3], summary[4]));
  endtask

  // One process reads every case, so that the reader is elaborated once and not at each call
  string load_name = "";
  int load_id = -1;
  bit load_busy = 1'b0;

  initial forever begin : case_loader
    wait (load_busy);
    read_case(load_name, load_id);
    load_busy = 1'b0;
  end

  task automatic load_case(input string name, output int id);
    id = find_case(name);
    if (id >= 0)
      return;
    load_name = name;
    load_busy = 1'b1;
    wait (!load_busy);
    id = load_id;
  endtask

  // INPUT MONITOR
  // The beat count, frame state and input errors follow the interface rules on accepted beats.
  int pix_position = 0;
  bit pix_in_frame = 1'b0;
  int pix_rows = 0;
  int unsigned frames_opened = 0;           // since rst_n
  int unsigned frames_closed = 0;           // since rst_n, by tuser[1] or the forced close
  int unsigned gauge_lists_taken = 0;       // since rst_n
  bit measuring = 1'b0;
  longint unsigned measured_valid_cycles = 0;
  longint unsigned measured_beats = 0;
  realtime frame_open_ns [$];               // since rst_n
  realtime frame_end_ns [$];                // frame-end records taken since rst_n
  int copy_owner [$];                       // frame whose copy request serves each frame since rst_n
  bit blank_stop_check = 1'b0;
  bit blank_stop_reported = 1'b0;           // in the current stretch of s_pix_tready low
  int unsigned frame_ends_taken = 0;        // frame-end beats transferred since rst_n, for the pile check

  // A frame waits from its closing beat until its frame-end beat is transferred. A frame-end beat at the same
  // edge as a closing beat still counts as waiting, since s_pix_tready comes from a flip-flop and cannot follow
  // m_rec_tready within the cycle.
  task automatic check_pile();
    if (frames_closed >= frame_ends_taken + 5)
      fail($sformatf("the closing beat of %s was taken while %0d closed frames waited for their frame-end records, from %s on",
                     opened_frame_label(int'(frames_closed)), frames_closed - frame_ends_taken,
                     opened_frame_label(int'(frame_ends_taken))));
  endtask

  always @(posedge clk) begin
    int position;
    int found;
    logic opening;
    if (!rst_n) begin
      pix_position = 0;
      pix_in_frame = 1'b0;
      pix_rows = 0;
      frames_opened = 0;
      frames_closed = 0;
      input_errors_seen = 0;
      frame_open_ns.delete();
      copy_owner.delete();
      blank_stop_reported = 1'b0;
      frame_ends_taken = 0;
      gauge_lists_taken <= 0;
    end else if (core_started) begin
      if (measuring && s_pix_tvalid)
        measured_valid_cycles++;
      if (blank_stop_check && core_running() && s_pix_tvalid && s_pix_tready !== 1'b1)
        check_blank_stop();
      else
        blank_stop_reported = 1'b0;
      if (s_pix_tvalid && s_pix_tready === 1'b1) begin
        if (measuring)
          measured_beats++;
        position = pix_position;
        pix_position = (pix_position + 1) % BEATS_PER_ROW;
        found = (s_pix_tlast != (position == BEATS_PER_ROW - 1)) ? 1 : 0;
        opening = !pix_in_frame && position == 0 && s_pix_tuser[0];
        if (!pix_in_frame && !opening) begin
          found += (position == 0 ? 1 : 0) + int'(s_pix_tuser[0]) + int'(s_pix_tuser[1]);
        end else if (opening) begin
          pix_in_frame = 1'b1;
          pix_rows = 0;
          frames_opened++;
          frame_open_ns.push_back($realtime);
          copy_owner.push_back(copy_owner_at_open(int'(frames_opened) - 1));
        end else begin
          found += int'(s_pix_tuser[0]);
          if (pix_rows == 3 && position == 3)
            check_copy_order();
          if (position == BEATS_PER_ROW - 1) begin
            pix_rows++;
            if (s_pix_tuser[1]) begin
              check_pile();
              pix_in_frame = 1'b0;
              frames_closed++;
            end else if (pix_rows == MAX_ROWS) begin
              check_pile();
              found++;
              pix_in_frame = 1'b0;
              frames_closed++;
            end
          end else begin
            found += int'(s_pix_tuser[1]);
          end
        end
        input_errors_seen += found;
      end
      if (s_gauge_tvalid && s_gauge_tready === 1'b1 && s_gauge_tlast)
        gauge_lists_taken <= gauge_lists_taken + 1;
      if (m_rec_tvalid === 1'b1 && m_rec_tready === 1'b1 && m_rec_tlast === 1'b1)
        frame_ends_taken++;
    end
  end

  // Waits of a beat on s_pix_, and the cycles from the first to the last beat of each gauge list
  longint unsigned input_wait = 0;
  longint unsigned input_wait_longest = 0;
  longint unsigned input_wait_total = 0;
  bit list_open = 1'b0;
  longint unsigned list_start_cycle = 0;
  longint unsigned list_end_cycle = 0;
  int list_beats = 0;

  always @(posedge clk) begin
    if (!core_running()) begin
      input_wait = 0;
      list_open = 1'b0;
    end else begin
      if (s_pix_tvalid && s_pix_tready !== 1'b1) begin
        input_wait++;
        input_wait_total++;
        input_wait_longest = input_wait > input_wait_longest ? input_wait : input_wait_longest;
      end else begin
        input_wait = 0;
      end
      if (s_gauge_tvalid && s_gauge_tready === 1'b1) begin
        if (!list_open) begin
          list_start_cycle = cycle;
          list_beats = 0;
        end
        list_open = !s_gauge_tlast;
        list_beats++;
        list_end_cycle = cycle;
      end
    end
  end

  task automatic clear_input_waits();
    input_wait_longest = 0;
    input_wait_total = 0;
  endtask

  // CONFIGURATION WRITES
  // A frame's thresholds and tolerance are written before it opens. For back-to-back frames they are written
  // while the previous frame runs, once its own copy has been taken.
  int tolerance_override [int];
  int early_config_frame = -1;
  longint unsigned early_config_cycle = 0;
  bit early_config_busy = 1'b0;
  bit early_config_enable = 1'b1;
  bit config_writing = 1'b0;

  // A frame whose copy may have been taken on either side of a ring reset is judged with one of two tolerances
  int tolerance_alternative [int];

  function automatic bit flag_for(input logic [127:0] beat, input int tolerance);
    return beat[51:39] == 13'd0 || int'($signed(beat[38:26])) < -tolerance || int'($signed(beat[25:13])) > tolerance;
  endfunction

  function automatic logic [15:0] wanted_tolerance(input int frame);
    return tolerance_override.exists(frame) ? 16'(tolerance_override[frame]) : frame_tolerance[frame];
  endfunction

  function automatic bit config_matches(input int frame);
    return reg_t_low == frame_t_low[frame] && reg_t_high == frame_t_high[frame]
           && reg_tolerance == wanted_tolerance(frame);
  endfunction

  task automatic write_config(input int frame);
    config_writing = 1'b1;
    while (!config_matches(frame)) begin
      wait_ring_running();
      if (reg_t_low != frame_t_low[frame])
        ring_write(8'h01, frame_t_low[frame]);
      if (reg_t_high != frame_t_high[frame])
        ring_write(8'h02, frame_t_high[frame]);
      if (reg_tolerance != wanted_tolerance(frame))
        ring_write(8'h03, wanted_tolerance(frame));
    end
    config_writing = 1'b0;
  endtask

  initial forever begin
    @(posedge clk);
    if (early_config_frame >= 0 && cycle >= early_config_cycle) begin
      int frame;
      frame = early_config_frame;
      early_config_frame = -1;
      early_config_busy = 1'b1;
      write_config(frame);
      early_config_busy = 1'b0;
    end
  end

  // PIXEL DRIVER
  int pix_gap_percent = 0;
  int pix_gap_max = 3;
  bit pix_upper_bits = 1'b0;                // random values in pixel bits 15:12, which the block ignores

  function automatic logic [127:0] upper_bits();
    logic [127:0] bits;
    bits = '0;
    for (int i = 0; i < 8; i++)
      bits[16 * i + 12 +: 4] = 4'($urandom);
    return bits;
  endfunction
  int exp_frames [$];                       // frames opened since rst_n whose records are still due
  int next_case = -1;                       // case that follows the one being sent
  int unsigned frames_checked = 0;          // frame-end records checked since rst_n

  task automatic wait_frames_done(input int unsigned epoch);
    while (epoch == core_epoch && frames_checked < frames_opened)
      @(posedge clk);
  endtask

  // CONFIGURATION COPIES
  // Frame n + 2 takes the copy that frame n uses until its frame-end record has been sent. A frame that opens
  // while the request serving frame n still waits joins that request and shares its copy.
  function automatic int copy_owner_at_open(input int frame);
    int owner;
    if (frame < 2)
      return frame;
    owner = copy_owner[frame - 2];
    return (owner >= 2 && frame_end_ns.size() < owner - 1) ? owner : frame;
  endfunction

  // Beat 0 of row 3 waits for the copy and the input takes at most two beats after it, so beat 3 of row 3
  // shows that the frame's copy has been taken
  task automatic check_copy_order();
    int frame;
    int owner;
    frame = int'(frames_opened) - 1;
    owner = frame < copy_owner.size() ? copy_owner[frame] : frame;
    if (owner >= 2 && frame_end_ns.size() < owner - 1)
      fail($sformatf("%s took beat 3 of its row 3, so its configuration copy, before %s sent its frame-end record, which still uses that copy",
                     opened_frame_label(frame), opened_frame_label(owner - 2)));
  endtask

  function automatic string opened_frame_label(input int frame);
    int index;
    int id;
    index = frame - int'(frames_checked);
    if (index < 0 || index >= exp_frames.size())
      return $sformatf("frame %0d", frame);
    id = exp_frames[index];
    return $sformatf("frame %0d (case %s frame %0d)", frame, case_names[frame_case[id]], id - case_frame_first[frame_case[id]]);
  endfunction

  // INPUT STOPS IN FRAMES WITHOUT EDGES
  // With no edge pixel in any frame since reset and the output ready, no linker pushes back. s_pix_tready may
  // then fall only while five closed frames wait for their frame-end records, until the writer has taken the
  // open frame's rows once the oldest record has gone, or from beat 0 of a frame's row 3 up to its beat 3 while
  // the frame's configuration copy may still be on its way.
  localparam int COPY_RING_CYCLES = 4;
  localparam int COPY_CLK_CYCLES = 7;
  localparam int COPY_BUSY_RING_CYCLES = 12;    // while the other copy's handshake is under way
  localparam int COPY_BUSY_CLK_CYCLES = 16;
  realtime five_frames_release_ns = -1.0;        // end of the writer's time after a record left five waiting

  // The copy is asked for when the frame opens, or once the frame two before has sent its frame-end record;
  // -1 while that record is still due. A frame that joined a waiting request takes its copy with that request.
  function automatic realtime copy_request_ns(input int frame);
    int owner;
    if (frame < 0 || frame >= copy_owner.size())
      return -1.0;
    owner = copy_owner[frame];
    if (owner < 2)
      return frame_open_ns[owner];
    if (frame_end_ns.size() < owner - 1)
      return -1.0;
    return frame_end_ns[owner - 2] > frame_open_ns[owner] ? frame_end_ns[owner - 2] : frame_open_ns[owner];
  endfunction

  // s_pix_tready comes from a flip-flop, so it may rise one clk cycle after the copy is taken
  function automatic bit copy_may_wait();
    int frame;
    realtime asked_ns;
    realtime other_ns;
    realtime bound_ns;
    frame = int'(frames_opened) - 1;
    if (!pix_in_frame || pix_rows != 3 || pix_position > 3 || frame < 0 || frame >= copy_owner.size())
      return 1'b0;
    asked_ns = copy_request_ns(frame);
    if (asked_ns < 0.0)
      return 1'b1;
    other_ns = copy_request_ns(frame - 1);
    bound_ns = COPY_RING_CYCLES * ring_period_ns + (COPY_CLK_CYCLES + 1) * period_ns;
    if (other_ns >= 0.0 && other_ns > asked_ns - COPY_BUSY_RING_CYCLES * ring_period_ns - COPY_BUSY_CLK_CYCLES * period_ns)
      bound_ns = COPY_BUSY_RING_CYCLES * ring_period_ns + (COPY_BUSY_CLK_CYCLES + 1) * period_ns;
    return $realtime <= asked_ns + bound_ns;
  endfunction

  task automatic check_blank_stop();
    if (!blank_stop_reported && frames_closed < frames_checked + 5 && $realtime > five_frames_release_ns
        && !copy_may_wait()) begin
      blank_stop_reported = 1'b1;
      fail($sformatf("s_pix_tready low at row %0d beat %0d of frame %0d since reset, in frames without an edge pixel with %0d closed frames waiting",
                     pix_rows, pix_position, int'(frames_opened) - 1, frames_closed - frames_checked));
    end
  endtask

  // The driver keeps its own beat count and frame state across cases, because the monitor updates its copy at
  // the same edge at which the driver starts the next case. Both restart at each core reset.
  int drive_position = 0;
  bit drive_in_frame = 1'b0;
  int drive_rows = 0;

  always @(negedge rst_n) begin
    drive_position = 0;
    drive_in_frame = 1'b0;
    drive_rows = 0;
    early_config_frame = -1;
  end

  task automatic send_pixels(input int id);
    int unsigned epoch;
    int frame_next;
    logic [131:0] beat;
    bit opens;
    epoch = core_epoch;
    frame_next = case_frame_first[id];
    for (int i = 0; i < case_beat_count[id]; i++) begin
      beat = pixel_beats[case_beat_first[id] + i];
      opens = !drive_in_frame && drive_position == 0 && beat[128 + FLAG_FIRST];

      // A held beat waits for every frame before it to end on the output
      if (beat[128 + FLAG_HOLD]) begin
        drive_s_pix_tvalid <= 1'b0;
        wait_frames_done(epoch);
      end
      if (opens) begin
        while (early_config_busy)
          @(posedge clk);
        if (!config_matches(frame_next)) begin
          drive_s_pix_tvalid <= 1'b0;
          write_config(frame_next);
        end
      end
      if (epoch != core_epoch)
        return;

      if (pix_gap_percent > 0 && int'($urandom % 100) < pix_gap_percent) begin
        drive_s_pix_tvalid <= 1'b0;
        repeat (1 + $urandom % pix_gap_max) @(posedge clk);
      end
      align_clk();
      drive_s_pix_tdata <= beat[127:0] | (pix_upper_bits ? upper_bits() : 128'd0);
      drive_s_pix_tlast <= beat[128 + FLAG_TLAST];
      drive_s_pix_tuser <= {beat[128 + FLAG_LAST], beat[128 + FLAG_FIRST]};
      drive_s_pix_tvalid <= 1'b1;
      do
        @(posedge clk);
      while (!(rst_n && core_running() && s_pix_tready === 1'b1) && epoch == core_epoch);
      if (epoch != core_epoch)
        return;

      if (opens) begin
        drive_in_frame = 1'b1;
        drive_rows = 0;
        exp_frames.push_back(frame_next);
        if (early_config_enable && frame_next + 1 < case_frame_first[id] + case_frame_count[id]) begin
          early_config_frame = frame_next + 1;
          early_config_cycle = cycle + longint'(CONFIG_SETTLE_CYCLES);
        end else if (early_config_enable && next_case >= 0) begin
          early_config_frame = case_frame_first[next_case];
          early_config_cycle = cycle + longint'(CONFIG_SETTLE_CYCLES);
        end
        frame_next++;
      end else if (drive_in_frame && drive_position == BEATS_PER_ROW - 1) begin
        drive_rows++;
        if (beat[128 + FLAG_LAST] || drive_rows == MAX_ROWS)
          drive_in_frame = 1'b0;
      end
      drive_position = (drive_position + 1) % BEATS_PER_ROW;
    end
    drive_s_pix_tvalid <= 1'b0;
    drive_s_pix_tlast <= 1'b0;
    drive_s_pix_tuser <= 2'b00;
  endtask

  // GAUGE DRIVER
  int gauge_gap_percent = 0;
  int gauge_delay_cycles = 0;               // before the first list that play() sends
  int gauge_list_delay_cycles = 0;          // before each later list of a case

  bit gauge_list_first = 1'b0;

  task automatic send_gauges(input int id);
    int unsigned epoch;
    logic [64:0] beat;
    epoch = core_epoch;
    if (gauge_delay_cycles > 0 && gauge_list_first)
      repeat (gauge_delay_cycles) @(posedge clk);
    for (int i = 0; i < case_gauge_count[id]; i++) begin
      beat = gauge_beats[case_gauge_first[id] + i];
      if (gauge_list_delay_cycles > 0 && i > 0 && gauge_beats[case_gauge_first[id] + i - 1][64]) begin
        drive_s_gauge_tvalid <= 1'b0;
        repeat (gauge_list_delay_cycles) @(posedge clk);
      end
      if (gauge_gap_percent > 0 && int'($urandom % 100) < gauge_gap_percent) begin
        drive_s_gauge_tvalid <= 1'b0;
        repeat (1 + $urandom % 8) @(posedge clk);
      end
      if (epoch != core_epoch)
        return;
      align_clk();
      drive_s_gauge_tdata <= beat[63:0];
      drive_s_gauge_tlast <= beat[64];
      drive_s_gauge_tvalid <= 1'b1;
      do
        @(posedge clk);
      while (!(rst_n && core_running() && s_gauge_tready === 1'b1) && epoch == core_epoch);
      if (epoch != core_epoch)
        return;
    end
    drive_s_gauge_tvalid <= 1'b0;
    drive_s_gauge_tlast <= 1'b0;
  endtask

  // RECORD SINK
  int sink_mode = 0;                        // 0 ready, 1 random, 2 long holds, 3 held low, 4 hold each frame-end,
                                            // 5 hold from a point row until the input stops
  int sink_ready_percent = 50;
  int sink_hold_left = 0;
  bit sink_holding = 1'b0;
  int sink_hold_low_max = 3000;
  int sink_hold_high_max = 300;
  int sink_trigger_row = 0;
  int sink_phase = 0;
  int sink_waiting = 0;

  always @(posedge clk) begin
    case (sink_mode)
      0: drive_m_rec_tready <= 1'b1;
      1: drive_m_rec_tready <= int'($urandom % 100) < sink_ready_percent;
      2: begin
        if (sink_hold_left == 0) begin
          sink_holding = !sink_holding;
          sink_hold_left = sink_holding ? int'(100 + $urandom % sink_hold_low_max)
                                        : int'(1 + $urandom % sink_hold_high_max);
        end
        sink_hold_left--;
        drive_m_rec_tready <= !sink_holding;
      end
      // Ready until a frame's last gauge beat is taken, then low for sink_hold_low_max cycles, so that the
      // frame-end beat waits at the output
      4: begin
        if (sink_hold_left > 0) begin
          sink_hold_left--;
          drive_m_rec_tready <= sink_hold_left == 0;
        end else if (m_rec_tvalid === 1'b1 && m_rec_tready === 1'b1 && m_rec_tdata[63:62] == 2'b10
                     && exp_frames.size() > 0
                     && m_rec_tdata[59:52] == 8'(frame_end_expected[exp_frames[0]][104:96] - 9'd1)) begin
          sink_hold_left = sink_hold_low_max;
          drive_m_rec_tready <= 1'b0;
        end else begin
          drive_m_rec_tready <= 1'b1;
        end
      end
      // Ready until a point at or below sink_trigger_row is taken, then low until s_pix_ has waited for
      // sink_hold_low_max cycles in a row, or for 40,000 cycles at most, then ready again
      5: begin
        if (sink_phase == 0) begin
          drive_m_rec_tready <= 1'b1;
          if (m_rec_tvalid === 1'b1 && m_rec_tready === 1'b1
              && ((m_rec_tdata[63:62] == 2'b01 && int'(m_rec_tdata[38:27]) >= sink_trigger_row)
                  || (m_rec_tdata[127:126] == 2'b01 && int'(m_rec_tdata[102:91]) >= sink_trigger_row))) begin
            sink_phase = 1;
            sink_hold_left = 40000;
            sink_waiting = 0;
            drive_m_rec_tready <= 1'b0;
          end
        end else if (sink_phase == 1) begin
          drive_m_rec_tready <= 1'b0;
          sink_hold_left--;
          sink_waiting = (s_pix_tvalid && s_pix_tready !== 1'b1) ? sink_waiting + 1 : 0;
          if (sink_waiting >= sink_hold_low_max || sink_hold_left == 0)
            sink_phase = 2;
        end else begin
          drive_m_rec_tready <= 1'b1;
        end
      end
      default: drive_m_rec_tready <= 1'b0;
    endcase
  end

  // RECORD CHECKER
  // Contour boundaries and record order are free, so points are checked against the model's linked set and
  // the segment rules; gauge and frame-end beats are checked field by field.
  localparam int STEP_X [8] = '{1, 1, 0, -1, -1, -1, 0, 1};
  localparam int STEP_Y [8] = '{0, 1, 1, 1, 0, -1, -1, -1};

  bit allow_truncation = 1'b0;
  bit crossing_relief = 1'b1;               // frames beyond the crossing bound may truncate anywhere
  int unsigned records_seen = 0;
  longint unsigned last_record_cycle = 0;
  int fr_id = -1;
  int fr_phase = 0;                         // 0 points, 1 gauge results
  int unsigned fr_points = 0;
  int fr_gauges = 0;
  logic [127:0] fr_gauge_beats [$];
  int fr_seen_segment [longint];
  int fr_seen_contour [longint];
  bit fr_contours [int];
  int fr_forbid [longint];
  int fr_segment_count = 0;
  int fr_start_x [$];
  int fr_start_y [$];
  int fr_start_contour [$];
  int fr_start_segment [$];
  int fr_order_lists [$];
  int fr_order_position [$];
  int fr_order_segment [$];
  bit seg_open [16];
  int seg_id [16];
  int seg_contour [16];
  int seg_length [16];
  int seg_x [16];
  int seg_y [16];
  int seg_previous_x [16];
  int seg_previous_y [16];
  int seg_order [16];
  int unsigned input_errors_reported = 0;
  int unsigned gauge_errors_reported = 0;
  int unsigned frames_completed_total = 0;

  function automatic int travel_direction(input int dx, input int dy);
    for (int d = 0; d < 8; d++)
      if (STEP_X[d] == dx && STEP_Y[d] == dy)
        return d;
    return -1;
  endfunction

  function automatic bit in_swath(input int x, input int y);
    return x >= 0 && x < WIDTH && y >= 0 && y < MAX_ROWS;
  endfunction

  task automatic clear_frame_state();
    fr_id = -1;
    fr_phase = 0;
    fr_points = 0;
    fr_gauges = 0;
    fr_gauge_beats.delete();
    fr_seen_segment.delete();
    fr_seen_contour.delete();
    fr_contours.delete();
    fr_forbid.delete();
    fr_segment_count = 0;
    fr_start_x.delete();
    fr_start_y.delete();
    fr_start_contour.delete();
    fr_start_segment.delete();
    fr_order_lists.delete();
    fr_order_position.delete();
    fr_order_segment.delete();
    for (int c = 0; c < 16; c++) begin
      seg_open[c] = 1'b0;
      seg_order[c] = -1;
      seg_length[c] = 0;
    end
  endtask

  task automatic begin_frame(input int frame);
    clear_frame_state();
    fr_id = frame;
    foreach (order_frame[j])
      if (order_frame[j] == frame) begin
        fr_order_lists.push_back(j);
        fr_order_position.push_back(0);
        fr_order_segment.push_back(-1);
      end
  endtask

  always @(negedge rst_n) begin
    exp_frames.delete();
    frames_checked = 0;
    frame_end_ns.delete();
    input_errors_reported = 0;
    gauge_errors_reported = 0;
    clear_frame_state();
  end

  function automatic string frame_label();
    return $sformatf("frame %0d (case %s frame %0d)", frames_checked, case_names[frame_case[fr_id]],
                     fr_id - case_frame_first[frame_case[fr_id]]);
  endfunction

  // A candidate that a step passed over must have been closed, so the same segment may not claim it later
  task automatic passed_over(input int x, input int y, input int segment);
    longint key;
    if (!in_swath(x, y))
      return;
    key = pixel_key(fr_id, x, y);
    if (linked_byte.exists(key) && !fr_seen_segment.exists(key))
      fr_forbid[key] = segment;
  endtask

  task automatic check_point(input logic [63:0] half);
    int x;
    int y;
    int trace_context;
    int contour;
    bit first;
    bit last;
    longint key;
    string where;
    int travel;
    int step;
    int j;
    x = int'(half[26:16]);
    y = int'(half[38:27]);
    trace_context = int'(half[59:56]);
    contour = int'(half[54:39]);
    first = half[61];
    last = half[60];
    key = pixel_key(fr_id, x, y);
    where = $sformatf("%s point (%0d, %0d) context %0d contour %0d", frame_label(), x, y, trace_context, contour);

    if (half[8:0] != 9'd0)
      fail({where, ": bits 8:0 are not zero"});
    if (half[55] != frames_checked[0])
      fail($sformatf("%s: frame bit %0d, expected %0d", where, half[55], frames_checked[0]));
    if (n_linkers > 0 && trace_context >= 2 * n_linkers)
      fail($sformatf("%s: context beyond the %0d of %0d linkers", where, 2 * n_linkers, n_linkers));
    if (!linked_byte.exists(key))
      fail({where, ": not in the linked set"});
    else if (linked_byte[key] != {half[15:14], half[13:9]})
      fail($sformatf("%s: direction %0d offset %h, the edge map holds direction %0d offset %h", where,
                     half[15:14], half[13:9], linked_byte[key][6:5], linked_byte[key][4:0]));
    if (fr_seen_segment.exists(key))
      fail({where, ": sent twice"});

    if (!first && !seg_open[trace_context]) begin
      fail({where, ": continues no open segment of its context"});
      first = 1'b1;
    end
    if (first) begin
      if (seg_open[trace_context])
        fail({where, ": opens a segment while its context has one open"});
      fr_segment_count++;
      seg_open[trace_context] = 1'b1;
      seg_id[trace_context] = fr_segment_count;
      seg_contour[trace_context] = contour;
      seg_length[trace_context] = 0;
      seg_order[trace_context] = -1;
      fr_start_x.push_back(x);
      fr_start_y.push_back(y);
      fr_start_contour.push_back(contour);
      fr_start_segment.push_back(fr_segment_count);
      foreach (fr_order_lists[k]) begin
        j = fr_order_lists[k];
        if (fr_order_segment[k] < 0 && fr_order_position[k] < order_count[j]
            && order_points[order_first[j] + fr_order_position[k]] == key) begin
          seg_order[trace_context] = k;
          fr_order_segment[k] = fr_segment_count;
        end
      end
    end else begin
      if (contour != seg_contour[trace_context])
        fail($sformatf("%s: contour number changes from %0d inside a segment", where, seg_contour[trace_context]));
      step = travel_direction(x - seg_x[trace_context], y - seg_y[trace_context]);
      if (step < 0)
        fail($sformatf("%s: not a neighbour of the point before, (%0d, %0d)", where, seg_x[trace_context],
                       seg_y[trace_context]));
      else if (seg_length[trace_context] >= 2) begin
        travel = travel_direction(seg_x[trace_context] - seg_previous_x[trace_context], seg_y[trace_context] - seg_previous_y[trace_context]);
        if (step != travel && step != (travel + 1) % 8 && step != (travel + 7) % 8)
          fail($sformatf("%s: step in direction %0d after travel in direction %0d", where, step, travel));
        if (step != travel)
          passed_over(seg_x[trace_context] + STEP_X[travel], seg_y[trace_context] + STEP_Y[travel], seg_id[trace_context]);
        if (step == (travel + 1) % 8)
          passed_over(seg_x[trace_context] + STEP_X[(travel + 7) % 8], seg_y[trace_context] + STEP_Y[(travel + 7) % 8],
                      seg_id[trace_context]);
      end
      if (seg_order[trace_context] >= 0) begin
        int k;
        k = seg_order[trace_context];
        j = fr_order_lists[k];
        if (fr_order_position[k] >= order_count[j] || order_points[order_first[j] + fr_order_position[k]] != key) begin
          fail($sformatf("%s: the segment from seed (%0d, %0d) leaves the successor path at its point %0d",
                         where, order_points[order_first[j]] & 64'h7FF, (order_points[order_first[j]] >> 11) & 64'hFFF,
                         fr_order_position[k]));
          fr_order_position[k] = order_count[j] + 1;
          fr_order_segment[k] = -1;
          seg_order[trace_context] = -1;
        end
      end
    end
    if (seg_order[trace_context] >= 0)
      fr_order_position[seg_order[trace_context]]++;

    if (fr_forbid.exists(key) && fr_forbid[key] == seg_id[trace_context])
      fail({where, ": the segment passed over this open pixel as a candidate and claims it later"});
    fr_seen_segment[key] = seg_id[trace_context];
    fr_seen_contour[key] = contour;
    fr_contours[contour] = 1'b1;
    seg_previous_x[trace_context] = seg_x[trace_context];
    seg_previous_y[trace_context] = seg_y[trace_context];
    seg_x[trace_context] = x;
    seg_y[trace_context] = y;
    seg_length[trace_context]++;
    if (last) begin
      seg_open[trace_context] = 1'b0;
      if (seg_order[trace_context] >= 0)
        fr_order_segment[seg_order[trace_context]] = -1;
      seg_order[trace_context] = -1;
    end
    fr_points++;
  endtask

  task automatic check_gauge(input logic [127:0] data);
    int number;
    int count;
    int minimum;
    int maximum;
    string where;
    number = int'(data[59:52]);
    count = int'(data[51:39]);
    minimum = int'($signed(data[38:26]));
    maximum = int'($signed(data[25:13]));
    where = $sformatf("%s gauge beat %0d", frame_label(), fr_gauges);
    if (frames_closed <= frames_checked)
      fail({where, ": a gauge result leaves before the frame's last beat was taken"});
    if (number != fr_gauges)
      fail($sformatf("%s: gauge number %0d out of order", where, number));
    if (fr_gauges >= frame_result_count[fr_id])
      fail($sformatf("%s: more gauge beats than the %0d gauges accepted", where, frame_result_count[fr_id]));
    if (data[60] != frames_checked[0])
      fail($sformatf("%s: frame bit %0d", where, data[60]));
    if (data[12:0] != 13'd0 || data[127:88] != 40'd0)
      fail($sformatf("%s: unnamed bits set in %h", where, data));
    if (count == 0 && (minimum != 0 || maximum != 0 || data[87:64] != 24'd0))
      fail($sformatf("%s: an empty gauge gives minimum %0d maximum %0d", where, minimum, maximum));
    fr_gauge_beats.push_back(data);
    fr_gauges++;
  endtask

  // The first linked pixels that no record carried, for the log
  task automatic list_missing(input string label);
    int shown;
    string text;
    shown = 0;
    text = "";
    foreach (linked_byte[key])
      if ((key >> 24) == longint'(fr_id) && !fr_seen_segment.exists(key) && shown < 8) begin
        text = {text, $sformatf(" (%0d, %0d)", key & 64'h7FF, (key >> 11) & 64'hFFF)};
        shown++;
      end
    note($sformatf("%s: %0d linked pixels not sent, first at%s", label, frame_point_count[fr_id] - int'(fr_points),
                   text));
  endtask

  task automatic compare_gauge(input string label, input int k, input int tolerance);
    logic [127:0] want;
    want = gauge_results[frame_result_first[fr_id] + k];
    want[60] = frames_checked[0];
    want[61] = flag_for(want, tolerance);
    if (fr_gauge_beats[k] !== want)
      fail($sformatf("%s gauge %0d: %h, the model gives %h", label, k, fr_gauge_beats[k], want));
  endtask

  // After a truncation by a climb only the climbing components may lack pixels, and only the gauges of their
  // tiles may differ from the model
  task automatic check_cut(input string label, input int tolerance);
    int outside;
    int first_x;
    int first_y;
    bit cut_tile [int];
    outside = 0;
    first_x = 0;
    first_y = 0;
    foreach (linked_byte[key])
      if ((key >> 24) == longint'(fr_id) && !fr_seen_segment.exists(key)) begin
        if (!(edge_flags.exists(key) && edge_flags[key][3])) begin
          if (outside == 0) begin
            first_x = int'(key & 64'h7FF);
            first_y = int'((key >> 11) & 64'hFFF);
          end
          outside++;
        end
        cut_tile[int'((key >> 17) & 64'h3F) * 32 + int'((key >> 6) & 64'h1F)] = 1'b1;
      end
    if (outside > 0)
      fail($sformatf("%s: %0d linked pixels outside the climbing components were not sent, first at (%0d, %0d)",
                     label, outside, first_x, first_y));
    foreach (fr_gauge_beats[k])
      if (k < frame_result_count[fr_id] && !cut_tile.exists(gauge_result_tile[frame_result_first[fr_id] + k]))
        compare_gauge(label, k, tolerance);
  endtask

  function automatic bit beyond_crossing_bound(input int frame);
    return crossing_relief && n_linkers > 0 && frame_crossings[frame] > 256 + 2 * n_linkers;
  endfunction

  int unsigned frame_ends_behind = 0;       // frame-end records that leave after the next frame opened

  task automatic check_frame_end(input logic [127:0] data);
    logic [127:0] expected;
    int contours;
    int truncations;
    int unsigned errors;
    int tolerance;
    int highest;
    bit found;
    bit truncate_anywhere;
    string label;
    label = frame_label();
    highest = -1;
    expected = frame_end_expected[fr_id];
    if (frames_closed <= frames_checked)
      fail($sformatf("%s: the frame-end record leaves before the frame's last beat was taken", label));
    contours = int'(data[43:28]);
    truncations = int'(data[27:12]);

    if (data[61] != 1'b0 || data[3:0] != 4'd0 || data[127:105] != 23'd0)
      fail($sformatf("%s: frame-end beat has unnamed bits set, %h", label, data));
    if (data[60] != frames_checked[0])
      fail($sformatf("%s: frame-end frame bit %0d", label, data[60]));
    if (data[59:44] != 16'(frames_checked))
      fail($sformatf("%s: frame number %0d, expected %0d", label, data[59:44], frames_checked));
    if (data[11:4] != expected[11:4])
      fail($sformatf("%s: %0d input errors, expected %0d", label, data[11:4], expected[11:4]));
    if (data[95:88] != expected[95:88])
      fail($sformatf("%s: %0d gauge errors, expected %0d", label, data[95:88], expected[95:88]));
    if (data[104:96] != expected[104:96])
      fail($sformatf("%s: %0d gauges accepted, expected %0d", label, data[104:96], expected[104:96]));
    if (fr_gauges != frame_result_count[fr_id])
      fail($sformatf("%s: %0d gauge beats for %0d gauges accepted", label, fr_gauges, frame_result_count[fr_id]));
    if (data[87:64] != 24'(fr_points))
      fail($sformatf("%s: frame-end counts %0d points, %0d were sent", label, data[87:64], fr_points));

    // A held output, a frame beyond the density limit or a frame beyond the crossing bound may truncate
    // anywhere. Otherwise only a component that climbs more than 20 rows above its topmost strong pixel may be
    // cut, once.
    truncate_anywhere = (allow_truncation && !case_back_pressure[frame_case[fr_id]])
                        || case_may_truncate[frame_case[fr_id]] || beyond_crossing_bound(fr_id);
    if (truncations > frame_climbing[fr_id] && !truncate_anywhere)
      fail($sformatf("%s: %0d truncations reported, %0d components climb more than 20 rows", label, truncations,
                     frame_climbing[fr_id]));
    else if (truncations != 0 && beyond_crossing_bound(fr_id))
      note($sformatf("%s: %0d truncations reported, %0d crossings in a row against the bound of %0d", label,
                     truncations, frame_crossings[fr_id], 256 + 2 * n_linkers));
    else if (truncations != 0)
      note($sformatf("%s: %0d truncations reported where they are allowed", label, truncations));
    if (contours < frame_contours_low[fr_id] || contours > frame_contours_high[fr_id])
      fail($sformatf("%s: %0d contours opened, outside %0d (components) to %0d (seeds)", label, contours,
                     frame_contours_low[fr_id], frame_contours_high[fr_id]));
    if (fr_contours.num() > 0)
      void'(fr_contours.last(highest));
    if (fr_contours.num() != contours || (contours > 0 && highest != contours - 1))
      fail($sformatf("%s: points carry %0d contour numbers, the frame-end record says %0d opened", label,
                     fr_contours.num(), contours));

    for (int c = 0; c < 16; c++)
      if (seg_open[c])
        fail($sformatf("%s: context %0d leaves its segment open at (%0d, %0d)", label, c, seg_x[c], seg_y[c]));

    // A segment starts at a seed, or beside a point of its own contour from another segment
    foreach (fr_start_x[i]) begin
      if (edge_flags.exists(pixel_key(fr_id, fr_start_x[i], fr_start_y[i]))
          && edge_flags[pixel_key(fr_id, fr_start_x[i], fr_start_y[i])][1])
        continue;
      found = 1'b0;
      for (int d = 0; d < 8 && !found; d++) begin
        longint key;
        if (!in_swath(fr_start_x[i] + STEP_X[d], fr_start_y[i] + STEP_Y[d]))
          continue;
        key = pixel_key(fr_id, fr_start_x[i] + STEP_X[d], fr_start_y[i] + STEP_Y[d]);
        found = fr_seen_segment.exists(key) && fr_seen_segment[key] != fr_start_segment[i]
                && fr_seen_contour[key] == fr_start_contour[i];
      end
      if (!found)
        fail($sformatf("%s: segment from (%0d, %0d) of contour %0d starts neither at a seed nor beside its contour",
                       label, fr_start_x[i], fr_start_y[i], fr_start_contour[i]));
    end

    foreach (fr_order_lists[k])
      if (fr_order_position[k] != order_count[fr_order_lists[k]])
        fail($sformatf("%s: the trace from seed (%0d, %0d) follows the successor rule for %0d of its %0d points",
                       label, order_points[order_first[fr_order_lists[k]]] & 64'h7FF,
                       (order_points[order_first[fr_order_lists[k]]] >> 11) & 64'hFFF,
                       fr_order_position[k] > order_count[fr_order_lists[k]] ? 0 : fr_order_position[k],
                       order_count[fr_order_lists[k]]));

    // Each flag follows from its own count, minimum and maximum and the frame's tolerance
    tolerance = int'(wanted_tolerance(fr_id));
    found = 1'b1;
    foreach (fr_gauge_beats[k])
      found &= fr_gauge_beats[k][61] == flag_for(fr_gauge_beats[k], tolerance);
    if (!found && tolerance_alternative.exists(fr_id)) begin
      tolerance = tolerance_alternative[fr_id];
      found = 1'b1;
      foreach (fr_gauge_beats[k])
        found &= fr_gauge_beats[k][61] == flag_for(fr_gauge_beats[k], tolerance);
    end
    if (!found) begin
      tolerance = int'(wanted_tolerance(fr_id));
      foreach (fr_gauge_beats[k])
        if (fr_gauge_beats[k][61] != flag_for(fr_gauge_beats[k], tolerance)) begin
          fail($sformatf("%s gauge %0d: flagged %0d with count %0d, minimum %0d, maximum %0d and tolerance %0d", label,
                         k, fr_gauge_beats[k][61], fr_gauge_beats[k][51:39], $signed(fr_gauge_beats[k][38:26]),
                         $signed(fr_gauge_beats[k][25:13]), tolerance));
          break;
        end
    end

    if (fr_points < frame_point_count[fr_id])
      list_missing(label);

    // With no truncation the points are the linked set and the statistics are the model's exactly
    if (truncations == 0) begin
      if (fr_points != frame_point_count[fr_id])
        fail($sformatf("%s: %0d of the %0d linked pixels were sent", label, fr_points, frame_point_count[fr_id]));
      foreach (fr_gauge_beats[k])
        if (k < frame_result_count[fr_id])
          compare_gauge(label, k, tolerance);
    end else if (!truncate_anywhere) begin
      check_cut(label, tolerance);
    end

    frame_ends_behind += int'(frames_opened > frames_checked + 1);
    if (frames_closed >= frames_checked + 5)
      five_frames_release_ns = $realtime + (pix_in_frame ? pix_rows + 1 : 0) * BEATS_PER_ROW * period_ns;
    input_errors_reported += int'(data[11:4]);
    gauge_errors_reported += frame_gauge_errors[fr_id];
    frames_checked++;
    frames_completed_total++;
    frame_end_ns.push_back($realtime);
    status_renewed(16'(frames_checked), 16'(contours), 16'(truncations),
                   input_errors_reported > 16'hFFFF ? 16'hFFFF : 16'(input_errors_reported),
                   gauge_errors_reported > 16'hFFFF ? 16'hFFFF : 16'(gauge_errors_reported));
    void'(exp_frames.pop_front());
    clear_frame_state();
  endtask

  task automatic check_beat(input logic [127:0] data, input logic last);
    logic [1:0] kind;
    records_seen++;
    last_record_cycle = cycle;
    if (exp_frames.size() == 0) begin
      fail($sformatf("record %h arrives with no frame open", data));
      return;
    end
    if (fr_id != exp_frames[0])
      begin_frame(exp_frames[0]);
    if (gauge_lists_taken <= frames_checked)
      fail($sformatf("%s: a record leaves before the frame's gauge list was taken", frame_label()));
    kind = data[63:62];
    if (last != (kind == 2'b11))
      fail($sformatf("%s: m_rec_tlast %b on a beat of kind %b", frame_label(), last, kind));
    case (kind)
      2'b01: begin
        if (fr_phase != 0)
          fail($sformatf("%s: point beat after the gauge results", frame_label()));
        check_point(data[63:0]);
        if (data[127:64] != 64'd0) begin
          if (data[127:126] != 2'b01)
            fail($sformatf("%s: high half %h is neither zero nor a point", frame_label(), data[127:64]));
          else
            check_point(data[127:64]);
        end
      end
      2'b10: begin
        fr_phase = 1;
        check_gauge(data);
      end
      2'b11:
        check_frame_end(data);
      default:
        fail($sformatf("%s: beat %h has kind 00", frame_label(), data));
    endcase
  endtask

  // AXI rule on m_rec_: a valid beat holds until it is taken
  bit rec_held = 1'b0;
  logic [127:0] rec_held_data = '0;
  logic rec_held_last = 1'b0;
  int unsigned rec_held_epoch = 0;

  always @(posedge clk) begin
    if (core_running()) begin
      if (rec_held && rec_held_epoch == core_epoch
          && (m_rec_tvalid !== 1'b1 || m_rec_tdata !== rec_held_data || m_rec_tlast !== rec_held_last))
        fail($sformatf("m_rec_ beat %h changed or fell before it was taken", rec_held_data));
      rec_held = m_rec_tvalid === 1'b1 && m_rec_tready !== 1'b1;
      rec_held_data = m_rec_tdata;
      rec_held_last = m_rec_tlast;
      rec_held_epoch = core_epoch;
      if (m_rec_tvalid === 1'b1 && m_rec_tready === 1'b1)
        check_beat(m_rec_tdata, m_rec_tlast);
    end else begin
      rec_held = 1'b0;
    end
  end

  // BENCH-MADE FRAMES
  // A frame of one grey level has no gradient, so it holds no edge and gives only its frame-end record. Stray
  // rows before it are discarded beats that the frame's record counts. A plain stray row has one error, its
  // discarded beat 0. A faulty one has three on every beat: tlast inverted, tuser[1] high, and tuser[0] high
  // everywhere but beat 0, where it would open the frame. Dropped gauges follow one accepted gauge in the
  // same tile, which no point reaches.
  task automatic make_blank(input int rows, output int id);
    make_blank_after(0, 1'b0, 0, rows, id);
  endtask

  task automatic make_blank_after(input int stray_rows, input bit faulty, input int dropped_gauges, input int rows,
                                  output int id);
    string name;
    logic [3:0] flags;
    int errors;
    name = $sformatf("blank_%0d_rows", rows);
    if (stray_rows > 0)
      name = $sformatf("%s_after_%0d_%s_rows", name, stray_rows, faulty ? "faulty" : "plain");
    if (dropped_gauges > 0)
      name = $sformatf("%s_with_%0d_dropped_gauges", name, dropped_gauges);
    id = find_case(name);
    if (id >= 0)
      return;
    errors = stray_rows * (faulty ? 3 * BEATS_PER_ROW : 1);
    id = case_names.size();
    case_names.push_back(name);
    case_beat_first.push_back(pixel_beats.size());
    case_beat_count.push_back((stray_rows + rows) * BEATS_PER_ROW);
    case_gauge_first.push_back(gauge_beats.size());
    case_gauge_count.push_back(dropped_gauges > 0 ? dropped_gauges + 1 : 1);
    case_frame_first.push_back(frame_case.size());
    case_frame_count.push_back(1);
    case_back_pressure.push_back(0);
    case_cycles.push_back((stray_rows + rows + 3) * BEATS_PER_ROW + dropped_gauges);
    case_edges.push_back(0);
    case_may_truncate.push_back(1'b0);
    for (int r = 0; r < stray_rows; r++)
      for (int b = 0; b < BEATS_PER_ROW; b++) begin
        flags = '0;
        flags[FLAG_TLAST] = (b == BEATS_PER_ROW - 1) != faulty;
        flags[FLAG_FIRST] = faulty && b != 0;
        flags[FLAG_LAST] = faulty;
        pixel_beats.push_back({flags, {8{16'h0400}}});
      end
    for (int r = 0; r < rows; r++)
      for (int b = 0; b < BEATS_PER_ROW; b++) begin
        flags = '0;
        flags[FLAG_TLAST] = b == BEATS_PER_ROW - 1;
        flags[FLAG_FIRST] = r == 0 && b == 0;
        flags[FLAG_LAST] = r == rows - 1 && b == BEATS_PER_ROW - 1;
        pixel_beats.push_back({flags, {8{16'h0400}}});
      end
    if (dropped_gauges == 0)
      gauge_beats.push_back({1'b1, 64'd1 << 25});
    for (int k = 0; k <= dropped_gauges && dropped_gauges > 0; k++)
      gauge_beats.push_back({k == dropped_gauges, 64'd2000 | (64'd4000 << 11)});
    frame_case.push_back(id);
    frame_t_low.push_back(T_LOW_RESET);
    frame_t_high.push_back(T_HIGH_RESET);
    frame_tolerance.push_back(TOLERANCE_RESET);
    frame_point_count.push_back(0);
    frame_end_expected.push_back({23'd0, 9'(dropped_gauges > 0 ? 1 : 0), 8'(dropped_gauges > 255 ? 255 : dropped_gauges),
                                  24'd0, 2'b11, 50'd0, 8'(errors > 255 ? 255 : errors), 4'd0});
    frame_contours_low.push_back(0);
    frame_contours_high.push_back(0);
    frame_climbing.push_back(0);
    frame_crossings.push_back(0);
    frame_result_first.push_back(gauge_results.size());
    frame_result_count.push_back(dropped_gauges > 0 ? 1 : 0);
    frame_gauge_errors.push_back(dropped_gauges);
    if (dropped_gauges > 0) begin
      gauge_results.push_back(128'd2 << 62);
      gauge_result_tile.push_back((4000 >> 6) * 32 + (2000 >> 6));
    end
  endtask

  // BENCH-MADE IMAGES
  // The claim protocol cases are drawn here from boxes and lines. Their edge map, linked set, seeds and gauge
  // statistics follow from the integer arithmetic of the interface, which the bench repeats exactly.
  localparam int IMAGE_ROWS = 64;
  localparam int SMOOTH [5] = '{1, 4, 6, 4, 1};
  localparam int DERIVATIVE [5] = '{-1, -2, 0, 2, 1};
  localparam int MINUS_X [4] = '{-1, -1, 0, -1};
  localparam int MINUS_Y [4] = '{0, -1, -1, 1};
  localparam int UNIT_X [4] = '{1, 1, 0, 1};
  localparam int UNIT_Y [4] = '{0, 1, 1, -1};
  localparam int WAVE [6] = '{0, 1, 2, 3, 2, 1};

  int image_height = 0;
  int image_top = 0;                              // rows of the image's first row repeated above it
  logic [11:0] image [IMAGE_ROWS * WIDTH];
  int image_magnitude [IMAGE_ROWS * WIDTH];
  logic [1:0] image_code [IMAGE_ROWS * WIDTH];
  logic [7:0] image_byte [IMAGE_ROWS * WIDTH];    // edge-map byte with visited clear, 0x10 where no edge
  bit image_strong [IMAGE_ROWS * WIDTH];
  bit image_seed [IMAGE_ROWS * WIDTH];
  bit image_linked [IMAGE_ROWS * WIDTH];
  int image_seeds = 0;
  int image_components = 0;
  int image_edges = 0;
  int image_linked_count = 0;
  logic [63:0] image_gauges [$];

  function automatic int pixel_index(input int x, input int y);
    return y * WIDTH + x;
  endfunction

  task automatic image_start(input int height, input int level);
    image_height = height;
    image_top = 0;
    for (int i = 0; i < height * WIDTH; i++)
      image[i] = 12'(level);
    image_gauges.delete();
  endtask

  // Boxes are queued and painted in order by one loop. Painting at each call would copy the loop into every
  // unrolled call site, and the coverage build of the bench then outgrows the C++ compiler's lambda numbering.
  typedef struct {
    int x0;
    int x1;
    int y0;
    int y1;
    int level;
  } image_box_t;
  image_box_t image_boxes [$];

  task automatic image_box(input int x0, input int x1, input int y0, input int y1, input int level);
    image_boxes.push_back('{x0, x1, y0, y1, level});
  endtask

  task automatic image_paint();
    image_box_t box;
    while (image_boxes.size() > 0) begin
      box = image_boxes.pop_front();
      for (int y = (box.y0 < 0 ? 0 : box.y0); y < box.y1 && y < image_height; y++)
        for (int x = (box.x0 < 0 ? 0 : box.x0); x < box.x1 && x < WIDTH; x++)
          image[pixel_index(x, y)] = 12'(box.level < 0 ? 0 : (box.level > 4095 ? 4095 : box.level));
    end
  endtask

  // A thin line that rises and falls three rows every six columns, which no run of claims can shorten
  task automatic image_wave(input int x0, input int x1, input int row, input int level, input int strong_level);
    for (int x = x0; x < x1; x++)
      image_box(x, x + 1, row + WAVE[x % 6], row + 1 + WAVE[x % 6], x < x0 + 6 ? strong_level : level);
  endtask

  function automatic logic [4:0] offset_field(input int a, input int b);
    int q;
    int magnitude;
    if (a + b == 0)
      return 5'b10001;
    q = (16 * (a > b ? a - b : b - a)) / (a + b);
    magnitude = (q + 1) >> 1;
    return 5'(a < b ? -magnitude : magnitude);
  endfunction

  task automatic image_detect(input int t_low, input int t_high);
    int queue [$];
    for (int i = 0; i < image_height * WIDTH; i++) begin
      image_magnitude[i] = 0;
      image_code[i] = 2'd0;
      image_byte[i] = 8'h10;
      image_strong[i] = 1'b0;
      image_seed[i] = 1'b0;
      image_linked[i] = 1'b0;
    end

    // Gradient and direction code
    for (int y = 2; y <= image_height - 3; y++)
      for (int x = 2; x <= WIDTH - 3; x++) begin
        int sum_x;
        int sum_y;
        int gx;
        int gy;
        int ax;
        int ay;
        sum_x = 0;
        sum_y = 0;
        for (int i = 0; i < 5; i++)
          for (int j = 0; j < 5; j++) begin
            int p;
            p = int'(image[pixel_index(x + j - 2, y + i - 2)]);
            sum_x += SMOOTH[i] * DERIVATIVE[j] * p;
            sum_y += DERIVATIVE[i] * SMOOTH[j] * p;
          end
        gx = sum_x >>> 6;
        gy = sum_y >>> 6;
        ax = gx < 0 ? -gx : gx;
        ay = gy < 0 ? -gy : gy;
        image_magnitude[pixel_index(x, y)] = ax + ay;
        if (256 * ay < 106 * ax)
          image_code[pixel_index(x, y)] = 2'd0;
        else if (256 * ay > 618 * ax)
          image_code[pixel_index(x, y)] = 2'd2;
        else
          image_code[pixel_index(x, y)] = ((gx < 0 && gy > 0) || (gx > 0 && gy < 0)) ? 2'd3 : 2'd1;
      end

    // Suppression, thresholds and offset
    image_edges = 0;
    for (int y = 3; y <= image_height - 4; y++)
      for (int x = 3; x <= WIDTH - 4; x++) begin
        int c;
        int m0;
        int minus;
        int plus;
        c = int'(image_code[pixel_index(x, y)]);
        m0 = image_magnitude[pixel_index(x, y)];
        minus = image_magnitude[pixel_index(x + MINUS_X[c], y + MINUS_Y[c])];
        plus = image_magnitude[pixel_index(x - MINUS_X[c], y - MINUS_Y[c])];
        if (m0 >= minus && m0 >= plus && m0 >= t_low) begin
          image_byte[pixel_index(x, y)] = {1'b0, 2'(c), offset_field(m0 - minus, m0 - plus)};
          image_strong[pixel_index(x, y)] = m0 >= t_high;
          image_edges++;
        end
      end

    // Seeds
    image_seeds = 0;
    for (int y = 0; y < image_height; y++)
      for (int x = 0; x < WIDTH; x++)
        if (image_strong[pixel_index(x, y)]) begin
          bit above;
          above = 1'b0;
          for (int d = -1; d <= 1 && y > 0; d++)
            if (x + d >= 0 && x + d < WIDTH && image_strong[pixel_index(x + d, y - 1)])
              above = 1'b1;
          image_seed[pixel_index(x, y)] = !above;
          image_seeds += int'(!above);
        end

    // Linked set: edge pixels 8-connected to a strong pixel
    image_components = 0;
    image_linked_count = 0;
    for (int i = 0; i < image_height * WIDTH; i++)
      if (image_strong[i] && !image_linked[i]) begin
        image_components++;
        image_linked[i] = 1'b1;
        image_linked_count++;
        queue.push_back(i);
        while (queue.size() > 0) begin
          int at;
          at = queue.pop_front();
          for (int d = 0; d < 8; d++) begin
            int x;
            int y;
            x = at % WIDTH + STEP_X[d];
            y = at / WIDTH + STEP_Y[d];
            if (x >= 0 && x < WIDTH && y >= 0 && y < image_height && image_byte[pixel_index(x, y)] != 8'h10
                && !image_linked[pixel_index(x, y)]) begin
              image_linked[pixel_index(x, y)] = 1'b1;
              image_linked_count++;
              queue.push_back(pixel_index(x, y));
            end
          end
        end
      end
  endtask

  // Crossings of a row: runs of linked pixels along it of which one touches a linked pixel in the row below
  function automatic int image_most_crossings();
    int most;
    most = 0;
    for (int y = 0; y + 1 < image_height; y++) begin
      int count;
      bit in_run;
      bit touches;
      count = 0;
      in_run = 1'b0;
      touches = 1'b0;
      for (int x = 0; x <= WIDTH; x++)
        if (x < WIDTH && image_linked[pixel_index(x, y)]) begin
          touches = in_run && touches;
          in_run = 1'b1;
          for (int d = -1; d <= 1; d++)
            if (x + d >= 0 && x + d < WIDTH && image_linked[pixel_index(x + d, y + 1)])
              touches = 1'b1;
        end else begin
          count += int'(in_run && touches);
          in_run = 1'b0;
        end
      most = count > most ? count : most;
    end
    return most;
  endfunction

  // One gauge in each listed tile, on the tile's first linked pixel and normal to its direction
  task automatic image_gauges_on(input int tiles [$]);
    foreach (tiles[k]) begin
      int gx;
      int gy;
      int normal;
      gx = (tiles[k] % 32) * 64 + 32;
      gy = (tiles[k] / 32) * 64 + 20;
      normal = tiles[k] % 4;
      for (int i = 0; i < image_height * WIDTH; i++)
        if (image_linked[i] && ((i / WIDTH + image_top) >> 6) * 32 + ((i % WIDTH) >> 6) == tiles[k]) begin
          gx = i % WIDTH;
          gy = i / WIDTH + image_top;
          normal = int'(image_code[i]);
          break;
        end
      image_gauges.push_back(64'(gx) | (64'(gy) << 11) | (64'(normal) << 23));
    end
  endtask

  function automatic int deviation(input int x, input int y, input logic [7:0] edge_value, input logic [63:0] gauge);
    int o;
    int dx;
    int dy;
    int c;
    c = int'(edge_value[6:5]);
    o = edge_value[4:0] == 5'b10001 ? 0 : int'($signed(edge_value[4:0]));
    dx = 16 * x + o * UNIT_X[c] - 16 * int'(gauge[10:0]);
    dy = 16 * y + o * UNIT_Y[c] - 16 * int'(gauge[22:11]);
    case (gauge[24:23])
      2'd0: return dx;
      2'd1: return ((dx + dy) * 181) >>> 8;
      2'd2: return dy;
      default: return ((dx - dy) * 181) >>> 8;
    endcase
  endfunction

  // Register the image as a case of one frame, with the thresholds it was detected with
  task automatic image_case(input string name, input int t_low, input int t_high, input int tolerance,
                            input bit may_truncate, output int id);
    logic [3:0] flags;
    logic [127:0] data;
    int frame;
    int accepted;
    int errors;
    int last_tile;
    logic [63:0] kept [$];
    id = case_names.size();
    frame = frame_case.size();
    image_detect(t_low, t_high);

    // Beyond the density limit a full ring may truncate, so only the rules that hold whatever happens apply
    if (n_linkers > 0 && 32 * image_edges > n_linkers * (image_top + image_height) * WIDTH)
      may_truncate = 1'b1;
    case_names.push_back(name);
    case_beat_first.push_back(pixel_beats.size());
    case_beat_count.push_back((image_top + image_height) * BEATS_PER_ROW);
    case_gauge_first.push_back(gauge_beats.size());
    case_gauge_count.push_back(image_gauges.size() > 0 ? image_gauges.size() : 1);
    case_frame_first.push_back(frame);
    case_frame_count.push_back(1);
    case_back_pressure.push_back(0);
    case_cycles.push_back((image_top + image_height + 3) * BEATS_PER_ROW + image_linked_count / 2 + image_gauges.size()
                          + 1);
    case_edges.push_back(image_edges);
    case_may_truncate.push_back(may_truncate);

    for (int r = 0; r < image_top + image_height; r++)
      for (int b = 0; b < BEATS_PER_ROW; b++) begin
        flags = '0;
        flags[FLAG_TLAST] = b == BEATS_PER_ROW - 1;
        flags[FLAG_FIRST] = r == 0 && b == 0;
        flags[FLAG_LAST] = r == image_top + image_height - 1 && b == BEATS_PER_ROW - 1;
        for (int i = 0; i < 8; i++)
          data[16 * i +: 16] = {4'd0, image[pixel_index(8 * b + i, r < image_top ? 0 : r - image_top)]};
        pixel_beats.push_back({flags, data});
      end

    // Gauges, accepted while their tiles rise
    errors = 0;
    last_tile = -1;
    foreach (image_gauges[k]) begin
      int tile;
      gauge_beats.push_back({k == image_gauges.size() - 1, image_gauges[k]});
      tile = int'(image_gauges[k][22:11] >> 6) * 32 + int'(image_gauges[k][10:0] >> 6);
      if (tile <= last_tile || kept.size() == 256)
        errors++;
      else begin
        kept.push_back(image_gauges[k]);
        last_tile = tile;
      end
    end
    if (image_gauges.size() == 0)
      gauge_beats.push_back({1'b1, 64'd1 << 25});

    frame_case.push_back(id);
    frame_t_low.push_back(16'(t_low));
    frame_t_high.push_back(16'(t_high));
    frame_tolerance.push_back(16'(tolerance));
    frame_point_count.push_back(image_linked_count);
    frame_end_expected.push_back((128'(kept.size()) << 96) | (128'(errors) << 88) | (128'(image_linked_count) << 64)
                                 | (128'd3 << 62));
    frame_contours_low.push_back(image_components);
    frame_climbing.push_back(0);
    frame_crossings.push_back(image_most_crossings());
    frame_contours_high.push_back(image_seeds);
    frame_result_first.push_back(gauge_results.size());
    frame_result_count.push_back(kept.size());
    frame_gauge_errors.push_back(errors);

    // Linked pixels and gauge statistics
    for (int k = 0; k < kept.size(); k++) begin
      int count;
      int minimum;
      int maximum;
      int total;
      int tile;
      count = 0;
      minimum = 0;
      maximum = 0;
      total = 0;
      tile = int'(kept[k][22:11] >> 6) * 32 + int'(kept[k][10:0] >> 6);
      for (int i = 0; i < image_height * WIDTH; i++)
        if (image_linked[i] && ((i / WIDTH + image_top) >> 6) * 32 + ((i % WIDTH) >> 6) == tile) begin
          int v;
          v = deviation(i % WIDTH, i / WIDTH + image_top, image_byte[i], kept[k]);
          minimum = (count == 0 || v < minimum) ? v : minimum;
          maximum = (count == 0 || v > maximum) ? v : maximum;
          total += v;
          count++;
        end
      gauge_results.push_back({40'd0, 24'(total), 2'b10, 2'b00, 8'(k), 13'(count), 13'(minimum), 13'(maximum), 13'd0});
      gauge_result_tile.push_back(tile);
    end
    for (int i = 0; i < image_height * WIDTH; i++)
      if (image_byte[i] != 8'h10) begin
        longint key;
        key = pixel_key(frame, i % WIDTH, i / WIDTH + image_top);
        edge_flags[key] = {1'b0, image_linked[i], image_seed[i], image_strong[i]};
        edge_byte[key] = image_byte[i];
        if (image_linked[i])
          linked_byte[key] = image_byte[i][6:0];
      end
    note($sformatf("image %s: %0d rows, %0d edge pixels, %0d linked, %0d strong components, %0d seeds, %0d gauges",
                   name, image_top + image_height, image_edges, image_linked_count, image_components, image_seeds, kept.size()));
  endtask

  // The bench's own edge detection must give a model case's edge map, seeds and linked set exactly
  task automatic check_detector(input string name);
    int id;
    int frame;
    int wrong;
    load_case(name, id);
    if (id < 0)
      return;
    frame = case_frame_first[id];
    image_height = case_beat_count[id] / BEATS_PER_ROW;
    image_top = 0;
    for (int n = 0; n < case_beat_count[id]; n++)
      for (int i = 0; i < 8; i++)
        image[pixel_index(8 * (n % BEATS_PER_ROW) + i, n / BEATS_PER_ROW)] =
          pixel_beats[case_beat_first[id] + n][16 * i +: 12];
    image_detect(int'(frame_t_low[frame]), int'(frame_t_high[frame]));
    wrong = 0;
    for (int i = 0; i < image_height * WIDTH; i++) begin
      longint key;
      key = pixel_key(frame, i % WIDTH, i / WIDTH);
      if (edge_byte.exists(key) != (image_byte[i] != 8'h10)
          || (edge_byte.exists(key) && (edge_byte[key] != image_byte[i]
                                        || edge_flags[key][2:0] != {image_linked[i], image_seed[i], image_strong[i]}))) begin
        if (wrong < 4)
          note($sformatf("case %s (%0d, %0d): the bench finds byte %h flags %b", name, i % WIDTH, i / WIDTH,
                         image_byte[i], {image_linked[i], image_seed[i], image_strong[i]}));
        wrong++;
      end
    end
    if (wrong > 0 || image_components != frame_contours_low[frame] || image_seeds != frame_contours_high[frame])
      fail($sformatf("the bench's edge detection differs from case %s at %0d pixels, with %0d components and %0d seeds",
                     name, wrong, image_components, image_seeds));
    if (image_most_crossings() != frame_crossings[frame])
      fail($sformatf("the bench counts %0d crossings in a row of case %s, the model %0d", image_most_crossings(), name,
                     frame_crossings[frame]));
  endtask

  // PLAYBACK
  int playlist [$];
  int stall_limit = 40000;
  int drivers_active = 0;

  task automatic add_case(input string name);
    int id;
    load_case(name, id);
    if (id >= 0)
      playlist.push_back(id);
  endtask

  // The first frames of a loaded case, as a case of their own that shares its beats and frames
  task automatic add_case_head(input string name, input int frames);
    add_case_frames(name, 0, frames);
  endtask

  // Beats of a case up to its given number of closing beats, by the input stage's rules, so that a stray
  // tuser[1] inside a frame is not taken for a close
  function automatic int beats_to_close(input int id, input int frames);
    int closed;
    int rows;
    bit in_frame;
    logic [131:0] beat;
    closed = 0;
    rows = 0;
    in_frame = 1'b0;
    for (int i = 0; i < case_beat_count[id]; i++) begin
      if (closed == frames)
        return i;
      beat = pixel_beats[case_beat_first[id] + i];
      if (!in_frame && i % BEATS_PER_ROW == 0 && beat[128 + FLAG_FIRST]) begin
        in_frame = 1'b1;
        rows = 0;
      end else if (in_frame && i % BEATS_PER_ROW == BEATS_PER_ROW - 1) begin
        rows++;
        if (beat[128 + FLAG_LAST] || rows == MAX_ROWS) begin
          in_frame = 1'b0;
          closed++;
        end
      end
    end
    return case_beat_count[id];
  endfunction

  // Frames first to first + frames - 1 of a loaded case, as a case of their own that shares its beats and
  // frames. The part begins with the beat after the closing beat of the frame before it.
  task automatic add_case_frames(input string name, input int first, input int frames);
    int id;
    int part;
    int beat_first;
    int beat_end;
    int gauge_first;
    int gauge_end;
    int lists;
    int frame_first;
    string part_name;
    load_case(name, id);
    if (id < 0)
      return;
    if (first <= 0 && (frames <= 0 || frames >= case_frame_count[id])) begin
      playlist.push_back(id);
      return;
    end
    if (first < 0 || frames <= 0 || first + frames > case_frame_count[id]) begin
      fail($sformatf("case %s has no frames %0d to %0d", name, first, first + frames - 1));
      return;
    end
    part_name = $sformatf("%s_frames_%0d_to_%0d", name, first, first + frames - 1);
    part = find_case(part_name);
    if (part >= 0) begin
      playlist.push_back(part);
      return;
    end

    beat_first = beats_to_close(id, first);
    beat_end = beats_to_close(id, first + frames);
    gauge_first = 0;
    gauge_end = 0;
    lists = 0;
    for (int i = 0; i < case_gauge_count[id] && lists < first + frames; i++)
      if (gauge_beats[case_gauge_first[id] + i][64]) begin
        lists++;
        gauge_first = lists == first ? i + 1 : gauge_first;
        gauge_end = i + 1;
      end

    frame_first = case_frame_first[id] + first;
    part = case_names.size();
    case_names.push_back(part_name);
    case_beat_first.push_back(case_beat_first[id] + beat_first);
    case_beat_count.push_back(beat_end - beat_first);
    case_gauge_first.push_back(case_gauge_first[id] + gauge_first);
    case_gauge_count.push_back(gauge_end - gauge_first);
    case_frame_first.push_back(frame_first);
    case_frame_count.push_back(frames);
    case_back_pressure.push_back(case_back_pressure[id]);
    case_cycles.push_back(beat_end - beat_first + case_cycles[id] - case_beat_count[id]);
    case_edges.push_back(0);
    case_may_truncate.push_back(case_may_truncate[id]);
    foreach (edge_byte[key])
      if (int'(key >> 24) >= frame_first && int'(key >> 24) < frame_first + frames)
        case_edges[part]++;
    note($sformatf("case %s: %0d frames, %0d beats, %0d gauge beats, %0d edge pixels", part_name, frames,
                   beat_end - beat_first, gauge_end - gauge_first, case_edges[part]));
    playlist.push_back(part);
  endtask

  task automatic add_blank(input int rows);
    int id;
    make_blank(rows, id);
    playlist.push_back(id);
  endtask

  task automatic add_blank_after(input int stray_rows, input bit faulty, input int dropped_gauges);
    int id;
    make_blank_after(stray_rows, faulty, dropped_gauges, 1, id);
    playlist.push_back(id);
  endtask

  task automatic report_stall(input string what);
    fail($sformatf("%s: no transfer for %0d cycles with work outstanding; %0d frames opened, %0d checked, input at row %0d beat %0d, %0d records in all, s_pix_tready %b, s_gauge_tready %b, m_rec_tvalid %b",
                   what, stall_limit, frames_opened, frames_checked, pix_rows, pix_position, records_seen, s_pix_tready,
                   s_gauge_tready, m_rec_tvalid));
  endtask

  // Wait until every opened frame has been checked, or a reset ends the wait
  task automatic wait_output(input int unsigned epoch, input longint unsigned budget);
    longint unsigned start;
    start = cycle;
    while (epoch == core_epoch && (exp_frames.size() > 0 || frames_checked < frames_opened)) begin
      @(posedge clk);
      if (cycle - start > budget) begin
        fail($sformatf("records still due %0d cycles after the last input, more than %0d", cycle - start, budget));
        recover_core();
      end
    end
  endtask

  // No transfer on any port for too long with work outstanding is a hang. A record that waits for the sink does
  // not count, but a hold of the sink does not hide a block that has stopped offering records.
  longint unsigned idle_cycles = 0;

  always @(posedge clk) begin
    if (!core_running() || (drivers_active == 0 && exp_frames.size() == 0)
        || (s_pix_tvalid && s_pix_tready === 1'b1) || (s_gauge_tvalid && s_gauge_tready === 1'b1)
        || m_rec_tvalid === 1'b1 || config_writing)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > longint'(stall_limit)) begin
      report_stall("hang");
      recover_core();
    end
  end

  // After a hang the core is reset, so that the scenarios that follow are still judged
  task automatic recover_core();
    note("the core is reset to go on with the next scenario");
    idle_cycles = 0;
    #(0.3);
    pulse_core_reset(8, 1'b0);
  endtask

  task automatic send_list(input int ids [$], input int unsigned epoch);
    drivers_active++;
    foreach (ids[i]) begin
      if (epoch != core_epoch)
        break;
      next_case = (i + 1 < ids.size()) ? ids[i + 1] : -1;
      send_pixels(ids[i]);
    end
    drivers_active--;
  endtask

  task automatic send_gauge_list(input int ids [$], input int unsigned epoch);
    drivers_active++;
    foreach (ids[i]) begin
      if (epoch != core_epoch)
        break;
      gauge_list_first = i == 0;
      send_gauges(ids[i]);
    end
    drivers_active--;
  endtask

  // Play the queued cases back to back and wait for all their records
  task automatic play();
    int ids [$];
    int unsigned epoch;
    longint unsigned budget;
    ids = playlist;
    playlist.delete();
    epoch = core_epoch;
    budget = 20000;
    foreach (ids[i])
      budget += longint'(case_cycles[ids[i]]) - longint'(case_beat_count[ids[i]]);
    if (sink_mode != 0)
      budget *= 40;

    // A held output lets traces fall far behind the writer, and a trace that then climbs into a replaced row
    // ends with a truncation; a case that asks for back-pressure must still show none, and a case that may
    // truncate says so itself
    allow_truncation = sink_mode != 0;
    fork
      send_list(ids, epoch);
      send_gauge_list(ids, epoch);
    join
    wait_output(epoch, budget);
  endtask

  // START-UP
  task automatic read_registers(input string what);
    logic [15:0] value;
    ring_read(8'h00, value);
    if (n_linkers == 0)
      fail({what, ": ident read did not give the block's size"});
    for (int a = 1; a <= 3; a++)
      ring_read(8'(a), value);
    for (int a = 8; a <= 12; a++)
      ring_read(8'(a), value);
    ring_read(8'h05, value);
    ring_read(8'h3F, value);
  endtask

  task automatic start_up();
    scenario = "start-up reset";
    #(0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(20.0);
    core_reset_rise(0.4);
    ring_reset_rise(3.3);
    wait_core_running();
    wait_ring_running();
    read_registers("after start-up");

    // Writes keep only the named bits of each configuration register, and change nothing at a status or unused
    // address
    scenario = "register writes and reads";
    ring_write(8'h01, 16'hFFFF);
    ring_write(8'h02, 16'hC155);
    ring_write(8'h03, 16'hF0AA);
    ring_write(8'h08, 16'h1234);
    ring_write(8'h05, 16'h4321);
    read_registers("after writes to every kind of address");
    ring_write(8'h01, T_LOW_RESET);
    ring_write(8'h02, T_HIGH_RESET);
    ring_write(8'h03, TOLERANCE_RESET);
    read_registers("after the reset values are written back");
  endtask

  task automatic wait_status_settled();
    while (status_pending)
      @(posedge ring_clk);
  endtask

  task automatic check_status(input string what, input int registers = 5);
    logic [15:0] value;
    wait_status_settled();
    for (int a = 8; a < 8 + registers; a++)
      ring_read(8'(a), value);
  endtask

  task automatic print_figure(input string name, input longint unsigned beats, input longint unsigned cycles,
                              output longint unsigned figure);
    figure = 0;
    if (cycles == 0) begin
      fail($sformatf("figure %s has no cycles with s_pix_tvalid high", name));
      return;
    end
    figure = (1000 * 8 * beats) / cycles;
    $display("FIGURE %s %0d", name, figure);
  endtask

  // Eight pixels a cycle are owed while edge pixels stay within one in 32 per linker and the output is ready
  task automatic check_figure(input string name, input longint unsigned figure, input int ids [$]);
    longint unsigned edges;
    longint unsigned pixels;
    edges = 0;
    pixels = 0;
    foreach (ids[i]) begin
      edges += longint'(case_edges[ids[i]]);
      pixels += 8 * longint'(case_beat_count[ids[i]]);
    end
    if (n_linkers > 0 && 32 * edges <= longint'(n_linkers) * pixels && figure < 8000)
      fail($sformatf("%s is %0d pixels a kilocycle with %0d edge pixels in %0d, within the limit of %0d linkers",
                     name, figure, edges, pixels, n_linkers));
  endtask

  // TESTS
  // Sign-off judges the workload's figure against its locked limit, so this run only reports it. With
  // +workload_frames=N it plays only the first N frames of the workload case before speckle.
  task automatic test_workload();
    longint unsigned start_cycle;
    longint unsigned figure;
    realtime start_ns;
    int frames;
    frames = 0;
    void'($value$plusargs("workload_frames=%d", frames));

    // Frames 5 to 7 lie beyond the crossing bound, where a full ring may truncate anywhere. The run keeps the
    // rule of the climbing components there, so that its figure and failures compare with earlier runs.
    crossing_relief = 1'b0;
    ring_background = 1'b1;
    scenario = "workload";
    add_case_head("workload", frames);
    add_case("speckle");
    start_cycle = cycle;
    start_ns = $realtime;
    measuring = 1'b1;
    play();
    measuring = 1'b0;
    print_figure("pixels_per_kcycle", measured_beats, measured_valid_cycles, figure);
    $display("FIGURE cycles %0d", cycle - start_cycle);
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    ring_background = 1'b0;
    check_status("after the workload");
  endtask

  task automatic measure_case(input string name, input string figure_name);
    longint unsigned figure;
    int ids [$];
    scenario = name;
    measured_beats = 0;
    measured_valid_cycles = 0;
    add_case(name);
    ids = playlist;
    measuring = 1'b1;
    play();
    measuring = 1'b0;
    print_figure(figure_name, measured_beats, measured_valid_cycles, figure);
    check_figure(figure_name, figure, ids);
  endtask

  task automatic test_grating();
    ring_background = 1'b1;
    measure_case("vertical_grating", "grating_pixels_per_kcycle");
    measure_case("long_vertical", "vertical_edges_pixels_per_kcycle");
    check_status("after the grating");

    // Traces park every eight rows, so the last edge rows of a frame are reached only after a wake at its end
    scenario = "a vertical bar that reaches the last edge rows of frames of 16 and 21 rows";
    add_image("bar_16_rows", 200, 600, 1'b0);
    add_image("bar_21_rows", 200, 600, 1'b0);
    play();

    // Rows from 1,024 on set bit 10 of the row number, in the writer's completion of the last rows too
    scenario = "a frame of 1,032 rows whose edges cross row 1,024";
    add_image("tall", 200, 600, 1'b0);
    play();

    // 268 lines are at the crossing bound and may not truncate. Beyond it, 384 lines may, and their
    // truncations are counted.
    scenario = "vertical gratings of 268 and 384 lines, at the crossing bound and beyond it";
    add_case("crossing_bound");
    play();

    // Seeds within eight rows of a frame's end are released, and a trace parked there wakes, only at the
    // frame's end. It comes last, so that the gratings keep the state that they were judged from.
    scenario = "a frame of 4,096 rows with seeds and a parked trace on its last edge rows, then a frame of 8 rows";
    add_image("frame_end_rows", 200, 600, 1'b0);
    add_image("short_bars", 200, 600, 1'b0);
    play();
  endtask

  task automatic test_boundary();
    scenario = "word_boundary";
    add_case("word_boundary");
    play();
    scenario = "left_diagonal";
    add_case("left_diagonal");
    play();

    // A climb of 20 rows above the topmost seed links in full, and one of 21 may be cut. Of ten bars in the
    // middle of a frame, those that climb 15 to 20 rows link in full.
    scenario = "climb_limit";
    add_case("climb_limit");
    play();

    // The limit is higher near a frame's end, so arms that climb 5 rows from the last rows of a frame of 13
    // rows link in full while the next frame starts
    scenario = "frames of 13 rows back to back with arms that climb from their last rows";
    add_case("short_frame_arms");
    play();

    // The same holds for arms that climb 5 rows from the last rows of frames of 75 rows
    scenario = "frames of 75 rows back to back with arms that climb from their last rows";
    add_case("frame_end_climbs");
    play();

    scenario = "word_boundary with input gaps and output stalls";
    pix_gap_percent = 10;
    sink_mode = 1;
    sink_ready_percent = 60;
    add_case("word_boundary");
    play();
  endtask

  task automatic test_frames();
    ring_background = 1'b1;
    scenario = "single frame";
    add_case("single_frame");
    play();
    check_status("after a single frame");

    scenario = "back-to-back frames with tolerance changes";
    add_case("back_to_back");
    play();
    check_status("after back-to-back frames");

    // Each frame links a bar only under its own t_high, so both copies must take the ring's values
    scenario = "back-to-back frames with threshold changes";
    add_case("thresholds");
    play();

    // A frame's records wait for its gauge list
    scenario = "single frame with its gauge list late";
    gauge_delay_cycles = 3 * 4096;
    add_case("single_frame");
    play();
    gauge_delay_cycles = 0;

    scenario = "back-to-back frames with input gaps";
    pix_gap_percent = 5;
    gauge_gap_percent = 30;
    add_case("back_to_back");
    add_case("single_frame");
    play();
    check_status("after frames with gaps");
    pix_gap_percent = 0;
    gauge_gap_percent = 0;

    scenario = "gauges that open tile rows 1 to 3";
    add_case("gauge_rows");
    play();

    // Short frames close at the input while the first waits for its list, and each record still counts only
    // the errors from the previous closing beat to its own
    scenario = "four frames closed behind a late gauge list";
    gauge_delay_cycles = 10000;
    add_case("single_frame");
    add_blank_after(2, 1'b0, 0);
    add_blank_after(3, 1'b0, 0);
    add_blank_after(1, 1'b1, 0);
    add_blank_after(2, 1'b0, 0);
    play();
    gauge_delay_cycles = 0;
    check_status("after frames behind a late list");

    // Contours on the last rows are traced across word boundaries while the writer turns to the next frame
    scenario = "frames of 44, 100 and 44 rows traced across each frame's turn";
    frame_ends_behind = 0;
    add_case("frame_turn_walk");
    play();
    note($sformatf("%0d of the 3 frame-end records came after the next frame had opened", frame_ends_behind));

    // Frame 1's list of 256 gauges over 64 tile rows is offered at a gauge a cycle once frame 0's points,
    // at the density limit, are under way in the EPE unit. Only a full loader queue may hold it back, so it
    // must be taken before frame 0's frame-end record.
    scenario = "a list of 256 gauges over 64 tile rows loaded while a frame at the limit is measured";
    gauge_load_at_limit();
    check_status("after the gauge list at the limit");
  endtask

  task automatic gauge_load_at_limit();
    int id;
    int unsigned checked;
    longint unsigned first_list_end;
    load_case("gauge_load_at_limit", id);
    if (id < 0)
      return;
    checked = frames_checked;
    first_list_end = 0;
    list_end_cycle = 0;
    gauge_list_delay_cycles = 6000;
    add_case("gauge_load_at_limit");
    fork
      play();
      begin
        wait (list_end_cycle > 0 && !list_open && list_beats < 256);
        first_list_end = list_end_cycle;
        wait (list_beats == 256 && !list_open);
        note($sformatf("the list of 256 gauges took %0d cycles from its first beat, %0d cycles after frame 0's list",
                       list_end_cycle - list_start_cycle + 1, list_start_cycle - first_list_end));
        if (frames_checked != checked)
          fail("the list of 256 gauges was still loading when frame 0's frame-end record was sent");
      end
    join
    gauge_list_delay_cycles = 0;
  endtask

  task automatic test_backpressure();
    int id;
    ring_background = 1'b1;
    scenario = "long weak edge under output holds";
    load_case("long_weak_edge", id);
    if (id >= 0 && case_back_pressure[id] == 0)
      fail("case long_weak_edge does not ask for output back-pressure");
    sink_mode = 2;
    stall_limit = 3 * (100 + sink_hold_low_max) + 40000;
    add_case("long_weak_edge");
    play();

    scenario = "back-to-back frames under output holds";
    add_case("back_to_back");
    play();

    scenario = "overlapping traces under random output stalls";
    sink_mode = 1;
    sink_ready_percent = 25;
    add_case("overlap");
    add_case("horizontal_density");
    play();

    // Truncations may be reported here; the records must then still be a subset with no pixel twice
    scenario = "long weak edge that rises one row near its end, under output holds";
    sink_mode = 2;
    add_image("rising_edge", 200, 600, 1'b1);
    play();

    // The held output stops every context while branch entries on row 40 wait. The writer must then stop
    // before row 68, which would replace row 36, the third row above their windows, so that their re-reads
    // still climb to row 39 without a truncation.
    scenario = "output held while branch entries on row 40 wait, until the input stops";
    sink_trigger_row = 40;
    sink_hold_low_max = 2000;
    sink_phase = 0;
    sink_mode = 5;
    add_case("entry_guard");
    play();
    if (sink_phase != 2)
      fail("the output hold never started");
    else if (sink_hold_left == 0)
      fail("the output hold ended before the input stopped");
    sink_hold_low_max = 3000;

    scenario = "vertical edge parked while waves keep every context busy";
    sink_mode = 0;
    add_image("parked_vertical", 200, 600, 1'b1);
    play();
    check_status("after back-pressure");

    // The status is renewed only once the frame-end beat has been taken, so reads while it waits give the
    // snapshot of the frame before
    scenario = "status reads while the frame-end beat waits";
    sink_hold_left = 0;
    sink_hold_low_max = 2000;
    sink_mode = 4;
    add_case("single_frame");
    fork
      play();
      begin
        wait (sink_hold_left > 0);
        #(400.0);
        check_status("while the frame-end beat waits");
      end
    join
    sink_mode = 0;
    check_status("after the frame-end beat was taken");
  endtask

  // The overlap run also stresses the bank port cases that the claim protocol models found: reads just after
  // a claim of the same word, boundary steps on banks with a write-back pending, and a writer held by waiting
  // seeds and branch entries
  task automatic test_overlap();
    ring_background = 1'b1;
    scenario = "overlapping traces";
    add_case("overlap");
    play();
    scenario = "overlapping traces with input gaps and output stalls";
    pix_gap_percent = 15;
    sink_mode = 1;
    sink_ready_percent = 70;
    add_case("overlap");
    play();
    scenario = "boundary steps under output stalls";
    sink_ready_percent = 40;
    pix_gap_percent = 0;
    add_case("word_boundary");
    play();
    scenario = "dense rows with input gaps";
    sink_mode = 0;
    pix_gap_percent = 30;
    add_case("horizontal_density");
    play();
    scenario = "waiting seeds and branches under output holds";
    pix_gap_percent = 0;
    sink_mode = 2;
    sink_hold_low_max = 1500;
    add_case("back_to_back");
    play();
    sink_mode = 0;
  endtask

  task automatic test_density();
    ring_background = 1'b1;
    measure_case("horizontal_density", "density_pixels_per_kcycle");

    // Frames at the six-engine limit: edges only in the tiles of even gauges, then X-shaped clusters and
    // crossed strokes, which take more steps than pixels
    measure_case("one_parity_gauges", "one_parity_pixels_per_kcycle");
    measure_case("limit_clusters", "clusters_pixels_per_kcycle");
  endtask

  localparam int SHORT_FRAME_ROWS [14] = '{1, 1, 1, 1, 2, 2, 2, 3, 3, 3, 1, 5, 1, 1};

  // Held output: frame 2 waits for frame 0's record and frame 3 for frame 1's, so the input may stop only at
  // frame 3's row 3. The output is released once it has waited there.
  task automatic short_frames_held();
    int unsigned first;
    scenario = "frames of 3, 1, 1 and 8 rows without an edge pixel behind a held output";
    first = frames_opened;
    add_blank(3);
    add_blank(1);
    add_blank(1);
    add_blank(8);
    sink_mode = 3;
    fork
      play();
      begin
        wait ((frames_opened > first + 3 && pix_rows == 3 && input_wait >= 32) || input_wait >= 4000);
        if (frames_opened <= first + 3 || pix_rows != 3)
          note($sformatf("the output is released with the input stopped at row %0d beat %0d of frame %0d since reset",
                         pix_rows, pix_position, int'(frames_opened) - 1));
        sink_mode = 0;
      end
    join
  endtask

  // Frames 2 and 4 share one copy. Frame 0 holds it behind the held output, and frame 4's input stops at row
  // 3. The output is then released and, once frame 4's row 4 has begun, the tolerance is written from 1 to
  // 400. Frame 4 must be judged with 1, and frame 6 may take the copy only after frame 4's frame-end record.
  task automatic shared_copy();
    int id;
    int unsigned first;
    load_case("shared_copy", id);
    if (id < 0)
      return;
    first = frames_opened;
    early_config_enable = 1'b0;
    sink_mode = 3;
    add_case("shared_copy");
    fork
      play();
      begin
        wait ((frames_opened > first + 4 && pix_rows == 3 && input_wait >= 32) || input_wait >= 4000);
        note($sformatf("the output is released with the input stopped at row %0d beat %0d of frame %0d since reset",
                       pix_rows, pix_position, int'(frames_opened) - 1));
        sink_mode = 0;
        wait ((frames_opened > first + 4 && pix_rows >= 4) || frames_opened > first + 5);
        ring_write(8'h03, frame_tolerance[case_frame_first[id] + 5]);
      end
    join
    early_config_enable = 1'b1;
  endtask

  // Frame 4 joins frame 2's waiting request, so it takes its copy with frame 0's record while frame 1's long
  // edges are still linked. Its rows may then be written only once frame 2 has been released, since its seeds
  // and slot tags carry frame 2's bit. The case fails if the input does not stop where the sharing begins.
  task automatic aliased_frames(input string name);
    int id;
    int unsigned first;
    load_case(name, id);
    if (id < 0)
      return;
    first = frames_opened;
    sink_mode = 3;
    add_case(name);
    fork
      play();
      begin
        wait ((frames_opened > first + 4 && pix_rows == 3 && input_wait >= 32) || input_wait >= 4000);
        if (frames_opened <= first + 4 || pix_rows != 3)
          fail($sformatf("the output is released with the input stopped at row %0d beat %0d of frame %0d since reset, not at row 3 of frame %0d",
                         pix_rows, pix_position, int'(frames_opened) - 1, first + 4));
        sink_mode = 0;
      end
    join
  endtask

  task automatic restart_core();
    core_reset_fall(0.3);
    wait_cycles(8);
    core_reset_rise(0.3);
    wait_core_running();
  endtask

  // Frames of one to three rows have no edge row, so only the count of closed frames waiting for their
  // records holds the input behind them. Each part follows a reset, so its frames are the only ones since, and
  // the input may stop only as it may in frames without an edge pixel.
  task automatic short_frames_pile();
    int unsigned first;
    scenario = "short_frames_pile: frames of 3, 1, 3, 1, 3, 3, 1, 2 and 3 rows whose gauge lists come 6,000 cycles late";
    restart_core();
    add_case_frames("short_frames_pile", 0, 9);
    gauge_delay_cycles = 6000;
    blank_stop_check = 1'b1;
    clear_input_waits();
    play();
    gauge_delay_cycles = 0;
    note($sformatf("the input waited %0d cycles at most in a row", input_wait_longest));

    // Output held from the reset on. It is released once the input has waited 1,000 cycles in a row, or once
    // all nine frames have closed, which only a block without the limit allows.
    scenario = "short_frames_pile: frames of 2, 3, 1, 3, 1, 3, 2, 2 and 2 rows behind an output held from reset";
    sink_mode = 3;
    restart_core();
    first = frames_closed;
    add_case_frames("short_frames_pile", 9, 9);
    fork
      play();
      begin
        wait (input_wait >= 1000 || frames_closed >= first + 9);
        note($sformatf("the output is released with %0d frames closed and the input at row %0d beat %0d of frame %0d since reset",
                       frames_closed, pix_rows, pix_position, int'(frames_opened) - 1));
        sink_mode = 0;
      end
    join
    blank_stop_check = 1'b0;
  endtask

  // The malformed case ends with stray beats whose errors would fall to a following frame, so it comes last
  task automatic test_input();
    int ids [$];
    longint unsigned figure;
    ring_background = 1'b1;

    // Nothing pushes back in frames without an edge pixel, so with s_pix_tvalid high throughout the input
    // may stop only for a configuration copy or five waiting frames, and takes eight pixels a cycle
    scenario = "frames of 12, 40 and 8 rows without an edge pixel, back to back after reset";
    measured_beats = 0;
    measured_valid_cycles = 0;
    add_blank(12);
    add_blank(40);
    add_blank(8);
    ids = playlist;
    blank_stop_check = 1'b1;
    measuring = 1'b1;
    play();
    measuring = 1'b0;
    blank_stop_check = 1'b0;
    print_figure("blank_frames_pixels_per_kcycle", measured_beats, measured_valid_cycles, figure);
    check_figure("blank_frames_pixels_per_kcycle", figure, ids);

    // Frames of one to three rows have no edge row, and the writer's work on them may not stop the input
    scenario = "frames of 1 to 5 rows without an edge pixel, back to back";
    foreach (SHORT_FRAME_ROWS[i])
      add_blank(SHORT_FRAME_ROWS[i]);
    blank_stop_check = 1'b1;
    play();
    short_frames_held();
    blank_stop_check = 1'b0;
    check_status("after frames without an edge pixel");

    scenario = "flat peaks, with pixel bits 15:12 set at random";
    pix_upper_bits = 1'b1;
    add_case("flat_peak");
    play();
    pix_upper_bits = 1'b0;
    check_status("after flat peaks");
    scenario = "malformed side-band bits";
    add_case("malformed");
    play();
    wait_cycles(100);
    check_status("after malformed frames");

    // Faulty rows take the next frame's count of input errors past 255 and the count since reset past 65,535
    scenario = "input errors past both saturation limits";
    add_blank_after(86, 1'b1, 0);
    play();
    wait_status_settled();
    ring_read_expect(8'h0B, 16'hFFFF, "input_errors after 66,000 errors");

    // The status counts every dropped gauge, while the frame-end field stops at 255
    scenario = "gauge errors past the frame-end limit and past 65,535";
    add_blank_after(0, 1'b0, 300);
    play();
    check_status("after 300 dropped gauges");
    add_blank_after(0, 1'b0, 65600);
    play();
    wait_status_settled();
    ring_read_expect(8'h0C, 16'hFFFF, "gauge_errors after 65,900 dropped gauges");

    // A wrong tolerance fails each of frame 4's gauges, so this case comes last and leaves the failure limit
    // to the cases before it
    scenario = "shared_copy: one configuration copy for frames 2 and 4, and a tolerance written while frame 4 runs";
    shared_copy();
    check_status("after frames that share a configuration copy");

    scenario = "frame_bit_alias: frame 4 shares frame 2's copy and frame bit while frame 1 is linked";
    aliased_frames("frame_bit_alias");
    check_status("after a frame that shares a frame bit with a frame still to be linked");

    // As above, after a frame 0 of 8 rows, so that frame 1 must be linked with its own height of 40 rows
    scenario = "frame_height_alias: frame 1 is written in full and two short frames pass before it is linked";
    aliased_frames("frame_height_alias");
    check_status("after a frame linked once the writer has passed it");

    // Each part begins with a reset, so these come after every case that relies on the state left before it
    short_frames_pile();
    check_status("after short frames that pile up behind their records");
  endtask

  // CLAIM PROTOCOL CASES
  // Each image provokes one of the counterexamples that the claim protocol models found, at full size.
  task automatic draw_partial_grant();
    image_start(24, 900);
    image_box(0, WIDTH, 10, 24, 1681);
    image_box(0, WIDTH, 9, 10, 1290);
    image_box(12, 14, 0, 10, 3300);
    for (int x = 40; x < 2040; x += 12)
      image_box(x, x + 1, 8, 9, 3300);
  endtask

  task automatic draw_adjacent_rows();
    image_start(24, 900);
    for (int k = 0; k < 2; k++) begin
      image_box(0, WIDTH, 6 + 8 * k, 11 + 8 * k, 1681);
      for (int x = 40 + 16 * k; x < 2040; x += 48)
        image_box(x, x + 2, 6 + 8 * k, 11 + 8 * k, 2300);
    end
  endtask

  task automatic draw_diagonals();
    image_start(24, 600);
    for (int y = 0; y < 24; y++) begin
      for (int x = 96; x < 900; x++)
        if ((x - y) % 8 == 0)
          image_box(x, x + 1, y, y + 1, 2600);
      for (int x = 1000; x < 1800; x++)
        if ((x + y) % 10 == 0)
          image_box(x, x + 1, y, y + 1, 2600);
    end
  endtask

  // Ramps of equal slope give plateaus of equal magnitude, so every pixel inside is an edge
  task automatic draw_blobs();
    image_start(24, 400);
    for (int k = 0; k < 20; k++)
      for (int y = 4 + k % 3; y < 18 + k % 3; y++)
        for (int x = 64 + 96 * k + k % 8; x < 88 + 96 * k + k % 8; x++)
          image_box(x, x + 1, y, y + 1, 400 + 100 * (x - 64 - 96 * k - k % 8) + 100 * (y - 4 - k % 3));
  endtask

  task automatic draw_dashes();
    image_start(24, 600);
    for (int k = 8; k < 250; k += 3)
      for (int j = 0; j < 5; j++)
        image_box(8 * k - 5 + j, 8 * k + 4 + j, 5 + 3 * j, 6 + 3 * j, 2400);
  endtask

  // A lattice of thin lines, and crosses whose centres have several open neighbours
  task automatic draw_forks();
    image_start(24, 600);
    for (int y = 4; y <= 20; y += 4)
      image_box(64, 705, y, y + 1, 2200);
    for (int x = 64; x <= 704; x += 5)
      image_box(x, x + 1, 4, 21, 2200);
    for (int x = 760; x < 2020; x += 14)
      for (int d = -4; d <= 4; d++) begin
        image_box(x + d, x + d + 1, 12, 13, 2600);
        image_box(x, x + 1, 12 + d, 13 + d, 2600);
        image_box(x + d, x + d + 1, 12 + d, 13 + d, 2600);
        image_box(x + d, x + d + 1, 12 - d, 13 - d, 2600);
      end
  endtask

  // Long waves keep every context busy while a row of dots and a row of crosses wait to be traced
  task automatic draw_busy_seeds();
    image_start(32, 600);
    for (int k = 0; k < 3; k++)
      image_wave(8, 2040, 3 + 6 * k, 1600, 3000);
    for (int x = 24; x < 2040; x += 6)
      image_box(x, x + 1, 22, 23, 3000);
    for (int x = 30; x < 2020; x += 16)
      for (int d = -2; d <= 2; d++) begin
        image_box(x + d, x + d + 1, 26, 27, 2600);
        image_box(x, x + 1, 26 + d, 27 + d, 2600);
      end
  endtask

  // Waves of several lengths in the first rows end one by one while the writer waits to replace those rows
  task automatic draw_oldest_rows();
    image_start(48, 600);
    for (int k = 0; k < 4; k++)
      image_wave(8, 2040 - 300 * k, 3 + 5 * k, 1600, 3000);
  endtask

  // The long weak edge, with its one strong pixel at column 3, rises one row at column 1950
  task automatic draw_rising_edge();
    image_start(40, 900);
    image_box(0, 1950, 5, 40, 1681);
    image_box(0, 1950, 4, 5, 1290);
    image_box(1950, WIDTH, 4, 40, 1681);
    image_box(1950, WIDTH, 3, 4, 1290);
    image_box(2, 3, 4, 5, 1290 + 64);
    image_box(4, 5, 4, 5, 1290 - 64);
  endtask

  // A vertical edge parks every eight rows while waves below its first park keep the contexts busy
  task automatic draw_parked_vertical();
    image_start(64, 600);
    image_box(1000, 1001, 0, 64, 3000);
    for (int k = 0; k < 4; k++)
      image_wave(8, 2040, 12 + 6 * k, 1600, 3000);
  endtask

  // Weak lines in rows 8 and 16, traced from both ends, give edges two rows apart, and vertical lines put
  // steps on the row between them
  task automatic draw_top_starved();
    image_start(24, 600);
    for (int row = 8; row <= 16; row += 8) begin
      image_box(8, 2040, row, row + 1, 1600);
      image_box(8, 14, row, row + 1, 3000);
      image_box(2034, 2040, row, row + 1, 3000);
    end
    for (int x = 40; x < 2040; x += 64)
      image_box(x, x + 1, 5, 20, 1600);
  endtask

  // Short lines with strong ends are traced from both ends, which meet near columns 8k+7 and 8k+8 above a
  // bump that touches both
  task automatic draw_meeting_traces();
    image_start(16, 600);
    for (int k = 10; k < 250; k += 4) begin
      int half;
      half = 12 + 8 * (k % 5);
      image_box(8 * k + 8 - half, 8 * k + 8 + half, 8, 9, 1600);
      image_box(8 * k + 8 - half, 8 * k + 12 - half, 8, 9, 3000);
      image_box(8 * k + 4 + half, 8 * k + 8 + half, 8, 9, 3000);
      image_box(8 * k + 7, 8 * k + 9, 9, 10, 1600);
    end
  endtask

  // A long edge in rows 32 to 34 (banks 0 to 2) is still traced when the next frame starts in those banks
  task automatic draw_last_rows();
    image_start(38, 600);
    image_box(8, 2040, 33, 34, 1600);
    image_box(8, 14, 33, 34, 3000);
  endtask

  // A dot gives four isolated strong pixels at its corners under t_low = t_high = 900. In each band, row s
  // holds seeds at 16g + 2 and 16g + 4 of every group and row s + 1 at 16g + 10 and 16g + 12.
  task automatic draw_paired_speckle();
    image_start(40, 0);
    for (int s = 4; s < 32; s += 8)
      for (int g = 0; g < 128; g++) begin
        image_box(16 * g + 3, 16 * g + 4, s + 1, s + 2, 4095);
        image_box(16 * g + 11, 16 * g + 12, s + 2, s + 3, 4095);
      end
  endtask

  // Vertical edges on 8k + 7 and 8k + 10, seeded in one group: a boundary step and a step in its far word,
  // in the same rows all the way down
  task automatic draw_writer_top();
    image_start(40, 600);
    for (int k = 2; k < 254; k += 4) begin
      image_box(8 * k + 7, 8 * k + 8, 0, 40, 1600);
      image_box(8 * k + 8, 8 * k + 10, 0, 40, 2600);
      image_box(8 * k + 10, 8 * k + 11, 0, 40, 1600);
    end
  endtask

  // Three vertical edges on 8k + 1, 8k + 4 and 8k + 7, seeded in one group, whose windows share banks
  task automatic draw_three_requesters();
    image_start(40, 600);
    for (int k = 2; k < 254; k += 4) begin
      image_box(8 * k + 1, 8 * k + 2, 0, 40, 1100);
      image_box(8 * k + 2, 8 * k + 4, 0, 40, 1600);
      image_box(8 * k + 4, 8 * k + 5, 0, 40, 2100);
      image_box(8 * k + 5, 8 * k + 7, 0, 40, 2600);
      image_box(8 * k + 7, 8 * k + 8, 0, 40, 1600);
    end
  endtask

  // Isolated strong pixels in every group of rows 3 to 31, two to four a group, more than the dispatcher
  // takes in a row's time
  task automatic draw_probe_stall();
    image_start(48, 0);
    for (int y = 4; y < 31; y++)
      for (int g = 0; g < 128; g++)
        image_box(16 * g + 3 + 4 * (y % 4), 16 * g + 4 + 4 * (y % 4), y, y + 1, 4095);
  endtask

  // Two bands of solid blobs, each pixel an edge with open neighbours, push branch entries faster than the
  // contexts take them, so that the branch ring fills and contexts hold for its room. Bars between the blobs
  // park at the writer's row and keep the engines' push registers taken. The rows below the blobs take the
  // writer past the slots that the waiting entries guard.
  task automatic draw_held_branches();
    image_start(64, 400);
    for (int band = 0; band < 2; band++)
      for (int k = 0; k < 21; k++)
        for (int y = 4 + 16 * band + k % 3; y < 18 + 16 * band + k % 3; y++)
          for (int x = 16 + 96 * k + 48 * band + k % 8; x < 40 + 96 * k + 48 * band + k % 8; x++)
            if (x < WIDTH - 4)
              image_box(x, x + 1, y, y + 1,
                        400 + 100 * (x - 16 - 96 * k - 48 * band - k % 8) + 100 * (y - 4 - 16 * band - k % 3));
    for (int k = 0; k < 21; k++) begin
      image_box(96 * k + 9, 96 * k + 11, 0, 64, 3000);
      image_box(96 * k + 54, 96 * k + 56, 0, 64, 3000);
    end
  endtask

  task automatic draw_bar(input int height);
    image_start(height, 600);
    image_box(100, 102, 0, height, 3000);
  endtask

  // A frame of 1,032 rows, blank down to row 1,013, then a vertical bar and a block that cross row 1,024
  task automatic draw_tall();
    image_start(24, 600);
    image_top = 1008;
    image_box(100, 102, 6, 24, 3000);
    image_box(600, 900, 12, 24, 2600);
  endtask

  // A frame of 4,096 rows, blank down to row 4,039: an ellipse with seeds within eight rows of the frame's end,
  // and a bar whose trace parks every eight rows down to the last edge rows
  task automatic draw_frame_end_rows();
    image_start(64, 1500);
    image_top = 4032;
    for (int y = 53; y < 64; y++)
      for (int x = 680; x <= 720; x++)
        if (25 * (x - 700) * (x - 700) + 400 * (y - 58) * (y - 58) <= 10000)
          image_box(x, x + 1, y, y + 1, 2700);
    image_box(1500, 1502, 8, 64, 2700);
  endtask

  // A few short bars in a frame of 8 rows
  task automatic draw_short_bars();
    image_start(8, 600);
    for (int x = 150; x < 2000; x += 400)
      image_box(x, x + 12, 3, 5, 2400);
  endtask

  // An image from the command line for bring-up: +height=H +level=L and +box0= to +box7= as x0,x1,y0,y1,level
  task automatic draw_boxes();
    int height;
    int level;
    int x0;
    int x1;
    int y0;
    int y1;
    string text;
    height = 16;
    level = 600;
    void'($value$plusargs("height=%d", height));
    void'($value$plusargs("level=%d", level));
    image_start(height, level);
    for (int k = 0; k < 8; k++)
      if ($value$plusargs($sformatf("box%0d=%%s", k), text) && $sscanf(text, "%d,%d,%d,%d,%d", x0, x1, y0, y1, level) == 5)
        image_box(x0, x1, y0, y1, level);
  endtask

  int image_tiles [$] = '{1, 6, 11, 17, 23, 29};
  int tall_tiles [$] = '{481, 513, 521, 526};
  int frame_end_tiles [$] = '{2026, 2027, 2039, 2046};
  int short_bar_tiles [$] = '{2, 12, 25};

  // One process draws and detects every image, so that this code is elaborated once and not at each call
  string image_name = "";
  int image_t_low = 0;
  int image_t_high = 0;
  bit image_truncate = 1'b0;
  bit image_model_check = 1'b0;
  bit image_busy = 1'b0;
  int image_id = -1;

  initial forever begin : image_builder
    wait (image_busy);
    if (image_model_check) begin
      check_detector(image_name);
    end else begin
      case (image_name)
        "partial_grant": draw_partial_grant();
        "adjacent_rows": draw_adjacent_rows();
        "diagonals": draw_diagonals();
        "blobs": draw_blobs();
        "dashes": draw_dashes();
        "forks": draw_forks();
        "busy_seeds": draw_busy_seeds();
        "oldest_rows": draw_oldest_rows();
        "rising_edge": draw_rising_edge();
        "parked_vertical": draw_parked_vertical();
        "top_starved": draw_top_starved();
        "meeting_traces": draw_meeting_traces();
        "last_rows": draw_last_rows();
        "paired_speckle": draw_paired_speckle();
        "writer_top": draw_writer_top();
        "three_requesters": draw_three_requesters();
        "probe_stall": draw_probe_stall();
        "held_branches": draw_held_branches();
        "bar_16_rows": draw_bar(16);
        "bar_21_rows": draw_bar(21);
        "tall": draw_tall();
        "frame_end_rows": draw_frame_end_rows();
        "short_bars": draw_short_bars();
        "boxes": draw_boxes();
        default: fail($sformatf("no image named %s", image_name));
      endcase
      image_paint();
      case (image_name)
        "tall": image_gauges_on(tall_tiles);
        "frame_end_rows": image_gauges_on(frame_end_tiles);
        "short_bars": image_gauges_on(short_bar_tiles);
        default: image_gauges_on(image_tiles);
      endcase
      image_case(image_name, image_t_low, image_t_high, int'(TOLERANCE_RESET), image_truncate, image_id);
    end
    image_busy = 1'b0;
  end

  task automatic add_image(input string name, input int t_low, input int t_high, input bit may_truncate);
    int id;
    id = find_case(name);
    if (id < 0) begin
      image_name = name;
      image_t_low = t_low;
      image_t_high = t_high;
      image_truncate = may_truncate;
      image_model_check = 1'b0;
      image_busy = 1'b1;
      wait (!image_busy);
      id = image_id;
    end
    playlist.push_back(id);
  endtask

  task automatic compare_detector(input string name);
    image_name = name;
    image_model_check = 1'b1;
    image_busy = 1'b1;
    wait (!image_busy);
  endtask

  task automatic test_claims();
    ring_background = 1'b1;
    scenario = "the bench's edge detection against the model";
    compare_detector("flat_peak");
    compare_detector("word_boundary");

    scenario = "seeds beside a running trace, adjacent rows, diagonals across words, blobs";
    add_image("partial_grant", 200, 600, 1'b0);
    add_image("adjacent_rows", 200, 600, 1'b0);
    add_image("diagonals", 200, 600, 1'b0);
    add_image("blobs", 200, 300, 1'b0);
    play();
    check_status("after the first claim cases");

    scenario = "parallel edges across words, forks, seeds and branches while every context is busy";
    add_image("dashes", 200, 600, 1'b0);
    add_image("forks", 200, 600, 1'b0);
    add_image("busy_seeds", 200, 600, 1'b0);
    play();

    scenario = "the same under input gaps and output stalls";
    pix_gap_percent = 10;
    sink_mode = 1;
    sink_ready_percent = 60;
    add_image("partial_grant", 200, 600, 1'b0);
    add_image("forks", 200, 600, 1'b0);
    play();
    pix_gap_percent = 0;
    sink_mode = 0;

    scenario = "a trace in banks 0 to 2 as the next frame starts, a starved top request, traces that meet";
    add_image("last_rows", 200, 600, 1'b0);
    add_image("top_starved", 200, 600, 1'b0);
    add_image("meeting_traces", 200, 600, 1'b0);
    play();

    // The stall covers only the rows of a running window, so a wave that climbs back into a replaced row
    // may truncate
    scenario = "last claims in the oldest rows with back-to-back input";
    add_image("oldest_rows", 200, 600, 1'b1);
    play();
    check_status("after the claim cases");

    // Row s files a seed entry for every group, and each waits for row s + 1, whose entries then meet a
    // nearly full seed ring. The frame must link in full and the input must go on.
    scenario = "isolated seeds in every group of two neighbouring rows";
    clear_input_waits();
    add_image("paired_speckle", 900, 900, 1'b0);
    play();
    note($sformatf("the input waited %0d cycles in all and at most %0d in a row", input_wait_total,
                   input_wait_longest));

    // A boundary step and a step in its far word, and three steps in one word, in the same rows in the same
    // cycles, each trace parked and woken just behind the writer
    scenario = "a boundary step beside a step in its far word, and three steps in one word";
    add_image("writer_top", 200, 600, 1'b0);
    add_image("three_requesters", 200, 600, 1'b0);
    play();

    // Seeds on rows 3 to 31 wait longer than their lag while the writer moves on, which may stop the input
    // for a while. The bench counts those cycles and fails only if the frame does not end or links short.
    scenario = "more seed groups on rows 3 to 31 than the dispatcher takes in a row's time";
    clear_input_waits();
    add_image("probe_stall", 900, 900, 1'b0);
    play();
    note($sformatf("the input waited %0d cycles in all and at most %0d in a row", input_wait_total,
                   input_wait_longest));
    check_status("after the seed ring cases");

    // Every context may come to hold for branch ring room, the last through a wait for its engine's push
    // register, while the waiting entries keep the writer off their slots. The frame lies within the density
    // limit and the crossing bound, so it must end and link in full with the output ready, and end under
    // output stalls.
    scenario = "contexts held for a full branch ring while its entries guard the writer's next rows";
    add_image("held_branches", 200, 300, 1'b0);
    note($sformatf("held_branches has at most %0d crossings in a row", image_most_crossings()));
    play();
    sink_mode = 1;
    sink_ready_percent = 60;
    add_image("held_branches", 200, 300, 1'b0);
    play();
    sink_mode = 0;
    check_status("after the held contexts");
  endtask

  // RESET SCENARIOS
  // Ports: 0 s_pix_, 1 s_gauge_, 2 m_rec_. Phases: 0 valid with ready, 1 valid without ready, 2 no valid.
  localparam string PORT_NAME [3] = '{"s_pix_", "s_gauge_", "m_rec_"};
  localparam string PHASE_NAME [3] = '{"valid and ready", "valid without ready", "no valid"};

  function automatic bit core_phase(input int port, input int phase);
    logic valid;
    logic ready;
    case (port)
      0: begin
        valid = s_pix_tvalid;
        ready = s_pix_tready;
      end
      1: begin
        valid = s_gauge_tvalid;
        ready = s_gauge_tready;
      end
      default: begin
        valid = m_rec_tvalid;
        ready = m_rec_tready;
      end
    endcase
    case (phase)
      0: return valid === 1'b1 && ready === 1'b1;
      1: return valid === 1'b1 && ready === 1'b0;
      default: return valid === 1'b0 && frames_opened > frames_checked;
    endcase
  endfunction

  // Random values on the core inputs while rst_n is low; none of them may be taken
  always @(posedge clk)
    if (core_garbage) begin
      drive_s_pix_tvalid <= 1'($urandom);
      drive_s_pix_tdata <= {4{$urandom}};
      drive_s_pix_tlast <= 1'($urandom);
      drive_s_pix_tuser <= 2'($urandom);
      drive_s_gauge_tvalid <= 1'($urandom);
      drive_s_gauge_tdata <= {2{$urandom}};
      drive_s_gauge_tlast <= 1'($urandom);
    end


  task automatic pulse_core_reset(input int periods, input bit garbage);
    rst_n = 1'b0;
    core_garbage = garbage;
    #(periods * period_ns);
    core_garbage = 1'b0;
    drive_s_pix_tvalid <= 1'b0;
    drive_s_gauge_tvalid <= 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int periods, input bit garbage);
    ring_rst_n = 1'b0;
    ring_garbage = garbage;
    #(periods * ring_period_ns);
    ring_garbage = 1'b0;
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_checked(input int unsigned count, input int unsigned epoch);
    while (frames_checked < count && epoch == core_epoch)
      @(posedge clk);
  endtask

  // Drop rst_n a given time before the clock edge that ends a cycle of the given phase
  task automatic core_reset_in_phase(input int port, input int phase, input real before_edge_ns, input int periods);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk);
      #(0.01);
      if (core_phase(port, phase))
        break;
      waited++;
      if (waited > 120000) begin
        fail($sformatf("%s never reached %s", PORT_NAME[port], PHASE_NAME[phase]));
        return;
      end
    end
    #(period_ns - before_edge_ns - 0.01);
    pulse_core_reset(periods, 1'b1);
  endtask

  // After a ring reset the first packet's byte 0 is driven so that the third ring_clk edge samples it
  task automatic ring_access_after_reset(input string what);
    logic [15:0] value;
    ring_read(8'h01, value);
    if (value !== T_LOW_RESET)
      fail($sformatf("%s: the first read after the ring reset gives t_low %h, expected %h", what, value, T_LOW_RESET));
  endtask

  // Ring phases: 0 to 3 the byte of a packet being sent on ring_out_, 4 no valid
  task automatic ring_reset_in_phase(input int phase, input real before_edge_ns, input int periods);
    int waited;
    int position;
    waited = 0;
    forever begin
      @(posedge ring_clk);
      #(0.01);
      position = (ring_position + 3) % 4;
      if (phase == 4 ? !exp_ring_valid : (exp_ring_valid && position == phase))
        break;
      waited++;
      if (waited > 5000) begin
        fail($sformatf("ring phase %0d never reached", phase));
        return;
      end
    end
    #(ring_period_ns - before_edge_ns - 0.01);
    fork
      pulse_ring_reset(periods, 1'b1);
      begin
        #(0.1);
        ring_access_after_reset($sformatf("ring reset in phase %0d", phase));
      end
    join
  endtask

  task automatic test_resets();
    real core_offsets [4] = '{0.05, 0.3, 0.6, 0.85};
    real ring_offsets [4] = '{0.05, 2.5, 5.0, 9.95};
    int unsigned epoch;
    ring_background = 1'b1;

    // Each core port in each phase, while the ring carries traffic; the frame after each reset starts in the
    // first cycle that its port accepts
    for (int port = 0; port < 3; port++)
      for (int phase = 0; phase < 3; phase++)
        for (int k = 0; k < 4; k++) begin
          if (phase != 0 && k != 1)
            continue;
          scenario = $sformatf("rst_n %0.2f ns before an edge, %s %s", core_offsets[k], PORT_NAME[port],
                               PHASE_NAME[phase]);
          sink_mode = (port == 2 && phase != 2) ? 1 : 0;
          sink_ready_percent = (port == 2 && phase == 1) ? 20 : 70;
          pix_gap_percent = phase == 2 ? 10 : 0;
          epoch = core_epoch;
          add_case("single_frame");
          add_case("back_to_back");
          fork
            play();
            begin
              wait_checked(1, epoch);
              if (port == 0 && phase == 1)
                sink_mode = 3;
              core_reset_in_phase(port, phase, core_offsets[k], 4 + k);
            end
          join
        end
    sink_mode = 0;
    pix_gap_percent = 0;
    scenario = "frame after the last core reset";
    add_case("single_frame");
    play();

    // The ring node in each phase while the core runs frames; the first read after each reset is checked
    scenario = "ring resets under core traffic";
    epoch = core_epoch;
    add_case("back_to_back");
    add_case("back_to_back");
    fork
      play();
      begin
        for (int phase = 0; phase < 5; phase++)
          for (int k = 0; k < 4; k++) begin
            scenario = $sformatf("ring_rst_n %0.2f ns before an edge, ring_out_ %s", ring_offsets[k],
                                 phase == 4 ? "idle" : $sformatf("byte %0d", phase));
            wait_cycles(200 + $urandom % 300);
            ring_reset_in_phase(phase, ring_offsets[k], 4 + k % 2);
          end
        scenario = "ring resets under core traffic";
      end
    join
    check_status("after the ring resets");
  endtask

  // RESETS ACROSS THE CLOCK-CROSSING HANDSHAKES
  int sweep_step = 1;                       // clk cycles between reset points
  int model_frame_every = 12;               // iterations between full frames that show the copied tolerance

  task automatic wait_frame_open(input int unsigned opened, input int unsigned epoch);
    while (frames_opened <= opened && epoch == core_epoch)
      @(posedge clk);
  endtask

  task automatic test_transfer();
    int id;
    int blank;
    int unsigned epoch;
    int unsigned opened;
    int tolerance;
    int iteration;
    void'($value$plusargs("sweep_step=%d", sweep_step));
    make_blank(1, blank);
    load_case("single_frame", id);
    if (id < 0)
      return;
    early_config_enable = 1'b0;
    ring_background = 1'b0;

    // rst_n in each cycle after a frame opens, while its configuration copy crosses to the ring side and back.
    // The frame after the reset takes another tolerance, so that a late answer to the lost request shows.
    iteration = 0;
    for (int k = 0; k <= 120; k += sweep_step) begin
      scenario = $sformatf("rst_n %0d cycles after a frame opens", k);
      tolerance = (iteration % 2 == 0) ? 6 : 24;
      tolerance_override[case_frame_first[blank]] = tolerance;
      epoch = core_epoch;
      opened = frames_opened;
      playlist.push_back(blank);
      fork
        play();
        begin
          wait_frame_open(opened, epoch);
          repeat (k) @(posedge clk);
          #(0.3);
          pulse_core_reset(4, 1'b0);
        end
      join
      tolerance = (iteration % 2 == 0) ? 24 : 6;
      if (iteration % model_frame_every == 0) begin
        tolerance_override[case_frame_first[id]] = tolerance;
        playlist.push_back(id);
      end else begin
        tolerance_override[case_frame_first[blank]] = tolerance;
        playlist.push_back(blank);
      end
      play();
      iteration++;
    end
    tolerance_override.delete();

    // ring_rst_n at each point of the copy; the frame may take the written tolerance or the reset one
    iteration = 0;
    for (int k = 0; k <= 130; k += 3 * sweep_step) begin
      int frame;
      scenario = $sformatf("ring_rst_n %0d cycles after a frame opens", k);
      frame = (iteration % model_frame_every == 0) ? id : blank;
      tolerance_override[case_frame_first[frame]] = 5;
      tolerance_alternative[case_frame_first[frame]] = int'(TOLERANCE_RESET);
      epoch = core_epoch;
      opened = frames_opened;
      playlist.push_back(frame);
      fork
        play();
        begin
          wait_frame_open(opened, epoch);
          repeat (k) @(posedge clk);
          #(0.2 + real'($urandom % 500) / 1000.0);
          fork
            pulse_ring_reset(4, 1'b0);
            begin
              #(0.1);
              ring_access_after_reset(scenario);
            end
          join
        end
      join
      tolerance_override.delete();
      tolerance_alternative.delete();
      iteration++;
    end

    // Each reset in each cycle after a frame-end record, while the status snapshot crosses to the ring side
    for (int which = 0; which < 2; which++)
      for (int k = 0; k <= 130; k += 3 * sweep_step) begin
        int unsigned checked;
        scenario = $sformatf("%s %0d cycles after a frame-end record", which == 0 ? "rst_n" : "ring_rst_n", k);
        epoch = core_epoch;
        checked = frames_checked;
        playlist.push_back(blank);
        fork
          play();
          begin
            wait_checked(checked + 1, epoch);
            repeat (k) @(posedge clk);
            #(0.4);
            if (which == 0)
              pulse_core_reset(4, 1'b0);
            else
              pulse_ring_reset(4, 1'b0);
          end
        join
        wait_core_running();
        wait_ring_running();
        check_status(scenario, 2);
        playlist.push_back(blank);
        play();
        check_status({scenario, ", next frame"}, 2);
      end
    early_config_enable = 1'b1;
  endtask

  // MINIMUM RESETS
  task automatic random_reset_point(input int unsigned epoch, input int most);
    int delay;
    delay = 300 + $urandom % most;
    for (int i = 0; i < delay && epoch == core_epoch; i++)
      @(posedge clk);
    #(0.1 + real'($urandom % 700) / 1000.0);
  endtask

  task automatic test_reset_min();
    int unsigned epoch;
    realtime start;

    // From whatever state the block powers up in, with random values on every input, both resets together
    scenario = "both resets at their minimum from the power-up state";
    core_garbage = 1'b1;
    ring_garbage = 1'b1;
    #(12.3);
    fork
      pulse_core_reset(4, 1'b1);
      pulse_ring_reset(4, 1'b1);
    join
    wait_core_running();
    wait_ring_running();
    read_registers("after minimum resets from power-up");
    ring_background = 1'b1;
    add_case("single_frame");
    play();
    check_status("after the first frame");

    // rst_n alone, in mid-frame
    for (int i = 0; i < 3; i++) begin
      scenario = $sformatf("rst_n alone at its minimum in mid-frame, %0d", i);
      epoch = core_epoch;
      add_case("single_frame");
      fork
        play();
        begin
          random_reset_point(epoch, 4000);
          pulse_core_reset(4, 1'b1);
        end
      join
    end
    scenario = "frame after rst_n alone";
    add_case("single_frame");
    play();

    // ring_rst_n alone, while a frame runs on the core
    for (int i = 0; i < 3; i++) begin
      scenario = $sformatf("ring_rst_n alone at its minimum in mid-frame, %0d", i);
      epoch = core_epoch;
      add_case("single_frame");
      fork
        play();
        begin
          random_reset_point(epoch, 3000);
          fork
            pulse_ring_reset(4, 1'b1);
            begin
              #(0.1);
              ring_access_after_reset(scenario);
            end
          join
        end
      join
    end
    check_status("after ring resets alone");

    // Both together in mid-frame, rst_n falling inside the ring reset
    for (int i = 0; i < 3; i++) begin
      scenario = $sformatf("both resets at their minimum in mid-frame, %0d", i);
      epoch = core_epoch;
      add_case("single_frame");
      fork
        play();
        begin
          random_reset_point(epoch, 3000);
          start = $realtime;
          fork
            pulse_ring_reset(4, 1'b1);
            begin
              #(real'($urandom % 35000) / 1000.0);
              pulse_core_reset(4, 1'b1);
            end
            begin
              #(0.1);
              ring_access_after_reset(scenario);
            end
          join
        end
      join
    end
    scenario = "frame after both resets";
    add_case("single_frame");
    play();
    check_status("after both resets");

    // In test mode each synchroniser passes its reset pin on at the next edge, so the inputs are ready at the
    // second clk edge after rst_n rises and the ring node answers a packet whose first byte comes at the second
    // ring_clk edge
    scenario = "resets in test mode, released after one synchroniser stage";
    ring_background = 1'b0;
    wait_status_settled();
    scan_mode = 1'b1;
    core_reset_fall(0.3);
    wait_cycles(2);
    core_reset_rise(0.3);
    repeat (2) @(posedge clk);
    #(0.01);
    if (s_pix_tready !== 1'b1 || s_gauge_tready !== 1'b1)
      fail($sformatf("s_pix_tready %b and s_gauge_tready %b at the second clk edge after rst_n rose in test mode",
                     s_pix_tready, s_gauge_tready));
    fork
      pulse_ring_reset(4, 1'b0);
      begin
        #(0.1);
        ring_access_after_reset(scenario);
      end
    join
    scan_mode = 1'b0;
    wait_core_running();
    wait_ring_running();
    read_registers("after resets in test mode");
    ring_background = 1'b1;
    scenario = "frame after the resets in test mode";
    add_case("single_frame");
    play();
    check_status("after the resets in test mode");
  endtask

  // DEBUG
  // +debug prints every side-band beat, gauge beat and record; +test=debug replays one case (+case=NAME, or a
  // bench-made blank frame) +count=N times with +gap=N idle cycles between, +sink=MODE and +pixgap=PERCENT
  bit debug_print = 1'b0;
  initial debug_print = $test$plusargs("debug");
  always @(posedge clk) begin
    if (debug_print && s_pix_tvalid && s_pix_tready === 1'b1 && (s_pix_tuser != 0))
      $display("DBG %0t pix beat tuser %b pos %0d", $realtime, s_pix_tuser, pix_position);
    if (debug_print && s_pix_tvalid && s_pix_tready !== 1'b1 && core_running())
      $display("DBG %0t pix beat waits at row %0d beat %0d", $realtime, pix_rows, pix_position);
    if (debug_print && s_gauge_tvalid && s_gauge_tready === 1'b1)
      $display("DBG %0t gauge beat %h last %b", $realtime, s_gauge_tdata, s_gauge_tlast);
    if (debug_print && m_rec_tvalid === 1'b1 && m_rec_tready === 1'b1)
      $display("DBG %0t rec %h last %b", $realtime, m_rec_tdata, m_rec_tlast);
  end

  task automatic test_debug();
    string name;
    int gap;
    int count;
    name = "blank";
    gap = 0;
    count = 1;
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("count=%d", count));
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("sink=%d", sink_mode));
    void'($value$plusargs("pixgap=%d", pix_gap_percent));
    for (int n = 0; n < count; n++) begin
      scenario = $sformatf("%s %0d", name, n);
      if (name == "blank")
        add_blank(8);
      else if (name == "boxes" || find_case(name) >= 0 || name == "partial_grant" || name == "rising_edge"
               || name == "parked_vertical" || name == "oldest_rows" || name == "busy_seeds"
               || name == "bar_16_rows" || name == "bar_21_rows")
        add_image(name, 200, 600, 1'b0);
      else
        add_case(name);
      play();
      wait_cycles(gap);
    end
  endtask

  // WATCHDOG AND DISPATCH
  longint unsigned watchdog_cycles = 400000;

  // The limit is set by the dispatcher at time 0, before the first clock edge
  initial begin : watchdog
    @(posedge clk);
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: +test=%s still running after %0d cycles; %0d frames opened, %0d checked, %0d records, ring packets %0d of %0d done, s_pix_tready %b, s_gauge_tready %b, m_rec_tvalid %b",
                   test_name, watchdog_cycles, frames_opened, frames_checked, records_seen, ring_done, ring_tickets,
                   s_pix_tready, s_gauge_tready, m_rec_tvalid));
    finish_run();
  end

  initial begin : dispatch
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = test_name == "grating" ? 1600000
                        : (test_name == "resets" || test_name == "transfer" || test_name == "workload") ? 700000
                        : (test_name == "backpressure" || test_name == "claims") ? 500000
                        : test_name == "input" ? 400000 : 300000;
    if (test_name == "reset_min") begin
      test_reset_min();
    end else begin
      start_up();
      case (test_name)
        "workload": test_workload();
        "grating": test_grating();
        "boundary": test_boundary();
        "frames": test_frames();
        "backpressure": test_backpressure();
        "overlap": test_overlap();
        "claims": test_claims();
        "density": test_density();
        "input": test_input();
        "resets": test_resets();
        "transfer": test_transfer();
        "debug": test_debug();
        default: fail($sformatf("no test named %s", test_name));
      endcase
    end
    ring_background = 1'b0;
    wait_cycles(20);
    if (records_seen == 0 && test_name != "unknown")
      fail("no record was seen in the whole run");
    if (ring_bytes_checked == 0)
      fail("no ring byte was checked in the whole run");
    $display("%0d frames, %0d records, %0d ring bytes checked, %0d cycles", frames_completed_total, records_seen,
             ring_bytes_checked, cycle);
    finish_run();
  end

endmodule
