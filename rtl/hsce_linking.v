// Linking: traces contours through the edge map and sends their points.
module hsce_linking #(
  parameter N_LINKERS = 4,
  parameter LINK_LAG = 8
) (
  input  wire                         clk,
  input  wire                         core_reset,
  input  wire                         scan_en,

  // writer
  input  wire                         wr_valid,
  input  wire [4:0]                   wr_bank,
  input  wire [7:0]                   wr_address,
  input  wire                         wr_row_start,
  input  wire [63:0]                  wr_data,
  input  wire [12:0]                  written_rows,
  input  wire [7:0]                   written_words,
  input  wire [2:0]                   written_frame,
  input  wire                         written_frame_done,
  input  wire [1:0][4:0]              frame_offset,
  output wire [31:0]                  overwrite_ok,
  input  wire                         seed_valid,
  input  wire [31:0]                  seed_entry,
  output wire                         seed_ready,

  // output
  output wire [N_LINKERS-1:0]         point_valid,
  output wire [N_LINKERS-1:0][63:0]   point_data,
  input  wire [N_LINKERS-1:0]         point_ready,
  output reg                          link_done,
  output reg                          link_done_bit,
  output reg  [15:0]                  link_contours,
  output reg  [15:0]                  link_truncations,
  input  wire                         frame_released
);

  // A complete frame reads as more rows than any row plus the wake or release lag, so that the seeds and
  // parked traces of its last rows go too.
  localparam [12:0] ALL_ROWS = 13'h1fff;

  // FRAME STATE
  reg  [2:0]  link_frame;                  // number of the frame being linked, modulo 8
  reg  [4:0]  link_offset;                 // its row 0's slot
  reg  [4:0]  link_bank_offset;            // 9 link_offset - 9, the window base of row 0's word 0
  reg  [12:0] rows_q;                      // writer's progress, one cycle late
  reg  [7:0]  words_q;
  reg  [2:0]  rows_frame_q;
  reg         rows_done_q;
  reg  [12:0] frame_rows [0:1];            // height of the last frame with rows, by frame bit
  reg  [12:0] rows_written;                // rows of the linking frame written, ALL_ROWS once complete
  reg  [7:0]  words_written;               // words written of the row after them
  reg  [12:0] row_floor;
  reg  [31:0] slot_present;                // by row modulo 32
  reg  [11:0] branch_row_base;
  reg  [12:0] seed_row_base;
  reg  [31:0] overwrite_q;
  reg         done_sent;
  reg  [15:0] contour_count;
  reg  [15:0] truncation_count;
  reg  [3:0]  truncations_q;
  reg  [$clog2(N_LINKERS+1)-1:0] task_pointer;
  reg  [3:0]  edge_history;

  wire        edge_clk;

  // ENGINE SIGNALS
  wire [N_LINKERS-1:0]        linker_free;
  wire [N_LINKERS-1:0]        linker_busy;
  wire [N_LINKERS-1:0]        contour_open;
  reg  [N_LINKERS-1:0][15:0]  contour_number;
  wire [N_LINKERS-1:0]        linker_truncation;
  wire [N_LINKERS-1:0]        request_valid;
  wire [N_LINKERS-1:0][4:0]   request_base;
  wire [N_LINKERS-1:0][1:0]   request_far;
  wire [N_LINKERS-1:0][4:0]   request_slot;
  wire [N_LINKERS-1:0][2:0]   request_high;
  wire [N_LINKERS-1:0][2:0]   request_far_high;
  wire [N_LINKERS-1:0]        request_claim;
  wire [N_LINKERS-1:0][2:0]   request_byte;
  wire [N_LINKERS-1:0]        request_run;
  wire [N_LINKERS-1:0]        request_west;
  wire [N_LINKERS-1:0]        grant;
  wire [N_LINKERS-1:0]        branch_valid;
  wire [N_LINKERS-1:0][31:0]  branch_entry;
  wire [N_LINKERS-1:0]        branch_ready;
  wire [N_LINKERS-1:0]        branch_reserve;
  wire [N_LINKERS-1:0]        branch_release;
  wire [N_LINKERS-1:0]        branch_room;
  wire [N_LINKERS-1:0]        park_valid;
  wire [N_LINKERS-1:0][11:0]  park_row;
  wire [N_LINKERS-1:0][30:0]  park_data;
  wire [N_LINKERS-1:0]        park_ready;
  wire [N_LINKERS-1:0]        linker_choosing;
  reg  [N_LINKERS-1:0]        wait_allowed;
  wire [N_LINKERS-1:0][1:0]   linker_holding;
  wire [N_LINKERS-1:0][31:0]  linker_protect;
  wire [N_LINKERS-1:0]        task_valid;

  // BANKS
  wire [31:0][N_LINKERS:0]    bank_select;
  wire [31:0]                 bank_claim;
  wire [31:0][2:0]            bank_place;
  wire [31:0][7:0]            bank_open;
  wire [31:0][55:0]           bank_fields;
  wire [31:0]                 bank_frame_bit;
  wire [31:0]                 slot_tag;
  wire                        writer_valid;
  wire [4:0]                  writer_bank;
  wire                        writer_ahead_valid;
  wire [4:0]                  writer_ahead_bank;

  // QUEUES AND DISPATCH
  wire        seed_head_valid;
  wire [31:0] seed_head;
  wire        seed_take;
  wire        seed_nearly_full;
  wire [1:0]  seed_pending;
  wire        branch_head_valid;
  wire [31:0] branch_head;
  wire        branch_take;
  wire        branch_empty;
  wire        branch_crowded;
  wire        branch_taken;
  wire        park_head_valid;
  wire [11:0] park_head_row;
  wire [30:0] park_head_data;
  wire        park_take;
  wire        park_empty;
  wire        park_crowded;
  wire        park_late;
  wire        park_full;
  wire [31:0] seed_protect;
  wire [31:0] branch_protect;
  wire        dispatch_read;
  wire [31:0] dispatch_banks;
  wire [4:0]  dispatch_base;
  wire [4:0]  dispatch_slot;
  wire [2:0]  dispatch_high;
  wire        dispatch_grant;
  wire        offer_valid;
  wire [11:0] offer_row;
  wire [10:0] offer_column;
  wire        offer_single;
  wire [6:0]  offer_field;
  wire        offer_take;
  wire [31:0] dispatch_protect;
  wire        dispatch_busy;
  wire        dispatch_truncation;

  // WRITER'S PROGRESS
  // The writer numbers every frame, also one of one to three rows, which it passes without a row. Its number
  // lies from one before the linking frame's to five after it, so it tells whether the writer has reached
  // the linking frame, is in it, or has left it. Slot tags and seed entries carry the frame bit alone, which
  // is enough because the writer starts no row of a frame two or more after the linking frame.
  // The linking frame's rows are present from the row floor up, in the slots that still hold its rows.
  // The floor keeps one row of margin against the row that the writer may be starting. A slot counts as
  // present until the next frame turns its tag, and a read that comes after the turn is caught in the data
  // stage. The guard keeps the writer off the slots above a window, so a margin there would only truncate
  // climbs into rows that are still intact. In the cycle after the linking frame moves on, the progress
  // still describes the old frame, so no row counts as written then. The input stops while five closed
  // frames wait, so the writer's frame number runs from one behind the linking frame to five ahead of it, and
  // three bits tell those apart.
  wire        link_frame_bit = link_frame[0];
  wire        link_reached = rows_frame_q != link_frame - 3'd1;  // the writer has begun the linking frame
  wire        current = rows_frame_q == link_frame;
  wire        complete = link_reached & (!current | rows_done_q);
  wire [12:0] top_row = current ? rows_q : frame_rows[link_frame_bit];

  // A frame's height is kept by its bit, since the writer can finish the next frame, and pass frames of one
  // to three rows, before the frame becomes the linking one. Those frames leave the heights alone.
  wire        writer_has_rows = (rows_q != 13'd0) | !rows_done_q;

  always @(posedge clk) begin
    if (core_reset) begin
      rows_q <= 13'd0;
      words_q <= 8'd0;
      rows_frame_q <= 3'd7;
      rows_done_q <= 1'b1;
      frame_rows[0] <= 13'd0;
      frame_rows[1] <= 13'd0;
      rows_written <= 13'd0;
      words_written <= 8'd0;
      row_floor <= 13'd0;
      slot_present <= 32'hffffffff;
      branch_row_base <= 12'd0;
      seed_row_base <= 13'd0;
    end else begin
      rows_q <= written_rows;
      words_q <= written_words;
      rows_frame_q <= written_frame;
      rows_done_q <= written_frame_done;
      if (writer_has_rows)
        frame_rows[rows_frame_q[0]] <= rows_q;
      if (!link_reached | (frame_released & done_sent))
        rows_written <= 13'd0;
      else
        rows_written <= complete ? ALL_ROWS : rows_q;
      words_written <= (!link_reached | (frame_released & done_sent) | complete) ? 8'd0 : words_q;
      if (!complete) begin
        row_floor <= (rows_q > 13'd30) ? rows_q - 13'd30 : 13'd0;
        slot_present <= 32'hffffffff;
      end else begin
        row_floor <= (top_row > 13'd32) ? top_row - 13'd32 : 13'd0;
        for (int r = 0; r < 32; r = r + 1)
          slot_present[r] <= slot_tag[5'(r) + link_offset] == link_frame_bit;
      end
      branch_row_base <= top_row[11:0] - 12'd31;
      seed_row_base <= top_row - 13'd254;
    end
  end

  // The slots of the linking frame's rows follow from the slot of its row 0, which the writer takes at the
  // frame's first word and keeps for each frame bit. The offset turns with the linking frame.
  wire        offset_bit = link_frame_bit ^ (frame_released & done_sent);
  wire [4:0]  offset_next = frame_offset[offset_bit];

  always @(posedge clk) begin
    link_offset <= offset_next;
    link_bank_offset <= offset_next + {offset_next[1:0], 3'd0} - 5'd9;
  end

  // OVERWRITE PERMISSION
  // The writer may not start a frame beyond the next one while this frame is still being linked, since
  // the frame bit could no longer tell them apart. The contexts, the dispatcher and the branch entries guard
  // rows of the linking frame, which turn into its slots here. The seed entries guard the slots of their
  // own frames.
  reg  [31:0] protect_rows;

  always @(*) begin
    protect_rows = branch_protect | dispatch_protect;
    for (int e = 0; e < N_LINKERS; e = e + 1)
      protect_rows = protect_rows | linker_protect[e];
  end

  reg  [31:0] protect_slots;

  always @(*) begin
    for (int s = 0; s < 32; s = s + 1)
      protect_slots[s] = protect_rows[5'(s) - link_offset];
  end

  always @(posedge clk) begin
    if (core_reset)
      overwrite_q <= 32'hffffffff;
    else
      overwrite_q <= ~(protect_slots | seed_protect);
  end

  // Frames of one to three rows pass the writer without a row, so the frame number, not its bit, tells how
  // far ahead the writer is. Once it has finished the frame after the linking one, every row it could start
  // belongs to a later frame, whose seeds and slot tags would carry the bit of a frame still to be linked.
  wire        writer_ahead = written_frame_done & (written_frame != link_frame) & (written_frame != link_frame - 3'd1);

  assign overwrite_ok = overwrite_q & {32{!writer_ahead}};

  // WORK FOR IDLE CONTEXTS
  // Woken traces go first, then branch entries and last new seeds, one a cycle to the next engine with
  // an idle context. Branch entries go first once their ring is half taken, since a full ring truncates.
  // No seed that needs a trace starts while a quarter of the branch ring is taken, because a new trace only
  // adds to what the ring must hold. Below that, a seed goes whenever no branch entry is at the ring's
  // head, since entries on their way through the queue macro would otherwise hold idle contexts off the
  // seeds.
  // A woken trace whose rows are gone ends with a truncation.
  reg                                 engine_found;
  reg  [$clog2(N_LINKERS+1)-1:0]      task_engine;

  always @(*) begin
    int index;
    engine_found = 1'b0;
    task_engine = '0;
    for (int k = N_LINKERS - 1; k >= 0; k = k - 1) begin
      index = int'(task_pointer) + k;
      if (index >= N_LINKERS)
        index = index - N_LINKERS;
      for (int e = 0; e < N_LINKERS; e = e + 1) begin
        if ((index == e) & linker_free[e]) begin
          engine_found = 1'b1;
          task_engine = e[$clog2(N_LINKERS+1)-1:0];
        end
      end
    end
  end

  // A parked re-read, the only entry of kind 3, is filed under the row below its pixel. A crowded park ring
  // wakes its head as soon as the row below the filed row is written, because a ring that fills truncates.
  wire [1:0]  park_kind = park_head_data[30:29];
  wire        park_reread = park_kind == 2'd3;
  wire [11:0] park_centre = park_reread ? park_head_row - 12'd1 : park_head_row;
  wire [11:0] park_upper = park_centre - 12'd1;
  wire [4:0]  park_lower_slot = park_centre[4:0] + 5'd1;
  wire        park_woken = park_head_valid & ((rows_written >= {1'b0, park_head_row} + 13'(LINK_LAG + 1))
                           | ((park_crowded | park_late) & (rows_written >= {1'b0, park_head_row} + 13'd2)));
  wire        park_present = ({1'b0, park_upper} >= row_floor) & slot_present[park_upper[4:0]]
                           & slot_present[park_centre[4:0]] & slot_present[park_lower_slot];
  wire        park_drop = park_woken & !park_present;
  wire        park_task = park_woken & park_present;
  wire        branch_first = branch_crowded & branch_head_valid & !park_crowded;
  wire        use_park = park_task & !branch_first & engine_found;
  wire        use_branch = !use_park & branch_head_valid & engine_found;
  wire        use_seed = !use_park & !use_branch & (!branch_taken | offer_single) & offer_valid & engine_found;
  wire        use_single = use_seed & offer_single;
  wire [11:0] branch_row = branch_row_base + {7'd0, branch_head[31:27] - branch_row_base[4:0]};

  reg  [11:0] task_row;
  reg  [10:0] task_column;
  reg  [4:0]  task_slot;
  reg  [4:0]  task_base;
  reg         task_claim;
  reg         task_first;
  reg  [2:0]  task_direction;
  reg         task_seed;
  reg  [15:0] task_contour;
  reg  [1:0]  task_turn;
  reg  [15:0] single_contour;

  // A task's slot and window base, the bank of its upper row's centre word, are formed here for each kind of
  // task and registered with the task, so that no request waits for them. Word w of row r lies in bank
  // (w + 9 (r + link_offset)) mod 32.
  function automatic [4:0] window_base(input [4:0] row_low, input [4:0] word, input [4:0] bank_offset);
    begin
      window_base = word + row_low + {row_low[1:0], 3'd0} + bank_offset;
    end
  endfunction

  always @(*) begin
    task_row = offer_row;
    task_column = offer_column;
    task_slot = offer_row[4:0] + link_offset;
    task_base = window_base(offer_row[4:0], offer_column[7:3], link_bank_offset);
    task_claim = 1'b1;
    task_first = 1'b1;
    task_direction = 3'd0;
    task_seed = 1'b1;
    task_contour = single_contour;
    task_turn = 2'd0;
    if (use_park) begin
      task_row = park_centre;
      task_column = park_head_data[26:16];
      task_slot = park_centre[4:0] + link_offset;
      task_base = window_base(park_centre[4:0], park_head_data[23:19], link_bank_offset);
      task_claim = !park_reread;
      task_first = park_reread;
      task_direction = {1'b0, park_kind} + 3'd1;
      task_seed = 1'b0;
      task_contour = park_head_data[15:0];
      task_turn = park_reread ? 2'b00 : park_head_data[28:27];
    end else if (use_branch) begin
      task_row = branch_row;
      task_column = branch_head[26:16];
      task_slot = branch_head[31:27] + link_offset;
      task_base = window_base(branch_head[31:27], branch_head[23:19], link_bank_offset);
      task_claim = 1'b0;
      task_seed = 1'b0;
      task_contour = branch_head[15:0];
    end
  end

  genvar g;
  generate
    for (g = 0; g < N_LINKERS; g = g + 1) begin : task_g
      assign task_valid[g] = (use_park | use_branch | use_seed) & (task_engine == g);
    end
  endgenerate

  assign park_take = use_park | park_drop;
  assign branch_take = use_branch;
  assign offer_take = use_seed;

  // CONTEXTS HELD FOR PARK ROOM
  // A trace that finds no park room may wait in its context while fewer than all but one of the contexts do
  // so. The one left can always take the seeds and woken traces that the writer and the park ring wait for.
  // Each engine that may begin a hold in this cycle counts against the engines behind it. Holds are given
  // up while the seed ring is nearly full, because the contexts are then needed for seeds, and the traces
  // are truncated as before.
  always @(*) begin
    reg [4:0] holds;
    holds = 5'd0;
    for (int e = 0; e < N_LINKERS; e = e + 1)
      holds = holds + {4'd0, linker_holding[e][0]} + {4'd0, linker_holding[e][1]};
    for (int e = 0; e < N_LINKERS; e = e + 1) begin
      wait_allowed[e] = (holds < 5'(2 * N_LINKERS - 1)) & !seed_nearly_full;
      holds = holds + {4'd0, linker_choosing[e]};
    end
  end

  // CONTOURS AND TRUNCATIONS
  // Truncations are registered before they are counted, and the frame-end record adds the last of them. An
  // isolated seed opens its contour as its task is given, after the claims of the same cycle.
  reg  [3:0]  contours_opened;
  reg  [3:0]  truncations;

  always @(*) begin
    contours_opened = 4'd0;
    for (int e = 0; e < N_LINKERS; e = e + 1) begin
      contour_number[e] = contour_count + {12'd0, contours_opened};
      contours_opened = contours_opened + {3'd0, contour_open[e]};
    end
    single_contour = contour_count + {12'd0, contours_opened};
    contours_opened = contours_opened + {3'd0, use_single};
    truncations = {3'd0, park_drop} + {3'd0, dispatch_truncation};
    for (int e = 0; e < N_LINKERS; e = e + 1)
      truncations = truncations + {3'd0, linker_truncation[e]};
  end

  // FRAME END
  wire        seed_here = (seed_valid & (seed_entry[31] == link_frame_bit)) | seed_pending[link_frame_bit];
  wire        linking_idle = complete & !seed_here & !dispatch_busy & branch_empty & park_empty
                           & (linker_busy == {N_LINKERS{1'b0}});

  always @(posedge clk) begin
    if (core_reset) begin
      link_frame <= 3'd0;
      done_sent <= 1'b0;
      link_done <= 1'b0;
      link_done_bit <= 1'b0;
      link_contours <= 16'd0;
      link_truncations <= 16'd0;
      contour_count <= 16'd0;
      truncation_count <= 16'd0;
      truncations_q <= 4'd0;
      task_pointer <= '0;
    end else begin
      link_done <= linking_idle & !done_sent;
      if (linking_idle & !done_sent) begin
        done_sent <= 1'b1;
        link_done_bit <= link_frame_bit;
        link_contours <= contour_count;
        link_truncations <= truncation_count + {12'd0, truncations_q};
      end
      if (frame_released & done_sent) begin
        link_frame <= link_frame + 3'd1;
        done_sent <= 1'b0;
        contour_count <= 16'd0;
        truncation_count <= 16'd0;
      end else begin
        contour_count <= contour_count + {12'd0, contours_opened};
        truncation_count <= truncation_count + {12'd0, truncations_q};
      end
      truncations_q <= truncations;
      if (use_park | use_branch | use_seed)
        task_pointer <= (task_engine == N_LINKERS - 1) ? '0 : task_engine + 1'b1;
    end
  end

  // EDGE MAP AND GRANT
  // Their clock runs from any request or write until the last write-back of it has left the bank ports.
  wire edge_activity = (|request_valid) | dispatch_read | wr_valid;

  always @(posedge clk) begin
    if (core_reset)
      edge_history <= 4'd0;
    else
      edge_history <= {edge_history[2:0], edge_activity};
  end

  hsce_clock_gate u_edge_clock_gate (
    .clk         (clk),
    .enable      (edge_activity | (|edge_history) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  hsce_grant #(
    .N_LINKERS (N_LINKERS)
  ) u_grant (
    .clk            (edge_clk),
    .core_reset     (core_reset),
    .request_valid  (request_valid),
    .request_base   (request_base),
    .request_far    (request_far),
    .request_claim  (request_claim),
    .dispatch_valid (dispatch_read),
    .dispatch_banks (dispatch_banks),
    .dispatch_base  (dispatch_base),
    .writer_valid   (writer_valid),
    .writer_bank    (writer_bank),
    .writer_ahead_valid (writer_ahead_valid),
    .writer_ahead_bank  (writer_ahead_bank),
    .grant          (grant),
    .dispatch_grant (dispatch_grant),
    .bank_select    (bank_select),
    .bank_claim     (bank_claim),
    .bank_place     (bank_place)
  );

  hsce_edge_map #(
    .N_LINKERS (N_LINKERS)
  ) u_edge_map (
    .clk           (edge_clk),
    .core_reset    (core_reset),
    .bank_select   (bank_select),
    .bank_claim    (bank_claim),
    .bank_place    (bank_place),
    .request_slot  (request_slot),
    .request_high  (request_high),
    .request_far_high (request_far_high),
    .request_byte  (request_byte),
    .request_run   (request_run),
    .request_west  (request_west),
    .dispatch_slot (dispatch_slot),
    .dispatch_high (dispatch_high),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_address    (wr_address),
    .wr_row_start  (wr_row_start),
    .wr_data       (wr_data),
    .wr_frame_bit  (written_frame[0]),
    .link_frame_bit(link_frame_bit),
    .writer_valid  (writer_valid),
    .writer_bank   (writer_bank),
    .writer_ahead_valid (writer_ahead_valid),
    .writer_ahead_bank  (writer_ahead_bank),
    .bank_open     (bank_open),
    .bank_fields   (bank_fields),
    .bank_frame_bit(bank_frame_bit),
    .slot_tag      (slot_tag)
  );

  // ENGINES
  generate
    for (g = 0; g < N_LINKERS; g = g + 1) begin : u_link_g
      hsce_linker #(
        .ENGINE (g)
      ) u_linker (
        .clk            (clk),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .link_frame_bit (link_frame_bit),
        .rows_written   (rows_written),
        .words_written  (words_written),
        .row_floor      (row_floor),
        .slot_present   (slot_present),
        .task_valid     (task_valid[g]),
        .task_row       (task_row),
        .task_column    (task_column),
        .task_slot      (task_slot),
        .task_base      (task_base),
        .task_claim     (task_claim),
        .task_first     (task_first),
        .task_direction (task_direction),
        .task_seed      (task_seed),
        .task_reserved  (use_branch),
        .task_contour   (task_contour),
        .task_turn      (task_turn),
        .task_single    (use_single),
        .task_field     (offer_field),
        .free           (linker_free[g]),
        .contour_open   (contour_open[g]),
        .contour_number (contour_number[g]),
        .truncation     (linker_truncation[g]),
        .branch_room    (branch_room[g]),
        .branch_crowded (branch_crowded),
        .park_full_ring (park_full),
        .wait_allowed   (wait_allowed[g]),
        .hold_kept      (!seed_nearly_full),
        .branch_reserve (branch_reserve[g]),
        .branch_release (branch_release[g]),
        .request_valid  (request_valid[g]),
        .request_base   (request_base[g]),
        .request_far    (request_far[g]),
        .request_slot   (request_slot[g]),
        .request_high   (request_high[g]),
        .request_far_high (request_far_high[g]),
        .request_claim  (request_claim[g]),
        .request_run    (request_run[g]),
        .request_west   (request_west[g]),
        .request_byte   (request_byte[g]),
        .grant          (grant[g]),
        .bank_open      (bank_open),
        .bank_fields    (bank_fields),
        .bank_frame_bit (bank_frame_bit),
        .branch_valid   (branch_valid[g]),
        .branch_entry   (branch_entry[g]),
        .branch_ready   (branch_ready[g]),
        .park_valid     (park_valid[g]),
        .park_row       (park_row[g]),
        .park_data      (park_data[g]),
        .park_ready     (park_ready[g]),
        .point_valid    (point_valid[g]),
        .point_data     (point_data[g]),
        .point_ready    (point_ready[g]),
        .protect        (linker_protect[g]),
        .choosing       (linker_choosing[g]),
        .holding        (linker_holding[g]),
        .busy           (linker_busy[g])
      );
    end
  endgenerate

  // SEED DISPATCH
  hsce_seed_dispatch #(
    .LINK_LAG (LINK_LAG)
  ) u_dispatch (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .link_frame_bit   (link_frame_bit),
    .link_offset      (link_offset),
    .link_bank_offset (link_bank_offset),
    .rows_written     (rows_written),
    .words_written    (words_written),
    .seed_row_base    (seed_row_base),
    .seed_head_valid  (seed_head_valid),
    .seed_head        (seed_head),
    .seed_take        (seed_take),
    .seed_nearly_full (seed_nearly_full),
    .read_valid       (dispatch_read),
    .read_banks       (dispatch_banks),
    .read_base        (dispatch_base),
    .read_slot        (dispatch_slot),
    .read_high        (dispatch_high),
    .read_grant       (dispatch_grant),
    .bank_open        (bank_open),
    .bank_fields      (bank_fields),
    .bank_frame_bit   (bank_frame_bit),
    .offer_valid      (offer_valid),
    .offer_row        (offer_row),
    .offer_column     (offer_column),
    .offer_single     (offer_single),
    .offer_field      (offer_field),
    .offer_take       (offer_take),
    .protect          (dispatch_protect),
    .busy             (dispatch_busy),
    .truncation       (dispatch_truncation)
  );

  // QUEUES
  hsce_queues #(
    .N_LINKERS (N_LINKERS)
  ) u_queues (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .seed_valid        (seed_valid),
    .seed_entry        (seed_entry),
    .seed_ready        (seed_ready),
    .seed_head_valid   (seed_head_valid),
    .seed_head         (seed_head),
    .seed_take         (seed_take),
    .seed_nearly_full  (seed_nearly_full),
    .seed_pending      (seed_pending),
    .writer_rows       (rows_q[7:0]),
    .writer_frame_bit  (rows_frame_q[0]),
    .writer_done       (rows_done_q),
    .frame_offset      (frame_offset),
    .branch_push_valid (branch_valid),
    .branch_push_entry (branch_entry),
    .branch_push_ready (branch_ready),
    .branch_head_valid (branch_head_valid),
    .branch_head       (branch_head),
    .branch_take       (branch_take),
    .branch_reserve    (branch_reserve),
    .branch_release    (branch_release),
    .branch_room       (branch_room),
    .branch_empty      (branch_empty),
    .branch_crowded    (branch_crowded),
    .branch_taken      (branch_taken),
    .park_push_valid   (park_valid),
    .park_push_row     (park_row),
    .park_push_data    (park_data),
    .park_push_ready   (park_ready),
    .park_head_valid   (park_head_valid),
    .park_head_row     (park_head_row),
    .park_head_data    (park_head_data),
    .park_take         (park_take),
    .park_empty        (park_empty),
    .park_crowded      (park_crowded),
    .park_late         (park_late),
    .park_full         (park_full),
    .seed_protect      (seed_protect),
    .branch_protect    (branch_protect)
  );

endmodule
