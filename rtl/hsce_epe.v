// Edge placement error unit: gauge lists, point matching, gauge statistics and results.
module hsce_epe #(
  parameter N_LINKERS = 4
) (
  input  wire             clk,
  input  wire             core_reset,
  input  wire             core_reset_n,
  input  wire             scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [63:0]      s_gauge_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  wire             s_gauge_tvalid,
  input  wire             s_gauge_tlast,
  output wire             s_gauge_tready,
  input  wire [1:0][11:0] cfg_tolerance,
  input  wire [1:0]       epe_point_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [1:0][63:0] epe_point,
  // verilator lint_on UNUSEDSIGNAL
  output reg              epe_point_ready,
  input  wire             epe_frame_done,
  input  wire             epe_frame_bit,
  output wire             gauge_valid,
  output wire [127:0]     gauge_beat,
  input  wire             gauge_ready,
  output reg              gauge_done,
  output wire [15:0]      gauge_errors,
  output wire [8:0]       gauges_accepted
);

  localparam CONTEXTS = 2 * N_LINKERS;

  localparam LOAD = 1'b0;
  localparam FINISH = 1'b1;

  localparam [2:0] MEASURE = 3'd0;
  localparam [2:0] SETTLE = 3'd1;
  localparam [2:0] READ = 3'd2;
  localparam [2:0] DRAIN = 3'd3;
  localparam [2:0] RESULT = 3'd4;

  // GAUGE PORT
  reg [25:0] port_data;
  reg        port_valid;
  reg        port_last;
  reg        port_ready_seen;

  always @(posedge clk) begin
    port_data <= s_gauge_tdata[25:0];
    port_valid <= s_gauge_tvalid;
    port_last <= s_gauge_tlast;
    port_ready_seen <= s_gauge_tready;
  end

  wire port_take = port_valid && port_ready_seen;

  // CLOCK GATE
  wire gated_clk;
  wire busy;

  hsce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | core_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // GAUGE QUEUE
  reg  [2:0][26:0] queue_data;
  reg  [1:0]       queue_write;
  reg  [1:0]       queue_read;
  reg  [1:0]       queue_count;
  wire             queue_pop;
  wire [1:0]       queue_count_next = queue_count + {1'b0, port_take} - {1'b0, queue_pop};

  always @(posedge gated_clk) begin
    if (core_reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (port_take)
        queue_write <= queue_write == 2'd2 ? 2'd0 : queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read == 2'd2 ? 2'd0 : queue_read + 2'd1;
      queue_count <= queue_count_next;
    end
  end

  always @(posedge gated_clk) begin
    if (port_take)
      queue_data[queue_write] <= {port_last, port_data};
  end

  // LOADER WORDS
  // A word waits here until both gauge buffers have taken it. Each buffer has
  // its own read pointer and takes its next word in a cycle in which no lookup
  // or fill reads it.
  reg  [3:0][63:0] word_queue;              // address (63:56), data (55:0)
  reg  [2:0]       word_write;
  reg  [1:0][2:0]  word_read;
  wire [1:0][2:0]  words_held;
  wire [1:0]       word_store;
  wire             push_first;
  wire             push_second;
  wire [63:0]      first_word;
  wire [63:0]      second_word;

  assign words_held[0] = word_write - word_read[0];
  assign words_held[1] = word_write - word_read[1];

  wire       room_for_one = words_held[0] != 3'd4 && words_held[1] != 3'd4;
  wire       room_for_two = words_held[0] <= 3'd2 && words_held[1] <= 3'd2;
  wire       words_empty = words_held[0] == 3'd0 && words_held[1] == 3'd0;
  wire [2:0] words_pushed = {2'd0, push_first} + {2'd0, push_second};
  wire [2:0] held_next_0 = words_held[0] + words_pushed - {2'd0, word_store[0]};
  wire [2:0] held_next_1 = words_held[1] + words_pushed - {2'd0, word_store[1]};
  wire       words_full_next = held_next_0 == 3'd4 || held_next_1 == 3'd4;
  integer    b;

  always @(posedge gated_clk) begin
    if (core_reset) begin
      word_write <= 3'd0;
      word_read <= {2{3'd0}};
    end else begin
      word_write <= word_write + words_pushed;
      for (b = 0; b < 2; b = b + 1) begin
        if (word_store[b])
          word_read[b] <= word_read[b] + 3'd1;
      end
    end
  end

  always @(posedge gated_clk) begin
    if (push_first)
      word_queue[word_write[1:0]] <= first_word;
    if (push_second)
      word_queue[word_write[1:0] + 2'd1] <= second_word;
  end

  // LIST BOOKKEEPING
  // held_lists counts lists whose last beat has passed the port and whose
  // buffer half is not yet released. The port's own last beat is counted at
  // once, so that the ready falls in the cycle after the second list ends.
  reg  [1:0]       held_lists;
  reg              load_bit;
  reg              meas_bit;
  reg  [1:0]       list_complete;
  reg  [1:0][8:0]  list_count;
  reg  [1:0][15:0] list_errors;
  reg  [1:0][63:0] row_present;
  wire             release_list;
  wire [1:0]       held_next = held_lists + {1'b0, port_take && port_last} - {1'b0, release_list};
  wire             list_end_now = s_gauge_tvalid && s_gauge_tready && s_gauge_tlast;
  wire [2:0]       queue_claim = {1'b0, queue_count_next} + {2'b00, s_gauge_tready};
  wire [2:0]       lists_after = {1'b0, held_next} + {2'b00, list_end_now};
  wire             gauge_ready_next = queue_claim <= 3'd2 && lists_after <= 3'd1 && !words_full_next;

  hsce_async_flop u_gauge_ready (
    .clk     (clk),
    .clear_n (core_reset_n),
    .d       (gauge_ready_next),
    .q       (s_gauge_tready)
  );

  always @(posedge gated_clk) begin
    if (core_reset)
      held_lists <= 2'd0;
    else
      held_lists <= held_next;
  end

  // LOADER
  // A list fills one half of each buffer, chosen by its frame bit: four
  // entries a word in words 0 to 63, and the tile-row records in words 64 to
  // 127. A gauge that opens a tile row while completing a word pushes two words.
  reg         load_state;
  reg  [8:0]  load_count;
  reg  [15:0] load_errors;
  reg  [10:0] last_tile;
  reg         row_open;
  reg  [5:0]  row_number;
  reg  [7:0]  row_first;
  reg  [31:0] row_mask;
  reg  [41:0] word_entries;
  reg         word_waiting;

  reg  [26:0] head;

  always @* begin
    case (queue_read)
      2'd0:    head = queue_data[0];
      2'd1:    head = queue_data[1];
      default: head = queue_data[2];
    endcase
  end

  wire [10:0] head_x = head[10:0];
  wire [11:0] head_y = head[22:11];
  wire [1:0]  head_normal = head[24:23];
  wire        head_null = head[25];
  wire        head_last = head[26];
  wire [10:0] head_tile = {head_y[11:6], head_x[10:6]};
  wire [13:0] head_entry = {head_normal, head_y[5:0], head_x[5:0]};
  wire        head_in_order = load_count == 9'd0 || head_tile > last_tile;
  wire        head_accept = !head_null && head_in_order && !load_count[8];
  wire        head_error = !head_null && !head_accept;
  wire        head_new_row = !row_open || head_y[11:6] != row_number;
  wire        head_row_write = head_accept && row_open && head_y[11:6] != row_number;
  wire        head_word_write = head_accept && load_count[1:0] == 2'd3;

  wire head_room = head_row_write && head_word_write ? room_for_two : room_for_one;

  assign queue_pop = load_state == LOAD && queue_count != 2'd0 && head_room;

  wire finish_word = load_state == FINISH && room_for_one && word_waiting;
  wire finish_row = load_state == FINISH && room_for_one && !word_waiting && row_open;
  wire finish_done = load_state == FINISH && !word_waiting && !row_open && words_empty;

  wire        row_push = (queue_pop && head_row_write) || finish_row;
  wire        entries_push = (queue_pop && head_word_write) || finish_word;
  wire [13:0] last_entry = finish_word ? 14'd0 : head_entry;
  wire [63:0] row_word = {load_bit, 1'b1, row_number, 16'd0, row_first, row_mask};
  wire [63:0] entries_word = {load_bit, 1'b0, load_count[7:2], last_entry, word_entries};

  assign push_first = row_push || entries_push;
  assign push_second = row_push && entries_push;
  assign first_word = row_push ? row_word : entries_word;
  assign second_word = entries_word;

  always @(posedge gated_clk) begin
    if (core_reset) begin
      load_state <= LOAD;
      load_bit <= 1'b0;
      load_count <= 9'd0;
      load_errors <= 16'd0;
      row_open <= 1'b0;
      word_waiting <= 1'b0;
    end else if (queue_pop) begin
      if (head_last)
        load_state <= FINISH;
      if (head_error && load_errors != 16'hFFFF)
        load_errors <= load_errors + 16'd1;
      if (head_accept) begin
        load_count <= load_count + 9'd1;
        word_waiting <= load_count[1:0] != 2'd3;
        if (head_new_row)
          row_open <= 1'b1;
      end
    end else if (finish_word) begin
      word_waiting <= 1'b0;
    end else if (finish_row) begin
      row_open <= 1'b0;
    end else if (finish_done) begin
      load_state <= LOAD;
      load_bit <= !load_bit;
      load_count <= 9'd0;
      load_errors <= 16'd0;
    end
  end

  always @(posedge gated_clk) begin
    if (queue_pop && head_accept) begin
      last_tile <= head_tile;
      case (load_count[1:0])
        2'd0:    word_entries[13:0] <= head_entry;
        2'd1:    word_entries[27:14] <= head_entry;
        2'd2:    word_entries[41:28] <= head_entry;
        default: ;
      endcase
      if (head_new_row) begin
        row_number <= head_y[11:6];
        row_first <= load_count[7:0];
        row_mask <= 32'd1 << head_x[10:6];
      end else begin
        row_mask <= row_mask | (32'd1 << head_x[10:6]);
      end
    end
  end

  // LIST STATE
  always @(posedge gated_clk) begin
    for (b = 0; b < 2; b = b + 1) begin
      if (core_reset) begin
        list_complete[b] <= 1'b0;
        row_present[b] <= 64'd0;
      end else if (release_list && meas_bit == b[0]) begin
        list_complete[b] <= 1'b0;
        row_present[b] <= 64'd0;
      end else begin
        if (finish_done && load_bit == b[0]) begin
          list_complete[b] <= 1'b1;
          list_count[b] <= load_count;
          list_errors[b] <= load_errors;
        end
        if (queue_pop && head_accept && head_new_row && load_bit == b[0])
          row_present[b][head_y[11:6]] <= 1'b1;
      end
    end
  end

  // POINT QUEUE
  // An entry holds the points that the merger took in one cycle. They come
  // from different engines, so the two lanes never carry one context.
  // Points are taken only while the measured frame's list is complete, so no
  // record of a frame leaves before its list has been taken.
  reg  [1:0][69:0] point_queue;             // valid (69:68), point 1 (67:34), point 0 (33:0)
  reg              point_write;
  reg              point_read;
  reg  [1:0]       point_count;
  reg  [2:0]       result_state;
  reg              clearing;
  wire             point_push = (|epe_point_valid) && epe_point_ready;
  wire             point_pop;
  wire             lane0_alone;
  wire [1:0]       point_count_next = point_count + {1'b0, point_push} - {1'b0, point_pop};
  wire             accepting = list_complete[meas_bit] && !clearing && result_state == MEASURE;
  wire             point_ready_next = point_count_next != 2'd2 && accepting;
  wire [33:0]      point_fields_0 = {epe_point[0][59:56], epe_point[0][13:9], epe_point[0][15:14],
                                     epe_point[0][38:27], epe_point[0][26:16]};
  wire [33:0]      point_fields_1 = {epe_point[1][59:56], epe_point[1][13:9], epe_point[1][15:14],
                                     epe_point[1][38:27], epe_point[1][26:16]};

  always @(posedge gated_clk) begin
    if (core_reset) begin
      point_write <= 1'b0;
      point_read <= 1'b0;
      point_count <= 2'd0;
      epe_point_ready <= 1'b0;
    end else begin
      if (point_push)
        point_write <= !point_write;
      if (point_pop)
        point_read <= !point_read;
      point_count <= point_count_next;
      epe_point_ready <= point_ready_next;
    end
  end

  always @(posedge gated_clk) begin
    if (point_push)
      point_queue[point_write] <= {epe_point_valid, point_fields_1, point_fields_0};
    if (lane0_alone)
      point_queue[point_read][68] <= 1'b0;
  end

  // LANE CHOICE
  // Both points of an entry take their own lanes. A lone point takes the lane
  // whose buffer has fewer loader words waiting, to leave the other buffer free.
  wire [69:0]      point_head = point_queue[point_read];
  wire             point_waiting = point_count != 2'd0;
  wire [1:0]       head_points = point_head[69:68];
  wire             head_both = &head_points;
  wire [33:0]      lone_point = head_points[0] ? point_head[33:0] : point_head[67:34];
  wire             lone_lane = words_held[0] > words_held[1];
  wire [1:0][33:0] lane_point;
  wire [1:0]       lane_offer;

  assign lane_point[0] = head_both ? point_head[33:0] : lone_point;
  assign lane_point[1] = head_both ? point_head[67:34] : lone_point;
  assign lane_offer[0] = point_waiting && (head_both || !lone_lane);
  assign lane_offer[1] = point_waiting && (head_both || lone_lane);

  // TILE ROW TABLE
  // Four tile rows are kept, one a slot by the row's two low bits, with a
  // lookup port for each lane. A miss in either lane holds both until its
  // fill has landed, and lane 0's row is filled first.
  reg  [3:0]       table_valid;
  reg  [3:0][3:0]  table_row;
  reg  [3:0][31:0] table_mask;
  reg  [3:0][7:0]  table_first;
  reg              fill_busy;
  reg              fill_issued;
  reg              fill_lane;
  reg  [5:0]       fill_row;
  wire             fill_read;
  wire [1:0][5:0]  lane_row;
  wire [1:0]       lane_in_row;
  wire [1:0]       lane_hit;
  wire [1:0]       lane_clear;
  wire [1:0]       lane_miss;
  wire [1:0][63:0] buffer_data;
  wire             advance;

  genvar g;

  generate
    for (g = 0; g < 2; g = g + 1) begin : lookup_g
      wire [1:0] slot = lane_row[g][1:0];

      assign lane_row[g] = lane_point[g][22:17];
      assign lane_in_row[g] = row_present[meas_bit][lane_row[g]];
      assign lane_hit[g] = table_valid[slot] && table_row[slot] == lane_row[g][5:2];
      assign lane_clear[g] = !lane_offer[g] || !lane_in_row[g] || lane_hit[g];
      assign lane_miss[g] = lane_offer[g] && lane_in_row[g] && !lane_hit[g];
    end
  endgenerate

  // Two tile rows four apart would take one slot and evict each other, so
  // lane 0 then goes alone once it hits. Rows that traces can reach never do.
  wire       point_go = point_waiting && advance && lane_clear[0] && lane_clear[1];
  wire [1:0] lane_take = {point_go && lane_offer[1], (point_go && lane_offer[0]) || lane0_alone};
  wire       fill_lane_next = !lane_miss[0];

  assign lane0_alone = point_waiting && advance && head_both && lane_in_row[0] && lane_hit[0] && lane_miss[1]
                       && lane_row[0][1:0] == lane_row[1][1:0];
  assign point_pop = point_go;

  // verilator lint_off UNUSEDSIGNAL
  wire [63:0] fill_word = buffer_data[fill_lane];
  // verilator lint_on UNUSEDSIGNAL

  always @(posedge gated_clk) begin
    if (core_reset) begin
      fill_busy <= 1'b0;
      fill_issued <= 1'b0;
      table_valid <= 4'd0;
    end else begin
      if ((lane_miss[0] || lane_miss[1]) && !fill_busy) begin
        fill_busy <= 1'b1;
        fill_lane <= fill_lane_next;
        fill_row <= fill_lane_next ? lane_row[1] : lane_row[0];
      end
      if (fill_read)
        fill_issued <= 1'b1;
      if (fill_issued) begin
        fill_busy <= 1'b0;
        fill_issued <= 1'b0;
      end
      if (release_list)
        table_valid <= 4'd0;
      else if (fill_issued)
        table_valid[fill_row[1:0]] <= 1'b1;
    end
  end

  always @(posedge gated_clk) begin
    if (fill_issued) begin
      table_row[fill_row[1:0]] <= fill_row[5:2];
      table_mask[fill_row[1:0]] <= fill_word[31:0];
      table_first[fill_row[1:0]] <= fill_word[39:32];
    end
  end

  // MATCH AND PROJECTION LANES
  // Each lane reads its own gauge buffer. Every stage holds while advance is
  // low, because the issue stage has no room for what the lanes would bring.
  wire [1:0]       lookup_read;
  wire [1:0][7:0]  lookup_address;
  wire [1:0]       lane_active;
  wire [1:0]       pair_valid;
  wire [1:0][7:0]  pair_gauge;
  wire [1:0][12:0] pair_deviation;
  wire [1:0][3:0]  pair_context;

  generate
    for (g = 0; g < 2; g = g + 1) begin : lane_g
      // Lookup
      reg         q1_valid;
      reg  [31:0] q1_mask;
      reg  [7:0]  q1_first;
      reg  [4:0]  q1_column;
      reg  [5:0]  q1_x;
      reg  [5:0]  q1_y;
      reg  [1:0]  q1_direction;
      reg  [4:0]  q1_offset;
      reg  [3:0]  q1_context;

      always @(posedge gated_clk) begin
        if (core_reset)
          q1_valid <= 1'b0;
        else if (advance)
          q1_valid <= lane_take[g] && lane_in_row[g];
      end

      always @(posedge gated_clk) begin
        if (lane_take[g]) begin
          q1_mask <= table_mask[lane_row[g][1:0]];
          q1_first <= table_first[lane_row[g][1:0]];
          q1_column <= lane_point[g][10:6];
          q1_x <= lane_point[g][5:0];
          q1_y <= lane_point[g][16:11];
          q1_direction <= lane_point[g][24:23];
          q1_offset <= lane_point[g][29:25];
          q1_context <= lane_point[g][33:30];
        end
      end

      // Rank of the tile among the row's gauges, and the point in sixteenths
      wire [31:0] q1_below = q1_mask & ((32'd1 << q1_column) - 32'd1);
      reg  [15:0][1:0] ones_2;
      reg  [7:0][2:0]  ones_4;
      reg  [3:0][3:0]  ones_8;
      reg  [1:0][4:0]  ones_16;
      reg  [5:0]       q1_rank;
      integer          j;

      always @* begin
        for (j = 0; j < 16; j = j + 1)
          ones_2[j] = {1'b0, q1_below[2*j]} + {1'b0, q1_below[2*j+1]};
        for (j = 0; j < 8; j = j + 1)
          ones_4[j] = {1'b0, ones_2[2*j]} + {1'b0, ones_2[2*j+1]};
        for (j = 0; j < 4; j = j + 1)
          ones_8[j] = {1'b0, ones_4[2*j]} + {1'b0, ones_4[2*j+1]};
        for (j = 0; j < 2; j = j + 1)
          ones_16[j] = {1'b0, ones_8[2*j]} + {1'b0, ones_8[2*j+1]};
        q1_rank = {1'b0, ones_16[0]} + {1'b0, ones_16[1]};
      end

      wire              q1_flat = q1_offset[4] && !q1_offset[3] && !q1_offset[2] && !q1_offset[1];
      wire signed [11:0] q1_step = q1_flat ? 12'sd0 : {{7{q1_offset[4]}}, q1_offset};
      wire signed [11:0] q1_base_x = {2'b00, q1_x, 4'b0000};
      wire signed [11:0] q1_base_y = {2'b00, q1_y, 4'b0000};
      wire signed [11:0] q1_px = q1_direction == 2'd2 ? q1_base_x : q1_base_x + q1_step;
      wire signed [11:0] q1_py = q1_direction == 2'd0 ? q1_base_y
                               : q1_direction == 2'd3 ? q1_base_y - q1_step : q1_base_y + q1_step;

      // Gauge read
      reg               q2_valid;
      reg        [5:0]  q2_rank;
      reg        [7:0]  q2_first;
      reg signed [11:0] q2_px;
      reg signed [11:0] q2_py;
      reg        [3:0]  q2_context;

      always @(posedge gated_clk) begin
        if (core_reset)
          q2_valid <= 1'b0;
        else if (advance)
          q2_valid <= q1_valid && q1_mask[q1_column];
      end

      always @(posedge gated_clk) begin
        if (advance && q1_valid) begin
          q2_rank <= q1_rank;
          q2_first <= q1_first;
          q2_px <= q1_px;
          q2_py <= q1_py;
          q2_context <= q1_context;
        end
      end

      wire [7:0] q2_gauge = q2_first + {2'b00, q2_rank};

      assign lookup_read[g] = q2_valid && advance;
      assign lookup_address[g] = {meas_bit, 1'b0, q2_gauge[7:2]};

      // Projection
      // The buffer's read data is lost after one cycle, so a held stage keeps
      // its entry in q3_kept.
      reg               q3_valid;
      reg               q3_fresh;
      reg        [7:0]  q3_gauge;
      reg signed [11:0] q3_px;
      reg signed [11:0] q3_py;
      reg        [3:0]  q3_context;
      reg        [13:0] q3_kept;
      reg        [13:0] q3_read;

      always @(posedge gated_clk) begin
        if (core_reset) begin
          q3_valid <= 1'b0;
          q3_fresh <= 1'b0;
        end else begin
          if (advance)
            q3_valid <= q2_valid;
          q3_fresh <= lookup_read[g];
        end
      end

      always @(posedge gated_clk) begin
        if (advance && q2_valid) begin
          q3_gauge <= q2_gauge;
          q3_px <= q2_px;
          q3_py <= q2_py;
          q3_context <= q2_context;
        end
        if (q3_fresh && !advance)
          q3_kept <= q3_read;
      end

      always @* begin
        case (q3_gauge[1:0])
          2'd0:    q3_read = buffer_data[g][13:0];
          2'd1:    q3_read = buffer_data[g][27:14];
          2'd2:    q3_read = buffer_data[g][41:28];
          default: q3_read = buffer_data[g][55:42];
        endcase
      end

      wire        [13:0] q3_entry = q3_fresh ? q3_read : q3_kept;
      wire signed [11:0] q3_gauge_x = {2'b00, q3_entry[5:0], 4'b0000};
      wire signed [11:0] q3_gauge_y = {2'b00, q3_entry[11:6], 4'b0000};

      reg               q4_valid;
      reg        [7:0]  q4_gauge;
      reg        [1:0]  q4_normal;
      reg signed [11:0] q4_dx;
      reg signed [11:0] q4_dy;
      reg        [3:0]  q4_context;

      always @(posedge gated_clk) begin
        if (core_reset)
          q4_valid <= 1'b0;
        else if (advance)
          q4_valid <= q3_valid;
      end

      always @(posedge gated_clk) begin
        if (advance && q3_valid) begin
          q4_gauge <= q3_gauge;
          q4_normal <= q3_entry[13:12];
          q4_dx <= q3_px - q3_gauge_x;
          q4_dy <= q3_py - q3_gauge_y;
          q4_context <= q3_context;
        end
      end

      reg               q5_valid;
      reg        [7:0]  q5_gauge;
      reg        [1:0]  q5_normal;
      reg signed [11:0] q5_dx;
      reg signed [11:0] q5_dy;
      reg signed [11:0] q5_diagonal;
      reg        [3:0]  q5_context;

      always @(posedge gated_clk) begin
        if (core_reset)
          q5_valid <= 1'b0;
        else if (advance)
          q5_valid <= q4_valid;
      end

      always @(posedge gated_clk) begin
        if (advance && q4_valid) begin
          q5_gauge <= q4_gauge;
          q5_normal <= q4_normal;
          q5_dx <= q4_dx;
          q5_dy <= q4_dy;
          q5_diagonal <= q4_normal == 2'd1 ? q4_dx + q4_dy : q4_dx - q4_dy;
          q5_context <= q4_context;
        end
      end

      // verilator lint_off UNUSEDSIGNAL
      wire signed [20:0] q5_product = q5_diagonal * 9'sd181;
      // verilator lint_on UNUSEDSIGNAL
      wire signed [12:0] q5_scaled = q5_product[20:8];
      wire signed [12:0] q5_deviation = q5_normal[0] ? q5_scaled
                                      : q5_normal[1] ? {q5_dy[11], q5_dy} : {q5_dx[11], q5_dx};

      // Lane output into the pairing stage
      reg               p_valid;
      reg        [7:0]  p_gauge;
      reg signed [12:0] p_deviation;
      reg        [3:0]  p_context;

      always @(posedge gated_clk) begin
        if (core_reset)
          p_valid <= 1'b0;
        else if (advance)
          p_valid <= q5_valid;
      end

      always @(posedge gated_clk) begin
        if (advance && q5_valid) begin
          p_gauge <= q5_gauge;
          p_deviation <= q5_deviation;
          p_context <= q5_context;
        end
      end

      assign lane_active[g] = q1_valid | q2_valid | q3_valid | q4_valid | q5_valid | p_valid;
      assign pair_valid[g] = p_valid;
      assign pair_gauge[g] = p_gauge;
      assign pair_deviation[g] = p_deviation;
      assign pair_context[g] = p_context;
    end
  endgenerate

  // GAUGE BUFFERS
  // Both buffers hold both lists. A buffer's cycle goes to its lane's lookup,
  // then to a fill, then to the loader's next word for it.
  wire [1:0] fill_reads;

  assign fill_read = fill_busy && !fill_issued && !lookup_read[fill_lane];
  assign fill_reads = {fill_read && fill_lane, fill_read && !fill_lane};

  generate
    for (g = 0; g < 2; g = g + 1) begin : gauge_buf_g
      wire [63:0] word = word_queue[word_read[g][1:0]];
      wire        store = words_held[g] != 3'd0 && !lookup_read[g] && !fill_reads[g];
      wire [7:0]  read_address = lookup_read[g] ? lookup_address[g] : {meas_bit, 1'b1, fill_row};

      assign word_store[g] = store;

      hsce_sram_256x64 u_ram (
        .clk        (gated_clk),
        .enable     (lookup_read[g] || fill_reads[g] || store),
        .write      (store),
        .address    (store ? word[63:56] : read_address),
        .write_data ({8'd0, word[55:0]}),
        .read_data  (buffer_data[g])
      );
    end
  endgenerate

  // PAIRING STAGE
  // One point is held for each context. A point of the held point's gauge
  // leaves with it as one update of two points; otherwise the held point
  // leaves alone and the new one takes its place. An update carries its
  // gauge, whether it holds two points, and its lower and higher deviation.
  reg  [CONTEXTS-1:0]       held_valid;
  reg  [CONTEXTS-1:0][7:0]  held_gauge;
  reg  [CONTEXTS-1:0][12:0] held_deviation;
  wire [1:0]                update_valid;
  wire [1:0][34:0]          update;
  wire [1:0]                lane_paired;
  wire [1:0]                lane_update;
  wire [1:0][34:0]          lane_update_data;

  generate
    for (g = 0; g < 2; g = g + 1) begin : pair_g
      wire               own_valid = held_valid[pair_context[g]];
      wire        [7:0]  own_gauge = held_gauge[pair_context[g]];
      wire signed [12:0] own_deviation = held_deviation[pair_context[g]];
      wire signed [12:0] new_deviation = pair_deviation[g];
      wire               new_lower = new_deviation < own_deviation;
      wire signed [12:0] lower = new_lower ? new_deviation : own_deviation;
      wire signed [12:0] higher = new_lower ? own_deviation : new_deviation;

      assign lane_paired[g] = own_valid && own_gauge == pair_gauge[g];
      assign lane_update[g] = pair_valid[g] && own_valid;
      assign lane_update_data[g] = lane_paired[g] ? {pair_gauge[g], 1'b1, lower, higher}
                                                  : {own_gauge, 1'b0, own_deviation, own_deviation};
    end
  endgenerate

  // Held points go on alone once the frame's points are all in, one a cycle
  // through lane 0's path, before the results are read.
  reg  [CONTEXTS-1:0] flush_pick;
  integer             c;

  always @* begin
    flush_pick = {CONTEXTS{1'b0}};
    for (c = CONTEXTS - 1; c >= 0; c = c - 1) begin
      if (held_valid[c])
        flush_pick = {{(CONTEXTS-1){1'b0}}, 1'b1} << c;
    end
  end

  reg [7:0]  flush_gauge;
  reg [12:0] flush_deviation;

  always @* begin
    flush_gauge = 8'd0;
    flush_deviation = 13'd0;
    for (c = 0; c < CONTEXTS; c = c + 1) begin
      flush_gauge = flush_gauge | (held_gauge[c] & {8{flush_pick[c]}});
      flush_deviation = flush_deviation | (held_deviation[c] & {13{flush_pick[c]}});
    end
  end

  wire lanes_idle = !point_waiting && !(|lane_active) && !fill_busy;
  wire flush = result_state == SETTLE && lanes_idle && (|held_valid) && advance;

  assign update_valid = {lane_update[1], lane_update[0] || flush};
  assign update[0] = flush ? {flush_gauge, 1'b0, flush_deviation, flush_deviation} : lane_update_data[0];
  assign update[1] = lane_update_data[1];

  always @(posedge gated_clk) begin
    if (core_reset) begin
      held_valid <= {CONTEXTS{1'b0}};
    end else if (flush) begin
      held_valid <= held_valid & ~flush_pick;
    end else if (advance) begin
      for (c = 0; c < 2; c = c + 1) begin
        if (pair_valid[c])
          held_valid[pair_context[c]] <= !lane_paired[c];
      end
    end
  end

  always @(posedge gated_clk) begin
    for (c = 0; c < 2; c = c + 1) begin
      if (advance && pair_valid[c]) begin
        held_gauge[pair_context[c]] <= pair_gauge[c];
        held_deviation[pair_context[c]] <= pair_deviation[c];
      end
    end
  end

  // STATISTICS
  // A word holds count (12:0), minimum (25:13), maximum (38:26) and sum (62:39),
  // and an all-zero word is an empty gauge. Each macro has its own pipeline:
  // an issue stage of two updates, the read, the fold and the write. Its head
  // issues every cycle, together with the update behind it when both are of one
  // gauge. The word read is registered before it is folded, and each result is
  // kept three more cycles and forwarded, because the next three reads of the
  // same gauge are issued before its write lands.
  reg              r0_valid;
  reg  [7:0]       r0_gauge;
  reg              r1_valid;
  reg  [7:0]       r1_gauge;
  reg  [6:0]       clear_address;
  wire [1:0][63:0] stats_data;
  wire [1:0]       issue_room;
  wire [1:0]       stats_idle;
  wire [1:0]       stats_active;

  assign advance = &issue_room;

  generate
    for (g = 0; g < 2; g = g + 1) begin : stats_g
      // Issue stage
      reg  [1:0]       issue_count;
      reg  [1:0][34:0] issue_entry;
      wire [1:0]       push = {update_valid[1] && update[1][27] == g[0], update_valid[0] && update[0][27] == g[0]};
      wire [34:0]      push_first_update = push[0] ? update[0] : update[1];
      wire [34:0]      head_update = issue_entry[0];
      wire [34:0]      next_update = issue_entry[1];
      wire             issue = issue_count != 2'd0;
      wire             combine = issue_count == 2'd2 && head_update[34:27] == next_update[34:27];

      assign issue_room[g] = issue_count <= 2'd1;

      // With advance high every queue holds one update at most, which issues
      // now, so the pushes refill it from empty.
      always @(posedge gated_clk) begin
        if (core_reset)
          issue_count <= 2'd0;
        else if (advance)
          issue_count <= {1'b0, push[0]} + {1'b0, push[1]};
        else if (issue)
          issue_count <= combine ? 2'd0 : issue_count - 2'd1;
      end

      always @(posedge gated_clk) begin
        if (advance && (|push))
          issue_entry[0] <= push_first_update;
        else if (!advance && issue_count == 2'd2 && !combine)
          issue_entry[0] <= next_update;
        if (advance && (&push))
          issue_entry[1] <= update[1];
      end

      // Issued update: points, lowest, highest and sum
      wire signed [12:0] head_lower = head_update[25:13];
      wire signed [12:0] head_higher = head_update[12:0];
      wire signed [12:0] next_lower = next_update[25:13];
      wire signed [12:0] next_higher = next_update[12:0];
      wire signed [14:0] head_sum = {{2{head_lower[12]}}, head_lower}
                                  + (head_update[26] ? {{2{head_higher[12]}}, head_higher} : 15'sd0);
      wire signed [14:0] next_sum = {{2{next_lower[12]}}, next_lower}
                                  + (next_update[26] ? {{2{next_higher[12]}}, next_higher} : 15'sd0);
      wire        [2:0]  issue_points = 3'd1 + {2'd0, head_update[26]}
                                      + (combine ? 3'd1 + {2'd0, next_update[26]} : 3'd0);
      wire signed [12:0] issue_minimum = combine && next_lower < head_lower ? next_lower : head_lower;
      wire signed [12:0] issue_maximum = combine && next_higher > head_higher ? next_higher : head_higher;
      wire signed [14:0] issue_sum = head_sum + (combine ? next_sum : 15'sd0);

      reg               u1_valid;
      reg        [7:0]  u1_gauge;
      reg        [2:0]  u1_points;
      reg signed [12:0] u1_minimum;
      reg signed [12:0] u1_maximum;
      reg signed [14:0] u1_sum;
      reg               fold_valid;
      reg        [7:0]  fold_gauge;
      reg        [2:0]  fold_points;
      reg signed [12:0] fold_minimum;
      reg signed [12:0] fold_maximum;
      reg signed [14:0] fold_sum;
      reg        [62:0] fold_read;
      reg               u2_valid;
      reg        [7:0]  u2_gauge;
      reg        [62:0] u2_stats;
      reg               u3_valid;
      reg        [7:0]  u3_gauge;
      reg        [62:0] u3_stats;
      reg               u4_valid;
      reg        [62:0] u4_stats;

      wire update_read = issue;
      wire result_read = r0_valid && r0_gauge[0] == g[0];
      wire update_write = u2_valid;
      wire result_clear = r1_valid && r1_gauge[0] == g[0];

      hsce_regfile_128x64 u_ram (
        .clk           (gated_clk),
        .read_enable   (update_read || result_read),
        .read_address  (update_read ? head_update[34:28] : r0_gauge[7:1]),
        .read_data     (stats_data[g]),
        .write_enable  (update_write || result_clear || clearing),
        .write_address (clearing ? clear_address : u2_valid ? u2_gauge[7:1] : r1_gauge[7:1]),
        .write_data    (u2_valid ? {1'b0, u2_stats} : 64'd0)
      );

      always @(posedge gated_clk) begin
        if (core_reset) begin
          u1_valid <= 1'b0;
          fold_valid <= 1'b0;
          u2_valid <= 1'b0;
          u3_valid <= 1'b0;
          u4_valid <= 1'b0;
        end else begin
          u1_valid <= issue;
          fold_valid <= u1_valid;
          u2_valid <= fold_valid;
          u3_valid <= u2_valid;
          u4_valid <= u3_valid;
        end
      end

      // The forwarding choice is made a cycle ahead, against the results that
      // will stand in U2 to U4 when this update folds.
      reg         fold_from_u2;
      reg         fold_from_u3;
      reg         fold_from_u4;
      wire [62:0] fold_base = fold_from_u2 ? u2_stats : fold_from_u3 ? u3_stats : fold_from_u4 ? u4_stats
                            : fold_read;

      wire        [12:0] base_count = fold_base[12:0];
      wire signed [12:0] base_minimum = fold_base[25:13];
      wire signed [12:0] base_maximum = fold_base[38:26];
      wire signed [23:0] base_sum = fold_base[62:39];
      wire               base_empty = base_count == 13'd0;
      wire signed [12:0] new_minimum = base_empty || fold_minimum < base_minimum ? fold_minimum : base_minimum;
      wire signed [12:0] new_maximum = base_empty || fold_maximum > base_maximum ? fold_maximum : base_maximum;
      wire signed [23:0] new_sum = base_sum + {{9{fold_sum[14]}}, fold_sum};
      wire        [12:0] new_count = base_count + {10'd0, fold_points};

      always @(posedge gated_clk) begin
        if (issue) begin
          u1_gauge <= head_update[34:27];
          u1_points <= issue_points;
          u1_minimum <= issue_minimum;
          u1_maximum <= issue_maximum;
          u1_sum <= issue_sum;
        end
        if (u1_valid) begin
          fold_gauge <= u1_gauge;
          fold_points <= u1_points;
          fold_minimum <= u1_minimum;
          fold_maximum <= u1_maximum;
          fold_sum <= u1_sum;
          fold_read <= stats_data[g][62:0];
          fold_from_u2 <= fold_valid && fold_gauge == u1_gauge;
          fold_from_u3 <= u2_valid && u2_gauge == u1_gauge;
          fold_from_u4 <= u3_valid && u3_gauge == u1_gauge;
        end
        if (fold_valid) begin
          u2_gauge <= fold_gauge;
          u2_stats <= {new_sum, new_maximum, new_minimum, new_count};
        end
        if (u2_valid) begin
          u3_gauge <= u2_gauge;
          u3_stats <= u2_stats;
        end
        if (u3_valid)
          u4_stats <= u3_stats;
      end

      assign stats_idle[g] = issue_count == 2'd0 && !u1_valid && !fold_valid && !u2_valid;
      assign stats_active[g] = issue || u1_valid || fold_valid || u2_valid || u3_valid || u4_valid;
    end
  endgenerate

  // The macros hold no reset, so both are written with empty words after a
  // reset. This takes 128 cycles, long before the first point can arrive.
  always @(posedge gated_clk) begin
    if (core_reset) begin
      clearing <= 1'b1;
      clear_address <= 7'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 7'd1;
      if (&clear_address)
        clearing <= 1'b0;
    end
  end

  // RESULTS
  reg         result_bit;
  reg  [8:0]  next_gauge;
  reg  [1:0][71:0] beat_queue;
  reg         beat_write;
  reg         beat_read;
  reg  [1:0]  beat_count;
  wire        beat_pop = gauge_valid && gauge_ready;
  wire [2:0]  beats_claimed = {1'b0, beat_count} + {2'b00, r0_valid} + {2'b00, r1_valid};
  wire        result_issue = result_state == READ && next_gauge != list_count[meas_bit]
                             && beats_claimed < {2'b01, beat_pop};
  wire        pipeline_idle = lanes_idle && !(|held_valid) && (&stats_idle);

  assign release_list = result_state == RESULT;

  always @(posedge gated_clk) begin
    if (core_reset) begin
      result_state <= MEASURE;
      meas_bit <= 1'b0;
      gauge_done <= 1'b0;
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
    end else begin
      r0_valid <= result_issue;
      r1_valid <= r0_valid;
      gauge_done <= 1'b0;
      case (result_state)
        MEASURE: begin
          if (epe_frame_done)
            result_state <= SETTLE;
        end
        SETTLE: begin
          if (pipeline_idle && list_complete[meas_bit] && !clearing)
            result_state <= READ;
        end
        READ: begin
          if (next_gauge == list_count[meas_bit])
            result_state <= DRAIN;
        end
        DRAIN: begin
          if (!r0_valid && !r1_valid && beat_count == 2'd0) begin
            gauge_done <= 1'b1;
            result_state <= RESULT;
          end
        end
        default: begin
          meas_bit <= !meas_bit;
          result_state <= MEASURE;
        end
      endcase
    end
  end

  always @(posedge gated_clk) begin
    if (result_state == MEASURE && epe_frame_done)
      result_bit <= epe_frame_bit;
    if (result_state == SETTLE)
      next_gauge <= 9'd0;
    else if (result_issue)
      next_gauge <= next_gauge + 9'd1;
    if (result_issue)
      r0_gauge <= next_gauge[7:0];
    if (r0_valid)
      r1_gauge <= r0_gauge;
  end

  // Result fields and flag from the word read back
  wire [62:0]        result_word = r1_gauge[0] ? stats_data[1][62:0] : stats_data[0][62:0];
  wire        [12:0] result_count = result_word[12:0];
  wire signed [12:0] result_minimum = result_word[25:13];
  wire signed [12:0] result_maximum = result_word[38:26];
  wire signed [13:0] tolerance = {2'b00, cfg_tolerance[result_bit]};
  wire signed [13:0] lower_limit = -tolerance;
  wire signed [13:0] minimum_wide = {result_minimum[12], result_minimum};
  wire signed [13:0] maximum_wide = {result_maximum[12], result_maximum};
  wire               result_flag = result_count == 13'd0 || minimum_wide < lower_limit || maximum_wide > tolerance;

  always @(posedge gated_clk) begin
    if (core_reset) begin
      beat_write <= 1'b0;
      beat_read <= 1'b0;
      beat_count <= 2'd0;
    end else begin
      if (r1_valid)
        beat_write <= !beat_write;
      if (beat_pop)
        beat_read <= !beat_read;
      beat_count <= beat_count + {1'b0, r1_valid} - {1'b0, beat_pop};
    end
  end

  always @(posedge gated_clk) begin
    if (r1_valid)
      beat_queue[beat_write] <= {result_flag, r1_gauge, result_word};
  end

  wire [71:0] beat_head = beat_queue[beat_read];

  assign gauge_valid = beat_count != 2'd0;
  assign gauge_beat = {40'd0, beat_head[62:39], 2'b10, beat_head[71], result_bit, beat_head[70:63],
                       beat_head[12:0], beat_head[25:13], beat_head[38:26], 13'd0};
  assign gauge_errors = list_errors[meas_bit];
  assign gauges_accepted = list_count[meas_bit];

  // ACTIVITY
  assign busy = port_take | (|queue_count) | load_state | !words_empty
                | (|epe_point_valid) | (|point_count) | (epe_point_ready ^ point_ready_next) | fill_busy
                | (|lane_active) | (|stats_active)
                | (|result_state) | epe_frame_done | clearing;

endmodule
