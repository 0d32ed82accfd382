--- a/rtl/tkl_link_out.sv
+++ b/rtl/tkl_link_out.sv
@@ -147,7 +147,7 @@
     if (rst) begin
       lnk_data <= '0;
     end else begin
-      lnk_data <= record_q;
+      lnk_data <= {record_q[95:5], record_q[4] & ~record_q[1], record_q[3:0]};
     end
   end
 
