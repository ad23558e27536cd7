--- a/tb/lfu_model.sv
+++ b/tb/lfu_model.sv
@@ -16,6 +16,10 @@
   localparam int THAW_BOUND = 700;
   localparam int GUARD_CYCLES = 7;
 
+  // HOLDOFF after a core reset, and the least value that a write leaves
+  localparam int HOLDOFF_RESET = 4096;
+  localparam int HOLDOFF_FLOOR = 2048;
+
   localparam bit [1:0] STATUS_DESC = 2'd0;
   localparam bit [1:0] STATUS_EMPTY = 2'd1;
   localparam bit [1:0] STATUS_FENCED = 2'd2;
@@ -102,6 +106,11 @@
     return word;
   endfunction
 
+  // HOLDOFF keeps bits 19:0 of a write, raised to the floor
+  function automatic int holdoff_written(bit [31:0] value);
+    return value[19:0] < HOLDOFF_FLOOR ? HOLDOFF_FLOOR : int'(value[19:0]);
+  endfunction
+
   function automatic int hashed_plane(bit [7:0] hash);
     return int'(hash[1:0] ^ hash[3:2] ^ hash[5:4] ^ hash[7:6]);
   endfunction
@@ -314,7 +323,7 @@
       fast_start = 0;
       release_edge = 0;
       slow_start = 0;
-      holdoff = 4096;
+      holdoff = HOLDOFF_RESET;
       restart(0);
       in_reset = 1;
     endfunction
@@ -328,7 +337,7 @@
     // Start a new epoch, as a core reset does
     function void restart(longint cycle);
       epoch++;
-      holdoff = 4096;
+      holdoff = HOLDOFF_RESET;
       for (int n = 0; n < PORTS; n++) begin
         foreach (ports[n].packets[serial])
           if (ports[n].packets[serial].state == PACKET_QUEUED)
--- a/tb/lfu_tb.sv
+++ b/tb/lfu_tb.sv
@@ -20,7 +20,7 @@
   localparam bit [11:0] ADDR_LOG_STATUS = 12'h01c;
   localparam bit [11:0] ADDR_LOG = 12'h100;
   localparam bit [11:0] ADDR_PCOUNT = 12'h800;
-  localparam bit [31:0] ID_VALUE = 32'h4C465501;
+  localparam bit [31:0] ID_VALUE = 32'h4C465502;
 
   // Registers start at random in gate-level runs, so the first edges of the
   // reset at time zero are not judged.
@@ -493,7 +493,7 @@
   task automatic write_holdoff(input bit [31:0] value);
     bit [31:0] data;
     bit [31:0] expected;
-    expected = value[19:0] < 1024 ? 1024 : value[19:0];
+    expected = holdoff_written(value);
     apb_write_expect(ADDR_HOLDOFF, value, 0);
     apb_read(ADDR_HOLDOFF, data);
     if (data != expected)
@@ -824,7 +824,7 @@
     longint purge_cycles;
     int fence_links[4] = '{17, 22, 25, 31};
     watchdog_cycles = 60000;
-    write_holdoff(1024);
+    write_holdoff(2048);
     tick();
     progress("prefill");
     all_traffic(1);
@@ -868,7 +868,7 @@
     bit [63:0] flapping;
     int links[4] = '{3, 9, 14, 20};
     watchdog_cycles = 40000;
-    write_holdoff(1024);
+    write_holdoff(2048);
     flapping = '0;
     foreach (links[i])
       flapping |= 64'h3 << (2 * links[i]);
@@ -888,7 +888,7 @@
     progress("link 3 returns, HOLDOFF changes during its hold-off");
     link_up[3] = 1;
     tick(200);
-    write_holdoff(1300);
+    write_holdoff(2600);
     progress("link 14 returns and drops again during its hold-off");
     link_up[14] = 1;
     tick(300);
@@ -976,7 +976,7 @@
   // Every link at once
   task automatic test_all_links();
     watchdog_cycles = 70000;
