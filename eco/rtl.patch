--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -123,10 +123,13 @@
   localparam int BOUNDARY_CYCLES = 8;
   localparam int FRAME_RESERVE = 1024 + BUBBLE_MARGIN + BOUNDARY_CYCLES;
 
-  // The reserve counts only once the frame has waited WAIT_CYCLES for REs, longer than
-  // the NR restart at a frame boundary, so that REs on time are never cut by it (an
-  // early next symbol can shrink E below the reserve). The wait is added to the budget.
-  localparam int WAIT_CYCLES = 12;
+  // The reserve counts from the frame's eighth cycle of waiting for REs in all since its
+  // budget was loaded. REs on time keep a frame waiting only for the NR restart (6), so
+  // they are never cut by it. A frame cut by it goes WAIT_CYCLES without a merge input,
+  // the seven counted and the cycle of the cut, which the reserve adds to its budget and
+  // the earlier frames' reserves allow for in BOUNDARY_CYCLES, however the waits are spread.
+  localparam int WAIT_CYCLES = BOUNDARY_CYCLES;
+  localparam int ARM_CYCLES = WAIT_CYCLES - 1;
 
   typedef enum logic [2:0] {
     STATE_IDLE,
@@ -250,7 +253,7 @@
   // a hit on the last position would land on the next frame
   assign deadline_hit = (state == STATE_FEED) & ~zero_mode & ~inverse_done
                       & ((earliest_remaining <= 14'(budget))
-                         | (waited & (earliest_remaining <= 14'(budget_reserve))));
+                         | (waited & nr_wait & (earliest_remaining <= 14'(budget_reserve))));
 
   assign feed_start = start_forward | start_inverse;
   assign feed_antenna = start_forward ? 3'd0 : inverse_antenna;
@@ -415,18 +418,18 @@
     end
   end
 
-  // consecutive cycles the merge input waits for REs
+  // cycles the merge input has waited for REs since the budget was loaded
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       wait_count <= '0;
-    end else if (~nr_wait) begin
+    end else if (budget_load) begin
       wait_count <= '0;
-    end else if (~waited) begin
+    end else if (nr_wait & ~waited) begin
       wait_count <= wait_count + 4'd1;
     end
   end
 
-  assign waited = wait_count == 4'(WAIT_CYCLES);
+  assign waited = wait_count == 4'(ARM_CYCLES);
 
   if (BUBBLE_MARGIN > 0) begin : g_bubble_budget
     logic [1:0] budget_phase;
