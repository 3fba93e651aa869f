// Seed dispatcher: reads a seed group's words once and hands its unvisited seeds to free contexts.
module hsce_seed_dispatch #(
  parameter LINK_LAG = 8
) (
  input  wire            clk,
  input  wire            core_reset,
  input  wire            scan_en,

  // linking frame
  input  wire            link_frame_bit,
  input  wire [12:0]     rows_written,        // rows of the linking frame written, 4096 once complete
  input  wire [12:0]     seed_row_base,       // lowest row that an eight-bit row tag can stand for

  // seed ring
  input  wire            seed_head_valid,
  input  wire [31:0]     seed_head,
  output wire            seed_take,
  input  wire            seed_nearly_full,
  input  wire            seed_crowded,

  // deferred groups, woken from the park ring
  input  wire            woken_valid,
  input  wire [11:0]     woken_row,
  input  wire [22:0]     woken_group,         // group and strong mask
  output wire            woken_take,

  // deferral into the park ring
  output wire            defer_valid,
  output wire [11:0]     defer_row,
  output wire [30:0]     defer_data,
  input  wire            defer_ready,
  output wire            defer_reserve,
  input  wire            defer_room,

  // word reads through the grant
  output wire            read_valid,
  output wire [4:0]      read_bank,
  output wire [7:0]      read_word,
  input  wire            read_grant,
  input  wire [31:0][7:0] bank_open,
  input  wire [31:0]     bank_frame_bit,

  // seeds to the contexts
  output wire            offer_valid,
  output wire [11:0]     offer_row,
  output wire [10:0]     offer_column,
  input  wire            offer_take,

  output wire [31:0]     protect,
  output wire            busy,
  output wire            truncation
);

  localparam IDLE = 3'd0;
  localparam READ = 3'd1;
  localparam THIN = 3'd2;
  localparam OFFER = 3'd3;
  localparam DEFER = 3'd4;

  wire        gated_clk;

  reg  [2:0]  state;
  reg  [11:0] row;
  reg  [6:0]  group;
  reg  [15:0] mask;
  reg  [1:0]  to_read;                 // words still to request, high and low
  reg  [1:0]  to_return;               // words still to arrive
  reg         deferral_reserved;

  // read returns
  reg         access_valid;
  reg         access_high;
  reg         data_valid;
  reg         data_high;

  wire [12:0] head_row;
  wire        head_current;
  wire        head_ready;
  wire        take_woken;
  wire        take_head;
  wire        read_high;
  wire [7:0]  returned;
  reg  [3:0]  lowest;
  wire [15:0] lowest_mask;

  // CLOCK GATE
  assign busy = (state != IDLE) | access_valid | data_valid;

  hsce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | woken_valid | seed_head_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // HEAD OF THE SEED RING
  assign head_row = seed_row_base + {5'd0, seed_head[30:23] - seed_row_base[7:0]};
  assign head_current = seed_head_valid & (seed_head[31] == link_frame_bit);
  assign head_ready = (rows_written >= head_row + 13'(LINK_LAG + 1))
                    | (seed_nearly_full & (rows_written >= head_row + 13'd2));

  assign take_woken = (state == IDLE) & woken_valid;
  assign take_head = (state == IDLE) & !woken_valid & head_current & (head_ready | seed_crowded);
  assign woken_take = take_woken;
  assign seed_take = take_head;

  // DEFERRAL
  assign defer_reserve = (state == DEFER) & !deferral_reserved & defer_room;
  assign defer_valid = (state == DEFER) & deferral_reserved;
  assign defer_row = row;
  assign defer_data = {2'b11, 2'b00, group, 4'd0, mask};
  wire        defer_dropped = (state == DEFER) & !deferral_reserved & !defer_room;
  wire        read_lost = (state == READ) & data_valid & (bank_frame_bit[row[4:0]] != link_frame_bit);

  // WORD READS
  assign read_high = !to_read[0];
  assign read_valid = (state == READ) & (to_read != 2'd0);
  assign read_bank = row[4:0];
  assign read_word = {group, read_high};
  assign returned = bank_open[row[4:0]];

  // OFFERS
  always @(*) begin
    lowest = 4'd0;
    for (int i = 15; i >= 0; i = i - 1) begin
      if (mask[i])
        lowest = i[3:0];
    end
  end

  assign lowest_mask = 16'd1 << lowest;
  assign offer_valid = (state == OFFER) & (mask != 16'd0);
  assign offer_row = row;
  assign offer_column = {group, lowest};

  // The group's window rows, and the three rows above them that its traces may climb into, stay guarded
  // from its take until the last seed has gone to a context.
  reg  [31:0] guard;

  always @(*) begin
    guard = 32'd0;
    for (int k = -4; k <= 1; k = k + 1)
      guard[row[4:0] + 5'(k)] = 1'b1;
  end

  assign protect = ((state == READ) | (state == THIN) | (state == OFFER)) ? guard : 32'd0;
  assign truncation = defer_dropped | read_lost;

  // SEQUENCE
  always @(posedge gated_clk) begin
    if (core_reset) begin
      state <= IDLE;
      to_read <= 2'd0;
      to_return <= 2'd0;
      deferral_reserved <= 1'b0;
      access_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      access_valid <= read_valid & read_grant;
      access_high <= read_high;
      data_valid <= access_valid;
      data_high <= access_high;

      case (state)
        IDLE: begin
          if (take_woken) begin
            row <= woken_row;
            group <= woken_group[22:16];
            mask <= woken_group[15:0];
            to_read <= {|woken_group[15:8], |woken_group[7:0]};
            to_return <= {|woken_group[15:8], |woken_group[7:0]};
            state <= READ;
          end else if (take_head) begin
            row <= head_row[11:0];
            group <= seed_head[22:16];
            mask <= seed_head[15:0];
            to_read <= {|seed_head[15:8], |seed_head[7:0]};
            to_return <= {|seed_head[15:8], |seed_head[7:0]};
            deferral_reserved <= 1'b0;
            state <= head_ready ? READ : DEFER;
          end
        end

        READ: begin
          if (read_valid & read_grant)
            to_read <= read_high ? 2'd0 : {to_read[1], 1'b0};
          if (data_valid) begin
            if (data_high) begin
              mask[15:8] <= mask[15:8] & returned;
              to_return[1] <= 1'b0;
            end else begin
              mask[7:0] <= mask[7:0] & returned;
              to_return[0] <= 1'b0;
            end
          end
          if (read_lost)
            state <= IDLE;
          else if (data_valid & ((data_high ? to_return[0] : to_return[1]) == 1'b0))
            state <= THIN;
        end

        // A seed whose west neighbour in the group is an unvisited seed too is left to that neighbour's
        // trace, whose first step takes it, so that a strong edge along a row does not start a trace at
        // every pixel.
        THIN: begin
          mask <= mask & ~{mask[14:0], 1'b0};
          state <= OFFER;
        end

        OFFER: begin
          if (offer_take)
            mask <= mask & ~lowest_mask;
          if ((mask & ~(offer_take ? lowest_mask : 16'd0)) == 16'd0)
            state <= IDLE;
        end

        DEFER: begin
          if (defer_reserve)
            deferral_reserved <= 1'b1;
          if (defer_dropped | (defer_valid & defer_ready))
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