-    write_holdoff(1024);
+    write_holdoff(2048);
     all_traffic(1);
     all_schedule(SCHED_BUSY, '1, 100, 1);
     for (int n = 0; n < PORTS; n++)
@@ -1114,8 +1114,8 @@
 
   task automatic test_dead_destination();
     longint sent_before;
-    watchdog_cycles = 40000;
-    write_holdoff(1024);
+    watchdog_cycles = 70000;
+    write_holdoff(2048);
     traffic(0, 1, 8'h01, 0, 0, 100);
     schedule(0, SCHED_RANDOM, 64'h1, 100);
     traffic(2, 1, 8'h01, 0, 0, 70);
@@ -1196,7 +1196,7 @@
   // Empty and full pools, and slot returns near a full pool
   task automatic test_pool();
     watchdog_cycles = 40000;
-    write_holdoff(1024);
+    write_holdoff(2048);
     progress("empty pool: every VOQ answers EMPTY");
     for (int voq = 0; voq < VOQS; voq++)
       for (int n = 0; n < PORTS; n++)
@@ -1244,7 +1244,7 @@
     longint value;
     longint last;
     watchdog_cycles = 40000;
-    write_holdoff(1024);
+    write_holdoff(2048);
     progress("last packet dequeued by two requests in a row while another is enqueued");
     for (int offset = -3; offset <= 3; offset++) begin
       for (int n = 0; n < PORTS; n++)
@@ -1335,7 +1335,7 @@
     bit slverr;
     bit done;
     watchdog_cycles = 120000;
-    write_holdoff(1500);
+    write_holdoff(3000);
     all_traffic(1);
     all_schedule(SCHED_BUSY, '1, 100, 1);
     tick(200);
@@ -1451,7 +1451,7 @@
     int old_value;
     int new_value;
     watchdog_cycles = 40000;
-    write_holdoff(1024);
+    write_holdoff(2048);
     all_traffic(1);
     all_schedule(SCHED_BUSY, '1, 100, 1);
     link_up[11] = 0;
@@ -1478,9 +1478,9 @@
     if (!done || slverr || data != ID_VALUE)
       model.fail($sformatf("first APB read after the APB reset: %08h slverr %0d", data, slverr));
     progress("APB reset at each step of a HOLDOFF write");
-    old_value = 1024;
+    old_value = 2048;
     for (int step = 0; step < 10; step++) begin
-      new_value = 2000 + 16 * step;
+      new_value = 4000 + 16 * step;
       fork
         apb_access(1, ADDR_HOLDOFF, new_value, data, slverr, done);
         begin
@@ -1519,7 +1519,7 @@
     bit [11:0] read_only[11] = '{ADDR_ID, ADDR_LINK_UP, ADDR_LIVE, ADDR_FROZEN, ADDR_DOWN, ADDR_HOLDING,
                                  ADDR_LOG_STATUS, 12'h100, 12'h800, 12'h804, 12'hffc};
     bit [11:0] unmapped[5] = '{12'h020, 12'h0fc, 12'h200, 12'h400, 12'h7fc};
-    watchdog_cycles = 40000;
+    watchdog_cycles = 50000;
     progress("identifier and hold-off");
     apb_read(ADDR_ID, data);
     if (data != ID_VALUE)
@@ -1546,8 +1546,8 @@
     if (data != ID_VALUE)
       model.fail($sformatf("ID reads %08h after writes", data));
     apb_read(ADDR_HOLDOFF, data);
-    if (data != 1024)
-      model.fail($sformatf("HOLDOFF reads %0d after writes elsewhere", data));
+    if (data != model.holdoff)
+      model.fail($sformatf("HOLDOFF reads %0d after writes elsewhere, was %0d", data, model.holdoff));
     progress("link masks");
     tick();
     check_masks();
@@ -1594,13 +1594,17 @@
     link_up = '1;
     wait_live('1);
     final_checks(1, 32);
+
+    // Run the floor checks here too, because the bench is limited to twelve runs
+    floor_checks();
+    final_checks(1);
   endtask
 
   // Random traffic, links, credit stalls and register reads
   task automatic test_random();
     longint stop;
     watchdog_cycles = 60000;
-    write_holdoff(1024);
+    write_holdoff(2048);
     for (int n = 0; n < PORTS; n++) begin
       traffic(n, 1, 8'hff, -1, -1, $urandom_range(100, 40));
       schedule(n, $urandom_range(1) ? SCHED_BUSY : SCHED_RANDOM, '1, $urandom_range(100, 50), $urandom_range(1));
@@ -1826,7 +1830,7 @@
 
   task automatic test_thaw();
     watchdog_cycles = 40000;
-    write_holdoff(1024);
+    write_holdoff(2048);
     tick();
     link_up = '0;
     wait_down('1);
@@ -1841,6 +1845,110 @@
     final_checks(1);
   endtask
 
+  // HOLDOFF writes around the floor, then hold-offs of exactly the floor.
+  // Link 29 returns while the other planes of destination 7 stay down, and
+  // every port sends one descriptor an edge to plane 0 of destination 7
+  // around the expected return. A descriptor goes to plane 1 (VOQ 58) only
+  // if the partition registered link 29 live at its edge, which is one edge
+  // after the sequencer's return, so the first one in VOQ 58 times the return.
+  localparam int FLOOR_LINK = 29;
+  localparam int FLOOR_VOQ = 2 * FLOOR_LINK;
+  localparam int PROBE_SPAN = 4;
+
+  task automatic floor_hold(input bit [31:0] written);
+    longint link_edge;
+    longint up_edge;
+    int first_serial[PORTS];
+    write_holdoff(written);
+
+    // Register link 29 high at link_edge, and send across its expected return
+    link_edge = cycle + 4;
+    up_edge = link_edge + 1 + HOLDOFF_FLOOR;
+    progress($sformatf("HOLDOFF written %0d, link %0d up at edge %0d, return expected at edge %0d", written,
+                       FLOOR_LINK, link_edge, up_edge));
+    plan_pin(link_edge, FLOOR_LINK, 1);
+    run_until(up_edge - PROBE_SPAN - 1);
+    for (int n = 0; n < PORTS; n++) begin
+      first_serial[n] = serial[n] + 1;
+      repeat (2 * PROBE_SPAN + 1)
+        send(n, 7, 0, 0, 0);
+    end
+    wait_sent();
+
+    // Take VOQ 58 out by requests once the walker has left it
+    tick(THAW_BOUND);
+    for (int n = 0; n < PORTS; n++)
+      repeat (2 * PROBE_SPAN + 4)
+        req_queue[n].push_back(FLOOR_VOQ);
+    tick(2 * PROBE_SPAN + 16);
+
+    // Judge each port by its first descriptor steered to the returned link
+    for (int n = 0; n < PORTS; n++) begin
+      longint first_edge = model.ports[n].packets[first_serial[n]].accepted;
+      longint first_live = -1;
+      bit ordered = 1;
+      for (int i = 0; i < 2 * PROBE_SPAN + 1; i++) begin
+        packet_t packet = model.ports[n].packets[first_serial[n] + i];
+        bit live = packet.state == PACKET_SENT && packet.voq == FLOOR_VOQ;
+        if (live && first_live < 0)
+          first_live = packet.accepted;
+        else if (!live && first_live >= 0)
+          ordered = 0;
+      end
+      if (first_live < 0)
+        model.fail($sformatf("port %0d: link %0d not live by edge %0d, HOLDOFF written %0d", n, FLOOR_LINK,
+                             up_edge + PROBE_SPAN, written));
+      else if (!ordered)
+        model.fail($sformatf("port %0d: descriptors to link %0d not steered in order of their edges", n, FLOOR_LINK));
+      else if (first_live != up_edge + 1)
+        model.fail($sformatf("port %0d: link %0d returned at edge %0d%s, %0d cycles after its link-up edge, expected %0d",
+                             n, FLOOR_LINK, first_live - 1, first_live == first_edge ? " or before" : "",
+                             first_live - 1 - link_edge, up_edge - link_edge));
+      else
+        progress($sformatf("port %0d: link %0d returned at edge %0d, %0d cycles after its link-up edge", n,
+                           FLOOR_LINK, first_live - 1, first_live - 1 - link_edge));
+    end
+  endtask
+
+  // Writes around the floor, then hold-offs of the floor written as the
+  // floor and below it
+  task automatic floor_checks();
+    bit [31:0] floor_writes[10] = '{0, 1023, 1024, 2047, 2048, 2049, 32'h000fffff, 32'hffffffff, 32'h00100000,
+                                    32'hfff007ff};
+    progress("writes around the floor");
+    foreach (floor_writes[i]) begin
+      write_holdoff(floor_writes[i]);
+      progress($sformatf("write of %08h reads %0d", floor_writes[i], model.holdoff));
+    end
+    tick();
+
+    // Planes 0, 2 and 3 of destination 7 stay down throughout
+    progress("hold-off of the floor, written as the floor");
+    link_up[31:28] = '0;
+    wait_down(32'hf0000000);
+    floor_hold(HOLDOFF_FLOOR);
+    progress("hold-off of the floor, written below it");
+    link_up[FLOOR_LINK] = 0;
+    wait_down(1 << FLOOR_LINK);
+    floor_hold(1023);
+    link_up = '1;
+    wait_live('1);
+  endtask
+
+  task automatic test_holdoff_floor();
+    bit [31:0] data;
+    watchdog_cycles = 40000;
+    progress("identifier and hold-off after reset");
+    apb_read(ADDR_ID, data);
+    if (data != ID_VALUE)
+      model.fail($sformatf("ID reads %08h", data));
+    apb_read(ADDR_HOLDOFF, data);
+    if (data != HOLDOFF_RESET)
+      model.fail($sformatf("HOLDOFF reads %0d after reset", data));
+    floor_checks();
+    final_checks(1);
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": test_workload();
@@ -1854,6 +1962,7 @@
       "registers": test_registers();
       "random": test_random();
       "thaw": test_thaw();
+      "holdoff_floor": test_holdoff_floor();
       default: model.fail($sformatf("no test named %s", name));
     endcase
   endtask
