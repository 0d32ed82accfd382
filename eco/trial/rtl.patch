--- a/rtl/tkl_link_out.sv
+++ b/rtl/tkl_link_out.sv
@@ -115,7 +115,7 @@
   assign track       = entry[head];
   assign score       = sel_found ? sel_score : 16'hFFFF;
   assign slot        = sel_found ? sel_slot : 5'd0;
-  assign matched     = sel_found & (sel_score <= thresh[track.copy]);
+  assign matched     = sel_found & (sel_score <= thresh[track.copy]) & ~track.mismatch;
   assign eta_bin_low = track.eta[5] ? track.eta[9:6] : track.eta[9:6] - 4'd1;
   assign phi_bin_low = track.phi[5] ? track.phi[9:6] : track.phi[9:6] - 4'd1;
 
