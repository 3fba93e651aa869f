--- a/rtl/hsce_choose.v
+++ b/rtl/hsce_choose.v
@@ -16,11 +16,11 @@
   output wire [1:0] next_turn
 );
 
-  wire [2:0] left_direction;
-  wire [2:0] right_direction;
-  wire       straight_open;
-  wire       left_open;
-  wire       right_open;
+  (* keep *) wire [2:0] left_direction;
+  (* keep *) wire [2:0] right_direction;
+  (* keep *) wire       straight_open;
+  (* keep *) wire       left_open;
+  (* keep *) wire       right_open;
   reg  [2:0] first_direction;
   reg  [7:0] taken;
 
@@ -68,7 +68,7 @@
   // to its successor, because that successor's claim may have left the same neighbour to this entry.
   wire       successor_east = (next_direction == 3'd7) | (next_direction == 3'd0) | (next_direction == 3'd1);
   wire       successor_west = (next_direction == 3'd3) | (next_direction == 3'd4) | (next_direction == 3'd5);
-  wire       successor_early = (early_east & successor_east) | (early_west & successor_west) | reread;
+  (* keep *) wire       successor_early = (early_east & successor_east) | (early_west & successor_west) | reread;
 
   always @(*) begin
     taken = 8'd0;
@@ -86,4 +86,14 @@
 
   assign others = |(open_neighbours & ~taken & ~covered);
 
+  (* keep *) wire [2:0] kept_next_direction = next_direction;
+  (* keep *) wire kept_found = found;
+  (* keep *) wire kept_first = first_step;
+  (* keep *) wire [2:0] kept_direction = direction;
+  (* keep *) wire [7:0] kept_taken = taken;
+  (* keep *) wire kept_others = others;
+  (* keep *) wire kept_early_east = early_east;
+  (* keep *) wire kept_early_west = early_west;
+  (* keep *) wire kept_reread = reread;
+  (* keep *) wire [7:0] kept_open = open_neighbours;
 endmodule
--- a/rtl/hsce_linker.v
+++ b/rtl/hsce_linker.v
@@ -208,7 +208,7 @@
   wire        ready_0 = state[0] == READY;
   wire        ready_1 = state[1] == READY;
   wire        choose_valid = ready_0 | ready_1;
-  wire        chosen = ready_1 & (!ready_0 | choose_toggle);
+  (* keep *) wire        chosen = ready_1 & (!ready_0 | choose_toggle);
 
   wire [11:0] centre_row = row[chosen];
   wire [10:0] centre_column = column[chosen];
@@ -250,18 +250,19 @@
   wire [2:0]  last_down = down[last_index +: 3];
   wire        last_west = middle[last_index] & !(run_longer & !run_west);
   wire        last_east = middle[last_index + 4'd2] & !(run_longer & run_west);
-  wire [7:0]  neighbours = {last_up[2], last_up[1], last_up[0], last_west,
+  (* keep *) wire [7:0]  neighbours = {last_up[2], last_up[1], last_up[0], last_west,
                             last_down[0], last_down[1], last_down[2], last_east};
 
-  wire        found;
-  wire [2:0]  next_direction;
-  wire        others;
+  (* keep *) wire        found;
+  (* keep *) wire [2:0]  next_direction;
+  (* keep *) wire        others;
   wire [1:0]  next_turn;
 
   // A branch entry's re-read takes or pushes again every neighbour of its pixel that is still open, so a
   // neighbour next to the pixel of the trace's last entry needs no entry of its own. Runs push their
   // entries later from the emitter, so the rule is left to single steps.
   reg  [7:0]  covered;
+  (* keep *) wire [7:0] kept_covered = covered;
 
   wire signed [12:0] cover_row_distance = $signed({1'b0, centre_row}) - $signed({1'b0, cover_row[chosen]});
   wire signed [11:0] cover_column_distance = $signed({1'b0, centre_column}) - $signed({1'b0, cover_column[chosen]});
@@ -321,10 +322,10 @@
   // NEXT CENTRE
   // The neighbouring rows, words and banks come from the centre's registers alongside the choice, which
   // then only selects among them.
-  wire        step_down = (next_direction == 3'd1) | (next_direction == 3'd2) | (next_direction == 3'd3);
-  wire        step_up = (next_direction == 3'd5) | (next_direction == 3'd6) | (next_direction == 3'd7);
-  wire        step_east = (next_direction == 3'd0) | (next_direction == 3'd1) | (next_direction == 3'd7);
-  wire        step_west = (next_direction == 3'd3) | (next_direction == 3'd4) | (next_direction == 3'd5);
+  (* keep *) wire        step_down = (next_direction == 3'd1) | (next_direction == 3'd2) | (next_direction == 3'd3);
+  (* keep *) wire        step_up = (next_direction == 3'd5) | (next_direction == 3'd6) | (next_direction == 3'd7);
+  (* keep *) wire        step_east = (next_direction == 3'd0) | (next_direction == 3'd1) | (next_direction == 3'd7);
+  (* keep *) wire        step_west = (next_direction == 3'd3) | (next_direction == 3'd4) | (next_direction == 3'd5);
   wire [11:0] row_above = centre_row - 12'd1;
   wire [11:0] row_below = centre_row + 12'd1;
   wire [7:0]  centre_word = centre_column[10:3];
@@ -354,23 +355,23 @@
   // filed under the row below its pixel, where the traces that park with it are filed, so that they share
   // one row marker. For the same reason as the parking, a re-read whose successor lies in an overwritten
   // row is not pushed again.
-  wire        overwritten = window_lost[chosen];
-  wire        lost = centre_claim & !middle[{1'b0, centre_lane} + 4'd1] & !overwritten;
-  wire        want_branch = !lost & !overwritten & others;
-  wire        needs_row = found & step_down & below_missing;
-  wire        branch_short = want_branch & !needs_row & !reserved[chosen] & !branch_room;
+  (* keep *) wire        overwritten = window_lost[chosen];
+  (* keep *) wire        lost = centre_claim & !middle[{1'b0, centre_lane} + 4'd1] & !overwritten;
+  (* keep *) wire        want_branch = !lost & !overwritten & others;
+  (* keep *) wire        needs_row = found & step_down & below_missing;
+  (* keep *) wire        branch_short = want_branch & !needs_row & !reserved[chosen] & !branch_room;
   wire        branch_full = branch_short & !park_room;
-  wire        park = !lost & !overwritten & needs_row;
-  wire        park_pixel = !centre_claim | want_branch;
+  (* keep *) wire        park = !lost & !overwritten & needs_row;
+  (* keep *) wire        park_pixel = !centre_claim | want_branch;
   wire        park_full = park & !park_room;
-  wire        gone = overwritten | (!lost & found & step_up & !above_present & !branch_full);
-  wire        overflow = branch_short & park_room & !(!centre_claim & gone);
-  wire        go_on = !lost & !overwritten & found & !needs_row & !gone & !branch_full;
-  wire        won = centre_claim & !lost & !overwritten;
-  wire        emit_old = won & pending_valid[chosen];
-  wire        push_branch = want_branch & !branch_short & !park & !(!centre_claim & gone);
-  wire        push_park = (park & !park_full) | overflow;
-  wire        start_run = won & run_longer;
+  (* keep *) wire        gone = overwritten | (!lost & found & step_up & !above_present & !branch_full);
+  (* keep *) wire        overflow = branch_short & park_room & !(!centre_claim & gone);
+  (* keep *) wire        go_on = !lost & !overwritten & found & !needs_row & !gone & !branch_full;
+  (* keep *) wire        won = centre_claim & !lost & !overwritten;
+  (* keep *) wire        emit_old = won & pending_valid[chosen];
+  (* keep *) wire        push_branch = want_branch & !branch_short & !park & !(!centre_claim & gone);
+  (* keep *) wire        push_park = (park & !park_full) | overflow;
+  (* keep *) wire        start_run = won & run_longer;
 
   // The output and push registers are taken as free only when empty, which keeps the output's and the
   // queues' ready signals out of the choose stage. A choose that needs them, or starts a run, waits while
@@ -378,7 +379,7 @@
   wire        point_free = !point_q;
   wire        branch_free = !branch_q;
   wire        park_free = !park_q;
-  wire        fire = choose_valid & (!emit_old | point_free) & (!push_branch | branch_free)
+  (* keep *) wire        fire = choose_valid & (!emit_old | point_free) & (!push_branch | branch_free)
                    & (!push_park | park_free) & !(emit_active & (emit_old | push_branch | start_run));
 
   // A seed's claim opens its contour number, which its own pushes already carry. The number is taken the
@@ -441,7 +442,7 @@
   // its second request, so that the claim's write-back falls after the step's own accesses.
   wire        wait_0 = state[0] == WAIT;
   wire        wait_1 = state[1] == WAIT;
-  wire        load_choose = fire & go_on;
+  (* keep *) wire        load_choose = fire & go_on;
   wire        load_wait = !load_choose & (wait_0 | wait_1);
   wire        wait_context = !wait_0;
   wire        request_leaves = grant & (!request_two | request_half);
@@ -457,15 +458,15 @@
   wire [7:0]  load_word = load_choose ? next_word : wait_column[10:3];
   wire [7:0]  load_other_word = load_choose ? next_other_word : wait_other_word;
   wire        load_claim = load_choose | claim[wait_context];
-  wire        load_straight = load_choose ? (next_direction[1:0] == 2'd0)
+  (* keep *) wire        load_straight = load_choose ? (next_direction[1:0] == 2'd0)
                                           : (!first[wait_context] & (wait_direction[1:0] == 2'd0));
-  wire        load_west = load_choose ? next_direction[2] : wait_direction[2];
+  (* keep *) wire        load_west = load_choose ? next_direction[2] : wait_direction[2];
   wire        load_context = load_choose ? chosen : wait_context;
   wire        load_two = (load_lane == 3'd0) | (load_lane == 3'd7);
 
   // NEW WORK
   assign free = (state[0] == IDLE) | (state[1] == IDLE);
-  wire        task_context = state[0] != IDLE;
+  (* keep *) wire        task_context = state[0] != IDLE;
 
   // OUTPUTS
   assign request_valid = request_q;
@@ -730,4 +731,13 @@
     end
   end
 
+  (* keep *) wire kept_free = free;
+  (* keep *) wire kept_task_load_0 = task_valid & free & (task_context == 1'b0);
+  (* keep *) wire kept_task_load_1 = task_valid & free & (task_context == 1'b1);
+  (* keep *) wire kept_step_0 = fire & go_on & (chosen == 1'b0);
+  (* keep *) wire kept_step_1 = fire & go_on & (chosen == 1'b1);
+  (* keep *) wire kept_park_load = fire & push_park;
+  (* keep *) wire kept_reset = core_reset;
+  (* keep *) wire kept_task_valid = task_valid;
+  (* keep *) wire [1:0] kept_task_turn = task_turn;
 endmodule
--- a/rtl/hsce_linking.v
+++ b/rtl/hsce_linking.v
@@ -226,7 +226,7 @@
   // the row below the filed row is written, as a nearly full seed ring does with seeds, because a ring that
   // fills truncates.
   wire [1:0]  park_kind = park_head_data[30:29];
-  wire        park_reread = (park_kind == 2'd3) & (park_head_data[28:27] == 2'b01);
+  (* keep *) wire        park_reread = (park_kind == 2'd3) & (park_head_data[28:27] == 2'b01);
   wire [11:0] park_centre = park_reread ? park_head_row - 12'd1 : park_head_row;
   wire [11:0] park_upper = park_centre - 12'd1;
   wire [4:0]  park_lower_bank = park_centre[4:0] + 5'd1;
@@ -238,7 +238,7 @@
   wire        park_group = park_woken & park_present & (park_kind == 2'd3) & !park_reread;
   wire        park_task = park_woken & park_present & ((park_kind != 2'd3) | park_reread);
   wire        branch_first = branch_crowded & branch_head_valid;
-  wire        use_park = park_task & !branch_first & engine_found;
+  (* keep *) wire        use_park = park_task & !branch_first & engine_found;
   wire        use_branch = !use_park & branch_head_valid & engine_found;
   wire        use_seed = !use_park & !use_branch & (!branch_waiting | offer_single) & offer_valid & engine_found;
   wire        use_single = use_seed & offer_single;
@@ -569,4 +569,5 @@
     .protect           (queue_protect)
   );
 
+  (* keep *) wire [1:0] kept_task_turn = task_turn;
 endmodule
--- a/rtl/hsce_ring_node.v
+++ b/rtl/hsce_ring_node.v
@@ -152,4 +152,6 @@
     end
   end
 
+  (* keep *) wire kept_ident = packet_address == 8'h00;
+  (* keep *) wire [15:0] kept_read_value = read_value;
 endmodule
