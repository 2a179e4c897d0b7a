--- a/tb/isb_tb.sv
+++ b/tb/isb_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [11:0] ADDR_CHUNKS = 12'h018;
   localparam logic [11:0] ADDR_BATCHES = 12'h01C;
   localparam logic [11:0] ADDR_ENTRIES = 12'h020;
+  localparam logic [11:0] ADDR_STALL = 12'h030;
   localparam logic [31:0] ID_VALUE = 32'h4953_4201;
 
   // limits
@@ -482,6 +483,46 @@
     end
   end
 
+  // stall cycles at the raster ports
+  // STALLk should read stall_count[k] less a base, which a core reset or a
+  // clear sets. A clear that meets stall cycles leaves the base known only
+  // between the counts at its request and its response, until a read with no
+  // stall cycle inside its access pins it again.
+  longint stall_count [4] = '{0, 0, 0, 0};
+  longint stall_base_low [4] = '{0, 0, 0, 0};
+  longint stall_base_high [4] = '{0, 0, 0, 0};
+
+  // Stall and transfer counts of every cycle, kept while a clear is traced.
+  // Transfers are counted here again, not taken from transfers[], so that
+  // both counts of a cycle come from the same edge.
+  typedef struct {
+    longint cycle;
+    longint stalls [4];
+    longint takes [4];
+  } trace_t;
+
+  longint take_count [4] = '{0, 0, 0, 0};
+  bit     tracing = 1'b0;
+  trace_t trace [$];
+
+  always @(posedge clk_core) begin
+    trace_t point;
+    for (int k = 0; k < 4; k++) begin
+      if (ras_valid[k] === 1'b1 && ras_ready[k] === 1'b0) begin
+        stall_count[k]++;
+      end
+      if (rst_core_n === 1'b1 && ras_valid[k] === 1'b1 && ras_ready[k] === 1'b1) begin
+        take_count[k]++;
+      end
+    end
+    if (tracing) begin
+      point.cycle = cycle;
+      point.stalls = stall_count;
+      point.takes = take_count;
+      trace.push_back(point);
+    end
+  end
+
   // reset behaviour at the ports
 
   int  core_running = 0;
@@ -492,6 +533,8 @@
   // the model restarts from empty on a core reset
   always @(negedge rst_core_n) begin
     core_reset_assert_time = $realtime;
+    stall_base_low = stall_count;
+    stall_base_high = stall_count;
     if (model != null) begin
       model.reset();
       accept_cycle.delete();
@@ -626,11 +669,19 @@
   real apb_start_time;
   real apb_end_time;
 
+  // stall counts and cycle at the start and at the end of the last access
+  longint stall_at_request [4];
+  longint stall_at_response [4];
+  longint cycle_at_request;
+  longint cycle_at_response;
+
   // called at a pclk edge: the setup phase is the cycle that follows
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error_response, output bit aborted);
     int waited;
     apb_start_time = $realtime;
+    stall_at_request = stall_count;
+    cycle_at_request = cycle;
     aborted = 1'b0;
     error_response = 1'b0;
     rdata = '0;
@@ -670,6 +721,8 @@
     paddr <= $urandom;
     pwdata <= $urandom;
     apb_end_time = $realtime;
+    stall_at_response = stall_count;
+    cycle_at_response = cycle;
     if (!aborted && $isunknown({error_response, rdata})) begin
       fail($sformatf("APB access to %h: pslverr %b prdata %h", address, error_response, rdata));
     end
@@ -729,8 +782,58 @@
     end
   endtask
 
