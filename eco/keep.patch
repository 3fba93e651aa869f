--- a/rtl/hsce_choose.v
+++ b/rtl/hsce_choose.v
@@ -18,7 +18,7 @@
 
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
@@ -70,3 +70,3 @@
   wire       successor_west = (next_direction == 3'd3) | (next_direction == 3'd4) | (next_direction == 3'd5);
-  wire       successor_early = (early_east & successor_east) | (early_west & successor_west) | reread;
+  (* keep *) wire       successor_early = (early_east & successor_east) | (early_west & successor_west) | reread;
 
@@ -88,2 +88,9 @@
 
+  (* keep *) wire kept_first = first_step;
+  (* keep *) wire [2:0] kept_direction = direction;
+  (* keep *) wire [7:0] kept_taken = taken;
+  (* keep *) wire kept_early_east = early_east;
+  (* keep *) wire kept_early_west = early_west;
+  (* keep *) wire kept_reread = reread;
+  (* keep *) wire [7:0] kept_open = open_neighbours;
 endmodule
--- a/rtl/hsce_linker.v
+++ b/rtl/hsce_linker.v
@@ -216,7 +216,7 @@
   wire        ready_0 = state[0] == READY;
   wire        ready_1 = state[1] == READY;
   wire        choose_valid = ready_0 | ready_1;
-  wire        chosen = ready_1 & (!ready_0 | choose_toggle);
+  (* keep *) wire        chosen = ready_1 & (!ready_0 | choose_toggle);
 
   wire [11:0] centre_row = row[chosen];
   wire [10:0] centre_column = column[chosen];
@@ -258,18 +258,19 @@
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
@@ -329,10 +330,10 @@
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
@@ -377,13 +378,13 @@
   // one row marker. For the same reason as the parking, a re-read whose successor lies in an overwritten
   // row is not pushed again. A step along the row that waits for words of the row below parks as a re-read
   // too, since a parked successor is filed only for a step down.
-  wire        overwritten = window_lost[chosen];
-  wire        lost = centre_claim & !middle[{1'b0, centre_lane} + 4'd1] & !overwritten;
-  wire        want_branch = !lost & !overwritten & others;
-  wire        needs_row = found & (step_down ? below_missing : (!step_up & beside_missing));
-  wire        branch_short = want_branch & !needs_row & !reserved[chosen] & !branch_room;
-  wire        park = !lost & !overwritten & needs_row;
-  wire        park_pixel = !centre_claim | want_branch | !step_down;
+  (* keep *) wire        overwritten = window_lost[chosen];
+  (* keep *) wire        lost = centre_claim & !middle[{1'b0, centre_lane} + 4'd1] & !overwritten;
+  (* keep *) wire        want_branch = !lost & !overwritten & others;
+  (* keep *) wire        needs_row = found & (step_down ? below_missing : (!step_up & beside_missing));
+  (* keep *) wire        branch_short = want_branch & !needs_row & !reserved[chosen] & !branch_room;
+  (* keep *) wire        park = !lost & !overwritten & needs_row;
+  (* keep *) wire        park_pixel = !centre_claim | want_branch | !step_down;
   // A push to the park ring waits in the engine's push register until the ring takes it. A trace that
   // finds that register taken by a push that the full ring holds back stays in its context, where it goes
   // on once its row is written or the register frees, as long as the linking unit allows one more such
@@ -400,14 +401,14 @@
   wire        park_hold = branch_hold | (park_short & park_full_ring & hold_ok);
   wire        branch_full = branch_short & !branch_hold & park_q & !park_wait;
   wire        park_full = park & park_q & !park_wait;
-  wire        gone = overwritten | (climb_gone & !branch_full);
-  wire        overflow = branch_short & !branch_hold & !park_q & !(!centre_claim & gone);
-  wire        go_on = !lost & !overwritten & found & !needs_row & !gone & !branch_full;
-  wire        won = centre_claim & !lost & !overwritten;
-  wire        emit_old = won & pending_valid[chosen];
-  wire        push_branch = want_branch & !branch_short & !park & !(!centre_claim & gone);
-  wire        push_park = (park & !park_full) | overflow;
-  wire        start_run = won & run_longer;
+  (* keep *) wire        gone = overwritten | (climb_gone & !branch_full);
+  (* keep *) wire        overflow = branch_short & !branch_hold & !park_q & !(!centre_claim & gone);
+  (* keep *) wire        go_on = !lost & !overwritten & found & !needs_row & !gone & !branch_full;
+  (* keep *) wire        won = centre_claim & !lost & !overwritten;
+  (* keep *) wire        emit_old = won & pending_valid[chosen];
+  (* keep *) wire        push_branch = want_branch & !branch_short & !park & !(!centre_claim & gone);
+  (* keep *) wire        push_park = (park & !park_full) | overflow;
+  (* keep *) wire        start_run = won & run_longer;
 
   // The output and push registers are taken as free only when empty, which keeps the output's and the
   // queues' ready signals out of the choose stage. A choose that needs them, or starts a run, waits while
@@ -415,7 +416,7 @@
   wire        point_free = !point_q;
   wire        branch_free = !branch_q;
   wire        park_free = !park_q;
-  wire        fire = choose_valid & (!emit_old | point_free) & (!push_branch | branch_free)
+  (* keep *) wire        fire = choose_valid & (!emit_old | point_free) & (!push_branch | branch_free)
                    & (!push_park | park_free) & !park_wait & !(emit_active & (emit_old | push_branch | start_run));
 
   // A seed's claim opens its contour number, which its own pushes already carry. The number is taken the
@@ -477,7 +478,7 @@
   // claim.
   wire        wait_0 = state[0] == WAIT;
   wire        wait_1 = state[1] == WAIT;
-  wire        load_choose = fire & go_on;
+  (* keep *) wire        load_choose = fire & go_on;
   wire        load_wait = !load_choose & (wait_0 | wait_1);
   wire        wait_context = !wait_0;
   wire        request_free = !request_q | grant;
@@ -494,9 +495,9 @@
   wire [2:0]  load_high = load_choose ? next_word[7:5] : wait_column[10:8];
   wire [2:0]  load_far_high = load_choose ? next_far_high : wait_far_high;
   wire        load_claim = load_choose | claim[wait_context];
-  wire        load_straight = load_choose ? (next_direction[1:0] == 2'd0)
+  (* keep *) wire        load_straight = load_choose ? (next_direction[1:0] == 2'd0)
                                           : (!first[wait_context] & (wait_direction[1:0] == 2'd0));
-  wire        load_west = load_choose ? next_direction[2] : wait_direction[2];
+  (* keep *) wire        load_west = load_choose ? next_direction[2] : wait_direction[2];
   wire        load_context = load_choose ? chosen : wait_context;
   wire [1:0]  load_far = {load_lane == 3'd0, load_lane == 3'd7};
 
@@ -504,7 +505,7 @@
   assign free = (state[0] == IDLE) | (state[1] == IDLE);
   assign choosing = ready_0 | ready_1;
   assign holding = {held[1], held[0]};
-  wire        task_context = state[0] != IDLE;
+  (* keep *) wire        task_context = state[0] != IDLE;
 
   // OUTPUTS
   assign request_valid = request_q;
@@ -762,4 +763,13 @@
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
@@ -244,7 +244,7 @@
   // A parked re-read, the only entry of kind 3, is filed under the row below its pixel. A crowded park ring
   // wakes its head as soon as the row below the filed row is written, because a ring that fills truncates.
   wire [1:0]  park_kind = park_head_data[30:29];
-  wire        park_reread = park_kind == 2'd3;
+  (* keep *) wire        park_reread = park_kind == 2'd3;
   wire [11:0] park_centre = park_reread ? park_head_row - 12'd1 : park_head_row;
   wire [11:0] park_upper = park_centre - 12'd1;
   wire [4:0]  park_lower_slot = park_centre[4:0] + 5'd1;
@@ -255,7 +255,7 @@
   wire        park_drop = park_woken & !park_present;
   wire        park_task = park_woken & park_present;
   wire        branch_first = branch_crowded & branch_head_valid & !park_crowded;
-  wire        use_park = park_task & !branch_first & engine_found;
+  (* keep *) wire        use_park = park_task & !branch_first & engine_found;
   wire        use_branch = !use_park & branch_head_valid & engine_found;
   wire        use_seed = !use_park & !use_branch & (!branch_taken | offer_single) & offer_valid & engine_found;
   wire        use_single = use_seed & offer_single;
@@ -624,4 +624,5 @@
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
