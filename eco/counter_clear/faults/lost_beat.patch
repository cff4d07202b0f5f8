deliberate test bug: the counter clear loses a beat that the counter takes at
the clear edge, so a clear at a counted beat leaves 0 instead of 1.

--- a/rtl/sgx_tile_regs.sv
+++ b/rtl/sgx_tile_regs.sv
@@ -83,12 +83,12 @@
       pass_end_count   <= 16'd0;
     end else begin
       if (serialized_clear) begin
-        serialized_count <= {15'd0, serialized_beat};
+        serialized_count <= 16'd0;
       end else if (serialized_beat && serialized_count != 16'hFFFF) begin
         serialized_count <= serialized_count + 16'd1;
       end
       if (pass_end_clear) begin
-        pass_end_count <= {15'd0, pass_end_beat};
+        pass_end_count <= 16'd0;
       end else if (pass_end_beat && pass_end_count != 16'hFFFF) begin
         pass_end_count <= pass_end_count + 16'd1;
       end
