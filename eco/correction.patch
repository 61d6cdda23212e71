# ------------------------------------------------------------------
# correction.patch : release 1.1, marked returns leave with zero intensity
# ------------------------------------------------------------------

--- a/rtl/bsu_correction.sv
+++ b/rtl/bsu_correction.sv
@@ -160,7 +160,7 @@
             corrected[x] = returns[x];
             corrected[x][2] = 1'b0;
             if (correct_q) begin
-                corrected[x][23:12] = intensity_q;
+                corrected[x][23:12] = bloom_q ? 12'd0 : intensity_q;
                 corrected[x][2]     = bloom_q;
             end
             if (!retire_row_valid) begin
