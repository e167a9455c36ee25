--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=directed",
       "+test=random",
       "+test=spares",
-      "+test=victim"
+      "+test=victim",
+      "+test=halt"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/dagupan_dir_tb.sv
+++ b/tb/dagupan_dir_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [11:0] REG_PARITY_COUNT = 12'h034;
   localparam logic [11:0] REG_MEMORY_LOG   = 12'h038;
   localparam logic [11:0] REG_MEMORY_COUNT = 12'h03C;
-  localparam logic [31:0] ID_VALUE         = 32'h44495230;
+  localparam logic [31:0] ID_VALUE         = 32'h44495231;
 
   localparam int CORE_RESET_CYCLES   = 32;
   localparam int FABRIC_RESET_CYCLES = 16;
@@ -284,6 +284,7 @@
   logic [1:0]     predicted_summaries [$];
   logic [39:0]    observed_writes [$];
   logic [1:0]     observed_summaries [$];
+  longint         error_response_edge;
   logic [39:0]    last_write_line;
   logic [1:0]     last_write_bits;
   longint         last_write_cycle;
@@ -979,6 +980,8 @@
           fail($sformatf("memory read of line %h answered with no request out", m.line));
         read_answers[m.line].push_back(a);
       end
+      if (error)
+        error_response_edge = cycle + 1;
       mc_rsp_valid = 1;
       mc_rsp_data = {m.entry, bits, error};
     end
@@ -1684,6 +1687,7 @@
       "random":       test_random();
       "spares":       test_spares();
       "victim":       test_victim();
