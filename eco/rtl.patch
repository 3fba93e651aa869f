--- a/rtl/hsce_choose.v
+++ b/rtl/hsce_choose.v
@@ -7,15 +7,17 @@
   input  wire       early_west,        // the word west of the centre was read before the claim
   input  wire [7:0] covered,           // neighbours that an earlier branch entry of the trace holds
   input  wire       reread,            // a branch entry's pixel, read again without a claim
-  // verilator lint_off UNUSEDSIGNAL
   input  wire [1:0] turn,              // turn record of the previous step
-  // verilator lint_on UNUSEDSIGNAL
   output reg        found,
   output reg  [2:0] next_direction,
   output wire       others,            // an open neighbour is left for a branch entry
   output wire [1:0] next_turn
 );
 
+  localparam [1:0] TURN_STRAIGHT = 2'b00;
+  localparam [1:0] TURN_LEFT = 2'b01;
+  localparam [1:0] TURN_RIGHT = 2'b10;
+
   wire [2:0] left_direction;
   wire [2:0] right_direction;
   wire       straight_open;
@@ -48,6 +50,9 @@
     end else if (straight_open) begin
       found = 1'b1;
       next_direction = direction;
+    end else if (left_open & right_open & (turn == TURN_RIGHT)) begin
+      found = 1'b1;
+      next_direction = right_direction;
     end else if (left_open) begin
       found = 1'b1;
       next_direction = left_direction;
@@ -57,8 +62,9 @@
     end
   end
 
-  // The turn record is carried for the later tie-break and stays straight here.
-  assign next_turn = 2'b00;
+  // TURN RECORD
+  assign next_turn = (first_step | (next_direction == direction)) ? TURN_STRAIGHT
+                   : ((next_direction == left_direction) ? TURN_LEFT : TURN_RIGHT);
 
   // BRANCH
   // A neighbour that touches the successor is left out, since the successor's claim, by whichever context
--- a/rtl/hsce_linker.v
+++ b/rtl/hsce_linker.v
@@ -293,6 +293,13 @@
     end
   end
 
+  // The pixels of a run are straight steps, so a run that ends on a tie takes it with a straight turn record.
+  // The run goes past the centre exactly when the pixel after the centre is claimed. That is read from the
+  // window itself, so that the record does not wait for the run's last lane.
+  wire        run_continues = run_step & middle[{1'b0, centre_lane} + 4'd1]
+                            & (run_west ? ((centre_lane >= 3'd2) & middle[{1'b0, centre_lane}])
+                                        : ((centre_lane <= 3'd5) & middle[{1'b0, centre_lane} + 4'd2]));
+
   hsce_choose u_choose (
     .open_neighbours (neighbours),
     .direction       (centre_direction),
@@ -301,7 +308,7 @@
     .early_west      (centre_claim & (centre_lane == 3'd0)),
     .covered         (covered),
     .reread          (!centre_claim),
-    .turn            (turn[chosen]),
+    .turn            (run_continues ? 2'b00 : turn[chosen]),
     .found           (found),
     .next_direction  (next_direction),
     .others          (others),
--- a/rtl/hsce_ring_node.v
+++ b/rtl/hsce_ring_node.v
@@ -23,7 +23,8 @@
   localparam [1:0] OP_WRITE = 2'b00;
   localparam [1:0] OP_READ = 2'b01;
   localparam [1:0] OP_RESPONSE = 2'b10;
-  localparam [15:0] IDENT = 16'h5CE0 + N_LINKERS;
+  // The second revision, with the turn record, sets bit 4.
+  localparam [15:0] IDENT = 16'h5CF0 + N_LINKERS;
 
   // PORT REGISTERS
   // A byte leaves one ring_clk cycle after it arrives, so the forwarding
