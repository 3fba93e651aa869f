// Eight pixel lanes with their shared neighbour columns, beat tags and stall control.
module hsce_lane_array (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  // PIXEL BEATS
  input  wire         pix_valid,
  input  wire [127:0] pix_data,
  input  wire [7:0]   pix_beat,
  input  wire [11:0]  pix_row,
  input  wire         pix_frame_bit,
  input  wire         pix_last,
  output wire         front_ready,

  // LINE BUFFERS
  input  wire [383:0] image_rows,
  output wire         gradient_valid,
  output wire [7:0]   gradient_beat,
  output wire [127:0] gradient_data,
  input  wire [127:0] gradient_centre,
  input  wire [111:0] gradient_above,

  // CONFIGURATION COPIES
  input  wire [27:0]  cfg_t_low,        // copy b in bits 14b+13 to 14b
  input  wire [27:0]  cfg_t_high,

  // EDGE WORDS
  output wire         edge_valid,
  output wire [63:0]  edge_word,
  output wire [7:0]   edge_strong,
  output wire [11:0]  edge_row,
  output wire [7:0]   edge_beat,
  output wire         edge_frame_bit,
  output wire         edge_frame_last,
  output wire         edge_marker,      // last beat of a frame of one to three rows, which has no edge row
  input  wire         edge_ready
);

  genvar i;

  // A tag is {last, frame bit, row, beat}.
  localparam TAG = 22;

  // The writer's registered ready is the advance of the whole front pipeline. It
  // stops this clock, the line buffers' clock and the input queue together.
  assign front_ready = edge_ready;

  // STAGE VALIDS
  reg           take_valid;
  reg           column_valid;
  reg           next_pending;
  reg           current_fresh;
  reg           sum_valid;
  reg           centre_sum_valid;
  reg           size_valid;
  reg           gradient_out_valid;
  reg           gradient_taken_valid;
  reg           next2_pending;
  reg           current2_fresh;
  reg           suppress_valid;
  reg           fit_valid;
  reg  [3:0]    divide_valid;
  reg           out_valid;

  reg [TAG-1:0] take_tag;
  reg [TAG-1:0] column_tag;
  reg [TAG-1:0] next_tag;
  reg [TAG-1:0] current_tag;
  reg [TAG-1:0] sum_tag;
  reg [TAG-1:0] centre_sum_tag;
  reg [TAG-1:0] size_tag;
  reg [TAG-1:0] gradient_out_tag;
  reg [TAG-1:0] gradient_taken_tag;
  reg [TAG-1:0] next2_tag;
  reg [TAG-1:0] current2_tag;
  reg [TAG-1:0] suppress_tag;
  reg [TAG-1:0] fit_tag;
  reg [TAG-1:0] divide_tag [0:3];
  reg [TAG-1:0] out_tag;

  // WINDOW CONTROL
  // A window holds the beat it works on and the next beat, so beat b leaves when
  // beat b+1 arrives. Beat 255 needs no next beat and leaves at once, which lets
  // a frame end without the next one.
  wire flush = next_pending & (next_tag[7:0] == 8'd255) & ~column_valid;
  wire window_shift = column_valid | flush;
  wire flush2 = next2_pending & (next2_tag[7:0] == 8'd255) & ~gradient_taken_valid;
  wire gradient_shift = gradient_taken_valid | flush2;

  // CLOCK GATE
  wire busy = take_valid | column_valid | flush | current_fresh | sum_valid | centre_sum_valid | size_valid
            | gradient_out_valid | gradient_taken_valid | flush2 | current2_fresh | suppress_valid
            | fit_valid | (divide_valid != 4'd0) | out_valid;
  wire gated_clk;

  hsce_clock_gate u_gate (
    .clk         (clk),
    .enable      ((edge_ready & (pix_valid | busy)) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    if (core_reset) begin
      take_valid <= 1'b0;
      column_valid <= 1'b0;
      next_pending <= 1'b0;
      current_fresh <= 1'b0;
      sum_valid <= 1'b0;
      centre_sum_valid <= 1'b0;
      size_valid <= 1'b0;
      gradient_out_valid <= 1'b0;
      gradient_taken_valid <= 1'b0;
      next2_pending <= 1'b0;
      current2_fresh <= 1'b0;
      suppress_valid <= 1'b0;
      fit_valid <= 1'b0;
      divide_valid <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      take_valid <= pix_valid;
      column_valid <= take_valid;
      next_pending <= column_valid | (next_pending & ~window_shift);
      current_fresh <= window_shift & next_pending;
      sum_valid <= current_fresh;
      centre_sum_valid <= sum_valid;
      size_valid <= centre_sum_valid;
      gradient_out_valid <= size_valid;
      gradient_taken_valid <= gradient_out_valid;
      next2_pending <= gradient_taken_valid | (next2_pending & ~gradient_shift);
      current2_fresh <= gradient_shift & next2_pending;
      suppress_valid <= current2_fresh;
      fit_valid <= suppress_valid;
      divide_valid <= {divide_valid[2:0], fit_valid};
      out_valid <= divide_valid[3];
    end
  end

  // BEAT TAGS
  always @(posedge gated_clk) begin
    take_tag <= {pix_last, pix_frame_bit, pix_row, pix_beat};
    column_tag <= take_tag;
    if (column_valid)
      next_tag <= column_tag;
    if (window_shift)
      current_tag <= next_tag;
    sum_tag <= current_tag;
    centre_sum_tag <= sum_tag;
    size_tag <= centre_sum_tag;
    gradient_out_tag <= size_tag;
    gradient_taken_tag <= gradient_out_tag;
    if (gradient_taken_valid)
      next2_tag <= gradient_taken_tag;
    if (gradient_shift)
      current2_tag <= next2_tag;
    suppress_tag <= current2_tag;
    fit_tag <= suppress_tag;
    divide_tag[0] <= fit_tag;
    divide_tag[1] <= divide_tag[0];
    divide_tag[2] <= divide_tag[1];
    divide_tag[3] <= divide_tag[2];
    out_tag <= divide_tag[3];
  end

  // NEIGHBOUR COLUMNS
  // Columns 0 and 1 of the previous beat and 0 and 1 of the next beat extend the
  // eight lanes' columns to twelve for the 5x5 window, and one column each way
  // extends the gradient rows to ten for the 3x3 window.
  wire [15:0] smooth_next [0:7];
  wire [14:0] derivative_next [0:7];
  wire [15:0] smooth_current [0:7];
  wire [14:0] derivative_current [0:7];
  wire [15:0] lane_gradient [0:7];
  wire [13:0] below_next [0:7];
  wire [13:0] above_current [0:7];
  wire [15:0] centre_current [0:7];
  wire [13:0] below_current [0:7];
  wire [7:0]  lane_byte [0:7];
  wire [7:0]  lane_strong;

  reg  [15:0] smooth_previous6;
  reg  [15:0] smooth_previous7;
  reg  [14:0] derivative_previous6;
  reg  [14:0] derivative_previous7;
  reg  [13:0] above_previous;
  reg  [13:0] centre_previous;
  reg  [13:0] below_previous;

  always @(posedge gated_clk) begin
    if (window_shift) begin
      smooth_previous6 <= smooth_current[6];
      smooth_previous7 <= smooth_current[7];
      derivative_previous6 <= derivative_current[6];
      derivative_previous7 <= derivative_current[7];
    end
    if (gradient_shift) begin
      above_previous <= above_current[7];
      centre_previous <= centre_current[7][13:0];
      below_previous <= below_current[7];
    end
  end

  wire [15:0] smooth_wide [0:11];
  wire [14:0] derivative_wide [0:11];
  wire [13:0] above_wide [0:9];
  wire [13:0] centre_wide [0:9];
  wire [13:0] below_wide [0:9];

  assign smooth_wide[0] = smooth_previous6;
  assign smooth_wide[1] = smooth_previous7;
  assign smooth_wide[10] = smooth_next[0];
  assign smooth_wide[11] = smooth_next[1];
  assign derivative_wide[0] = derivative_previous6;
  assign derivative_wide[1] = derivative_previous7;
  assign derivative_wide[10] = derivative_next[0];
  assign derivative_wide[11] = derivative_next[1];

  assign above_wide[0] = above_previous;
  assign centre_wide[0] = centre_previous;
  assign below_wide[0] = below_previous;
  assign above_wide[9] = gradient_above[13:0];
  assign centre_wide[9] = gradient_centre[13:0];
  assign below_wide[9] = below_next[0];

  generate
    for (i = 0; i < 8; i = i + 1) begin : wide_g
      assign smooth_wide[i+2] = smooth_current[i];
      assign derivative_wide[i+2] = derivative_current[i];
      assign above_wide[i+1] = above_current[i];
      assign centre_wide[i+1] = centre_current[i][13:0];
      assign below_wide[i+1] = below_current[i];
    end
  endgenerate

  // BORDER AND THRESHOLDS
  // Edge row y = row - 3 must lie at 3 or beyond, and columns within three of the swath's sides are never edges.
  // The thresholds of the beat's frame are taken as it enters the window. A
  // frame's copy stays the same until two frames later, long after its last beat.
  wire [7:0]  suppress_beat = current2_tag[7:0];
  wire [11:0] suppress_row = current2_tag[19:8];
  wire        row_allowed = suppress_row >= 12'd6;
  wire        window_bit = next2_tag[20];

  reg [13:0] t_low;
  reg [13:0] t_high;

  always @(posedge gated_clk) begin
    if (gradient_shift) begin
      t_low <= window_bit ? cfg_t_low[27:14] : cfg_t_low[13:0];
      t_high <= window_bit ? cfg_t_high[27:14] : cfg_t_high[13:0];
    end
  end

  wire [7:0] column_allowed;

  assign column_allowed[0] = suppress_beat != 8'd0;
  assign column_allowed[1] = suppress_beat != 8'd0;
  assign column_allowed[2] = suppress_beat != 8'd0;
  assign column_allowed[3] = 1'b1;
  assign column_allowed[4] = 1'b1;
  assign column_allowed[5] = suppress_beat != 8'd255;
  assign column_allowed[6] = suppress_beat != 8'd255;
  assign column_allowed[7] = suppress_beat != 8'd255;

  // LANES
  generate
    for (i = 0; i < 8; i = i + 1) begin : lane_g
      hsce_pixel_lane u_lane (
        .clk                (gated_clk),
        .column_load        (column_valid),
        .window_shift       (window_shift),
        .gradient_load      (gradient_taken_valid),
        .gradient_shift     (gradient_shift),
        .pixel_in           (pix_data[16*i +: 12]),
        .stored_pixels      ({image_rows[288+12*i +: 12], image_rows[192+12*i +: 12],
                              image_rows[96+12*i +: 12], image_rows[12*i +: 12]}),
        .smooth_next        (smooth_next[i]),
        .derivative_next    (derivative_next[i]),
        .smooth_current     (smooth_current[i]),
        .derivative_current (derivative_current[i]),
        .smooth_left2       (smooth_wide[i]),
        .smooth_left1       (smooth_wide[i+1]),
        .smooth_right1      (smooth_wide[i+3]),
        .smooth_right2      (smooth_wide[i+4]),
        .derivative_left2   (derivative_wide[i]),
        .derivative_left1   (derivative_wide[i+1]),
        .derivative_right1  (derivative_wide[i+3]),
        .derivative_right2  (derivative_wide[i+4]),
        .gradient           (lane_gradient[i]),
        .above_next         (gradient_above[14*i +: 14]),
        .centre_next        (gradient_centre[16*i +: 16]),
        .below_next         (below_next[i]),
        .above_current      (above_current[i]),
        .centre_current     (centre_current[i]),
        .below_current      (below_current[i]),
        .left_above         (above_wide[i]),
        .left_centre        (centre_wide[i]),
        .left_below         (below_wide[i]),
        .right_above        (above_wide[i+2]),
        .right_centre       (centre_wide[i+2]),
        .right_below        (below_wide[i+2]),
        .t_low              (t_low),
        .t_high             (t_high),
        .allowed            (row_allowed & column_allowed[i]),
        .edge_byte          (lane_byte[i]),
        .edge_strong        (lane_strong[i])
      );

      assign gradient_data[16*i +: 16] = lane_gradient[i];
      assign edge_word[8*i +: 8] = lane_byte[i];
    end
  endgenerate

  assign gradient_valid = gradient_out_valid;
  assign gradient_beat = gradient_out_tag[7:0];

  // EDGE WORDS
  // Input rows 0 to 2 give no edge row. Only the last beat of a frame that short
  // goes on, as a marker, so that the writer still completes the frame.
  wire [11:0] out_row = out_tag[19:8];
  wire        out_last = out_tag[21];
  wire        out_short = out_row < 12'd3;

  assign edge_valid = out_valid & (~out_short | out_last);
  assign edge_strong = lane_strong;
  assign edge_row = out_row - 12'd3;
  assign edge_beat = out_tag[7:0];
  assign edge_frame_bit = out_tag[20];
  assign edge_frame_last = out_last;
  assign edge_marker = out_short;

endmodule
