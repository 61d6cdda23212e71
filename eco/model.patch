# ------------------------------------------------------------------
# model.patch : release 1.1 model, marked returns leave with zero intensity
# ------------------------------------------------------------------

--- a/model/bsu_model_pkg.sv
+++ b/model/bsu_model_pkg.sv
@@ -186,6 +186,7 @@
             residue = int'(x[23:12]) - prediction;
             y[23:12] = (residue < 0) ? 12'd0 : 12'(residue);
             if (residue < int'(column.threshold)) begin
+                y[23:12] = 12'd0;
                 y[2] = 1'b1;
                 marked = 1'b1;
             end
