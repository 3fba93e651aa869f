--- a/tb/hsce_tb.sv
+++ b/tb/hsce_tb.sv
@@ -413,7 +413,7 @@
   localparam logic [15:0] T_LOW_RESET = 16'd200;
   localparam logic [15:0] T_HIGH_RESET = 16'd600;
   localparam logic [15:0] TOLERANCE_RESET = 16'd16;
-  localparam logic [15:0] IDENT_BASE = 16'h5CE0;   // ident less N_LINKERS
+  localparam logic [15:0] IDENT_BASE = 16'h5CF0;   // bit 4 marks the second revision
 
   logic [15:0] reg_t_low = T_LOW_RESET;
   logic [15:0] reg_t_high = T_HIGH_RESET;
@@ -731,7 +731,7 @@
   end
 
   // CASE VECTORS
-  localparam string CASE_ROOT = "tests/cases";
+  localparam string CASE_ROOT = "build/eco/tree/tests/cases";
   localparam int FLAG_TLAST = 0;
   localparam int FLAG_FIRST = 1;
   localparam int FLAG_LAST = 2;
@@ -1463,6 +1463,7 @@
     fr_order_lists.delete();
     fr_order_position.delete();
     fr_order_segment.delete();
+    turn_clear();
     for (int c = 0; c < 16; c++) begin
       seg_open[c] = 1'b0;
       seg_order[c] = -1;
@@ -1563,6 +1564,7 @@
             && order_points[order_first[j] + fr_order_position[k]] == key) begin
           seg_order[trace_context] = k;
           fr_order_segment[k] = fr_segment_count;
+          order_resumed(k, trace_context);
         end
       end
     end else begin
@@ -1578,9 +1580,7 @@
           fail($sformatf("%s: step in direction %0d after travel in direction %0d", where, step, travel));
         if (step != travel)
           passed_over(seg_x[trace_context] + STEP_X[travel], seg_y[trace_context] + STEP_Y[travel], seg_id[trace_context]);
-        if (step == (travel + 1) % 8)
-          passed_over(seg_x[trace_context] + STEP_X[(travel + 7) % 8], seg_y[trace_context] + STEP_Y[(travel + 7) % 8],
-                      seg_id[trace_context]);
+        passed_over_diagonal(trace_context, travel, step);
       end
       if (seg_order[trace_context] >= 0) begin
         int k;
@@ -1604,6 +1604,7 @@
     fr_seen_segment[key] = seg_id[trace_context];
     fr_seen_contour[key] = contour;
     fr_contours[contour] = 1'b1;
+    turn_follow(trace_context);
     seg_previous_x[trace_context] = seg_x[trace_context];
     seg_previous_y[trace_context] = seg_y[trace_context];
     seg_x[trace_context] = x;
@@ -1784,13 +1785,7 @@
                        label, fr_start_x[i], fr_start_y[i], fr_start_contour[i]));
     end
 
-    foreach (fr_order_lists[k])
-      if (fr_order_position[k] != order_count[fr_order_lists[k]])
-        fail($sformatf("%s: the trace from seed (%0d, %0d) follows the successor rule for %0d of its %0d points",
-                       label, order_points[order_first[fr_order_lists[k]]] & 64'h7FF,
-                       (order_points[order_first[fr_order_lists[k]]] >> 11) & 64'hFFF,
-                       fr_order_position[k] > order_count[fr_order_lists[k]] ? 0 : fr_order_position[k],
-                       order_count[fr_order_lists[k]]));
+    check_turn_paths(label);
 
     // Each flag follows from its own count, minimum and maximum and the frame's tolerance
     tolerance = int'(wanted_tolerance(fr_id));
@@ -1879,6 +1874,183 @@
     endcase
   endtask
 
