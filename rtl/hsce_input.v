// Pixel stream port with beat and row counting, side-band checks and frame open and close.
module hsce_input (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         core_reset_n,
  input  wire         scan_en,

  // PIXEL PORT
  input  wire [127:0] s_pix_tdata,
  input  wire         s_pix_tvalid,
  output wire         s_pix_tready,
  input  wire         s_pix_tlast,
  input  wire [1:0]   s_pix_tuser,

  // BEATS TO THE LANES
  output wire         pix_valid,
  output wire [127:0] pix_data,
  output wire [7:0]   pix_beat,
  output wire [11:0]  pix_row,
  output wire         pix_frame_bit,
  output wire         pix_last,
  input  wire         front_ready,

  // CONFIGURATION COPY
  output reg          cfg_request,
  output reg          cfg_request_bit,
  input  wire [1:0]   cfg_ready,

  // INPUT ERRORS
  output reg  [1:0]   input_error,    // errors found at a beat, 0 to 3
  output reg          input_frame_closed,
  input  wire         frame_released  // a frame-end record has been sent
);

  localparam ENTRY = 119;

  genvar i;

  // BOUNDARY REGISTERS
  // They capture every cycle with nothing in front of them. A beat counts only
  // where the registered copy of s_pix_tready was high at the same edge.
  wire [95:0] port_pixels;
  reg  [95:0] port_data;
  reg         port_valid;
  reg         port_ready;
  reg         port_last;
  reg  [1:0]  port_user;

  generate
    for (i = 0; i < 8; i = i + 1) begin : pixel_g
      assign port_pixels[12*i +: 12] = s_pix_tdata[16*i +: 12];
    end
  endgenerate

  always @(posedge clk) begin
    port_data <= port_pixels;
    port_valid <= s_pix_tvalid;
    port_ready <= s_pix_tready;
    port_last <= s_pix_tlast;
    port_user <= s_pix_tuser;
  end

  wire accepted = port_valid & port_ready;

  // CLOCK GATE
  reg  [1:0] count;
  wire       gated_clk;
  wire       gate_enable = accepted | (count != 2'd0) | cfg_request | (input_error != 2'd0) | input_frame_closed
                         | frame_released | core_reset;

  hsce_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // BEAT AND ROW COUNT
  reg  [7:0]  beat_count;
  reg  [11:0] row_count;
  reg         frame_open;
  reg         frame_bit;        // the first frame after reset turns it to 0

  wire row_end = beat_count == 8'd255;
  wire opening = ~frame_open & (beat_count == 8'd0) & port_user[0];
  wire in_frame = frame_open | opening;
  wire closing = frame_open & row_end & (port_user[1] | (row_count == 12'd4095));
  wire push = accepted & in_frame;

  always @(posedge gated_clk) begin
    if (core_reset) begin
      beat_count <= 8'd0;
      frame_open <= 1'b0;
      frame_bit <= 1'b1;
    end else if (accepted) begin
      beat_count <= beat_count + 8'd1;
      frame_open <= opening | (frame_open & ~closing);
      if (opening)
        frame_bit <= ~frame_bit;
    end
  end

  always @(posedge gated_clk) begin
    if (accepted & opening)
      row_count <= 12'd0;
    else if (accepted & frame_open & row_end)
      row_count <= row_count + 12'd1;
  end

  // SIDE-BAND CHECKS
  // A tuser bit that neither opens nor closes a frame is ignored and counted.
  wire error_tlast = port_last ^ row_end;
  wire error_first = port_user[0] & ~opening;
  wire error_last = port_user[1] & ~(frame_open & row_end);
  wire error_discard = ~frame_open & (beat_count == 8'd0) & ~port_user[0];
  wire error_forced = frame_open & row_end & ~port_user[1] & (row_count == 12'd4095);

  // At most three of them can hold at one beat.
  wire [1:0] error_sum = {1'b0, error_tlast} + {1'b0, error_first} + {1'b0, error_last}
                       + {1'b0, error_discard} + {1'b0, error_forced};

  // The closing beat's errors come with the close, so that they count for its frame.
  always @(posedge gated_clk) begin
    if (core_reset) begin
      input_error <= 2'd0;
      input_frame_closed <= 1'b0;
    end else begin
      input_error <= accepted ? error_sum : 2'd0;
      input_frame_closed <= accepted & closing;
    end
  end

  // CONFIGURATION REQUEST
  always @(posedge gated_clk) begin
    if (core_reset)
      cfg_request <= 1'b0;
    else
      cfg_request <= accepted & opening;
  end

  always @(posedge gated_clk) begin
    if (accepted & opening)
      cfg_request_bit <= ~frame_bit;
  end

  // BEAT QUEUE
  reg  [ENTRY-1:0] slot0;
  reg  [ENTRY-1:0] slot1;
  reg  [ENTRY-1:0] slot2;
  reg  [1:0]       write_slot;
  reg  [1:0]       read_slot;
  reg  [ENTRY-1:0] head;

  wire             entry_bit = opening ? ~frame_bit : frame_bit;
  wire [11:0]      entry_row = opening ? 12'd0 : row_count;
  wire             entry_due = (entry_row == 12'd3) & (beat_count == 8'd0);
  wire [ENTRY-1:0] entry = {entry_due, closing, entry_bit, entry_row, beat_count, port_data};

  always @* begin
    case (read_slot)
      2'd0: head = slot0;
      2'd1: head = slot1;
      default: head = slot2;
    endcase
  end

  wire [95:0] head_pixels = head[95:0];
  assign pix_beat = head[103:96];
  assign pix_row = head[115:104];
  assign pix_frame_bit = head[116];
  assign pix_last = head[117];
  wire   head_due = head[118];

  generate
    for (i = 0; i < 8; i = i + 1) begin : slot_g
      assign pix_data[16*i +: 16] = {4'd0, head_pixels[12*i +: 12]};
    end
  endgenerate

  // The frame's first edge row is due with beat 0 of row 3, which waits for the
  // frame's configuration copy. cfg_ready is taken a cycle early, and the beat
  // is marked as it enters the queue, to keep both off the pop and the ready.
  reg [1:0] copy_ready;

  always @(posedge gated_clk) begin
    copy_ready <= cfg_ready;
  end

  wire copy_missing = head_due & ~copy_ready[pix_frame_bit];

  assign pix_valid = (count != 2'd0) & ~copy_missing;

  wire pop = pix_valid & front_ready;
  wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

  always @(posedge gated_clk) begin
    if (push & (write_slot == 2'd0))
      slot0 <= entry;
    if (push & (write_slot == 2'd1))
      slot1 <= entry;
    if (push & (write_slot == 2'd2))
      slot2 <= entry;
  end

  always @(posedge gated_clk) begin
    if (core_reset) begin
      count <= 2'd0;
      write_slot <= 2'd0;
      read_slot <= 2'd0;
    end else begin
      count <= count_next;
      if (push)
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      if (pop)
        read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
    end
  end

  // CLOSED FRAMES
  // Frames of one to three rows write no edge row, so nothing further on holds the input behind them. The
  // input stops while five closed frames wait for their frame-end records, which keeps a sixth from closing
  // and bounds the frame numbers, copy counts and error counts that follow it. The closing beat is at least
  // 256 beats after the fifth frame's, so the count's two cycles of delay are of no concern.
  reg  [2:0] frames_waiting;
  wire       frames_held = frames_waiting >= 3'd5;

  always @(posedge gated_clk) begin
    if (core_reset)
      frames_waiting <= 3'd0;
    else
      frames_waiting <= frames_waiting + {2'd0, input_frame_closed} - {2'd0, frame_released};
  end

  // READY
  // s_pix_tready is decided a cycle ahead and the boundary registers add one
  // more, so two beats can arrive after the queue stops. Three slots cover them
  // and keep a beat a cycle.
  wire ready_next = ~core_reset & ~frames_held & (({1'b0, count_next} + {2'b0, s_pix_tready}) <= 3'd2);

  hsce_async_flop u_ready (
    .clk     (clk),
    .clear_n (core_reset_n),
    .d       (ready_next),
    .q       (s_pix_tready)
  );

endmodule
