// One pixel column of the edge detector, from five image rows to its edge-map byte.
module hsce_pixel_lane (
  input  wire        clk,
  input  wire        column_load,
  input  wire        window_shift,
  input  wire        gradient_load,
  input  wire        gradient_shift,

  // COLUMN OF FIVE ROWS
  input  wire [11:0] pixel_in,            // newest row, as the beat is taken
  input  wire [47:0] stored_pixels,       // the four rows above it, a cycle later, newest in the low bits
  output reg  [15:0] smooth_next,
  output reg  [14:0] derivative_next,
  output reg  [15:0] smooth_current,
  output reg  [14:0] derivative_current,

  // NEIGHBOUR COLUMNS OF THE WINDOW
  input  wire [15:0] smooth_left2,
  input  wire [15:0] smooth_left1,
  input  wire [15:0] smooth_right1,
  input  wire [15:0] smooth_right2,
  input  wire [14:0] derivative_left2,
  input  wire [14:0] derivative_left1,
  input  wire [14:0] derivative_right1,
  input  wire [14:0] derivative_right2,

  // GRADIENT ROWS
  output reg  [15:0] gradient,            // direction and magnitude of the row being written
  input  wire [13:0] above_next,
  input  wire [15:0] centre_next,
  output reg  [13:0] below_next,
  output reg  [13:0] above_current,
  output reg  [15:0] centre_current,
  output reg  [13:0] below_current,
  input  wire [13:0] left_above,
  input  wire [13:0] left_centre,
  input  wire [13:0] left_below,
  input  wire [13:0] right_above,
  input  wire [13:0] right_centre,
  input  wire [13:0] right_below,

  // EDGE
  input  wire [13:0] t_low,
  input  wire [13:0] t_high,
  input  wire        allowed,
  output reg  [7:0]  edge_byte,
  output reg         edge_strong
);

  // INCOMING ROW
  reg [11:0] pixel_taken;
  reg [11:0] pixel_aligned;

  always @(posedge clk) begin
    pixel_taken <= pixel_in;
    pixel_aligned <= pixel_taken;
  end

  // VERTICAL SUMS
  wire [11:0] row_down2 = pixel_aligned;
  wire [11:0] row_down1 = stored_pixels[11:0];
  wire [11:0] row_centre = stored_pixels[23:12];
  wire [11:0] row_up1 = stored_pixels[35:24];
  wire [11:0] row_up2 = stored_pixels[47:36];

  wire [15:0] smooth = {4'd0, row_up2} + {2'd0, row_up1, 2'd0} + {2'd0, row_centre, 2'd0}
                     + {3'd0, row_centre, 1'd0} + {2'd0, row_down1, 2'd0} + {4'd0, row_down2};
  wire [14:0] derivative = {3'd0, row_down2} + {2'd0, row_down1, 1'd0} - {2'd0, row_up1, 1'd0} - {3'd0, row_up2};

  always @(posedge clk) begin
    if (column_load) begin
      smooth_next <= smooth;
      derivative_next <= derivative;
    end
  end

  always @(posedge clk) begin
    if (window_shift) begin
      smooth_current <= smooth_next;
      derivative_current <= derivative_next;
    end
  end

  // HORIZONTAL SUMS
  // Both sums fit 19 bits signed, so they are formed modulo 2^19 and the top 13
  // bits are the shifted gradient. gy takes two stages: the four side columns
  // first, then the centre column's weight of six.
  // Synthesis builds these sums with a single ripple carry that misses the clock
  // after layout, so each is written as two carry-save rows and a carry-select
  // adder split at bit 10. The free low bits of the carry rows take the ones
  // that negate the subtracted columns.
  function automatic [18:0] sum4(input [18:0] a, input [18:0] b, input [18:0] c, input [18:0] d,
                                 input [1:0] ones);
    reg [18:0] first_sum;
    reg [18:0] first_carry;
    reg [18:0] second_sum;
    reg [18:0] second_carry;
    reg [10:0] low;
    reg [8:0]  high;
    reg [8:0]  high_carried;
    begin
      first_sum = a ^ b ^ c;
      first_carry = {(a[17:0] & b[17:0]) | (a[17:0] & c[17:0]) | (b[17:0] & c[17:0]), ones[0]};
      second_sum = first_sum ^ first_carry ^ d;
      second_carry = {(first_sum[17:0] & first_carry[17:0]) | (first_sum[17:0] & d[17:0])
                      | (first_carry[17:0] & d[17:0]), ones[1]};
      low = {1'b0, second_sum[9:0]} + {1'b0, second_carry[9:0]};
      high = second_sum[18:10] + second_carry[18:10];
      high_carried = second_sum[18:10] + second_carry[18:10] + 9'd1;
      sum4 = {low[10] ? high_carried : high, low[9:0]};
    end
  endfunction

  wire [18:0] gx_sum = sum4({3'd0, smooth_right2}, {2'd0, smooth_right1, 1'd0},
                            ~{2'd0, smooth_left1, 1'd0}, ~{3'd0, smooth_left2}, 2'b11);

  wire [18:0] derivative_far_left = {{4{derivative_left2[14]}}, derivative_left2};
  wire [18:0] derivative_near_left = {{4{derivative_left1[14]}}, derivative_left1};
  wire [18:0] derivative_near_right = {{4{derivative_right1[14]}}, derivative_right1};
  wire [18:0] derivative_far_right = {{4{derivative_right2[14]}}, derivative_right2};
  wire [18:0] gy_sides = sum4(derivative_far_left, derivative_near_left << 2, derivative_near_right << 2,
                              derivative_far_right, 2'b00);

  reg [12:0] gx;
  reg [18:0] gy_partial;
  reg [14:0] derivative_middle;

  always @(posedge clk) begin
    gx <= gx_sum[18:6];
    gy_partial <= gy_sides;
    derivative_middle <= derivative_current;
  end

  wire [18:0] derivative_centre = {{4{derivative_middle[14]}}, derivative_middle};
  wire [18:0] gy_sum = sum4(gy_partial, derivative_centre << 2, derivative_centre << 1, 19'd0, 2'b00);

  // ABSOLUTE VALUES
  // Sizes stay below 4096, so negating the low twelve bits is enough.
  wire [11:0] gx_negated = 12'd0 - gx[11:0];

  reg [11:0] gx_size;
  reg        gx_negative;
  reg        gx_zero;
  reg [12:0] gy;

  always @(posedge clk) begin
    gx_size <= gx[12] ? gx_negated : gx[11:0];
    gx_negative <= gx[12];
    gx_zero <= gx == 13'd0;
    gy <= gy_sum[18:6];
  end

  wire [11:0] gy_negated = 12'd0 - gy[11:0];

  reg [11:0] gx_kept;
  reg [11:0] gy_size;
  reg        same_sign;

  always @(posedge clk) begin
    gx_kept <= gx_size;
    gy_size <= gy[12] ? gy_negated : gy[11:0];
    same_sign <= gx_zero | (gy == 13'd0) | (gx_negative == gy[12]);
  end

  // MAGNITUDE AND DIRECTION
  wire [12:0] magnitude = {1'd0, gx_kept} + {1'd0, gy_size};
  wire [21:0] gy_scaled = {2'd0, gy_size, 8'd0};
  wire [21:0] gx_low_bound = gx_kept * 10'd106;
  wire [21:0] gx_high_bound = gx_kept * 10'd618;
  wire        horizontal = gy_scaled < gx_low_bound;
  wire        vertical = gy_scaled > gx_high_bound;

  reg [1:0] direction;

  always @* begin
    if (horizontal)
      direction = 2'd0;
    else if (vertical)
      direction = 2'd2;
    else if (same_sign)
      direction = 2'd1;
    else
      direction = 2'd3;
  end

  always @(posedge clk) begin
    gradient <= {direction, 1'd0, magnitude};
  end

  // GRADIENT WINDOW
  reg [13:0] gradient_taken;

  always @(posedge clk) begin
    gradient_taken <= gradient[13:0];
  end

  always @(posedge clk) begin
    if (gradient_load)
      below_next <= gradient_taken;
  end

  always @(posedge clk) begin
    if (gradient_shift) begin
      above_current <= above_next;
      centre_current <= centre_next;
      below_current <= below_next;
    end
  end

  // NON-MAXIMUM SUPPRESSION AND THRESHOLDS
  wire [13:0] peak = centre_current[13:0];
  wire [1:0]  peak_direction = centre_current[15:14];

  reg [13:0] minus_side;
  reg [13:0] plus_side;

  always @* begin
    case (peak_direction)
      2'd0: begin
        minus_side = left_centre;
        plus_side = right_centre;
      end
      2'd1: begin
        minus_side = left_above;
        plus_side = right_below;
      end
      2'd2: begin
        minus_side = above_current;
        plus_side = below_current;
      end
      default: begin
        minus_side = left_below;
        plus_side = right_above;
      end
    endcase
  end

  wire [14:0] minus_rise = {1'd0, peak} - {1'd0, minus_side};
  wire [14:0] plus_rise = {1'd0, peak} - {1'd0, plus_side};
  wire        is_edge = allowed & ~minus_rise[14] & ~plus_rise[14] & (peak >= t_low);

  reg [13:0] rise_a;
  reg [13:0] rise_b;
  reg        edge_found;
  reg        strong_found;
  reg [1:0]  edge_direction;

  always @(posedge clk) begin
    rise_a <= minus_rise[13:0];
    rise_b <= plus_rise[13:0];
    edge_found <= is_edge;
    strong_found <= is_edge & (peak >= t_high);
    edge_direction <= peak_direction;
  end

  // FIT OPERANDS
  wire [14:0] a_minus_b = {1'd0, rise_a} - {1'd0, rise_b};
  wire [13:0] b_minus_a = rise_b - rise_a;

  reg [13:0] numerator;
  reg [14:0] denominator;
  reg        toward_minus;
  reg        flat;
  reg [3:0]  fit_flags;          // direction, strong, edge

  always @(posedge clk) begin
    numerator <= a_minus_b[14] ? b_minus_a : a_minus_b[13:0];
    denominator <= {1'd0, rise_a} + {1'd0, rise_b};
    toward_minus <= a_minus_b[14];
    flat <= (rise_a == 14'd0) & (rise_b == 14'd0);
    fit_flags <= {edge_direction, strong_found, edge_found};
  end

  // RESTORING DIVIDE
  // Each stage is the Zip CPU divide's unsigned restoring step: subtract the
  // divisor, keep the difference when it does not borrow and set that quotient
  // bit. The remainder moves up a place between stages where that divide moves
  // the divisor down, so every step is 16 bits wide. Stages 4 to 1 give the
  // sixteenths over two and the last stage the round bit.
  function [15:0] restore_step;    // {quotient bit, remainder}
    input [15:0] partial;
    input [14:0] divisor;
    reg   [16:0] trial;
    begin
      trial = {1'd0, partial} - {2'd0, divisor};
      restore_step = trial[16] ? {1'b0, partial[14:0]} : {1'b1, trial[14:0]};
    end
  endfunction

  wire [15:0] step4 = restore_step({2'd0, numerator}, denominator);

  reg [14:0] remainder4;
  reg [14:0] divisor4;
  reg [0:0]  quotient4;
  reg [5:0]  flags4;             // direction, strong, edge, flat, toward minus

  always @(posedge clk) begin
    remainder4 <= step4[14:0];
    divisor4 <= denominator;
    quotient4 <= step4[15];
    flags4 <= {fit_flags, flat, toward_minus};
  end

  wire [15:0] step3 = restore_step({remainder4, 1'd0}, divisor4);

  reg [14:0] remainder3;
  reg [14:0] divisor3;
  reg [1:0]  quotient3;
  reg [5:0]  flags3;

  always @(posedge clk) begin
    remainder3 <= step3[14:0];
    divisor3 <= divisor4;
    quotient3 <= {quotient4, step3[15]};
    flags3 <= flags4;
  end

  wire [15:0] step2 = restore_step({remainder3, 1'd0}, divisor3);

  reg [14:0] remainder2;
  reg [14:0] divisor2;
  reg [2:0]  quotient2;
  reg [5:0]  flags2;

  always @(posedge clk) begin
    remainder2 <= step2[14:0];
    divisor2 <= divisor3;
    quotient2 <= {quotient3, step2[15]};
    flags2 <= flags3;
  end

  wire [15:0] step1 = restore_step({remainder2, 1'd0}, divisor2);

  reg [14:0] remainder1;
  reg [14:0] divisor1;
  reg [3:0]  quotient1;
  reg [5:0]  flags1;

  always @(posedge clk) begin
    remainder1 <= step1[14:0];
    divisor1 <= divisor2;
    quotient1 <= {quotient2, step1[15]};
    flags1 <= flags2;
  end

  wire [15:0] step0 = restore_step({remainder1, 1'd0}, divisor1);

  // EDGE BYTE
  wire [3:0] offset_size = quotient1 + {3'd0, step0[15]};
  wire [4:0] offset = flags1[0] ? 5'd0 - {1'd0, offset_size} : {1'd0, offset_size};

  wire [1:0] out_direction = flags1[5:4];
  wire       out_strong = flags1[3];
  wire       out_edge = flags1[2];
  wire       out_flat = flags1[1];

  always @(posedge clk) begin
    if (~out_edge)
      edge_byte <= 8'h10;
    else if (out_flat)
      edge_byte <= {1'b0, out_direction, 5'b10001};
    else
      edge_byte <= {1'b0, out_direction, offset};
    edge_strong <= out_strong;
  end

endmodule
