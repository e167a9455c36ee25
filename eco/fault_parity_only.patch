deliberate test bug: a fault planted in the ECO's halt on error, which the bench must catch
--- a/rtl/dir_regfile.sv
+++ b/rtl/dir_regfile.sv
@@ -228,7 +228,7 @@
   // Halt on error. A counted error clears enable at the edge at which its
   // counter takes it. A CONTROL write at that edge goes first and its halt
   // bit decides, as a clearing write keeps the increment of its cycle.
-  assign error_counted = |increment[PARITY_COUNT] | increment[MEMORY_COUNT][0];
+  assign error_counted = |increment[PARITY_COUNT];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
