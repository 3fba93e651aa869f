// Record merger, frame-end record and the m_rec_ port with its skid buffer.
module hsce_output #(
  parameter N_LINKERS = 4
) (
  input  wire                       clk,
  input  wire                       core_reset,
  input  wire                       core_reset_n,
  input  wire                       scan_en,
  input  wire [N_LINKERS-1:0]       point_valid,
  input  wire [N_LINKERS-1:0][63:0] point_data,
  output reg  [N_LINKERS-1:0]       point_ready,
  input  wire                       link_done,
  input  wire                       link_done_bit,
  input  wire [15:0]                link_contours,
  input  wire [15:0]                link_truncations,
  output reg                        frame_released,
  output reg  [1:0]                 epe_point_valid,
  output reg  [1:0][63:0]           epe_point,
  input  wire                       epe_point_ready,
  output reg                        epe_frame_done,
  output wire                       epe_frame_bit,
  input  wire                       gauge_valid,
  input  wire [127:0]               gauge_beat,
  output wire                       gauge_ready,
  input  wire                       gauge_done,
  input  wire [15:0]                gauge_errors,
  input  wire [8:0]                 gauges_accepted,
  input  wire [1:0]                 input_error,
  input  wire                       input_frame_closed,
  output wire                       status_update,
  output reg  [15:0]                status_frames,
  output reg  [15:0]                status_contours,
  output reg  [15:0]                status_truncations,
  output reg  [15:0]                status_input_errors,
  output reg  [15:0]                status_gauge_errors,
  output reg  [127:0]               m_rec_tdata,
  output wire                       m_rec_tvalid,
  input  wire                       m_rec_tready,
  output reg                        m_rec_tlast
);

  function integer width_of(input integer count);
    integer bits;
    begin
      bits = 1;
      while ((1 << bits) < count)
        bits = bits + 1;
      width_of = bits;
    end
  endfunction

  localparam GRANT_BITS = width_of(N_LINKERS);
  localparam [1:0] POINTS = 2'd0;
  localparam [1:0] GAUGES = 2'd1;
  localparam [1:0] CLOSE = 2'd2;
  localparam [1:0] SEND = 2'd3;

  // CLOCK GATE
  reg  [N_LINKERS-1:0] slot_valid;
  reg  [N_LINKERS-1:0] spare_valid;
  reg  [1:0]           phase;
  reg                  link_seen;
  reg                  merge_valid;
  reg                  skid_valid;
  wire                 gated_clk;

  wire busy = (|point_valid) | (|slot_valid) | (|spare_valid) | merge_valid | skid_valid | m_rec_tvalid
              | (|epe_point_valid) | epe_frame_done | (|phase) | link_seen | link_done
              | (|input_error) | input_frame_closed | frame_released;

  hsce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | core_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SKID BUFFER
  // m_rec_tready is used as it arrives, since a registered copy would come a
  // cycle too late to hold the beat that is not taken.
  reg  [127:0] merge_data;
  reg          merge_last;
  reg  [127:0] skid_data;
  reg          skid_last;
  wire         out_free = !m_rec_tvalid || m_rec_tready;
  wire         merge_taken = merge_valid && !skid_valid;
  wire         out_valid_next = out_free ? (skid_valid || merge_taken) : 1'b1;

  hsce_async_flop u_out_valid (
    .clk     (clk),
    .clear_n (core_reset_n),
    .d       (out_valid_next),
    .q       (m_rec_tvalid)
  );

  always @(posedge gated_clk) begin
    if (core_reset) begin
      skid_valid <= 1'b0;
      m_rec_tlast <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        m_rec_tdata <= skid_data;
        m_rec_tlast <= skid_last;
        skid_valid <= 1'b0;
      end else if (merge_taken) begin
        m_rec_tdata <= merge_data;
        m_rec_tlast <= merge_last;
      end
    end else if (merge_taken) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid register takes every beat that leaves the merge register, so that
  // m_rec_tready steers only the output register and the skid's valid.
  always @(posedge gated_clk) begin
    if (merge_taken) begin
      skid_data <= merge_data;
      skid_last <= merge_last;
    end
  end

  // The frame-end transfer is registered once before the counts and the
  // release act on it, to keep m_rec_tready off their paths.
  reg frame_sent;

  always @(posedge gated_clk) begin
    if (core_reset)
      frame_sent <= 1'b0;
    else
      frame_sent <= m_rec_tvalid && m_rec_tready && m_rec_tlast;
  end

  // POINT SLOTS
  // Each engine has a slot and a spare behind it, so that its registered ready stays high while it sends a
  // point every cycle.
  reg  [N_LINKERS-1:0][63:0] slot_data;
  reg  [N_LINKERS-1:0][63:0] spare_data;
  wire [N_LINKERS-1:0]       slot_push = point_valid & point_ready;
  wire [N_LINKERS-1:0]       slot_pop;
  wire [N_LINKERS-1:0]       slot_open = ~slot_valid | slot_pop;
  wire [N_LINKERS-1:0]       slot_valid_next = (slot_valid & ~slot_pop) | spare_valid | slot_push;
  wire [N_LINKERS-1:0]       spare_fill = slot_push & (spare_valid | ~slot_open);
  wire [N_LINKERS-1:0]       spare_valid_next = (spare_valid & ~slot_open) | spare_fill;

  // ROTATING PRIORITY
  // The lowest valid slot above the last grant wins, else the lowest valid one. The second pick is the next
  // valid slot after the first in the same order, so each engine gives at most one point a cycle.
  reg  [N_LINKERS-1:0]  after_last;
  reg  [GRANT_BITS-1:0] last_grant;
  integer               k;

  always @* begin
    for (k = 0; k < N_LINKERS; k = k + 1)
      after_last[k] = k > last_grant;
  end

  wire [N_LINKERS-1:0] upper_valid = slot_valid & after_last;
  wire [N_LINKERS-1:0] contenders = (|upper_valid) ? upper_valid : slot_valid;
  wire [N_LINKERS-1:0] grant = contenders & ~(contenders - {{(N_LINKERS-1){1'b0}}, 1'b1});
  wire                 found = |slot_valid;
  wire [N_LINKERS-1:0] after_grant = ~(grant | (grant - {{(N_LINKERS-1){1'b0}}, 1'b1}));
  wire [N_LINKERS-1:0] others = slot_valid & ~grant;
  wire [N_LINKERS-1:0] upper_others = others & after_grant;
  wire [N_LINKERS-1:0] second_contenders = (|upper_others) ? upper_others : others;
  wire [N_LINKERS-1:0] second_grant = second_contenders & ~(second_contenders - {{(N_LINKERS-1){1'b0}}, 1'b1});
  wire                 second_found = |others;

  reg [63:0] chosen;
  reg [63:0] second_chosen;
  integer    i;

  always @* begin
    chosen = 64'd0;
    second_chosen = 64'd0;
    for (i = 0; i < N_LINKERS; i = i + 1) begin
      chosen = chosen | (slot_data[i] & {64{grant[i]}});
      second_chosen = second_chosen | (slot_data[i] & {64{second_grant[i]}});
    end
  end

  // MERGE REGISTER
  // Points are taken only while the EPE has room for two, so that no point of
  // a frame leaves before the frame's gauge list is complete. Two points of a
  // cycle form one beat, the first in the low half. A lone point joins the
  // waiting beat as its high half only while that beat is held, so pairs also
  // form under back-pressure and a lone point never waits.
  reg  merge_point;
  reg  merge_pair;
  wire merge_open = !merge_valid || merge_taken;
  wire merge_joins = merge_valid && !merge_taken && merge_point && !merge_pair;
  wire pop = phase == POINTS && found && epe_point_ready && (merge_open || merge_joins);
  wire pop_second = pop && merge_open && second_found;

  assign slot_pop = (grant & {N_LINKERS{pop}}) | (second_grant & {N_LINKERS{pop_second}});

  wire gauge_take = gauge_valid && gauge_ready;
  wire close_now = phase == CLOSE && merge_open;

  assign gauge_ready = phase == GAUGES && merge_open;

  // FRAME COUNTS
  reg        frame_bit;
  reg [15:0] frame_contours;
  reg [15:0] frame_truncations;
  reg [23:0] frame_points;
  reg [15:0] frame_gauge_errors;
  reg [8:0]  frame_gauges;

  reg         counts_restart;
  wire [15:0] frame_number = counts_restart ? 16'd0 : status_frames;
  wire [7:0]  frame_input_errors;
  wire [7:0]  frame_gauge_field = (|frame_gauge_errors[15:8]) ? 8'hFF : frame_gauge_errors[7:0];
  wire [63:0] end_low = {2'b11, 1'b0, frame_bit, frame_number, frame_contours, frame_truncations,
                         frame_input_errors, 4'd0};
  wire [63:0] end_high = {23'd0, frame_gauges, frame_gauge_field, frame_points};

  always @(posedge gated_clk) begin
    if (core_reset) begin
      merge_valid <= 1'b0;
      merge_point <= 1'b0;
      merge_pair <= 1'b0;
      merge_last <= 1'b0;
    end else if (pop && merge_open) begin
      merge_valid <= 1'b1;
      merge_point <= 1'b1;
      merge_pair <= pop_second;
      merge_last <= 1'b0;
      merge_data <= {second_chosen, chosen};
    end else if (pop) begin
      merge_pair <= 1'b1;
      merge_data[127:64] <= chosen;
    end else if (gauge_take) begin
      merge_valid <= 1'b1;
      merge_point <= 1'b0;
      merge_last <= 1'b0;
      merge_data <= gauge_beat;
    end else if (close_now) begin
      merge_valid <= 1'b1;
      merge_point <= 1'b0;
      merge_last <= 1'b1;
      merge_data <= {end_high, end_low};
    end else if (merge_taken) begin
      merge_valid <= 1'b0;
    end
  end

  always @(posedge gated_clk) begin
    if (core_reset) begin
      slot_valid <= {N_LINKERS{1'b0}};
      spare_valid <= {N_LINKERS{1'b0}};
      point_ready <= {N_LINKERS{1'b1}};
      last_grant <= GRANT_BITS'(N_LINKERS - 1);
    end else begin
      slot_valid <= slot_valid_next;
      spare_valid <= spare_valid_next;
      point_ready <= ~(slot_valid_next & spare_valid_next);
      for (i = 0; i < N_LINKERS; i = i + 1) begin
        if (pop_second ? second_grant[i] : (pop && grant[i]))
          last_grant <= GRANT_BITS'(i);
      end
    end
  end

  always @(posedge gated_clk) begin
    for (i = 0; i < N_LINKERS; i = i + 1) begin
      if (slot_open[i] & spare_valid[i])
        slot_data[i] <= spare_data[i];
      else if (slot_open[i] & slot_push[i])
        slot_data[i] <= point_data[i];
      if (spare_fill[i])
        spare_data[i] <= point_data[i];
    end
  end

  // EPE COPY
  // The cycle's points go together, the first on port 0.
  always @(posedge gated_clk) begin
    if (core_reset)
      epe_point_valid <= 2'b00;
    else if (pop)
      epe_point_valid <= {pop_second, 1'b1};
    else if (epe_point_ready)
      epe_point_valid <= 2'b00;
  end

  always @(posedge gated_clk) begin
    if (pop) begin
      epe_point[0] <= chosen;
      epe_point[1] <= second_chosen;
    end
  end

  // FRAME SEQUENCE
  wire points_done = phase == POINTS && link_seen && !(|point_valid) && !(|slot_valid) && !(|spare_valid)
                     && !(|epe_point_valid);

  assign epe_frame_bit = frame_bit;

  always @(posedge gated_clk) begin
    if (core_reset) begin
      phase <= POINTS;
      link_seen <= 1'b0;
      frame_bit <= 1'b0;
      frame_contours <= 16'd0;
      frame_truncations <= 16'd0;
      frame_gauge_errors <= 16'd0;
      frame_gauges <= 9'd0;
      epe_frame_done <= 1'b0;
      frame_released <= 1'b0;
    end else begin
      epe_frame_done <= 1'b0;
      frame_released <= 1'b0;
      if (link_done) begin
        link_seen <= 1'b1;
        frame_bit <= link_done_bit;
        frame_contours <= link_contours;
        frame_truncations <= link_truncations;
      end
      case (phase)
        POINTS: begin
          if (points_done) begin
            link_seen <= 1'b0;
            epe_frame_done <= 1'b1;
            phase <= GAUGES;
          end
        end
        GAUGES: begin
          if (gauge_done) begin
            frame_gauge_errors <= gauge_errors;
            frame_gauges <= gauges_accepted;
            phase <= CLOSE;
          end
        end
        CLOSE: begin
          if (close_now)
            phase <= SEND;
        end
        default: begin
          if (frame_sent) begin
            frame_released <= 1'b1;
            phase <= POINTS;
          end
        end
      endcase
    end
  end

  // POINT COUNT
  always @(posedge gated_clk) begin
    if (core_reset)
      frame_points <= 24'd0;
    else if (close_now)
      frame_points <= 24'd0;
    else if (pop)
      frame_points <= frame_points + {22'd0, pop_second, !pop_second};
  end

  // INPUT ERRORS
  // Errors up to and including a frame's closing beat at the input belong to
  // that frame. Each closed frame's count waits here, oldest first, for its
  // frame-end record. The input stops while five closed frames wait, so five
  // slots serve.
  localparam WAITING = 5;

  reg  [7:0]              open_errors;
  reg  [WAITING-1:0][7:0] closed_errors;
  reg  [2:0]              closed_count;
  reg  [15:0]             total_input_errors;
  wire [8:0]              open_sum = {1'b0, open_errors} + {7'd0, input_error};
  wire [7:0]              open_total = open_sum[8] ? 8'hFF : open_sum[7:0];
  wire [16:0]             total_error_sum = {1'b0, total_input_errors} + {15'd0, input_error};
  wire                    closed_pop = close_now && closed_count != 3'd0;
  wire [2:0]              closed_slot = closed_count - {2'd0, closed_pop};
  wire [WAITING-1:0][7:0] closed_shifted = {closed_errors[WAITING-1], closed_errors[WAITING-1:1]};
  integer                 w;

  assign frame_input_errors = closed_errors[0];

  always @(posedge gated_clk) begin
    if (core_reset) begin
      open_errors <= 8'd0;
      closed_count <= 3'd0;
      total_input_errors <= 16'd0;
    end else begin
      total_input_errors <= total_error_sum[16] ? 16'hFFFF : total_error_sum[15:0];
      open_errors <= input_frame_closed ? 8'd0 : open_total;
      closed_count <= closed_slot + {2'd0, input_frame_closed};
    end
  end

  always @(posedge gated_clk) begin
    for (w = 0; w < WAITING; w = w + 1) begin
      if (input_frame_closed && closed_slot == w[2:0])
        closed_errors[w] <= open_total;
      else if (closed_pop)
        closed_errors[w] <= closed_shifted[w];
    end
  end

  // STATUS
  // The snapshot is taken at the edge after the frame-end transfer even when a core reset has asserted, and
  // is not cleared by it, so that a record already sent always reaches the status registers. The counts
  // behind it restart from the next frame after a reset.
  wire [15:0] gauge_errors_before = counts_restart ? 16'd0 : status_gauge_errors;
  wire [16:0] gauge_error_sum = {1'b0, gauge_errors_before} + {1'b0, frame_gauge_errors};

  assign status_update = frame_sent;

  always @(posedge gated_clk) begin
    if (core_reset)
      counts_restart <= 1'b1;
    else if (frame_sent)
      counts_restart <= 1'b0;
  end

  always @(posedge gated_clk) begin
    if (frame_sent) begin
      status_frames <= frame_number + 16'd1;
      status_contours <= frame_contours;
      status_truncations <= frame_truncations;
      status_input_errors <= total_input_errors;
      status_gauge_errors <= gauge_error_sum[16] ? 16'hFFFF : gauge_error_sum[15:0];
    end
  end

endmodule
