ECO 2: TOP_STATUS [8], drop seen, set from the held steps of the CAPTURE_DROPS counters in the top registers

--- a/rtl/top/mbist_counter.sv
+++ b/rtl/top/mbist_counter.sv
@@ -9,7 +9,8 @@
   input  logic                  clk,
   input  logic                  clear,
   input  logic [STEP_WIDTH-1:0] step,
-  output logic [31:0]           count
+  output logic [31:0]           count,
+  output logic [STEP_WIDTH-1:0] held_step
 );
 
   logic [STEP_WIDTH-1:0] step_held;
@@ -21,6 +22,9 @@
   logic [6:0]            nibble_full;
   logic [6:0]            carry_in;
 
+  // The step that the count takes on the next edge
+  assign held_step = step_held;
+
   // Low bits, and the carry that the next step will make
   assign low_sum       = {1'b0, count[3:0]} + 5'(step_held);
   assign low_sum_ahead = {1'b0, low_sum[3:0]} + 5'(step);
--- a/rtl/top/mbist_top_registers.sv
+++ b/rtl/top/mbist_top_registers.sv
@@ -91,6 +91,7 @@
   // Counters, in the order of their register numbers from CAPTURE_DROPS
   logic [15:0][31:0] counter;
   logic [11:0]       bank_event;
+  logic [11:0]       bank_held_step;
   logic              clear;
   logic [2:0]        full_records_step;
   logic [2:0]        merge_hits_step;
@@ -105,49 +106,66 @@
     mbist_counter #(
       .STEP_WIDTH (1)
     ) u_counter (
-      .clk   (clk),
-      .clear (clear),
-      .step  (bank_event[index]),
-      .count (counter[index])
+      .clk       (clk),
+      .clear     (clear),
+      .step      (bank_event[index]),
+      .count     (counter[index]),
+      .held_step (bank_held_step[index])
     );
   end
 
   mbist_counter #(
     .STEP_WIDTH (1)
   ) u_full_cycles (
-    .clk   (clk),
-    .clear (clear),
-    .step  (all_occupied_seen),
-    .count (counter[12])
+    .clk       (clk),
+    .clear     (clear),
+    .step      (all_occupied_seen),
+    .count     (counter[12]),
+    .held_step ()
   );
 
   mbist_counter #(
     .STEP_WIDTH (3)
   ) u_full_records (
-    .clk   (clk),
-    .clear (clear),
-    .step  (full_records_step),
-    .count (counter[13])
+    .clk       (clk),
+    .clear     (clear),
+    .step      (full_records_step),
+    .count     (counter[13]),
+    .held_step ()
   );
 
   mbist_counter #(
     .STEP_WIDTH (1)
   ) u_run_cycles (
-    .clk   (clk),
-    .clear (clear),
-    .step  (capturing),
-    .count (counter[14])
+    .clk       (clk),
+    .clear     (clear),
+    .step      (capturing),
+    .count     (counter[14]),
+    .held_step ()
   );
 
   mbist_counter #(
     .STEP_WIDTH (3)
   ) u_merge_hits (
-    .clk   (clk),
-    .clear (clear),
-    .step  (merge_hits_step),
-    .count (counter[15])
+    .clk       (clk),
+    .clear     (clear),
+    .step      (merge_hits_step),
+    .count     (counter[15]),
+    .held_step ()
   );
 
+  // Drop seen. It is set from the held steps of the CAPTURE_DROPS counters, so it rises on the
+  // edge on which they count, and a clear in the same cycle wins, as it does for them.
+  logic drop_seen;
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      drop_seen <= 1'b0;
+    end else if (|bank_held_step[3:0]) begin
+      drop_seen <= 1'b1;
+    end
+  end
+
   // Snapshots of CAPTURE_WRITES to MERGE_HITS
   logic [11:0][31:0] snapshot_copy;
 
@@ -167,7 +185,7 @@
   always_comb begin
     read_value = 32'd0;
     if (read_address == TOP_STATUS) begin
-      read_value = {24'd0, tile_busy_seen, |wrapped, |full, flushing, capturing};
+      read_value = {23'd0, drop_seen, tile_busy_seen, |wrapped, |full, flushing, capturing};
     end else if (read_address == TOP_CAPTURE_MODE) begin
       read_value = {31'd0, wrap_mode};
     end else if (read_address[7:2] == TOP_CAPTURE_POINTER[7:2]) begin
