// Image and gradient row buffers whose macros change roles row by row.
module hsce_line_buffers (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,
  input  wire         advance,

  // IMAGE ROWS
  input  wire         image_valid,
  input  wire [7:0]   image_beat,
  input  wire [127:0] image_data,
  output reg  [383:0] image_rows,       // the four stored rows at the beat, newest first, 96 bits each

  // GRADIENT ROWS
  input  wire         gradient_valid,
  input  wire [7:0]   gradient_beat,
  input  wire [127:0] gradient_data,
  output reg  [127:0] gradient_centre,  // the row before the one written, direction and magnitude
  output reg  [111:0] gradient_above    // the row before that, magnitudes only
);

  genvar k;
  genvar i;

  // CLOCK GATE
  reg  image_read;
  reg  gradient_read;
  wire gated_clk;
  wire gate_enable = (advance & (image_valid | image_read | gradient_valid | gradient_read)) | core_reset;

  hsce_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ROTATION
  // Row r goes into image macro r mod 5 and gradient macro r mod 3, so each macro
  // is written for one row and read for the next four or two.
  reg [2:0] image_slot;
  reg [2:0] image_slot_read;
  reg [1:0] gradient_slot;
  reg [1:0] gradient_slot_read;

  always @(posedge gated_clk) begin
    if (core_reset) begin
      image_slot <= 3'd0;
      gradient_slot <= 2'd0;
      image_read <= 1'b0;
      gradient_read <= 1'b0;
    end else begin
      if (image_valid & (image_beat == 8'd255))
        image_slot <= (image_slot == 3'd4) ? 3'd0 : image_slot + 3'd1;
      if (gradient_valid & (gradient_beat == 8'd255))
        gradient_slot <= (gradient_slot == 2'd2) ? 2'd0 : gradient_slot + 2'd1;
      image_read <= image_valid;
      gradient_read <= gradient_valid;
    end
  end

  always @(posedge gated_clk) begin
    image_slot_read <= image_slot;
    gradient_slot_read <= gradient_slot;
  end

  // IMAGE MACROS
  wire [127:0] image_word [0:4];

  generate
    for (k = 0; k < 5; k = k + 1) begin : image_g
      hsce_sram_256x128 u_ram (
        .clk        (gated_clk),
        .enable     (image_valid),
        .write      (image_slot == k),
        .address    (image_beat),
        .write_data (image_data),
        .read_data  (image_word[k])
      );
    end
  endgenerate

  // Pixels of macro k, without the four zero bits of each slot.
  wire [95:0] image_pixels [0:4];

  generate
    for (k = 0; k < 5; k = k + 1) begin : image_pixel_g
      for (i = 0; i < 8; i = i + 1) begin : slot_g
        assign image_pixels[k][12*i +: 12] = image_word[k][16*i +: 12];
      end
    end
  endgenerate

  // Age a lives in macro (slot - a) mod 5.
  reg [383:0] image_ordered;

  always @* begin
    case (image_slot_read)
      3'd0: image_ordered = {image_pixels[1], image_pixels[2], image_pixels[3], image_pixels[4]};
      3'd1: image_ordered = {image_pixels[2], image_pixels[3], image_pixels[4], image_pixels[0]};
      3'd2: image_ordered = {image_pixels[3], image_pixels[4], image_pixels[0], image_pixels[1]};
      3'd3: image_ordered = {image_pixels[4], image_pixels[0], image_pixels[1], image_pixels[2]};
      default: image_ordered = {image_pixels[0], image_pixels[1], image_pixels[2], image_pixels[3]};
    endcase
  end

  always @(posedge gated_clk) begin
    image_rows <= image_ordered;
  end

  // GRADIENT MACROS
  wire [127:0] gradient_word [0:2];

  generate
    for (k = 0; k < 3; k = k + 1) begin : grad_g
      hsce_sram_256x128 u_ram (
        .clk        (gated_clk),
        .enable     (gradient_valid),
        .write      (gradient_slot == k),
        .address    (gradient_beat),
        .write_data (gradient_data),
        .read_data  (gradient_word[k])
      );
    end
  endgenerate

  reg [127:0] centre_word;
  reg [127:0] above_word;

  always @* begin
    case (gradient_slot_read)
      2'd0: begin
        centre_word = gradient_word[2];
        above_word = gradient_word[1];
      end
      2'd1: begin
        centre_word = gradient_word[0];
        above_word = gradient_word[2];
      end
      default: begin
        centre_word = gradient_word[1];
        above_word = gradient_word[0];
      end
    endcase
  end

  // These hold the last beat read, which the lanes keep as the next beat of their window.
  wire [111:0] above_magnitudes;

  generate
    for (i = 0; i < 8; i = i + 1) begin : above_g
      assign above_magnitudes[14*i +: 14] = above_word[16*i +: 14];
    end
  endgenerate

  always @(posedge gated_clk) begin
    if (gradient_read) begin
      gradient_centre <= centre_word;
      gradient_above <= above_magnitudes;
    end
  end

endmodule
