// Seed dispatcher: reads a seed group's window once and hands its unvisited seeds to free contexts.
module hsce_seed_dispatch #(
  parameter LINK_LAG = 8
) (
  input  wire            clk,
  input  wire            core_reset,
  input  wire            scan_en,

  // linking frame
  input  wire            link_frame_bit,
  input  wire [4:0]      link_offset,         // slot of the linking frame's row 0
  input  wire [4:0]      link_bank_offset,    // 9 link_offset - 9
  input  wire [12:0]     rows_written,        // rows of the linking frame written, all ones once complete
  input  wire [7:0]      words_written,       // words written of the row after them
  input  wire [12:0]     seed_row_base,       // lowest row that an eight-bit row tag can stand for

  // seed ring
  input  wire            seed_head_valid,
  input  wire [31:0]     seed_head,
  output wire            seed_take,
  input  wire            seed_nearly_full,

  // window reads through the grant
  output wire            read_valid,
  output wire [31:0]     read_banks,          // the group's words, with the rows beside them for a wide read
  output wire [4:0]      read_base,           // bank of the word in the row above
  output wire [4:0]      read_slot,           // slot of the row above
  output wire [2:0]      read_high,           // word / 32
  input  wire            read_grant,
  input  wire [31:0][7:0] bank_open,
  input  wire [31:0][55:0] bank_fields,
  input  wire [31:0]     bank_frame_bit,

  // seeds to the contexts
  output wire            offer_valid,
  output wire [11:0]     offer_row,
  output wire [10:0]     offer_column,
  output wire            offer_single,        // no other edge pixel in its window
  output wire [6:0]      offer_field,
  input  wire            offer_take,

  output wire [31:0]     protect,             // rows guarded, by row modulo 32
  output wire            busy,
  output wire            truncation
);

  localparam IDLE = 2'd0;
  localparam READ = 2'd1;
  localparam SORT = 2'd2;

  wire        gated_clk;

  // FETCH
  reg  [1:0]  state;
  reg  [11:0] row;
  reg  [4:0]  upper_slot;              // slot of the row above
  reg  [4:0]  low_base;                // bank of the low word in the row above
  reg  [31:0] window_banks;            // banks of the low word's window
  reg  [6:0]  group;
  reg  [15:0] mask;
  reg         to_read;                 // the request is still to be granted
  reg  [1:0]  words_read;              // high and low word
  reg         wide;                    // a seed of the group has no other seed beside it

  // read returns
  reg         access_valid;
  reg         data_valid;
  reg  [4:0]  up_bank;                 // banks of the low word and the rows beside it
  reg  [4:0]  middle_bank;
  reg  [4:0]  down_bank;

  // window words as returned, low word in bits 7:0
  reg  [15:0] up_edges;
  reg  [15:0] middle_edges;
  reg  [15:0] down_edges;
  reg  [15:0] middle_open;
  reg  [111:0] middle_fields;

  // OFFER STAGE
  reg         offer_active;
  reg  [11:0] offer_row_q;
  reg  [6:0]  offer_group;
  reg  [15:0] offer_mask;
  reg  [15:0] offer_singles;
  reg  [111:0] offer_fields;

  wire [12:0] head_row;
  wire        head_current;
  wire        head_ready;
  wire        head_early;
  wire        can_take;
  wire        take_head;
  reg  [3:0]  lowest;
  wire [15:0] lowest_mask;
  wire        offer_empties;
  wire        sort_moves;
  wire        offer_traces;
  wire        sort_traces;

  // CLOCK GATE
  assign busy = (state != IDLE) | offer_active | access_valid | data_valid;

  hsce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | seed_head_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // HEAD OF THE SEED RING
  // The next group is read only once every seed before it that needs a trace has gone to a context, so
  // that its visited filter is no older than the traces of those seeds. A group whose seeds are all
  // isolated lets the next one be read while it is offered. While the ring is nearly full, group g goes
  // once the row below it is written through word 2 g + 2, the last word that its windows take in, so the
  // head of a full ring can always go.
  assign head_row = seed_row_base + {5'd0, seed_head[30:23] - seed_row_base[7:0]};
  assign head_current = seed_head_valid & (seed_head[31] == link_frame_bit);
  assign head_early = (rows_written >= head_row + 13'd2)
                    | ((rows_written == head_row + 13'd1) & ({1'b0, words_written} >= {1'b0, seed_head[22:16], 1'b0} + 9'd3));
  assign head_ready = (rows_written >= head_row + 13'(LINK_LAG + 1)) | (seed_nearly_full & head_early);

  assign can_take = ((state == IDLE) & !offer_traces) | ((state == SORT) & !offer_active & !sort_traces);
  assign take_head = can_take & head_current & head_ready;
  assign seed_take = take_head;

  // The high word's banks lie one on from the low word's in each row.
  wire [4:0]  up_high_bank = up_bank + 5'd1;
  wire [4:0]  middle_high_bank = middle_bank + 5'd1;
  wire [4:0]  down_high_bank = down_bank + 5'd1;
  wire [1:0]  middle_lost = {bank_frame_bit[middle_high_bank] != link_frame_bit,
                             bank_frame_bit[middle_bank] != link_frame_bit};
  wire [1:0]  outer_lost = {(bank_frame_bit[up_high_bank] != link_frame_bit) | (bank_frame_bit[down_high_bank] != link_frame_bit),
                            (bank_frame_bit[up_bank] != link_frame_bit) | (bank_frame_bit[down_bank] != link_frame_bit)};
  wire        read_lost = (state == READ) & data_valid & ((words_read & (middle_lost | (wide ? outer_lost : 2'b00))) != 2'b00);

  // WINDOW READS
  // A word is read when the group has seeds in it or in the next word's pixel beside it, so that the
  // window of every seed is known but at the group's outer columns. The rows above and below are read
  // only for a group that can hold an isolated seed, since the wider window holds off more steps. Both
  // words are read in one access, the high word's banks one on from the low word's in each row, which
  // the grant places as far words.
  assign read_valid = (state == READ) & to_read;
  assign read_banks = (words_read[0] ? window_banks : 32'd0)
                    | (words_read[1] ? {window_banks[30:0], window_banks[31]} : 32'd0);
  assign read_base = low_base;
  assign read_slot = upper_slot;
  assign read_high = group[6:4];

  function automatic lone(input [15:0] seeds);
    begin
      lone = (seeds & ~{seeds[14:0], 1'b0} & ~{1'b0, seeds[15:1]}) != 16'd0;
    end
  endfunction

  // Word w of row r lies in bank (w + 9 (r + link_offset)) mod 32, so the low word's base in the row above
  // is 2 g + 9 (r + link_offset - 1).
  function automatic [4:0] base_of(input [4:0] row_low, input [3:0] group_low, input [4:0] bank_offset);
    begin
      base_of = {group_low, 1'b0} + row_low + {row_low[1:0], 3'd0} + bank_offset;
    end
  endfunction

  function automatic [31:0] window(input [4:0] upper, input three);
    begin
      window = 32'd0;
      window[upper + 5'd9] = 1'b1;
      window[upper] = three;
      window[upper + 5'd18] = three;
    end
  endfunction

  function automatic [7:0] edges(input [55:0] fields);
    begin
      for (int p = 0; p < 8; p = p + 1)
        edges[p] = fields[7 * p +: 5] != 5'b10000;
    end
  endfunction

  // Each bank's edge bits are formed once and then selected, so the six selects carry eight bits each.
  reg  [31:0][7:0] bank_edges;

  always @(*) begin
    for (int b = 0; b < 32; b = b + 1)
      bank_edges[b] = edges(bank_fields[b]);
  end

  always @(posedge gated_clk) begin
    if (data_valid) begin
      up_edges <= {bank_edges[up_high_bank], bank_edges[up_bank]};
      middle_edges <= {bank_edges[middle_high_bank], bank_edges[middle_bank]};
      down_edges <= {bank_edges[down_high_bank], bank_edges[down_bank]};
      middle_open <= {bank_open[middle_high_bank], bank_open[middle_bank]};
      middle_fields <= {bank_fields[middle_high_bank], bank_fields[middle_bank]};
    end
  end

  // SORT
  // A seed whose west neighbour in the group is an unvisited seed too is left to that neighbour's trace,
  // whose first step takes it, so that a strong edge along a row does not start a trace at every pixel.
  // A seed with no other edge pixel in its window can be reached by no trace, so its context sends it as
  // a one-point segment without a step. Columns outside the words read count as edges.
  wire [15:0] open_seeds = mask & middle_open;
  wire [15:0] thinned = open_seeds & ~{open_seeds[14:0], 1'b0};
  wire [15:0] known = {{8{words_read[1]}}, {8{words_read[0]}}};
  wire [17:0] up_row = {1'b1, up_edges | ~known, 1'b1};
  wire [17:0] middle_row = {1'b1, middle_edges | ~known, 1'b1};
  wire [17:0] down_row = {1'b1, down_edges | ~known, 1'b1};
  reg  [15:0] isolated;

  always @(*) begin
    for (int k = 0; k < 16; k = k + 1)
      isolated[k] = wide & !(|up_row[k +: 3]) & !(|down_row[k +: 3]) & !middle_row[k] & !middle_row[k + 2];
  end

  // Seeds that need a trace go first, so that the next group can be read while the isolated ones leave.
  wire [15:0] offer_needs_trace = offer_mask & ~offer_singles;
  wire [15:0] offer_order = (offer_needs_trace != 16'd0) ? offer_needs_trace : offer_mask;

  assign sort_moves = (state == SORT) & (!offer_active | offer_empties);
  assign offer_traces = offer_active & (offer_needs_trace != 16'd0);
  assign sort_traces = (thinned & ~isolated) != 16'd0;

  // OFFERS
  always @(*) begin
    lowest = 4'd0;
    for (int i = 15; i >= 0; i = i - 1) begin
      if (offer_order[i])
        lowest = i[3:0];
    end
  end

  assign lowest_mask = 16'd1 << lowest;
  assign offer_valid = offer_active & (offer_mask != 16'd0);
  assign offer_row = offer_row_q;
  assign offer_column = {offer_group, lowest};
  assign offer_field = offer_fields[7 * lowest +: 7];

  // Isolated seeds are offered last, so the offer is isolated once no seed that needs a trace is left. This
  // keeps the priority encoder out of the contexts' task enable.
  assign offer_single = offer_needs_trace == 16'd0;
  assign offer_empties = (offer_mask & ~(offer_take ? lowest_mask : 16'd0)) == 16'd0;

  // The group's window rows, and the three rows above them that its traces may climb into, stay guarded
  // from its take until the last seed has gone to a context. Rows are marked by their number modulo 32.
  function automatic [31:0] guard(input [4:0] row_low);
    begin
      guard = 32'd0;
      for (int k = -4; k <= 1; k = k + 1)
        guard[row_low + 5'(k)] = 1'b1;
    end
  endfunction

  assign protect = (((state == READ) | (state == SORT)) ? guard(row[4:0]) : 32'd0)
                 | (offer_active ? guard(offer_row_q[4:0]) : 32'd0);
  assign truncation = read_lost;

  // OFFER SEQUENCE
  always @(posedge gated_clk) begin
    if (core_reset) begin
      offer_active <= 1'b0;
    end else if (sort_moves) begin
      offer_active <= thinned != 16'd0;
      offer_row_q <= row;
      offer_group <= group;
      offer_mask <= thinned;
      offer_singles <= thinned & isolated;
      offer_fields <= middle_fields;
    end else if (offer_active) begin
      if (offer_take)
        offer_mask <= offer_mask & ~lowest_mask;
      if (offer_empties)
        offer_active <= 1'b0;
    end
  end

  // WINDOW MASKS
  // The masks load in every cycle in which a group may be taken, so that their enable waits for no row
  // comparison. Only the read state uses them, and a take always enters it with them loaded.
  always @(posedge gated_clk) begin
    if (can_take) begin
      low_base <= base_of(head_row[4:0], seed_head[19:16], link_bank_offset);
      window_banks <= window(base_of(head_row[4:0], seed_head[19:16], link_bank_offset), lone(seed_head[15:0]));
    end
  end

  // FETCH SEQUENCE
  always @(posedge gated_clk) begin
    if (core_reset) begin
      state <= IDLE;
      to_read <= 1'b0;
      access_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      access_valid <= read_valid & read_grant;
      data_valid <= access_valid;
      up_bank <= low_base;
      middle_bank <= low_base + 5'd9;
      down_bank <= low_base + 5'd18;

      if (take_head) begin
        row <= head_row[11:0];
        upper_slot <= head_row[4:0] + link_offset - 5'd1;
        group <= seed_head[22:16];
        mask <= seed_head[15:0];
        to_read <= 1'b1;
        words_read <= {|seed_head[15:7], |seed_head[8:0]};
        wide <= lone(seed_head[15:0]);
        state <= READ;
      end else begin
        case (state)
          READ: begin
            if (read_valid & read_grant)
              to_read <= 1'b0;
            if (read_lost)
              state <= IDLE;
            else if (data_valid)
              state <= SORT;
          end

          SORT: begin
            if (sort_moves)
              state <= IDLE;
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

endmodule
