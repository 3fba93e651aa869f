// Configuration copies and status snapshot carried between the core and ring clocks.
module hsce_config_sync (
  input  wire             clk,
  input  wire             core_reset,
  input  wire             ring_clk,
  input  wire             ring_reset,
  input  wire             scan_en,
  input  wire             cfg_request,
  input  wire             cfg_request_bit,
  output reg  [1:0]       cfg_ready,
  output reg  [1:0][13:0] cfg_t_low,
  output reg  [1:0][13:0] cfg_t_high,
  output reg  [1:0][11:0] cfg_tolerance,
  input  wire             frame_released,
  input  wire             status_update,
  input  wire [15:0]      status_frames,
  input  wire [15:0]      status_contours,
  input  wire [15:0]      status_truncations,
  input  wire [15:0]      status_input_errors,
  input  wire [15:0]      status_gauge_errors,
  input  wire [13:0]      ring_t_low,
  input  wire [13:0]      ring_t_high,
  input  wire [11:0]      ring_tolerance,
  output reg  [15:0]      ring_status_frames,
  output reg  [15:0]      ring_status_contours,
  output reg  [15:0]      ring_status_truncations,
  output reg  [15:0]      ring_status_input_errors,
  output reg  [15:0]      ring_status_gauge_errors
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] ASK = 2'd1;
  localparam [1:0] DROP = 2'd2;

  // SYNCHRONISERS
  reg  config_request;
  reg  config_ack;
  reg  status_request;
  reg  status_ack;
  wire config_request_ring;
  wire config_ack_core;
  wire status_request_ring;
  wire status_ack_core;

  hsce_sync2 u_config_request_sync (
    .clk (ring_clk),
    .d   (config_request),
    .q   (config_request_ring)
  );

  hsce_sync2 u_config_ack_sync (
    .clk (clk),
    .d   (config_ack),
    .q   (config_ack_core)
  );

  hsce_sync2 u_status_request_sync (
    .clk (ring_clk),
    .d   (status_request),
    .q   (status_request_ring)
  );

  hsce_sync2 u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_core)
  );

  // The ring reset clears the snapshot on its way as well as the one taken
  wire status_clear;

  hsce_sync2 u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset),
    .q   (status_clear)
  );

  // CORE CLOCK GATE
  reg  [1:0] config_state;
  reg  [1:0] status_state;
  reg  [1:0] pending;
  reg        status_dirty;
  wire       core_clk;

  hsce_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (cfg_request | frame_released | status_update | (|pending) | status_dirty
                  | (|config_state) | (|status_state) | core_reset | status_clear),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // RING CLOCK GATE
  wire ring_gated_clk;

  hsce_clock_gate u_ring_gate (
    .clk         (ring_clk),
    .enable      ((config_request_ring ^ config_ack) | (status_request_ring ^ status_ack) | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (ring_gated_clk)
  );

  // CONFIGURATION REQUEST, CORE SIDE
  // After a reset the core waits for the ring's acknowledge to fall, so that
  // an answer to a request from before the reset is never taken.
  reg        serving_bit;
  reg        last_request_bit;
  reg [13:0] held_t_low;
  reg [13:0] held_t_high;
  reg [11:0] held_tolerance;

  wire       both_pending = &pending;
  wire       next_bit = both_pending ? !last_request_bit : pending[1];
  wire       config_start = config_state == IDLE && (|pending);
  wire       config_taken = config_state == ASK && config_ack_core;

  always @(posedge core_clk) begin
    if (core_reset) begin
      config_state <= DROP;
      config_request <= 1'b0;
      serving_bit <= 1'b0;
      last_request_bit <= 1'b1;
    end else begin
      case (config_state)
        IDLE: begin
          if (|pending) begin
            serving_bit <= next_bit;
            config_request <= 1'b1;
            config_state <= ASK;
          end
        end
        ASK: begin
          if (config_ack_core) begin
            config_request <= 1'b0;
            config_state <= DROP;
          end
        end
        default: begin
          if (!config_ack_core)
            config_state <= IDLE;
        end
      endcase
      if (cfg_request)
        last_request_bit <= cfg_request_bit;
    end
  end

  // A copy stays in use from its frame's opening until the frame-end record
  // has been sent, since the EPE judges the frame with it. A request for a
  // copy in use is deferred, which holds the input at the new frame's first
  // edge row. Requests deferred together share the next copy, so each copy
  // counts its frames in use and deferred, and passes to the deferred frames
  // once the last frame in use is released. The input stops while five closed
  // frames wait, and those and the open one leave at most three frames on a
  // copy. A request that arrives while its
  // bit is being served stays pending, so a second copy is taken and the bit
  // is not reported ready early.
  reg [1:0][1:0] in_use;
  reg [1:0][1:0] deferred;
  reg            release_bit;

  wire [1:0] request_for = {cfg_request && cfg_request_bit, cfg_request && !cfg_request_bit};
  wire [1:0] release_of = {frame_released && release_bit, frame_released && !release_bit};

  wire [1:0][1:0] left_in_use;                   // after this cycle's release
  wire [1:0]      hand_over;
  wire [1:0]      blocked;

  genvar c;

  generate
    for (c = 0; c < 2; c = c + 1) begin : copy_g
      assign left_in_use[c] = in_use[c] - {1'b0, release_of[c]};
      assign hand_over[c] = release_of[c] && left_in_use[c] == 2'd0 && deferred[c] != 2'd0;
      assign blocked[c] = left_in_use[c] != 2'd0 || hand_over[c];
    end
  endgenerate

  integer b;

  always @(posedge core_clk) begin
    if (core_reset)
      release_bit <= 1'b0;
    else if (frame_released)
      release_bit <= !release_bit;
  end

  always @(posedge core_clk) begin
    for (b = 0; b < 2; b = b + 1) begin
      if (core_reset) begin
        pending[b] <= 1'b0;
        in_use[b] <= 2'd0;
        deferred[b] <= 2'd0;
        cfg_ready[b] <= 1'b1;
        cfg_t_low[b] <= 14'd200;
        cfg_t_high[b] <= 14'd600;
        cfg_tolerance[b] <= 12'd16;
      end else begin
        if (hand_over[b]) begin
          in_use[b] <= deferred[b];
          deferred[b] <= {1'b0, request_for[b]};
        end else if (request_for[b] && blocked[b]) begin
          in_use[b] <= left_in_use[b];
          deferred[b] <= deferred[b] + 2'd1;
        end else begin
          in_use[b] <= left_in_use[b] + {1'b0, request_for[b]};
        end
        if ((request_for[b] && !blocked[b]) || hand_over[b])
          pending[b] <= 1'b1;
        else if (config_start && next_bit == b[0])
          pending[b] <= 1'b0;
        if (request_for[b])
          cfg_ready[b] <= 1'b0;
        else if (config_taken && serving_bit == b[0] && !pending[b] && deferred[b] == 2'd0)
          cfg_ready[b] <= 1'b1;
        if (config_taken && serving_bit == b[0]) begin
          cfg_t_low[b] <= held_t_low;
          cfg_t_high[b] <= held_t_high;
          cfg_tolerance[b] <= held_tolerance;
        end
      end
    end
  end

  // CONFIGURATION REQUEST, RING SIDE
  always @(posedge ring_gated_clk) begin
    if (ring_reset)
      config_ack <= 1'b0;
    else
      config_ack <= config_request_ring;
  end

  always @(posedge ring_gated_clk) begin
    if (config_request_ring && !config_ack) begin
      held_t_low <= ring_t_low;
      held_t_high <= ring_t_high;
      held_tolerance <= ring_tolerance;
    end
  end

  // STATUS SNAPSHOT, CORE SIDE
  // A core reset leaves the snapshot alone, since the frame-end record it follows has been sent. After a ring
  // reset the core waits for the acknowledge to fall, as for the configuration.
  reg [15:0] held_frames;
  reg [15:0] held_contours;
  reg [15:0] held_truncations;
  reg [15:0] held_input_errors;
  reg [15:0] held_gauge_errors;

  wire status_start = status_state == IDLE && status_dirty;

  always @(posedge core_clk) begin
    if (status_clear) begin
      status_state <= DROP;
      status_request <= 1'b0;
      status_dirty <= 1'b0;
    end else begin
      case (status_state)
        IDLE: begin
          if (status_dirty) begin
            status_request <= 1'b1;
            status_state <= ASK;
          end
        end
        ASK: begin
          if (status_ack_core) begin
            status_request <= 1'b0;
            status_state <= DROP;
          end
        end
        default: begin
          if (!status_ack_core)
            status_state <= IDLE;
        end
      endcase
      if (status_update)
        status_dirty <= 1'b1;
      else if (status_start)
        status_dirty <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (status_start) begin
      held_frames <= status_frames;
      held_contours <= status_contours;
      held_truncations <= status_truncations;
      held_input_errors <= status_input_errors;
      held_gauge_errors <= status_gauge_errors;
    end
  end

  // STATUS SNAPSHOT, RING SIDE
  always @(posedge ring_gated_clk) begin
    if (ring_reset) begin
      status_ack <= 1'b0;
      ring_status_frames <= 16'd0;
      ring_status_contours <= 16'd0;
      ring_status_truncations <= 16'd0;
      ring_status_input_errors <= 16'd0;
      ring_status_gauge_errors <= 16'd0;
    end else begin
      status_ack <= status_request_ring;
      if (status_request_ring && !status_ack) begin
        ring_status_frames <= held_frames;
        ring_status_contours <= held_contours;
        ring_status_truncations <= held_truncations;
        ring_status_input_errors <= held_input_errors;
        ring_status_gauge_errors <= held_gauge_errors;
      end
    end
  end

endmodule
