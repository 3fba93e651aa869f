// Linker engine: two interleaved trace contexts on a request, access, data and choose loop.
module hsce_linker #(
  parameter ENGINE = 0
) (
  input  wire              clk,
  input  wire              core_reset,
  input  wire              scan_en,

  // linking frame
  input  wire              link_frame_bit,
  input  wire [12:0]       rows_written,       // rows of the linking frame written, all ones once complete
  input  wire [7:0]        words_written,      // words written of the row after them
  input  wire [12:0]       row_floor,          // lowest row a window may newly take in
  input  wire [31:0]       slot_present,       // rows, by row modulo 32, whose slots still hold them

  // new work for an idle context
  input  wire              task_valid,
  input  wire [11:0]       task_row,
  input  wire [10:0]       task_column,
  input  wire [4:0]        task_slot,          // slot of the row
  input  wire [4:0]        task_base,          // bank of the upper row's centre word
  input  wire              task_claim,
  input  wire              task_first,
  input  wire [2:0]        task_direction,
  input  wire              task_seed,
  input  wire              task_reserved,      // a branch entry's ring space comes with the task
  input  wire [15:0]       task_contour,
  input  wire [1:0]        task_turn,
  input  wire              task_single,        // an isolated seed, sent as a one-point segment without a step
  input  wire [6:0]        task_field,
  output wire              free,

  // contour numbers and counts
  output wire              contour_open,
  input  wire [15:0]       contour_number,
  output wire              truncation,

  // ring space
  input  wire              branch_room,
  input  wire              branch_crowded,     // runs, which push in bursts, are not started
  input  wire              park_full_ring,     // the park ring has no room for the next push
  input  wire              wait_allowed,       // a context may hold a trace that finds no park room
  output wire              branch_reserve,
  output wire              branch_release,

  // step requests and returned words
  output wire              request_valid,
  output wire [4:0]        request_base,       // bank of the window's upper centre word
  output wire [1:0]        request_far,        // far words west (1) or east (0)
  output wire [4:0]        request_slot,       // slot of the window's upper row
  output wire [2:0]        request_high,       // centre word / 32
  output wire [2:0]        request_far_high,   // far word / 32
  output wire              request_claim,
  output wire              request_run,
  output wire              request_west,
  output wire [2:0]        request_byte,
  input  wire              grant,
  input  wire [31:0][7:0]  bank_open,
  input  wire [31:0][55:0] bank_fields,
  input  wire [31:0]       bank_frame_bit,

  // ring pushes
  output wire              branch_valid,
  output wire [31:0]       branch_entry,
  input  wire              branch_ready,
  output wire              park_valid,
  output wire [11:0]       park_row,
  output wire [30:0]       park_data,
  input  wire              park_ready,

  // points
  output wire              point_valid,
  output wire [63:0]       point_data,
  input  wire              point_ready,

  output reg  [31:0]       protect,            // rows guarded, by row modulo 32
  output wire              choosing,           // a context is in the choose stage
  output wire [1:0]        holding,            // contexts that hold a trace for want of park room
  input  wire              hold_kept,          // holds may go on
  output wire              busy
);

  localparam IDLE = 3'd0;
  localparam WAIT = 3'd1;
  localparam FLIGHT = 3'd2;
  localparam READY = 3'd3;
  localparam FLUSH = 3'd4;

  wire        gated_clk;

  // CONTEXTS
  reg  [2:0]  state [0:1];
  reg  [11:0] row [0:1];
  reg  [10:0] column [0:1];
  reg  [4:0]  slot [0:1];                // slot of the row
  reg  [4:0]  base [0:1];                // bank of the upper row's centre word
  reg         claim [0:1];               // the step claims its centre
  reg         first [0:1];               // no travel direction yet
  reg  [2:0]  direction [0:1];
  reg         seed [0:1];
  reg         reserved [0:1];            // holds the ring space of its branch entry
  reg  [15:0] contour [0:1];
  reg  [1:0]  turn [0:1];
  reg         segment_first [0:1];
  reg         pending_valid [0:1];       // claimed point waiting for its last flag
  reg         pending_first [0:1];
  reg  [11:0] pending_row [0:1];
  reg  [10:0] pending_column [0:1];
  reg  [6:0]  pending_field [0:1];
  reg         cover_valid [0:1];         // pixel of the trace's last branch entry
  reg  [11:0] cover_row [0:1];
  reg  [10:0] cover_column [0:1];

  // Window rows hold the open pixels of the centre word in bits 8 to 1, with the last pixel of the word
  // before in bit 0 and the first of the word after in bit 9.
  reg  [9:0]  window_up [0:1];
  reg  [9:0]  window_middle [0:1];
  reg  [9:0]  window_down [0:1];
  reg  [55:0] window_fields [0:1];
  reg         window_lost [0:1];         // a slot held another frame's row at the read
  reg         window_run [0:1];          // the step was asked for as a straight run
  reg         held [0:1];                // holds its trace for want of park room

  // REQUEST, ACCESS AND DATA STAGES
  reg         request_q;
  reg         request_context;
  reg  [4:0]  request_base_q;
  reg  [1:0]  request_far_q;
  reg  [4:0]  request_slot_q;
  reg  [2:0]  request_high_q;
  reg  [2:0]  request_far_high_q;
  reg         request_claim_q;
  reg         request_run_q;
  reg         request_west_q;
  reg  [2:0]  request_byte_q;
  reg         access_valid;
  reg         access_context;
  reg         access_run;
  reg  [4:0]  access_base;
  reg  [1:0]  access_far;
  reg         data_valid;
  reg         data_context;
  reg         data_run;
  reg  [1:0]  data_far;
  reg  [4:0]  data_up_bank;              // banks of the window's three centre words
  reg  [4:0]  data_middle_bank;
  reg  [4:0]  data_down_bank;
  reg  [4:0]  data_far_up_bank;          // and of their far words
  reg  [4:0]  data_far_middle_bank;
  reg  [4:0]  data_far_down_bank;

  // OUTPUT REGISTERS
  reg         point_q;
  reg         point_first;
  reg         point_last;
  reg         point_context;
  reg  [15:0] point_contour;
  reg  [11:0] point_row;
  reg  [10:0] point_column;
  reg  [6:0]  point_field;
  reg         branch_q;
  reg  [31:0] branch_entry_q;
  reg         park_q;
  reg  [11:0] park_row_q;
  reg  [30:0] park_data_q;

  // RUN EMITTER
  // The pixels of a straight run before its last one leave from here after the run's choose, its points
  // in run order and its branch entries as they come.
  reg         emit_active;
  reg         emit_context;
  reg  [11:0] emit_row;
  reg  [7:0]  emit_word;
  reg         emit_west;
  reg  [7:0]  emit_points;
  reg  [7:0]  emit_branches;
  reg  [7:0]  emit_first;                // the lane whose point opens a segment
  reg  [55:0] emit_fields;
  reg  [15:0] emit_contour;

  reg         choose_toggle;

  // CLOCK GATE
  assign busy = (state[0] != IDLE) | (state[1] != IDLE) | request_q | access_valid | data_valid
              | point_q | branch_q | park_q | emit_active;

  hsce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | task_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // DATA STAGE
  // The returned words cross into the window of the context whose step is in the data stage, selected by
  // banks registered in the access stage. A far word adds only its one column, through a one-bit select.
  reg  [31:0] open_first;                // pixel 0 of every bank's word
  reg  [31:0] open_last;                 // pixel 7

  always @(*) begin
    for (int b = 0; b < 32; b = b + 1) begin
      open_first[b] = bank_open[b][0];
      open_last[b] = bank_open[b][7];
    end
  end

  wire [9:0]  returned_up = {data_far[0] & open_first[data_far_up_bank], bank_open[data_up_bank],
                             data_far[1] & open_last[data_far_up_bank]};
  wire [9:0]  returned_middle = {data_far[0] & open_first[data_far_middle_bank], bank_open[data_middle_bank],
                                 data_far[1] & open_last[data_far_middle_bank]};
  wire [9:0]  returned_down = {data_far[0] & open_first[data_far_down_bank], bank_open[data_down_bank],
                               data_far[1] & open_last[data_far_down_bank]};
  wire        returned_lost = (bank_frame_bit[data_up_bank] != link_frame_bit)
                            | (bank_frame_bit[data_middle_bank] != link_frame_bit)
                            | (bank_frame_bit[data_down_bank] != link_frame_bit);

  // CHOOSE STAGE
  wire        ready_0 = state[0] == READY;
  wire        ready_1 = state[1] == READY;
  wire        choose_valid = ready_0 | ready_1;
  wire        chosen = ready_1 & (!ready_0 | choose_toggle);

  wire [11:0] centre_row = row[chosen];
  wire [10:0] centre_column = column[chosen];
  wire [2:0]  centre_lane = centre_column[2:0];
  wire        centre_claim = claim[chosen];
  wire [2:0]  centre_direction = direction[chosen];
  wire [9:0]  up = window_up[chosen];
  wire [9:0]  middle = window_middle[chosen];
  wire [9:0]  down = window_down[chosen];
  wire [55:0] fields = window_fields[chosen];

  // A straight step east or west inside lanes 1 to 6 claims the run of open pixels ahead of it, and the
  // step goes on from the run's last pixel as if each pixel of the run had been a step of its own. Runs
  // are asked for only while the branch ring has room for the entries that they push at once.
  wire        run_step = window_run[chosen];
  wire        run_west = centre_direction[2];
  wire [7:0]  run_pixels;
  reg  [2:0]  last_lane;

  hsce_run u_run (
    .open_pixels (middle[8:1]),
    .lane        (centre_lane),
    .run         (run_step),
    .west        (run_west),
    .claimed     (run_pixels)
  );

  always @(*) begin
    last_lane = centre_lane;
    for (int k = 1; k <= 6; k = k + 1) begin
      if (run_pixels[k] & (run_west ? (k < centre_lane) : (k > centre_lane)))
        last_lane = run_west ? ((k < last_lane) ? k[2:0] : last_lane) : k[2:0];
    end
  end

  wire        run_longer = last_lane != centre_lane;
  wire [3:0]  last_index = {1'b0, last_lane};
  wire [2:0]  last_up = up[last_index +: 3];
  wire [2:0]  last_down = down[last_index +: 3];
  wire        last_west = middle[last_index] & !(run_longer & !run_west);
  wire        last_east = middle[last_index + 4'd2] & !(run_longer & run_west);
  wire [7:0]  neighbours = {last_up[2], last_up[1], last_up[0], last_west,
                            last_down[0], last_down[1], last_down[2], last_east};

  wire        found;
  wire [2:0]  next_direction;
  wire        others;
  wire [1:0]  next_turn;

  // A branch entry's re-read takes or pushes again every neighbour of its pixel that is still open, so a
  // neighbour next to the pixel of the trace's last entry needs no entry of its own. Runs push their
  // entries later from the emitter, so the rule is left to single steps.
  reg  [7:0]  covered;

  wire signed [12:0] cover_row_distance = $signed({1'b0, centre_row}) - $signed({1'b0, cover_row[chosen]});
  wire signed [11:0] cover_column_distance = $signed({1'b0, centre_column}) - $signed({1'b0, cover_column[chosen]});

  always @(*) begin
    reg signed [12:0] row_offset;
    reg signed [11:0] column_offset;
    for (int d = 0; d < 8; d = d + 1) begin
      row_offset = cover_row_distance;
      column_offset = cover_column_distance;
      if ((d == 1) | (d == 2) | (d == 3))
        row_offset = row_offset + 13'sd1;
      if ((d == 5) | (d == 6) | (d == 7))
        row_offset = row_offset - 13'sd1;
      if ((d == 7) | (d == 0) | (d == 1))
        column_offset = column_offset + 12'sd1;
      if ((d == 3) | (d == 4) | (d == 5))
        column_offset = column_offset - 12'sd1;
      covered[d] = cover_valid[chosen] & !run_step & (row_offset >= -13'sd1) & (row_offset <= 13'sd1)
                 & (column_offset >= -12'sd1) & (column_offset <= 12'sd1);
    end
  end

  hsce_choose u_choose (
    .open_neighbours (neighbours),
    .direction       (centre_direction),
    .first_step      (first[chosen]),
    .early_east      (centre_claim & (centre_lane == 3'd7)),
    .early_west      (centre_claim & (centre_lane == 3'd0)),
    .covered         (covered),
    .reread          (!centre_claim),
    .turn            (turn[chosen]),
    .found           (found),
    .next_direction  (next_direction),
    .others          (others),
    .next_turn       (next_turn)
  );

  // Pixels of the run before its last one, and those of them with a neighbour left for a branch entry.
  // Only the neighbours behind a run pixel count, the others touch the next pixel of the run.
  reg  [7:0]  run_points;
  reg  [7:0]  run_branches;

  always @(*) begin
    run_points = run_pixels;
    run_points[last_lane] = 1'b0;
    if (!run_longer)
      run_points = 8'd0;
    for (int k = 0; k < 8; k = k + 1) begin
      run_branches[k] = run_points[k] & (run_west ? (up[k + 2] | down[k + 2]) : (up[k] | down[k]));
    end
    if (run_points[centre_lane])
      run_branches[centre_lane] = run_branches[centre_lane]
                                | (run_west ? middle[{1'b0, centre_lane} + 4'd2] : middle[{1'b0, centre_lane}]);
  end

  // NEXT CENTRE
  // The neighbouring rows, words and banks come from the centre's registers alongside the choice, which
  // then only selects among them.
  wire        step_down = (next_direction == 3'd1) | (next_direction == 3'd2) | (next_direction == 3'd3);
  wire        step_up = (next_direction == 3'd5) | (next_direction == 3'd6) | (next_direction == 3'd7);
  wire        step_east = (next_direction == 3'd0) | (next_direction == 3'd1) | (next_direction == 3'd7);
  wire        step_west = (next_direction == 3'd3) | (next_direction == 3'd4) | (next_direction == 3'd5);
  wire [11:0] row_above = centre_row - 12'd1;
  wire [11:0] row_below = centre_row + 12'd1;
  wire [7:0]  centre_word = centre_column[10:3];
  wire [7:0]  word_before = centre_word - 8'd1;
  wire [7:0]  word_after = centre_word + 8'd1;
  wire        carry = step_east & (last_lane == 3'd7);
  wire        borrow = step_west & (last_lane == 3'd0);
  wire [2:0]  next_lane = last_lane + (step_east ? 3'd1 : 3'd0) - (step_west ? 3'd1 : 3'd0);
  wire [7:0]  next_word = carry ? word_after : (borrow ? word_before : centre_word);
  wire [2:0]  next_far_high = (carry | borrow) ? centre_word[7:5] : ((next_lane == 3'd0) ? word_before[7:5] : word_after[7:5]);
  wire [11:0] next_row = step_down ? row_below : (step_up ? row_above : centre_row);
  wire [10:0] next_column = {next_word, next_lane};
  wire [4:0]  centre_slot = slot[chosen];
  wire [4:0]  next_slot = step_down ? centre_slot : (step_up ? centre_slot - 5'd2 : centre_slot - 5'd1);
  wire [4:0]  next_row_slot = step_down ? centre_slot + 5'd1 : (step_up ? centre_slot - 5'd1 : centre_slot);
  wire [10:0] last_column = {centre_word, last_lane};

  // The next base is one of nine, the centre's base moved a word east or west and a row up or down, which
  // row is nine banks.
  wire [4:0]  base_centre = base[chosen];
  wire [4:0]  base_above = base_centre - 5'd9;
  wire [4:0]  base_below = base_centre + 5'd9;
  wire [4:0]  base_row = step_down ? base_below : (step_up ? base_above : base_centre);
  wire [4:0]  base_row_east = step_down ? base_below + 5'd1 : (step_up ? base_above + 5'd1 : base_centre + 5'd1);
  wire [4:0]  base_row_west = step_down ? base_below - 5'd1 : (step_up ? base_above - 5'd1 : base_centre - 5'd1);
  wire [4:0]  next_base = carry ? base_row_east : (borrow ? base_row_west : base_row);

  // A step down needs the row below the next centre. A seed released early works on a row whose lower row
  // is still being written, so a step along it needs that row written through the next window's far word,
  // which lies at most two words on from the centre word. A step up takes in the row above it, which must
  // still be in its slot with a row of margin against the writer.
  wire [12:0] upper_row = {1'b0, centre_row} - 13'd2;
  wire        below_missing = ({1'b0, centre_row} + 13'd2) >= rows_written;
  wire        beside_missing = (({1'b0, centre_row} + 13'd1) == rows_written)
                             & ({1'b0, words_written} < {1'b0, centre_word} + 9'd3);
  wire        above_present = (upper_row >= row_floor) & slot_present[upper_row[4:0]];

  // A branch re-read whose successor needs a row not yet written parks itself rather than the successor,
  // since the successor stays open and the next re-read would park it again. A claim whose successor
  // needs a row and that leaves other neighbours open parks as a re-read of its pixel too, in place of a
  // parked successor and a branch entry, so that it takes one park word and no branch entry. Where the
  // branch ring has no room, the branch entry likewise goes to the park ring as a re-read. A re-read is
  // filed under the row below its pixel, where the traces that park with it are filed, so that they share
  // one row marker. For the same reason as the parking, a re-read whose successor lies in an overwritten
  // row is not pushed again. A step along the row that waits for words of the row below parks as a re-read
  // too, since a parked successor is filed only for a step down.
  wire        overwritten = window_lost[chosen];
  wire        lost = centre_claim & !middle[{1'b0, centre_lane} + 4'd1] & !overwritten;
  wire        want_branch = !lost & !overwritten & others;
  wire        needs_row = found & (step_down ? below_missing : (!step_up & beside_missing));
  wire        branch_short = want_branch & !needs_row & !reserved[chosen] & !branch_room;
  wire        park = !lost & !overwritten & needs_row;
  wire        park_pixel = !centre_claim | want_branch | !step_down;
  // A push to the park ring waits in the engine's push register until the ring takes it. A trace that
  // finds that register taken by a push that the full ring holds back stays in its context, where it goes
  // on once its row is written or the register frees, as long as the linking unit allows one more such
  // context. Otherwise it is truncated. A branch entry that finds the branch ring full waits in the same
  // way before it overflows into the park ring, where each such re-read tends to take a row marker too.
  // While the ring has room the register drains without any context's help, so a trace that finds it
  // taken then only stalls, like one that finds its point register taken. Such a stall is not a hold and
  // sets no held bit, or it could keep a hold that the allowance never admitted.
  wire        hold_ok = (held[chosen] & hold_kept) | wait_allowed;
  wire        climb_gone = !lost & found & step_up & !above_present;
  wire        branch_hold = branch_short & hold_ok & !(!centre_claim & climb_gone);
  wire        park_short = (park | (branch_short & !branch_hold)) & park_q;
  wire        park_wait = branch_hold | (park_short & (!park_full_ring | hold_ok));
  wire        park_hold = branch_hold | (park_short & park_full_ring & hold_ok);
  wire        branch_full = branch_short & !branch_hold & park_q & !park_wait;
  wire        park_full = park & park_q & !park_wait;
  wire        gone = overwritten | (climb_gone & !branch_full);
  wire        overflow = branch_short & !branch_hold & !park_q & !(!centre_claim & gone);
  wire        go_on = !lost & !overwritten & found & !needs_row & !gone & !branch_full;
  wire        won = centre_claim & !lost & !overwritten;
  wire        emit_old = won & pending_valid[chosen];
  wire        push_branch = want_branch & !branch_short & !park & !(!centre_claim & gone);
  wire        push_park = (park & !park_full) | overflow;
  wire        start_run = won & run_longer;

  // The output and push registers are taken as free only when empty, which keeps the output's and the
  // queues' ready signals out of the choose stage. A choose that needs them, or starts a run, waits while
  // the run emitter is busy.
  wire        point_free = !point_q;
  wire        branch_free = !branch_q;
  wire        park_free = !park_q;
  wire        fire = choose_valid & (!emit_old | point_free) & (!push_branch | branch_free)
                   & (!push_park | park_free) & !park_wait & !(emit_active & (emit_old | push_branch | start_run));

  // A seed's claim opens its contour number, which its own pushes already carry. The number is taken the
  // first cycle the won claim is chosen, fired or not, and kept in the context's contour register, so that
  // the count does not wait for the fire. The claim's outcome cannot change while the context is ready.
  wire        seed_won = won & seed[chosen];
  wire [15:0] trace_contour = seed_won ? contour_number : contour[chosen];

  // EMITTER OUTPUTS
  reg  [2:0]  emit_low;
  reg  [2:0]  emit_high;
  reg  [2:0]  emit_branch_low;
  reg  [2:0]  emit_branch_high;

  always @(*) begin
    emit_low = 3'd0;
    emit_high = 3'd0;
    emit_branch_low = 3'd0;
    emit_branch_high = 3'd0;
    for (int k = 7; k >= 0; k = k - 1) begin
      if (emit_points[k])
        emit_low = k[2:0];
      if (emit_branches[k])
        emit_branch_low = k[2:0];
    end
    for (int k = 0; k < 8; k = k + 1) begin
      if (emit_points[k])
        emit_high = k[2:0];
      if (emit_branches[k])
        emit_branch_high = k[2:0];
    end
  end

  // The re-read of a run pixel's entry also finds the neighbours behind the next two pixels of the run,
  // so their entries are dropped. Entries go from the run's first pixel on for that reason.
  wire [2:0]  emit_lane = emit_west ? emit_high : emit_low;
  wire [2:0]  emit_branch_lane = emit_west ? emit_branch_high : emit_branch_low;
  wire [9:0]  emit_span = 10'b0000000111 << emit_branch_lane;
  wire        emit_point = emit_active & (emit_points != 8'd0) & (!point_q | point_ready);
  wire        emit_branch = emit_active & (emit_branches != 8'd0) & (!branch_q | branch_ready)
                          & !(fire & push_branch);
  wire        emit_branch_full = emit_branch & !branch_room;
  wire [7:0]  emit_branch_done = !emit_branch ? 8'd0 : (emit_west ? emit_span[9:2] : emit_span[7:0]);

  assign contour_open = choose_valid & seed_won;
  assign truncation = (fire & (branch_full | park_full | gone)) | emit_branch_full;
  assign branch_reserve = (fire & push_branch & !reserved[chosen]) | (emit_branch & branch_room);
  assign branch_release = fire & reserved[chosen] & !push_branch;

  // FLUSH
  wire        flush_ok = point_free & !(fire & emit_old) & !emit_point;
  wire        flush_0 = (state[0] == FLUSH) & flush_ok & !(emit_active & !emit_context);
  wire        flush_1 = (state[1] == FLUSH) & flush_ok & !(emit_active & emit_context) & !flush_0;
  wire        flush_context = !flush_0;

  // REQUEST LOADING
  // The grant comes late in the cycle, so the next request is chosen without it and the grant only
  // selects whether it is taken. A step at a word boundary reads its far words in the same access as its
  // claim.
  wire        wait_0 = state[0] == WAIT;
  wire        wait_1 = state[1] == WAIT;
  wire        load_choose = fire & go_on;
  wire        load_wait = !load_choose & (wait_0 | wait_1);
  wire        wait_context = !wait_0;
  wire        request_free = !request_q | grant;
  wire        choose_request = load_choose & request_free;
  wire        wait_request = load_wait & request_free;

  wire [10:0] wait_column = column[wait_context];
  wire [2:0]  wait_direction = direction[wait_context];
  wire [2:0]  wait_far_high = (wait_column[2:0] == 3'd0) ? wait_column[10:8] - {2'd0, wait_column[7:3] == 5'd0}
                                                       : wait_column[10:8] + {2'd0, wait_column[7:3] == 5'd31};
  wire [4:0]  load_base = load_choose ? next_base : base[wait_context];
  wire [4:0]  load_slot = load_choose ? next_slot : slot[wait_context] - 5'd1;
  wire [2:0]  load_lane = load_choose ? next_lane : wait_column[2:0];
  wire [2:0]  load_high = load_choose ? next_word[7:5] : wait_column[10:8];
  wire [2:0]  load_far_high = load_choose ? next_far_high : wait_far_high;
  wire        load_claim = load_choose | claim[wait_context];
  wire        load_straight = load_choose ? (next_direction[1:0] == 2'd0)
                                          : (!first[wait_context] & (wait_direction[1:0] == 2'd0));
  wire        load_west = load_choose ? next_direction[2] : wait_direction[2];
  wire        load_context = load_choose ? chosen : wait_context;
  wire [1:0]  load_far = {load_lane == 3'd0, load_lane == 3'd7};

  // NEW WORK
  assign free = (state[0] == IDLE) | (state[1] == IDLE);
  assign choosing = ready_0 | ready_1;
  assign holding = {held[1], held[0]};
  wire        task_context = state[0] != IDLE;

  // OUTPUTS
  assign request_valid = request_q;
  assign request_base = request_base_q;
  assign request_far = request_far_q;
  assign request_slot = request_slot_q;
  assign request_high = request_high_q;
  assign request_far_high = request_far_high_q;
  assign request_claim = request_claim_q;
  assign request_run = request_run_q;
  assign request_west = request_west_q;
  assign request_byte = request_byte_q;

  assign point_valid = point_q;
  assign point_data = {2'b01, point_first, point_last, 3'(ENGINE), point_context, link_frame_bit,
                       point_contour, point_row, point_column, point_field, 9'd0};
  assign branch_valid = branch_q;
  assign branch_entry = branch_entry_q;
  assign park_valid = park_q;
  assign park_row = park_row_q;
  assign park_data = park_data_q;

  // Each running context guards the three rows of its window, and so do a branch entry on its way to the
  // ring and the run emitter while it has branch entries to push. The guard also holds the three rows above
  // the window, so that a trace can climb without finding the row above its window replaced by the writer.
  // Rows are marked by their number modulo 32, and the linking unit turns the marks into slots.
  function automatic [31:0] guard(input [4:0] row_low);
    begin
      guard = 32'd0;
      for (int k = -4; k <= 1; k = k + 1)
        guard[row_low + 5'(k)] = 1'b1;
    end
  endfunction

  always @(*) begin
    protect = 32'd0;
    for (int c = 0; c < 2; c = c + 1) begin
      if ((state[c] == WAIT) | (state[c] == FLIGHT) | (state[c] == READY))
        protect = protect | guard(row[c][4:0]);
    end
    if (branch_q)
      protect = protect | guard(branch_entry_q[31:27]);
    if (emit_active)
      protect = protect | guard(emit_row[4:0]);
  end

  // PIPELINE
  always @(posedge gated_clk) begin
    if (core_reset) begin
      request_q <= 1'b0;
      access_valid <= 1'b0;
      data_valid <= 1'b0;
      point_q <= 1'b0;
      branch_q <= 1'b0;
      park_q <= 1'b0;
      emit_active <= 1'b0;
      choose_toggle <= 1'b0;
      for (int c = 0; c < 2; c = c + 1) begin
        state[c] <= IDLE;
        pending_valid[c] <= 1'b0;
        cover_valid[c] <= 1'b0;
        held[c] <= 1'b0;
      end
    end else begin

      // request register
      if ((load_choose | load_wait) & request_free) begin
        request_q <= 1'b1;
        request_context <= load_context;
        request_base_q <= load_base;
        request_far_q <= load_far;
        request_slot_q <= load_slot;
        request_high_q <= load_high;
        request_far_high_q <= load_far_high;
        request_claim_q <= load_claim;
        request_run_q <= load_claim & load_straight & (load_far == 2'b00) & !branch_crowded;
        request_west_q <= load_west;
        request_byte_q <= load_lane;
      end else if (request_free) begin
        request_q <= 1'b0;
      end

      // access and data stages
      access_valid <= request_q & grant;
      access_context <= request_context;
      access_run <= request_run_q;
      access_base <= request_base_q;
      access_far <= request_far_q;
      data_valid <= access_valid;
      data_context <= access_context;
      data_run <= access_run;
      data_far <= access_far;
      data_up_bank <= access_base;
      data_middle_bank <= access_base + 5'd9;
      data_down_bank <= access_base + 5'd18;
      data_far_up_bank <= access_far[1] ? access_base - 5'd1 : access_base + 5'd1;
      data_far_middle_bank <= access_far[1] ? access_base + 5'd8 : access_base + 5'd10;
      data_far_down_bank <= access_far[1] ? access_base + 5'd17 : access_base + 5'd19;

      if (data_valid) begin
        window_up[data_context] <= returned_up;
        window_middle[data_context] <= returned_middle;
        window_down[data_context] <= returned_down;
        window_lost[data_context] <= returned_lost;
        window_fields[data_context] <= bank_fields[data_middle_bank];
        window_run[data_context] <= data_run;
        state[data_context] <= READY;
      end

      // choose
      if (choose_valid & ready_0 & ready_1)
        choose_toggle <= !choose_toggle;
      if (choose_valid)
        held[chosen] <= park_hold;
      if (fire) begin
        if (won) begin
          pending_valid[chosen] <= 1'b1;
          pending_first[chosen] <= segment_first[chosen] & !run_longer;
          pending_row[chosen] <= centre_row;
          pending_column[chosen] <= last_column;
          pending_field[chosen] <= fields[7 * last_lane +: 7];
          segment_first[chosen] <= 1'b0;
        end
        contour[chosen] <= trace_contour;
        if (push_branch | (push_park & park_pixel)) begin
          cover_valid[chosen] <= 1'b1;
          cover_row[chosen] <= centre_row;
          cover_column[chosen] <= last_column;
        end
        if (go_on) begin
          state[chosen] <= choose_request ? FLIGHT : WAIT;
          row[chosen] <= next_row;
          slot[chosen] <= next_row_slot;
          column[chosen] <= next_column;
          base[chosen] <= next_base;
          claim[chosen] <= 1'b1;
          first[chosen] <= 1'b0;
          direction[chosen] <= next_direction;
          seed[chosen] <= 1'b0;
          reserved[chosen] <= 1'b0;
          turn[chosen] <= next_turn;
        end else if (won | pending_valid[chosen]) begin
          state[chosen] <= FLUSH;
        end else begin
          state[chosen] <= IDLE;
        end
      end

      if (contour_open) begin
        contour[chosen] <= contour_number;
        seed[chosen] <= 1'b0;
      end

      if (wait_request)
        state[wait_context] <= FLIGHT;

      // run emitter
      if (fire & start_run) begin
        emit_active <= 1'b1;
        emit_context <= chosen;
        emit_row <= centre_row;
        emit_word <= centre_word;
        emit_west <= run_west;
        emit_points <= run_points;
        emit_branches <= run_branches;
        emit_first <= segment_first[chosen] ? (8'd1 << centre_lane) : 8'd0;
        emit_fields <= fields;
        emit_contour <= trace_contour;
      end else if (emit_active) begin
        if (emit_point)
          emit_points[emit_lane] <= 1'b0;
        emit_branches <= emit_branches & ~emit_branch_done;
        if (((emit_points & ~(emit_point ? (8'd1 << emit_lane) : 8'd0)) == 8'd0)
            & ((emit_branches & ~emit_branch_done) == 8'd0))
          emit_active <= 1'b0;
      end

      // points
      if (fire & emit_old) begin
        point_q <= 1'b1;
        point_first <= pending_first[chosen];
        point_last <= 1'b0;
        point_context <= chosen;
        point_contour <= contour[chosen];
        point_row <= pending_row[chosen];
        point_column <= pending_column[chosen];
        point_field <= pending_field[chosen];
      end else if (emit_point) begin
        point_q <= 1'b1;
        point_first <= emit_first[emit_lane];
        point_last <= 1'b0;
        point_context <= emit_context;
        point_contour <= emit_contour;
        point_row <= emit_row;
        point_column <= {emit_word, emit_lane};
        point_field <= emit_fields[7 * emit_lane +: 7];
      end else if (flush_0 | flush_1) begin
        point_q <= 1'b1;
        point_first <= pending_first[flush_context];
        point_last <= 1'b1;
        point_context <= flush_context;
        point_contour <= contour[flush_context];
        point_row <= pending_row[flush_context];
        point_column <= pending_column[flush_context];
        point_field <= pending_field[flush_context];
        pending_valid[flush_context] <= 1'b0;
        segment_first[flush_context] <= 1'b1;
        state[flush_context] <= IDLE;
      end else if (point_ready) begin
        point_q <= 1'b0;
      end

      // ring pushes
      if (fire & push_branch) begin
        branch_q <= 1'b1;
        branch_entry_q <= {centre_row[4:0], last_column, trace_contour};
      end else if (emit_branch & branch_room) begin
        branch_q <= 1'b1;
        branch_entry_q <= {emit_row[4:0], emit_word, emit_branch_lane, emit_contour};
      end else if (branch_ready) begin
        branch_q <= 1'b0;
      end
      if (fire & push_park) begin
        park_q <= 1'b1;
        if (park_pixel) begin
          park_row_q <= row_below;
          park_data_q <= {2'b11, 2'b01, last_column, trace_contour};
        end else begin
          park_row_q <= next_row;
          park_data_q <= {next_direction[1:0] - 2'd1, next_turn, next_column, trace_contour};
        end
      end else if (park_ready) begin
        park_q <= 1'b0;
      end

      // new work
      if (task_valid & free) begin
        state[task_context] <= task_single ? FLUSH : WAIT;
        row[task_context] <= task_row;
        slot[task_context] <= task_slot;
        column[task_context] <= task_column;
        base[task_context] <= task_base;
        claim[task_context] <= task_claim;
        first[task_context] <= task_first;
        direction[task_context] <= task_direction;
        seed[task_context] <= task_seed;
        reserved[task_context] <= task_reserved;
        contour[task_context] <= task_contour;
        turn[task_context] <= task_turn;
        segment_first[task_context] <= 1'b1;
        pending_valid[task_context] <= task_single;
        pending_first[task_context] <= 1'b1;
        pending_row[task_context] <= task_row;
        pending_column[task_context] <= task_column;
        pending_field[task_context] <= task_field;
        cover_valid[task_context] <= 1'b0;
      end
    end
  end

endmodule
