--- a/rtl/dir_regfile.sv
+++ b/rtl/dir_regfile.sv
@@ -11,7 +11,7 @@
   input  logic                   bridge_request,
   input  logic                   bridge_write,
   input  logic [9:0]             bridge_address,
-  // only the two CONTROL bits are writable
+  // only the three CONTROL bits are writable
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0]            bridge_write_data,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -39,7 +39,7 @@
   output logic                   hosts_clean
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4449_5230;
+  localparam logic [31:0] BLOCK_ID = 32'h4449_5231;
 
   // word addresses
   localparam logic [9:0] ADDR_ID           = 10'h000;
@@ -98,6 +98,11 @@
   logic [4:0]                     memory_log_entry;
   logic [31:0]                    parity_log_word;
   logic [31:0]                    memory_log_word;
+  logic                           control_write;
+  logic                           enable_next;
+  logic                           halt_on_error;
+  logic                           halt_next;
+  logic                           error_counted;
 
   // request from the fabric clock
   dir_sync u_request_sync (
@@ -208,16 +213,33 @@
   end
 
   // control
+  assign control_write = write_access & (bridge_address == ADDR_CONTROL);
+  assign enable_next   = control_write ? bridge_write_data[0] : enable;
+  assign halt_next     = control_write ? bridge_write_data[2] : halt_on_error;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      enable      <= 1'b1;
       hosts_clean <= 1'b0;
-    end else if (write_access & (bridge_address == ADDR_CONTROL)) begin
-      enable      <= bridge_write_data[0];
+    end else if (control_write) begin
       hosts_clean <= bridge_write_data[1];
     end
   end
 
+  // Halt on error. A counted error clears enable at the edge at which its
+  // counter takes it. A CONTROL write at that edge goes first and its halt
+  // bit decides, as a clearing write keeps the increment of its cycle.
+  assign error_counted = |increment[PARITY_COUNT] | increment[MEMORY_COUNT][0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      enable        <= 1'b1;
+      halt_on_error <= 1'b0;
+    end else begin
+      enable        <= enable_next & !(halt_next & error_counted);
+      halt_on_error <= halt_next;
+    end
+  end
+
   // read
   assign parity_log_word = parity_log_valid ? {1'b1, parity_log_sharer, 19'd0, parity_log_bank, parity_log_set} : 32'd0;
   assign memory_log_word = memory_log_valid ? {1'b1, 22'd0, memory_log_unexpected, 3'd0, memory_log_entry} : 32'd0;
@@ -227,7 +249,7 @@
     read_word = 32'd0;
     case (bridge_address)
       ADDR_ID:           read_word = BLOCK_ID;
-      ADDR_CONTROL:      read_word = {30'd0, hosts_clean, enable};
+      ADDR_CONTROL:      read_word = {29'd0, halt_on_error, hosts_clean, enable};
       ADDR_STATUS:       read_word = {31'd0, init_done};
       ADDR_PT_OCCUPANCY: read_word = {27'd0, pt_occupancy};
       ADDR_LOOKUPS:      read_word = counter[LOOKUPS];
