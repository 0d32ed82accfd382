--- a/model/tklink_model.py
+++ b/model/tklink_model.py
@@ -979,6 +979,7 @@
                 flagged = True
                 index += 1
             record.mismatch = flagged or record.lost_boundary
+            record.matched = record.matched and not record.mismatch
         for moment, sequence in self.flag_discards:
             if sequence in self.exact_flags:
                 continue
