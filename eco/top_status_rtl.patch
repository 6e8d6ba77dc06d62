ECO 1: TOP_STATUS [2] and [3] in the top's read mux

--- a/rtl/top/mbist_top_registers.sv
+++ b/rtl/top/mbist_top_registers.sv
@@ -167,7 +167,7 @@
   always_comb begin
     read_value = 32'd0;
     if (read_address == TOP_STATUS) begin
-      read_value = {24'd0, tile_busy_seen, 2'd0, flushing, capturing};
+      read_value = {24'd0, tile_busy_seen, |wrapped, |full, flushing, capturing};
     end else if (read_address == TOP_CAPTURE_MODE) begin
       read_value = {31'd0, wrap_mode};
     end else if (read_address[7:2] == TOP_CAPTURE_POINTER[7:2]) begin