+  // TURN RECORD
+  // With straight closed and both diagonals open, the second revision takes the side of the step before. The
+  // bench knows the turn into a point only from a segment's third point on, because the first step of a
+  // segment may follow a seed, a re-read or a wake.
+  localparam int TURN_STRAIGHT = 0;
+  localparam int TURN_LEFT = 1;
+  localparam int TURN_RIGHT = 2;
+
+  int seg_before_x [16];                    // the point before seg_previous_x, seg_previous_y
+  int seg_before_y [16];
+  longint unsigned left_turn_cycle [16];    // last left turn of each context
+  bit left_turn_seen [16];
+  longint unsigned order_last_cycle [int];  // by listed trace of the frame, its last point so far
+  int order_context [int];
+  int break_path [$];                       // a listed trace that went on in a later segment
+  int break_position [$];
+  int break_context_before [$];
+  int break_context_after [$];
+  bit break_left_between [$];               // the context it left turned left before the trace went on
+  bit turn_park_case [int];                 // by case, its listed trace must park after a right turn
+
+  function automatic int turn_between(input int earlier, input int later);
+    if (later == earlier)
+      return TURN_STRAIGHT;
+    if (later == (earlier + 7) % 8)
+      return TURN_LEFT;
+    if (later == (earlier + 1) % 8)
+      return TURN_RIGHT;
+    return -1;
+  endfunction
+
+  function automatic bit edge_at(input int x, input int y);
+    return in_swath(x, y) && edge_byte.exists(pixel_key(fr_id, x, y));
+  endfunction
+
+  function automatic int order_x(input int j, input int i);
+    return int'(order_points[order_first[j] + i] & 64'h7FF);
+  endfunction
+
+  function automatic int order_y(input int j, input int i);
+    return int'((order_points[order_first[j] + i] >> 11) & 64'hFFF);
+  endfunction
+
+  // Direction of the listed trace's step into its point i
+  function automatic int order_step(input int j, input int i);
+    return travel_direction(order_x(j, i) - order_x(j, i - 1), order_y(j, i) - order_y(j, i - 1));
+  endfunction
+
+  // Straight closed and both diagonals edge pixels, as far as the edge map shows it
+  function automatic bit order_tie(input int j, input int i);
+    int travel;
+    travel = order_step(j, i);
+    return travel >= 0 && !edge_at(order_x(j, i) + STEP_X[travel], order_y(j, i) + STEP_Y[travel])
+           && edge_at(order_x(j, i) + STEP_X[(travel + 7) % 8], order_y(j, i) + STEP_Y[(travel + 7) % 8])
+           && edge_at(order_x(j, i) + STEP_X[(travel + 1) % 8], order_y(j, i) + STEP_Y[(travel + 1) % 8]);
+  endfunction
+
+  // The listed trace starts at a seed, whose step records straight
+  function automatic int order_turn(input int j, input int i);
+    return i < 2 ? TURN_STRAIGHT : turn_between(order_step(j, i - 1), order_step(j, i));
+  endfunction
+
+  // A diagonal passed over must have been closed: the left one unless the step before turned right, and the
+  // right one when the left is taken after a right turn
+  task automatic passed_over_diagonal(input int c, input int travel, input int step);
+    int turn;
+    int side;
+    if (step == (travel + 7) % 8) begin
+      left_turn_cycle[c] = cycle;
+      left_turn_seen[c] = 1'b1;
+    end
+    if (seg_length[c] < 3)
+      return;
+    turn = turn_between(travel_direction(seg_previous_x[c] - seg_before_x[c], seg_previous_y[c] - seg_before_y[c]),
+                        travel);
+    side = -1;
+    if (step == (travel + 1) % 8 && turn != TURN_RIGHT)
+      side = (travel + 7) % 8;
+    else if (step == (travel + 7) % 8 && turn == TURN_RIGHT)
+      side = (travel + 1) % 8;
+    if (side >= 0)
+      passed_over(seg_x[c] + STEP_X[side], seg_y[c] + STEP_Y[side], seg_id[c]);
+  endtask
+
+  task automatic turn_follow(input int c);
+    seg_before_x[c] = seg_previous_x[c];
+    seg_before_y[c] = seg_previous_y[c];
+    if (seg_order[c] >= 0) begin
+      order_last_cycle[seg_order[c]] = cycle;
+      order_context[seg_order[c]] = c;
+    end
+  endtask
+
+  task automatic order_resumed(input int k, input int c);
+    int parked;
+    if (fr_order_position[k] == 0 || !order_context.exists(k))
+      return;
+    parked = order_context[k];
+    break_path.push_back(k);
+    break_position.push_back(fr_order_position[k]);
+    break_context_before.push_back(parked);
+    break_context_after.push_back(c);
+    break_left_between.push_back(left_turn_seen[parked] && left_turn_cycle[parked] > order_last_cycle[k]);
+  endtask
+
+  task automatic turn_clear();
+    order_last_cycle.delete();
+    order_context.delete();
+    break_path.delete();
+    break_position.delete();
+    break_context_before.delete();
+    break_context_after.delete();
+    break_left_between.delete();
+  endtask
+
+  // A listed trace must follow its points to the end. Once it has taken the successor of its last tie, the
+  // rest of its path is the model's order of claims only, so it may be cut there by another segment that claims
+  // its next point first.
+  task automatic check_turn_paths(input string label);
+    int j;
+    int i;
+    int last_tie;
+    int ties [3];
+    bit parked_right;
+    bit reused;
+    longint key;
+    string where;
+    string meanwhile;
+    foreach (fr_order_lists[k]) begin
+      j = fr_order_lists[k];
+      where = $sformatf("%s: the trace from seed (%0d, %0d)", label, order_x(j, 0), order_y(j, 0));
+      ties = '{0, 0, 0};
+      last_tie = 0;
+      for (i = 1; i + 1 < order_count[j]; i++)
+        if (order_tie(j, i) && order_turn(j, i) >= 0) begin
+          ties[order_turn(j, i)]++;
+          last_tie = i;
+        end
+      note($sformatf("%s meets %0d ties after a straight step, %0d after a left turn and %0d after a right turn", where,
+                     ties[TURN_STRAIGHT], ties[TURN_LEFT], ties[TURN_RIGHT]));
+
+      i = fr_order_position[k];
+      if (i < order_count[j]) begin
+        key = pixel_key(fr_id, order_x(j, i), order_y(j, i));
+        if (i > last_tie + 1 && fr_seen_segment.exists(key))
+          note($sformatf("%s ends at its point %0d, after its last tie, where another segment claimed (%0d, %0d)",
+                         where, i - 1, order_x(j, i), order_y(j, i)));
+        else if (i > 0 && fr_seen_segment.exists(key))
+          fail($sformatf("%s ends at its point %0d of %0d, and another segment claimed (%0d, %0d) before its tie at point %0d was seen",
+                         where, i - 1, order_count[j], order_x(j, i), order_y(j, i), last_tie));
+        else
+          fail($sformatf("%s follows the successor rule for %0d of its %0d points", where, i, order_count[j]));
+      end
+
+      parked_right = 1'b0;
+      reused = 1'b0;
+      foreach (break_path[b])
+        if (break_path[b] == k) begin
+          i = break_position[b];
+          meanwhile = "";
+          if (break_left_between[b])
+            meanwhile = ", which turned left meanwhile";
+          note($sformatf("%s goes on at its point %0d (%0d, %0d) in context %0d after context %0d%s", where, i,
+                         order_x(j, i), order_y(j, i), break_context_after[b], break_context_before[b], meanwhile));
+          if (i >= 2 && i + 1 < order_count[j] && order_turn(j, i) == TURN_RIGHT && order_tie(j, i)
+              && order_step(j, i + 1) == (order_step(j, i) + 1) % 8) begin
+            parked_right = 1'b1;
+            reused = break_left_between[b] && break_context_after[b] != break_context_before[b];
+          end
+        end
+      if (turn_park_case.exists(frame_case[fr_id]) && !parked_right)
+        fail({where, " does not park after a right turn onto a tie and go on from there"});
+      else if (turn_park_case.exists(frame_case[fr_id]) && !reused)
+        fail({where, " parks after its right turn, but does not wake in another context after its own has turned left"});
+    end
+  endtask
+
   // AXI rule on m_rec_: a valid beat holds until it is taken
   bit rec_held = 1'b0;
   logic [127:0] rec_held_data = '0;