+      "halt":         test_halt();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/dagupan_dir_tests.svh
+++ b/tb/dagupan_dir_tests.svh
@@ -1173,7 +1173,7 @@
     reg_write(REG_STATUS, 32'h0);
     reg_expect(REG_STATUS, 32'h1, "STATUS after a write");
     reg_write(REG_CONTROL, 32'hffff_ffff);
-    reg_expect(REG_CONTROL, 32'h3, "CONTROL with reserved bits written");
+    reg_expect(REG_CONTROL, 32'h7, "CONTROL with reserved bits written");
     enable_sw = 1;
     hosts_clean_sw = 1;
     model.hosts_clean = 1;
@@ -1833,3 +1833,276 @@
       if (arm_count[i] == 0)
         fail($sformatf("no fill took arm %0d of the victim pick", i));
   endtask
+
+  // ---------------------------------------------------------------------------------------------
+  // halt on error
+
+  localparam logic [31:0] CONTROL_RUN        = 32'h3;
+  localparam logic [31:0] CONTROL_HALT_RUN   = 32'h7;
+  localparam logic [31:0] CONTROL_HALT_STOP  = 32'h6;
+  localparam int          READY_WINDOW       = 40;
+
+  // request readiness at each edge, as the handshake sees it
+  logic [3:0] ready_at [longint];
+  bit         ready_log_on;
+
+  task automatic log_ready();
+    ready_log_on = 1;
+    while (ready_log_on) begin
+      @(posedge core_clk);
+      #(0.05 * core_period);
+      ready_at[cycle] = s_req_ready;
+    end
+  endtask
+
+  task automatic wait_edge(input longint edge_number);
+    while (cycle < edge_number)
+      align_to_edge();
+  endtask
+
+  // every port ready from first to last, and none from last + 1 on for the window
+  task automatic expect_ready_stops(input longint first, input longint last, input string what);
+    wait_edge(last + READY_WINDOW);
+    for (longint e = first; e <= last + READY_WINDOW; e++) begin
+      if (e <= last && ready_at[e] != 4'hf)
+        fail($sformatf("%s: request ports ready %b at edge %0d, before the halt acts at %0d", what, ready_at[e], e,
+                       last + 1));
+      if (e > last && ready_at[e] != 4'h0)
+        fail($sformatf("%s: request ports ready %b at edge %0d, after the last edge %0d", what, ready_at[e], e, last));
+    end
+  endtask
+
+  task automatic expect_ready_stays(input longint first, input string what);
+    wait_edge(first + READY_WINDOW);
+    for (longint e = first; e <= first + READY_WINDOW; e++)
+      if (ready_at[e] != 4'hf)
+        fail($sformatf("%s: request ports ready %b at edge %0d with halt on error clear", what, ready_at[e], e));
+  endtask
+
+  // a hit on a line whose sharer field has bad parity, on an idle slice, and the edge that took it
+  task automatic parity_hit(input logic [2:0] b, output longint taken);
+    logic [39:0] line;
+    int k;
+    line = random_line_in(b, fresh_set());
+    request(0, line, READ_SHARED, 4'd1);
+    inject_sharer_fault(line);
+    reg_write(REG_PARITY_COUNT, 0);
+    align_to_edge();
+    k = enqueue(1, line, READ_SHARED, 4'd2);
+    wait_done(k);
+    taken = requests[k].sent;
+    reg_expect(REG_PARITY_COUNT, 1, "PARITY_COUNT after a sharer fault");
+  endtask
+
+  // a response for no open operation, taken at the returned edge
+  task automatic unexpected_response(output longint taken);
+    memory_inject_t inject;
+    wait_idle();
+    reg_write(REG_MEMORY_COUNT, 0);
+    inject.entry = 5'($urandom);
+    inject.bits = 2'($urandom);
+    inject.error = 1'($urandom);
+    align_to_edge();
+    mc_inject.push_back(inject);
+    taken = cycle + 1;
+    wait_cycles(8);
+    reg_expect(REG_MEMORY_COUNT, 1, "MEMORY_COUNT after a response with no open operation");
+  endtask
+
+  // one request a port, none taken while halted, all served once software sets enable again
+  task automatic expect_resume(input string what);
+    int keys [4];
+    for (int p = 0; p < 4; p++)
+      keys[p] = enqueue(p, random_line_in(3'(2 * p), fresh_set()), READ_SHARED, 4'(p + 4));
+    wait_cycles(100);
+    for (int p = 0; p < 4; p++)
+      if (requests[keys[p]].sent >= 0)
+        fail($sformatf("%s: port %0d took a request while halted", what, p));
+    reg_write(REG_CONTROL, CONTROL_HALT_RUN);
+    for (int p = 0; p < 4; p++)
+      wait_done(keys[p]);
+    reg_expect(REG_CONTROL, CONTROL_HALT_RUN, {"CONTROL after resuming, ", what});
+  endtask
+
+  // misses spread over time on every port, with the read of the first answered with the error bit
+  task automatic error_in_traffic();
+    int keys [$];
+    logic [39:0] line;
+    longint last;
+    int waited;
+    int held;
+    wait_idle();
+    reg_write(REG_MEMORY_COUNT, 0);
+    error_response_edge = -1;
+    for (int i = 0; i < 48; i++) begin
+      line = random_line_in(3'(i % 8), fresh_set());
+      if (i == 0)
+        mem_error_line[line] = 1;
+      keys.push_back(enqueue(i % 4, line, (i % 3 == 0) ? READ_OWN : READ_SHARED, 4'(i % 16), cycle + 2 * i));
+    end
+    while (error_response_edge < 0)
+      align_to_edge();
+    last = error_response_edge + 4;
+
+    // everything taken up to the last edge finishes, nothing later is taken
+    waited = 0;
+    forever begin
+      int open;
+      open = 0;
+      foreach (keys[i])
+        if (requests[keys[i]].sent >= 0 && requests[keys[i]].active)
+          open++;
+      if (open == 0 && cycle > last + READY_WINDOW)
+        break;
+      align_to_edge();
+      waited++;
+      if (waited > 3000)
+        fail($sformatf("%0d requests taken before the halt never finished", open));
+    end
+    held = 0;
+    foreach (keys[i]) begin
+      if (requests[keys[i]].sent > last)
+        fail($sformatf("request taken at edge %0d, after the halt's last edge %0d", requests[keys[i]].sent, last));
+      if (requests[keys[i]].sent < 0)
+        held++;
+    end
+    if (held == 0 || held == keys.size())
+      fail($sformatf("%0d of %0d requests held back by the halt, so the test shows nothing", held, keys.size()));
+    for (longint e = last + 1; e <= cycle; e++)
+      if (ready_at[e] != 4'h0)
+        fail($sformatf("request ports ready %b at edge %0d, after the halt's last edge %0d", ready_at[e], e, last));
+    reg_expect(REG_CONTROL, CONTROL_HALT_STOP, "CONTROL after a memory error in traffic");
+    reg_expect(REG_MEMORY_COUNT, 1, "MEMORY_COUNT after a memory error in traffic");
+    reg_write(REG_CONTROL, CONTROL_HALT_RUN);
+    foreach (keys[i])
+      wait_done(keys[i]);
+    wait_idle();
+  endtask
+
+  // The write crosses from fabric_clk, whose edges repeat their phase against core_clk every second edge. A
+  // write started on an even fabric edge therefore lands a fixed number of core edges after its start.
+  task automatic even_fabric_edge(output longint start);
+    do begin
+      @(posedge fabric_clk);
+      #(0.01);
+    end while (fabric_cycle % 2 != 0);
+    start = cycle;
+  endtask
+
+  // edge of a CONTROL write, from a halted slice, counted from an even fabric edge
+  task automatic write_delay(output longint delay);
+    longint start;
+    longint seen;
+    reg_write(REG_CONTROL, CONTROL_HALT_STOP);
+    wait_cycles(4);
+    even_fabric_edge(start);
+    reg_write(REG_CONTROL, CONTROL_HALT_RUN);
+    wait_cycles(4);
+    seen = -1;
+    for (longint e = start; e <= cycle && seen < 0; e++)
+      if (ready_at[e] != 0)
+        seen = e;
+    if (seen < 0)
+      fail("request ports never ready after software set enable");
+    delay = seen - 2 - start;
+  endtask
+
+  // From a halted slice, write CONTROL with an error counted at the given edge offset against the write, and
+  // check the value that CONTROL ends with and the edges at which the ports are ready.
+  task automatic write_meets_error(input longint delay, input int offset, input logic [31:0] written,
+                                   input logic [31:0] ends, input string what);
+    longint start;
+    longint write_edge;
+    longint taken;
+    memory_inject_t inject;
+    reg_write(REG_CONTROL, CONTROL_HALT_STOP);
+    wait_cycles(4);
+    inject.entry = 5'($urandom);
+    inject.bits = 2'($urandom);
+    inject.error = 0;
+    even_fabric_edge(start);
+    write_edge = start + delay;
+    taken = write_edge + offset - 3;
+    fork
+      reg_write(REG_CONTROL, written);
+      begin
+        if (cycle >= taken - 1)
+          fail($sformatf("%s: the response cannot be taken at edge %0d", what, taken));
+        wait_edge(taken - 1);
+        mc_inject.push_back(inject);
+      end
+    join
+    wait_edge(write_edge + READY_WINDOW);
+    reg_expect(REG_CONTROL, ends, {"CONTROL, ", what});
+    for (longint e = write_edge - 4; e <= write_edge + READY_WINDOW; e++) begin
+      bit ready;
+      ready = e >= write_edge + 2 && (ends[0] || e <= write_edge + offset + 1);
+      if (ready_at[e] != (ready ? 4'hf : 4'h0))
+        fail($sformatf("%s: request ports ready %b at edge %0d, write at %0d", what, ready_at[e], e, write_edge));
+    end
+  endtask
+
+  task automatic test_halt();
+    longint taken;
+    longint delay;
+    longint check;
+    watchdog_cycles = 60000;
+    model_on = 1;
+    errors_allowed = 1;
+    bring_up(1);
+    fork
+      log_ready();
+    join_none
+
+    reg_expect(REG_ID, ID_VALUE, "ID");
+    reg_expect(REG_CONTROL, CONTROL_RUN, "CONTROL after bring-up");
+    reg_write(REG_CONTROL, CONTROL_HALT_RUN);
+    reg_expect(REG_CONTROL, CONTROL_HALT_RUN, "CONTROL with halt on error");
+
+    // parity error on a hit: counted at the sixth edge after the request is taken
+    parity_hit(3'd5, taken);
+    expect_ready_stops(taken + 1, taken + 7, "parity error");
+    reg_expect(REG_CONTROL, CONTROL_HALT_STOP, "CONTROL after a parity error");
+    expect_resume("parity error");
+
+    // response with no open operation: counted at the third edge after it is taken
+    unexpected_response(taken);
+    expect_ready_stops(taken + 1, taken + 4, "response with no open operation");
+    reg_expect(REG_CONTROL, CONTROL_HALT_STOP, "CONTROL after a response with no open operation");
+    expect_resume("response with no open operation");
+
+    // error bit on a read among requests still arriving
+    error_in_traffic();
+
+    // a write meeting a counted error: calibrated twice, then the error one edge before, at and after the write
+    write_delay(delay);
+    write_delay(check);
+    if (check != delay)
+      fail($sformatf("CONTROL write landed %0d and then %0d edges after an even fabric edge", delay, check));
+    write_meets_error(delay, -1, CONTROL_HALT_RUN, CONTROL_HALT_RUN, "error counted before a resuming write");
+    write_meets_error(delay, 0, CONTROL_HALT_RUN, CONTROL_HALT_STOP, "error counted with a resuming write");
+    write_meets_error(delay, 1, CONTROL_HALT_RUN, CONTROL_HALT_STOP, "error counted after a resuming write");
+    write_meets_error(delay, 0, CONTROL_RUN, CONTROL_RUN, "error counted with a write that clears halt");
+
+    // halt on error clear: nothing stops
+    reg_write(REG_CONTROL, CONTROL_RUN);
+    wait_idle();
+    parity_hit(3'd6, taken);
+    expect_ready_stays(taken + 1, "parity error");
+    unexpected_response(taken);
+    expect_ready_stays(taken + 1, "response with no open operation");
+    reg_write(REG_MEMORY_COUNT, 0);
+    error_response_edge = -1;
+    begin
+      logic [39:0] line;
+      line = random_line_in(3'd1, fresh_set());
+      mem_error_line[line] = 1;
+      request(2, line, READ_SHARED, 4'd3);
+      if (error_response_edge < 0)
+        fail("read answered without the error bit");
+      expect_ready_stays(error_response_edge + 1, "memory error bit");
+    end
+    reg_expect(REG_MEMORY_COUNT, 1, "MEMORY_COUNT after a read error with halt on error clear");
+    reg_expect(REG_CONTROL, CONTROL_RUN, "CONTROL after errors with halt on error clear");
+    ready_log_on = 0;
+  endtask
--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -249,7 +249,7 @@
       $display("request ports not ready after %0d idle cycles: %b", IDLE_CYCLES, req_ready);
     end
     ahb_read(12'h000, data);
-    if (data !== 32'h4449_5230) begin
+    if (data !== 32'h4449_5231) begin
       errors++;
       $display("ID reads %h", data);
     end
