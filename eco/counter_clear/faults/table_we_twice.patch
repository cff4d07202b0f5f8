deliberate test bug: the core side holds tbl_we for two edges per write
(applied after rtl.patch)

--- a/rtl/sgx_regport_core.sv
+++ b/rtl/sgx_regport_core.sv
@@ -110,12 +110,18 @@
   logic [8:0] access_addr;
 
   // write strobe, one cycle to the addressed tile
+  logic launch_late;
+
+  always_ff @(posedge clk) begin
+    launch_late <= launch;
+  end
+
   always_ff @(posedge clk) begin
     if (!port_rst_n) begin
       tbl_we <= '0;
     end else begin
       for (int k = 0; k < 8; k++) begin
-        tbl_we[k] <= launch & hold_write & !hold_addr[8] & (hold_addr[7:5] == 3'(k));
+        tbl_we[k] <= (launch | launch_late) & hold_write & !hold_addr[8] & (hold_addr[7:5] == 3'(k));
       end
     end
   end