@@ -2703,6 +2875,7 @@
     scenario = "left_diagonal";
     add_case("left_diagonal");
     play();
+    test_turns();
 
     // A climb of 20 rows above the topmost seed links in full, and one of 21 may be cut. Of ten bars in the
     // middle of a frame, those that climb 15 to 20 rows link in full.
@@ -2724,6 +2897,64 @@
     play();
   endtask
 
+  // TURN RECORD CASES
+  // The listed traces of these cases follow the second revision's tie-break, so they stand in turn_order.hex,
+  // which the base bench does not read.
+  bit turn_order_read [int];
+
+  task automatic read_turn_order(input string name, input int id);
+    int words;
+    int segment;
+    int last_segment;
+    int frame;
+    words = read_hex({CASE_ROOT, "/", name, "/turn_order.hex"});
+    if (words <= 0) begin
+      fail($sformatf("case %s: %s/%s/turn_order.hex cannot be read or lists nothing", name, CASE_ROOT, name));
+      return;
+    end
+    last_segment = -1;
+    foreach (hex_words[i]) begin
+      segment = int'(hex_words[i][63:52]);
+      frame = int'(hex_words[i][51:36]);
+      if (frame >= case_frame_count[id])
+        fail($sformatf("case %s: turn_order.hex word %0d names frame %0d", name, i, frame));
+      if (segment != last_segment) begin
+        order_frame.push_back(case_frame_first[id] + frame);
+        order_first.push_back(order_points.size());
+        order_count.push_back(0);
+        last_segment = segment;
+      end
+      order_points.push_back(pixel_key(case_frame_first[id] + frame, int'(hex_words[i][23:12]),
+                                       int'(hex_words[i][35:24])));
+      order_count[order_count.size() - 1]++;
+    end
+    turn_order_read[id] = 1'b1;
+    note($sformatf("case %s: %0d listed traces, %0d points", name, last_segment + 1, words));
+  endtask
+
+  task automatic add_turn_case(input string name, input bit must_park);
+    int id;
+    scenario = name;
+    load_case(name, id);
+    if (id < 0)
+      return;
+    if (!turn_order_read.exists(id))
+      read_turn_order(name, id);
+    if (must_park)
+      turn_park_case[id] = 1'b1;
+    playlist.push_back(id);
+    play();
+  endtask
+
+  task automatic test_turns();
+    add_turn_case("turn_straight", 1'b0);
+    add_turn_case("turn_left", 1'b0);
+    add_turn_case("turn_right", 1'b0);
+    add_turn_case("turn_word_boundary", 1'b0);
+    add_turn_case("turn_run", 1'b0);
+    add_turn_case("turn_parked", 1'b1);
+  endtask
+
   task automatic test_frames();
     ring_background = 1'b1;
     scenario = "single frame";
