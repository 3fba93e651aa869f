// Edge placement error unit: gauge lists, point matching, gauge statistics and results.
module hsce_epe (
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
  input  wire             epe_point_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [63:0]      epe_point,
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

  // LIST BOOKKEEPING
  // held_lists counts lists whose last beat has passed the port and whose
  // buffer is not yet released. The port's own last beat is counted at once,
  // so that the ready falls in the cycle after the second list ends.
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
  wire             gauge_ready_next = queue_claim <= 3'd2 && lists_after <= 3'd1;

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
  reg         load_state;
  reg  [8:0]  load_count;
  reg  [15:0] load_errors;
  reg  [10:0] last_tile;
  reg         row_open;
  reg  [5:0]  row_number;
  reg  [7:0]  row_first;
  reg  [31:0] row_mask;
  reg  [13:0] even_entry;
  reg         even_waiting;
  reg         pair_pending;
  reg  [6:0]  pending_word;
  reg  [27:0] pending_pair;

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
  wire        head_pair_write = head_accept && load_count[0];

  assign queue_pop = load_state == LOAD && queue_count != 2'd0 && !pair_pending;

  wire finish_pair = load_state == FINISH && !pair_pending && even_waiting;
  wire finish_row = load_state == FINISH && !pair_pending && !even_waiting && row_open;
  wire finish_done = load_state == FINISH && !pair_pending && !even_waiting && !row_open;

  // Load writes: a pending pair, a completed row, a pair, or a flush at the end
  reg        load_write;
  reg [7:0]  load_address;
  reg [63:0] load_data;

  always @* begin
    load_write = 1'b1;
    load_address = {1'b0, pending_word};
    load_data = {36'd0, pending_pair};
    if (pair_pending) begin
      load_address = {1'b0, pending_word};
      load_data = {36'd0, pending_pair};
    end else if ((queue_pop && head_row_write) || finish_row) begin
      load_address = {2'b10, row_number};
      load_data = {24'd0, row_first, row_mask};
    end else if (queue_pop && head_pair_write) begin
      load_address = {1'b0, load_count[7:1]};
      load_data = {36'd0, head_entry, even_entry};
    end else if (finish_pair) begin
      load_address = {1'b0, load_count[7:1]};
      load_data = {50'd0, even_entry};
    end else begin
      load_write = 1'b0;
    end
  end

  always @(posedge gated_clk) begin
    if (core_reset) begin
      load_state <= LOAD;
      load_bit <= 1'b0;
      load_count <= 9'd0;
      load_errors <= 16'd0;
      row_open <= 1'b0;
      even_waiting <= 1'b0;
      pair_pending <= 1'b0;
    end else if (queue_pop) begin
      if (head_last)
        load_state <= FINISH;
      if (head_error && load_errors != 16'hFFFF)
        load_errors <= load_errors + 16'd1;
      if (head_accept) begin
        load_count <= load_count + 9'd1;
        even_waiting <= !load_count[0];
        if (head_new_row)
          row_open <= 1'b1;
      end
      if (head_row_write && head_pair_write)
        pair_pending <= 1'b1;
    end else if (pair_pending) begin
      pair_pending <= 1'b0;
    end else if (finish_pair) begin
      even_waiting <= 1'b0;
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
      if (!load_count[0])
        even_entry <= head_entry;
      if (head_new_row) begin
        row_number <= head_y[11:6];
        row_first <= load_count[7:0];
        row_mask <= 32'd1 << head_x[10:6];
      end else begin
        row_mask <= row_mask | (32'd1 << head_x[10:6]);
      end
      pending_word <= load_count[7:1];
      pending_pair <= {head_entry, even_entry};
    end
  end

  // LIST STATE
  integer b;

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
  // Points are taken only while the measured frame's list is complete, so no
  // record of a frame leaves before its list has been taken.
  reg  [1:0][29:0] point_queue;
  reg              point_write;
  reg              point_read;
  reg  [1:0]       point_count;
  reg  [2:0]       result_state;
  reg              clearing;
  wire             point_push = epe_point_valid && epe_point_ready;
  wire             point_pop;
  wire [1:0]       point_count_next = point_count + {1'b0, point_push} - {1'b0, point_pop};
  wire             accepting = list_complete[meas_bit] && !clearing && result_state == MEASURE;
  wire             point_ready_next = point_count_next != 2'd2 && accepting;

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
      point_queue[point_write] <= {epe_point[13:9], epe_point[15:14], epe_point[38:27], epe_point[26:16]};
  end

  // TILE ROW TABLE
  // Four tile rows are kept, one a slot by the row's two low bits. Points come
  // near the traced rows, so a miss costs one buffer read a tile row.
  reg  [3:0]       slot_valid;
  reg  [3:0][3:0]  slot_row;
  reg  [3:0][31:0] slot_mask;
  reg  [3:0][7:0]  slot_first;
  reg              fill_busy;
  reg              fill_issued;
  reg  [5:0]       fill_row;

  wire [29:0] point_head = point_queue[point_read];
  wire [10:0] head_px = point_head[10:0];
  wire [11:0] head_py = point_head[22:11];
  wire [1:0]  head_direction = point_head[24:23];
  wire [4:0]  head_offset = point_head[29:25];
  wire [5:0]  point_row = head_py[11:6];
  wire [1:0]  point_slot = point_row[1:0];
  wire        point_waiting = point_count != 2'd0;
  wire        point_in_row = row_present[meas_bit][point_row];
  wire        point_hit = slot_valid[point_slot] && slot_row[point_slot] == point_row[5:2];
  wire        point_miss = point_waiting && point_in_row && !point_hit;

  assign point_pop = point_waiting && (!point_in_row || point_hit);

  // MATCH PIPELINE
  reg         q1_valid;
  reg  [31:0] q1_mask;
  reg  [7:0]  q1_first;
  reg  [4:0]  q1_column;
  reg  [5:0]  q1_x;
  reg  [5:0]  q1_y;
  reg  [1:0]  q1_direction;
  reg  [4:0]  q1_offset;

  always @(posedge gated_clk) begin
    if (core_reset)
      q1_valid <= 1'b0;
    else
      q1_valid <= point_pop && point_in_row;
  end

  always @(posedge gated_clk) begin
    if (point_pop) begin
      q1_mask <= slot_mask[point_slot];
      q1_first <= slot_first[point_slot];
      q1_column <= head_px[10:6];
      q1_x <= head_px[5:0];
      q1_y <= head_py[5:0];
      q1_direction <= head_direction;
      q1_offset <= head_offset;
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

  reg               q2_valid;
  reg        [5:0]  q2_rank;
  reg        [7:0]  q2_first;
  reg signed [11:0] q2_px;
  reg signed [11:0] q2_py;

  always @(posedge gated_clk) begin
    if (core_reset)
      q2_valid <= 1'b0;
    else
      q2_valid <= q1_valid && q1_mask[q1_column];
  end

  always @(posedge gated_clk) begin
    if (q1_valid) begin
      q2_rank <= q1_rank;
      q2_first <= q1_first;
      q2_px <= q1_px;
      q2_py <= q1_py;
    end
  end

  wire [7:0] q2_gauge = q2_first + {2'b00, q2_rank};

  // GAUGE BUFFERS
  wire        fill_read = fill_busy && !fill_issued && !q2_valid;
  wire        buffer_read = q2_valid || fill_read;
  wire [7:0]  read_address = fill_read ? {2'b10, fill_row} : {1'b0, q2_gauge[7:1]};
  wire [1:0][63:0] buffer_data;

  genvar g;

  generate
    for (g = 0; g < 2; g = g + 1) begin : gauge_buf_g
      wire writing = load_write && load_bit == g[0];
      wire reading = buffer_read && meas_bit == g[0];

      hsce_sram_256x64 u_ram (
        .clk        (gated_clk),
        .enable     (writing || reading),
        .write      (writing),
        .address    (writing ? load_address : read_address),
        .write_data (load_data),
        .read_data  (buffer_data[g])
      );
    end
  endgenerate

  // verilator lint_off UNUSEDSIGNAL
  wire [63:0] measured_word = buffer_data[meas_bit];
  // verilator lint_on UNUSEDSIGNAL

  always @(posedge gated_clk) begin
    if (core_reset) begin
      fill_busy <= 1'b0;
      fill_issued <= 1'b0;
      slot_valid <= 4'd0;
    end else begin
      if (point_miss && !fill_busy) begin
        fill_busy <= 1'b1;
        fill_row <= point_row;
      end
      if (fill_read)
        fill_issued <= 1'b1;
      if (fill_issued) begin
        fill_busy <= 1'b0;
        fill_issued <= 1'b0;
      end
      if (release_list)
        slot_valid <= 4'd0;
      else if (fill_issued)
        slot_valid[fill_row[1:0]] <= 1'b1;
    end
  end

  always @(posedge gated_clk) begin
    if (fill_issued) begin
      slot_row[fill_row[1:0]] <= fill_row[5:2];
      slot_mask[fill_row[1:0]] <= measured_word[31:0];
      slot_first[fill_row[1:0]] <= measured_word[39:32];
    end
  end

  // PROJECTION
  reg               q3_valid;
  reg        [7:0]  q3_gauge;
  reg signed [11:0] q3_px;
  reg signed [11:0] q3_py;

  always @(posedge gated_clk) begin
    if (core_reset)
      q3_valid <= 1'b0;
    else
      q3_valid <= q2_valid;
  end

  always @(posedge gated_clk) begin
    if (q2_valid) begin
      q3_gauge <= q2_gauge;
      q3_px <= q2_px;
      q3_py <= q2_py;
    end
  end

  wire [13:0]        q3_entry = q3_gauge[0] ? measured_word[27:14] : measured_word[13:0];
  wire signed [11:0] q3_gauge_x = {2'b00, q3_entry[5:0], 4'b0000};
  wire signed [11:0] q3_gauge_y = {2'b00, q3_entry[11:6], 4'b0000};

  reg               q4_valid;
  reg        [7:0]  q4_gauge;
  reg        [1:0]  q4_normal;
  reg signed [11:0] q4_dx;
  reg signed [11:0] q4_dy;

  always @(posedge gated_clk) begin
    if (core_reset)
      q4_valid <= 1'b0;
    else
      q4_valid <= q3_valid;
  end

  always @(posedge gated_clk) begin
    if (q3_valid) begin
      q4_gauge <= q3_gauge;
      q4_normal <= q3_entry[13:12];
      q4_dx <= q3_px - q3_gauge_x;
      q4_dy <= q3_py - q3_gauge_y;
    end
  end

  reg               q5_valid;
  reg        [7:0]  q5_gauge;
  reg        [1:0]  q5_normal;
  reg signed [11:0] q5_dx;
  reg signed [11:0] q5_dy;
  reg signed [11:0] q5_diagonal;

  always @(posedge gated_clk) begin
    if (core_reset)
      q5_valid <= 1'b0;
    else
      q5_valid <= q4_valid;
  end

  always @(posedge gated_clk) begin
    if (q4_valid) begin
      q5_gauge <= q4_gauge;
      q5_normal <= q4_normal;
      q5_dx <= q4_dx;
      q5_dy <= q4_dy;
      q5_diagonal <= q4_normal == 2'd1 ? q4_dx + q4_dy : q4_dx - q4_dy;
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  wire signed [20:0] q5_product = q5_diagonal * 9'sd181;
  // verilator lint_on UNUSEDSIGNAL
  wire signed [12:0] q5_scaled = q5_product[20:8];
  wire signed [12:0] q5_deviation = q5_normal[0] ? q5_scaled
                                  : q5_normal[1] ? {q5_dy[11], q5_dy} : {q5_dx[11], q5_dx};

  // STATISTICS
  // A word holds count (12:0), minimum (25:13), maximum (38:26) and sum (62:39),
  // and an all-zero word is an empty gauge. The word read is registered before
  // it is folded, and each result is kept three more cycles and forwarded,
  // because the next three reads of the same gauge are issued before its write
  // lands.
  reg               u0_valid;
  reg        [7:0]  u0_gauge;
  reg signed [12:0] u0_deviation;

  always @(posedge gated_clk) begin
    if (core_reset)
      u0_valid <= 1'b0;
    else
      u0_valid <= q5_valid;
  end

  always @(posedge gated_clk) begin
    if (q5_valid) begin
      u0_gauge <= q5_gauge;
      u0_deviation <= q5_deviation;
    end
  end

  reg               u1_valid;
  reg        [7:0]  u1_gauge;
  reg signed [12:0] u1_deviation;
  reg               fold_valid;
  reg        [7:0]  fold_gauge;
  reg signed [12:0] fold_deviation;
  reg        [62:0] fold_read;
  reg               u2_valid;
  reg        [7:0]  u2_gauge;
  reg        [62:0] u2_stats;
  reg               u3_valid;
  reg        [7:0]  u3_gauge;
  reg        [62:0] u3_stats;
  reg               u4_valid;
  reg        [62:0] u4_stats;
  reg               r0_valid;
  reg        [7:0]  r0_gauge;
  reg               r1_valid;
  reg        [7:0]  r1_gauge;
  reg        [6:0]  clear_address;
  wire [1:0][63:0]  stats_data;

  generate
    for (g = 0; g < 2; g = g + 1) begin : stats_g
      wire update_read = u0_valid && u0_gauge[0] == g[0];
      wire result_read = r0_valid && r0_gauge[0] == g[0];
      wire update_write = u2_valid && u2_gauge[0] == g[0];
      wire result_clear = r1_valid && r1_gauge[0] == g[0];

      hsce_regfile_128x64 u_ram (
        .clk           (gated_clk),
        .read_enable   (update_read || result_read),
        .read_address  (u0_valid ? u0_gauge[7:1] : r0_gauge[7:1]),
        .read_data     (stats_data[g]),
        .write_enable  (update_write || result_clear || clearing),
        .write_address (clearing ? clear_address : u2_valid ? u2_gauge[7:1] : r1_gauge[7:1]),
        .write_data    (u2_valid ? {1'b0, u2_stats} : 64'd0)
      );
    end
  endgenerate

  always @(posedge gated_clk) begin
    if (core_reset) begin
      u1_valid <= 1'b0;
      fold_valid <= 1'b0;
      u2_valid <= 1'b0;
      u3_valid <= 1'b0;
      u4_valid <= 1'b0;
    end else begin
      u1_valid <= u0_valid;
      fold_valid <= u1_valid;
      u2_valid <= fold_valid;
      u3_valid <= u2_valid;
      u4_valid <= u3_valid;
    end
  end

  // The forwarding choice is made a cycle ahead, against the results that
  // will stand in U2 to U4 when this point folds.
  reg         fold_from_u2;
  reg         fold_from_u3;
  reg         fold_from_u4;
  wire [62:0] fold_base = fold_from_u2 ? u2_stats : fold_from_u3 ? u3_stats : fold_from_u4 ? u4_stats : fold_read;

  wire        [12:0] base_count = fold_base[12:0];
  wire signed [12:0] base_minimum = fold_base[25:13];
  wire signed [12:0] base_maximum = fold_base[38:26];
  wire signed [23:0] base_sum = fold_base[62:39];
  wire               base_empty = base_count == 13'd0;
  wire signed [12:0] new_minimum = base_empty || fold_deviation < base_minimum ? fold_deviation : base_minimum;
  wire signed [12:0] new_maximum = base_empty || fold_deviation > base_maximum ? fold_deviation : base_maximum;
  wire signed [23:0] new_sum = base_sum + {{11{fold_deviation[12]}}, fold_deviation};
  wire        [12:0] new_count = base_count + 13'd1;

  always @(posedge gated_clk) begin
    if (u0_valid) begin
      u1_gauge <= u0_gauge;
      u1_deviation <= u0_deviation;
    end
    if (u1_valid) begin
      fold_gauge <= u1_gauge;
      fold_deviation <= u1_deviation;
      fold_read <= u1_gauge[0] ? stats_data[1][62:0] : stats_data[0][62:0];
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
  wire        pipeline_idle = point_count == 2'd0 && !q1_valid && !q2_valid && !q3_valid && !q4_valid
                              && !q5_valid && !u0_valid && !u1_valid && !fold_valid && !u2_valid && !fill_busy;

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
  assign busy = port_take | (|queue_count) | load_state | pair_pending
                | epe_point_valid | (|point_count) | (epe_point_ready ^ point_ready_next) | fill_busy
                | q1_valid | q2_valid | q3_valid | q4_valid | q5_valid
                | u0_valid | u1_valid | fold_valid | u2_valid | u3_valid | u4_valid
                | (|result_state) | epe_frame_done | clearing;

endmodule