+  // STALL registers
+
+  function automatic longint stall_expected(int k);
+    return stall_count[k] - stall_base_low[k];
+  endfunction
+
+  // A read of STALLk samples the counter in some cycle of the access, so the
+  // value must lie between the counts at its request and at its response. A
+  // read without a stall cycle inside it gives the base exactly.
+  function automatic void check_stall(int k, logic [31:0] value, string where);
+    longint low;
+    longint high;
+    low = stall_at_request[k] - stall_base_high[k];
+    high = stall_at_response[k] - stall_base_low[k];
+    if (longint'(value) < low || longint'(value) > high) begin
+      if (low == high) begin
+        fail($sformatf("read of %s STALL%0d: expected %0d got %0d", where, k, low, value));
+      end else begin
+        fail($sformatf("read of %s STALL%0d: expected %0d to %0d got %0d", where, k, low, high, value));
+      end
+    end else if (stall_at_request[k] == stall_at_response[k]) begin
+      stall_base_low[k] = stall_at_request[k] - longint'(value);
+      stall_base_high[k] = stall_base_low[k];
+    end
+  endfunction
+
+  task automatic read_stall(input int k, input string where, output logic [31:0] value);
+    bit error_response;
+    apb_read(ADDR_STALL + 12'(4 * k), value, error_response);
+    if (error_response) begin
+      fail($sformatf("read of %s STALL%0d (%h): pslverr", where, k, ADDR_STALL + 12'(4 * k)));
+    end else begin
+      check_stall(k, value, where);
+    end
+  endtask
+
+  // CONTROL clear
+  // The core clears somewhere inside the write, so the stall base is known
+  // only to lie between the counts at its request and response.
+  task automatic clear_counters(input string where);
+    write_ok(ADDR_CONTROL, 32'h1, where);
+    model.clear_counts();
+    for (int k = 0; k < 4; k++) begin
+      entries_count[k] = 0;
+      stall_base_low[k] = stall_at_request[k];
+      stall_base_high[k] = stall_at_response[k];
+    end
+  endtask
+
   // counters against the model and the raster transfers seen
   task automatic check_counters(input string where);
+    logic [31:0] value;
     read_expect(ADDR_RECORDS, 32'(model.records), {where, " RECORDS"});
     read_expect(ADDR_DROPPED, 32'(model.dropped), {where, " DROPPED"});
     read_expect(ADDR_CHUNKS, 32'(model.chunks), {where, " CHUNKS"});
@@ -738,6 +841,9 @@
     for (int k = 0; k < 4; k++) begin
       read_expect(ADDR_ENTRIES + 12'(4 * k), 32'(entries_count[k]), $sformatf("%s ENTRIES%0d", where, k));
     end
+    for (int k = 0; k < 4; k++) begin
+      read_stall(k, where, value);
+    end
   endtask
 
   // waiting for the output
@@ -1038,8 +1144,123 @@
 
   // stalls at the raster ports
 
+  task automatic wait_all_offered(input int limit, input string where);
+    int waited;
+    waited = 0;
+    while (ras_valid !== 4'hF && waited < limit) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (ras_valid !== 4'hF) begin
+      fail($sformatf("%s: ports %b offer no entry after %0d cycles", where, ~ras_valid, limit));
+    end
+  endtask
+
+  task automatic read_plain(input logic [11:0] address, input string name, output logic [31:0] value);
+    bit error_response;
+    apb_read(address, value, error_response);
+    if (error_response) begin
+      fail($sformatf("read of %s (%h): pslverr", name, address));
+    end
+  endtask
+
+  // Reads while every port is held with an entry offered, so that each read
+  // meets a stall cycle. Then CONTROL clears while one port is held, one runs
+  // free and two run at random. One clear cycle must explain all eight ENTRIES
+  // and STALL values read afterwards, so a stall counter that keeps the stall
+  // of the clear's own cycle shows whenever another port takes an entry then.
+  task automatic test_held_ports();
+    logic [31:0] value;
+    logic [31:0] entries_read [4];
+    logic [31:0] stalls_read [4];
+    longint stall_now [4];
+    longint take_now [4];
+    longint clear_from;
+    longint clear_to;
+    int found;
+    int explaining;
+    int candidates;
+    bit match;
+
+    for (int round = 0; round < 4; round++) begin
+      for (int i = 0; i < 600; i++) begin
+        send(pair_record(random_key()), i == 599);
+      end
+      for (int k = 0; k < 4; k++) begin
+        ready_percent[k] = 0;
+      end
+      wait_all_offered(4000, "held ports");
+      idle(20);
+
+      // reads in stall cycles
+      if (round == 0) begin
+        for (int k = 0; k < 4; k++) begin
+          read_stall(k, "held port", value);
+          read_stall(k, "held port again", value);
+        end
+      end
+
+      // clear with the ports busy
+      for (int k = 0; k < 4; k++) begin
+        ready_percent[k] = k == round ? 0 : k == (round + 1) % 4 ? 100 : 50;
+      end
+      trace.delete();
+      tracing = 1'b1;
+      clear_counters($sformatf("CONTROL clear with port %0d held", round));
+      tracing = 1'b0;
+      clear_from = cycle_at_request;
+      clear_to = cycle_at_response;
+      wait_drained(4000, "busy ports");
+      stall_now = stall_count;
+      take_now = take_count;
+      for (int k = 0; k < 4; k++) begin
+        read_plain(ADDR_ENTRIES + 12'(4 * k), $sformatf("ENTRIES%0d after the busy clear", k), entries_read[k]);
+        read_plain(ADDR_STALL + 12'(4 * k), $sformatf("STALL%0d after the busy clear", k), stalls_read[k]);
+      end
+
+      // the clear's cycle
+      found = -1;
+      explaining = 0;
+      candidates = 0;
+      foreach (trace[i]) begin
+        if (trace[i].cycle >= clear_from && trace[i].cycle < clear_to) begin
+          candidates++;
+          match = 1'b1;
+          for (int k = 0; k < 4; k++) begin
+            if (longint'(entries_read[k]) != take_now[k] - trace[i].takes[k]
+                || longint'(stalls_read[k]) != stall_now[k] - trace[i].stalls[k]) begin
+              match = 1'b0;
+            end
+          end
+          if (match) begin
+            explaining++;
+            if (found < 0) begin
+              found = i;
+            end
+          end
+        end
+      end
+      $display("# clear with port %0d held: %0d of %0d cycles of the write explain every ENTRIES and STALL value",
+               round, explaining, candidates);
+      if (found < 0) begin
+        fail($sformatf("clear with port %0d held: no cycle of the write explains ENTRIES %0d %0d %0d %0d and STALL %0d %0d %0d %0d",
+                       round, entries_read[0], entries_read[1], entries_read[2], entries_read[3],
+                       stalls_read[0], stalls_read[1], stalls_read[2], stalls_read[3]));
+      end
+
+      // go on from what was read
+      for (int k = 0; k < 4; k++) begin
+        entries_count[k] = entries_read[k];
+        stall_base_low[k] = stall_now[k] - longint'(stalls_read[k]);
+        stall_base_high[k] = stall_base_low[k];
+      end
+      check_counters($sformatf("after the clear with port %0d held", round));
+    end
+  endtask
+
   task automatic test_stalls();
     int levels [5] = '{10, 30, 50, 80, 95};
+    logic [31:0] value;
 
     send_frame(1500, 2);
     send_frame(1700, 2);
@@ -1065,6 +1286,24 @@
       idle(600);
     end
     wait_drained(12000, "stalls");
+    check_counters("stalls");
+
+    // each port held for long in turn, the others at random levels
+    for (int held = 0; held < 4; held++) begin
+      send_frame(800, 2);
+      for (int k = 0; k < 4; k++) begin
+        ready_percent[k] = k == held ? 0 : levels[$urandom_range(4)];
+      end
+      idle(1500);
+      for (int k = 0; k < 4; k++) begin
+        read_stall(k, $sformatf("port %0d held, in traffic", held), value);
+      end
+      idle(1000);
+      wait_drained(8000, $sformatf("port %0d held", held));
+      check_counters($sformatf("port %0d held", held));
+    end
+
+    test_held_ports();
   endtask
 
   // single leaf at full rate while the other half fills
@@ -1458,6 +1697,70 @@
     scratch_check(where);
   endtask
 
+  // a reset while every port is held, then STALLk read from the first cycle after it
+  task automatic reset_held_ports(input bit core, input bit apb, input string kind);
+    longint after_reset [4];
+    logic [31:0] value;
+    bit error_response;
+    bit aborted;
+    int first;
+    int k;
+    int tries;
+
+    for (int i = 0; i < 200; i++) begin
+      send(pair_record(random_key()), i == 199);
+    end
+    for (int p = 0; p < 4; p++) begin
+      ready_percent[p] = 0;
+    end
+    wait_all_offered(4000, {kind, " with the ports held"});
+    idle($urandom_range(20, 200));
+    pulse_reset(core, apb, RESET_LENGTH);
+    if (core) begin
+      scratch_allowed = '{32'h0};
+    end
+
+    // pslverr only while the core reset is still seen
+    first = $urandom_range(3);
+    for (int i = 0; i < 4; i++) begin
+      k = (first + i) % 4;
+      tries = 0;
+      forever begin
+        @(posedge pclk);
+        apb_access(1'b0, ADDR_STALL + 12'(4 * k), $urandom, value, error_response, aborted);
+        tries++;
+        if (aborted) begin
+          fail($sformatf("%s with the ports held: STALL%0d read aborted", kind, k));
+          break;
+        end
+        if (!error_response) begin
+          check_stall(k, value, {kind, " with the ports held, right after it"});
+          break;
+        end
+        if (!core_reset_near(apb_start_time, apb_end_time) || tries > 20) begin
+          fail($sformatf("%s with the ports held: STALL%0d read ended with pslverr", kind, k));
+          break;
+        end
+      end
+    end
+
+    // the ports offer and stall again
+    after_reset = stall_count;
+    for (int i = 0; i < 200; i++) begin
+      send(pair_record(random_key()), i == 199);
+    end
+    wait_all_offered(4000, {kind, " with the ports held again"});
+    idle(50);
+    for (int p = 0; p < 4; p++) begin
+      read_stall(p, {kind, " with the ports held again"}, value);
+      if (stall_count[p] == after_reset[p]) begin
+        fail($sformatf("%s with the ports held: port %0d saw no stall cycle after the reset", kind, p));
+      end
+    end
+    wait_drained(6000, {kind, " with the ports held"});
+    check_counters({kind, " with the ports held"});
+  endtask
+
   task automatic test_resets(input bit core, input bit apb);
     string kind;
     real offset;
@@ -1509,6 +1812,7 @@
     send(mixed_record(random_key()), 1'b1);
     wait_drained(12000, kind);
     check_counters(kind);
+    reset_held_ports(core, apb, kind);
     scratch_check("end");
   endtask
 
@@ -1516,9 +1820,14 @@
 
   task automatic test_apb();
     logic [31:0] patterns [5];
-    logic [11:0] read_only [10];
-    logic [11:0] unmapped [6];
-    logic [11:0] unaligned [6];
+    logic [11:0] read_only [14];
+    logic [11:0] unmapped [7];
+    logic [11:0] unaligned [15];
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [31:0] other;
+    logic [31:0] stall_writes [3];
+    bit error_response;
     int half;
 
     read_expect(ADDR_ID, ID_VALUE, "ID");
@@ -1544,11 +1853,7 @@
     read_expect(ADDR_CONTROL, 32'h0, "CONTROL");
     write_ok(ADDR_CONTROL, 32'hFFFF_FFFE, "CONTROL");
     check_counters("after CONTROL write without bit 0");
-    write_ok(ADDR_CONTROL, 32'h1, "CONTROL");
-    model.clear_counts();
-    for (int k = 0; k < 4; k++) begin
-      entries_count[k] = 0;
-    end
+    clear_counters("CONTROL");
     check_counters("after clear");
     read_expect(ADDR_CONTROL, 32'h0, "CONTROL after clear");
     read_expect(ADDR_SCRATCH, patterns[4], "SCRATCH after clear");
@@ -1575,10 +1880,12 @@
     read_expect(ADDR_STATUS, 32'h0, "STATUS when idle");
 
     // errors: unmapped, unaligned, writes to read-only registers
-    unmapped = '{12'h030, 12'h034, 12'h040, 12'h100, 12'h800, 12'hFFC};
-    unaligned = '{12'h001, 12'h002, 12'h003, 12'h009, 12'h00A, 12'h013};
+    unmapped = '{12'h040, 12'h044, 12'h07C, 12'h0C0, 12'h100, 12'h800, 12'hFFC};
+    unaligned = '{12'h001, 12'h002, 12'h003, 12'h009, 12'h00A, 12'h013, 12'h02F, 12'h031, 12'h032, 12'h033,
+                  12'h036, 12'h03B, 12'h03D, 12'h03E, 12'h03F};
     read_only = '{ADDR_ID, ADDR_STATUS, ADDR_RECORDS, ADDR_DROPPED, ADDR_CHUNKS, ADDR_BATCHES,
-                  ADDR_ENTRIES, ADDR_ENTRIES + 12'h4, ADDR_ENTRIES + 12'h8, ADDR_ENTRIES + 12'hC};
+                  ADDR_ENTRIES, ADDR_ENTRIES + 12'h4, ADDR_ENTRIES + 12'h8, ADDR_ENTRIES + 12'hC,
+                  ADDR_STALL, ADDR_STALL + 12'h4, ADDR_STALL + 12'h8, ADDR_STALL + 12'hC};
     foreach (unmapped[i]) begin
       expect_error(1'b0, unmapped[i]);
       expect_error(1'b1, unmapped[i]);
@@ -1593,6 +1900,48 @@
     read_expect(ADDR_ID, ID_VALUE, "ID after writes");
     read_expect(ADDR_SCRATCH, patterns[4], "SCRATCH after error accesses");
     check_counters("after error accesses");
+
+    // STALL registers, each port held back at a level of its own
+    send_frame(300, 4);
+    for (int k = 0; k < 4; k++) begin
+      ready_percent[k] = 20 + 20 * k;
+    end
+    idle(1500);
+    wait_drained(4000, "STALL traffic");
+    check_counters("after STALL traffic");
+
+    // each STALL read right after an access that returned other data
+    for (int k = 0; k < 4; k++) begin
+      expected = 32'(stall_expected(k));
+      if (expected == 32'h0) begin
+        fail($sformatf("STALL traffic: port %0d saw no stall cycle", k));
+      end
+      other = ~expected;
+      write_ok(ADDR_SCRATCH, other, "SCRATCH");
+      read_expect(ADDR_SCRATCH, other, "SCRATCH before STALL");
+      read_stall(k, "after SCRATCH", value);
+      read_expect(ADDR_ID, ID_VALUE, "ID before STALL");
+      read_stall(k, "after ID", value);
+      read_expect(ADDR_ENTRIES + 12'(4 * k), 32'(entries_count[k]), $sformatf("ENTRIES%0d before STALL", k));
+      read_stall(k, $sformatf("after ENTRIES%0d", k), value);
+      read_stall((k + 1) % 4, $sformatf("before STALL%0d", k), value);
+      read_stall(k, $sformatf("after STALL%0d", (k + 1) % 4), value);
+      expect_error(1'b0, 12'h040);
+      read_stall(k, "after an error", value);
+    end
+
+    // writes to STALL registers fail and change nothing
+    stall_writes = '{32'h0, 32'hFFFF_FFFF, $urandom};
+    for (int k = 0; k < 4; k++) begin
+      foreach (stall_writes[i]) begin
+        apb_write(ADDR_STALL + 12'(4 * k), stall_writes[i], error_response);
+        if (!error_response) begin
+          fail($sformatf("write of %h to STALL%0d: no pslverr", stall_writes[i], k));
+        end
+        read_stall(k, $sformatf("after a write of %h", stall_writes[i]), value);
+      end
+    end
+    check_counters("after STALL writes");
   endtask
 
   // run
@@ -1602,7 +1951,8 @@
     $display("# worst tile start %0d cycles: %s", worst_start, worst_start_where);
     $display("# worst inside a half %0d, worst first tile of a half %0d", worst_warm_start, worst_cold_start);
     for (int k = 0; k < 4; k++) begin
-      $display("# port %0d: %0d entries, worst spacing inside a tile with ready high %0d cycles", k, transfers[k], worst_spacing[k]);
+      $display("# port %0d: %0d entries, %0d stall cycles, worst spacing inside a tile with ready high %0d cycles", k,
+               transfers[k], stall_count[k], worst_spacing[k]);
     end
     $display("# worst spacing inside a tile fed by one leaf, ready high: %0d cycles", worst_single_spacing);
     if (errors == 0) begin
@@ -1632,6 +1982,7 @@
       "workload": watchdog_ns = 30000.0;
       "frame_ends": watchdog_ns = 100000.0;
       "resets_core", "resets_apb", "resets_both": watchdog_ns = 60000.0;
+      "stalls": watchdog_ns = 80000.0;
       default: watchdog_ns = 50000.0;
     endcase
     $display("# test %s seed %0d clk_core %0.3f ns", test_name, seed, period_ns);
@@ -1652,6 +2003,7 @@
       "apb": test_apb();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    check_counters("end of run");
     finish_run();
   end
 
