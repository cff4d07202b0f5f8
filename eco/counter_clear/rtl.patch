--- a/rtl/sgx_tile_regs.sv
+++ b/rtl/sgx_tile_regs.sv
@@ -70,16 +70,26 @@
 
   logic [15:0] serialized_count;
   logic [15:0] pass_end_count;
+  logic        serialized_clear;
+  logic        pass_end_clear;
+
+  // A write clears its counter, and a beat at the same edge counts after it.
+  assign serialized_clear = write_request && address == SERIALIZED_ADDRESS;
+  assign pass_end_clear   = write_request && address == PASS_END_ADDRESS;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       serialized_count <= 16'd0;
       pass_end_count   <= 16'd0;
     end else begin
-      if (serialized_beat && serialized_count != 16'hFFFF) begin
+      if (serialized_clear) begin
+        serialized_count <= {15'd0, serialized_beat};
+      end else if (serialized_beat && serialized_count != 16'hFFFF) begin
         serialized_count <= serialized_count + 16'd1;
       end
-      if (pass_end_beat && pass_end_count != 16'hFFFF) begin
+      if (pass_end_clear) begin
+        pass_end_count <= {15'd0, pass_end_beat};
+      end else if (pass_end_beat && pass_end_count != 16'hFFFF) begin
         pass_end_count <= pass_end_count + 16'd1;
       end
     end
