deliberate test bug: a fault planted in the ECO's halt on error, which the bench must catch
--- a/rtl/dir_regfile.sv
+++ b/rtl/dir_regfile.sv
@@ -235,7 +235,7 @@
       enable        <= 1'b1;
       halt_on_error <= 1'b0;
     end else begin
-      enable        <= enable_next & !(halt_next & error_counted);
+      enable        <= enable_next & !(halt_on_error & error_counted);
       halt_on_error <= halt_next;
     end
   end
