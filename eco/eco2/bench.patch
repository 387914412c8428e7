--- a/tb/cieza_ifu_tb.sv
+++ b/tb/cieza_ifu_tb.sv
@@ -638,10 +638,10 @@
 
   // Lock and unlock writes at offsets around a resteer of thread 0, alone.
   // The target is the last slot of its group, so the first offer holds one
-  // instruction and the next group is offered in the next cycle, where a
-  // fetch moved by a cycle shows. The thread fetches in cycles 1 to 4 and a
-  // write waits for cycle 5, so no offset may delay it. Packets for thread
-  // 7, which have no effect, space the two.
+  // instruction, in cycle 5, and the next group is offered from cycle 7,
+  // where a fetch moved by a cycle shows. The thread fetches in cycle 0 and
+  // from cycle 2, and no offset may delay it. Packets for thread 7, which
+  // have no effect, space the two.
   localparam logic [31:0] SLOT_CODE = 32'h1_c000;
   localparam logic [31:0] SLOT_LINE = 32'h1_c400;
   localparam int SLOT_OFFSETS[9] = '{-6, -5, -4, -3, -2, -1, 1, 2, 3};
@@ -688,9 +688,9 @@
         end
         step(30);
         restart = bench.restart_at[0];
-        require(bench.offered_at.exists(first) && bench.offered_at[first] == restart + 6 &&
+        require(bench.offered_at.exists(first) && bench.offered_at[first] == restart + 5 &&
                 bench.offered_at.exists(second) && bench.offered_at[second] == restart + 7,
-                $sformatf("%s %0d cycles from a resteer: offers %0d and %0d cycles after it, not 6 and 7",
+                $sformatf("%s %0d cycles from a resteer: offers %0d and %0d cycles after it, not 5 and 7",
                           name, SLOT_OFFSETS[i],
                           bench.offered_at.exists(first) ? bench.offered_at[first] - restart : -1,
                           bench.offered_at.exists(second) ? bench.offered_at[second] - restart : -1));
@@ -1296,7 +1296,6 @@
   task automatic test_review_fetch();
     logic [31:0] entry[THREADS];
     logic [31:0] spin_at[THREADS];
-    logic [31:0] quiet[THREADS];
     logic [31:0] missing;
     logic [31:0] unseen;
     int requests_c;
@@ -1322,10 +1321,10 @@
     for (int i = 0; i < 4; i++) begin
       bench.ready_percent = 0;
       step(1 + i);
-      bench.restart_limit[0] = 7;
+      bench.restart_limit[0] = 5;
       bench.resteer(0, entry[0] + 32'h40 * i);
       step(12);
-      require(bench.restart_limit[0] == 0, "no offer within 7 cycles of a resteer while decode stalled");
+      require(bench.restart_limit[0] == 0, "no offer within 5 cycles of a resteer while decode stalled");
       bench.ready_percent = 100;
       step(20);
     end
@@ -1339,7 +1338,7 @@
     step(1200);
     for (int i = 0; i < 6; i++) begin
       wait_beat(400);
-      bench.restart_limit[0] = 7;
+      bench.restart_limit[0] = 6;
       bench.resteer(0, entry[0]);
       step(30 + 7 * i);
     end
@@ -1389,18 +1388,19 @@
     require(bench.requests_of(LINE_C) == requests_c, "the lock was not written behind spinning threads");
     require(bench.requests_of(LINE_B) > 1, "the lines of the locked set did not compete");
 
-    // restarts beside a held offer, on code that was run through once
-    cycle_limit = bench.cycle + 2000;
-    stop_all();
-    for (int t = 0; t < THREADS; t++)
-      quiet[t] = straight(bench.image, 32'h1_1000 + 32'h100 * t, 16);
-    bench.resteer(1, quiet[1]);
-    bench.resteer(2, quiet[2]);
-    bench.resteer(4, quiet[4]);
-    step(1000);
-    held_restarts(quiet);
+    restart_cases();
   endtask
 
+  function automatic void pushing_resteer(int thread, logic [31:0] call, logic [31:0] target);
+    ex_packet_t packet;
+    packet = bench.blank(thread);
+    packet.kind = KIND_RESTEER;
+    packet.pc = call[31:2];
+    packet.target = target[31:2];
+    packet.ras_push = 1;
+    bench.send(packet);
+  endfunction
+
   function automatic void stop_all();
     for (int t = 0; t < THREADS; t++)
       bench.configure(t, OP_STOP);
@@ -1412,14 +1412,236 @@
                       bench.last_latency[thread], cycles));
   endtask
 
+  // Restart in the resteer's own cycle: waits, writes, displaced groups and resets
+  task automatic restart_cases();
+    logic [31:0] quiet[THREADS];
+    logic [31:0] spinning;
+    logic [31:0] missing;
+    logic [31:0] held;
+    logic [31:0] rival;
+    int requests;
+    int late;
+    int met;
+    logic [31:0] callee;
+    logic [31:0] trainer;
+    logic [31:0] park;
+    logic [31:0] site;
+    logic [31:0] changed;
+    longint progress;
+    int folded;
+    int mispredicts;
+    cycle_limit = bench.cycle + 20000;
+    bench.ready_percent = 100;
+    bench.rvalid_percent = 100;
+    stop_all();
+    for (int t = 0; t < THREADS; t++) begin
+      quiet[t] = straight(bench.image, 32'h1_1000 + 32'h100 * t, 16);
+      bench.resteer(t, quiet[t]);
+    end
+    step(1500);
+    stop_all();
+    step(40);
+
+    // consecutive resteers of two threads, each fetched in its own cycle
+    for (int i = 0; i < 4; i++) begin
+      bench.restart_limit[0] = 5;
+      bench.restart_limit[2] = 5;
+      bench.last_latency[0] = -1;
+      bench.last_latency[2] = -1;
+      bench.resteer(0, quiet[0] + 32'h40 * i);
+      bench.resteer(2, quiet[2] + 32'h40 * i);
+      step(20);
+      expect_latency(0, 5, "first of two resteers");
+      expect_latency(2, 5, "second of two resteers");
+    end
+
+    // A pushing resteer waits, and so does the next thread's resteer behind it.
+    for (int i = 0; i < 3; i++) begin
+      bench.restart_limit[0] = 6;
+      bench.restart_limit[2] = 6;
+      bench.last_latency[0] = -1;
+      bench.last_latency[2] = -1;
+      pushing_resteer(0, quiet[0] + 32'h3c, quiet[0] + 32'h40 * i);
+      bench.resteer(2, quiet[2] + 32'h40 * i);
+      step(20);
+      expect_latency(0, 6, "pushing resteer");
+      expect_latency(2, 6, "resteer behind a waiting one");
+    end
+    stop_all();
+    step(40);
+
+    // Resteers during refill writes of another thread, in other sets, each
+    // fetch in their own cycle.
+    missing = thrash(bench.image, 32'h1_4000, 4, 32'h2000, 8, 40);
+    bench.rvalid_percent = 60;
+    bench.resteer(1, missing);
+    step(200);
+    met = 0;
+    for (int i = 0; i < 48; i++) begin
+      bench.restart_limit[0] = 5;
+      bench.last_latency[0] = -1;
+      if (bench.bursts_outstanding > 0)
+        met++;
+      bench.resteer(0, quiet[0] + 32'h40 * (i % 4));
+      step(9);
+      expect_latency(0, 5, "resteer during refills of other sets");
+      bench.configure(0, OP_STOP);
+      step(1 + i % 7);
+    end
+    $display("resteers during refills %0d, with a burst outstanding %0d", 48, met);
+    require(met > 0, "no resteer came during a refill");
+    stop_all();
+    bench.rvalid_percent = 100;
+    step(100);
+
+    // A refill of the other way writes the tag of the resteer's set. A
+    // resteer in the cycle of such a write is fetched in the next cycle, the
+    // others in their own. The target is locked, so it stays in its way.
+    held = spin(bench.image, 32'h1_6400);
+    rival = thrash(bench.image, 32'h1_8400, 3, 32'h2000, 2, 50);
+    bench.resteer(0, held);
+    step(100);
+    bench.configure(0, OP_LOCK, held);
+    step(30);
+    requests = bench.requests_of(held);
+    bench.resteer(1, rival);
+    step(200);
+    late = 0;
+    for (int i = 0; i < 64; i++) begin
+      bench.restart_limit[0] = 6;
+      bench.last_latency[0] = -1;
+      bench.resteer(0, held);
+      step(9 + i % 5);
+      require(bench.last_latency[0] == 5 || bench.last_latency[0] == 6,
+              $sformatf("resteer into a set being refilled offered after %0d cycles", bench.last_latency[0]));
+      if (bench.last_latency[0] == 6)
+        late++;
+    end
+    $display("resteers into a set being refilled %0d, fetched a cycle late %0d", 64, late);
+    require(late > 0 && late < 32, "resteers met the refill's tag writes in no cycle or in too many");
+    require(bench.requests_of(held) == requests, "the locked target was fetched from memory again");
+    stop_all();
+    step(40);
+    bench.configure(0, OP_UNLOCK, held);
+    step(40);
+
+    // A lock's tag write in the cycle of a resteer to the line it locks:
+    // the write goes ahead and the thread is fetched in the next cycle. The
+    // sweep moves the resteer over the cycles around the write.
+    late = 0;
+    for (int k = 0; k < 12; k++) begin
+      bench.configure(0, OP_LOCK, held);
+      step(k);
+      bench.restart_limit[0] = 6;
+      bench.last_latency[0] = -1;
+      bench.resteer(0, held);
+      step(30);
+      require(bench.last_latency[0] == 5 || bench.last_latency[0] == 6,
+              $sformatf("resteer beside a lock offered after %0d cycles", bench.last_latency[0]));
+      if (bench.last_latency[0] == 6)
+        late++;
+      bench.configure(0, OP_STOP);
+      step(10);
+      bench.configure(0, OP_UNLOCK, held);
+      step(30);
+    end
+    $display("resteers beside a lock %0d, fetched a cycle late %0d", 12, late);
+    require(late == 1, "a resteer did not meet the lock's tag write in exactly one cycle");
+    require(bench.requests_of(held) == requests, "a resteer beside a lock fetched the line from memory");
+
+    // A resteer takes the slot of another thread's round-robin group. That
+    // thread is then resteered, stopped, misses or folds.
+    spinning = spin(bench.image, 32'h1_2400);
+    for (int mode = 0; mode < 4; mode++) begin
+      bench.resteer(0, quiet[0]);
+      case (mode)
+        0, 1: bench.resteer(1, quiet[1]);
+        2: bench.resteer(1, missing);
+        default: bench.resteer(1, spinning);
+      endcase
+      step(300);
+      progress = done(1);
+      for (int i = 0; i < 24; i++) begin
+        bench.resteer(0, quiet[0] + 32'h40 * (i % 4));
+        if (mode == 0) begin
+          if (i % 2 == 1)
+            bench.configure(7, 3'd7);
+          bench.resteer(1, quiet[1] + 32'h40 * (i % 4));
+        end
+        if (mode == 1) begin
+          if (i % 2 == 1)
+            bench.configure(7, 3'd7);
+          bench.configure(1, OP_STOP);
+          step(2);
+          bench.resteer(1, quiet[1] + 32'h40 * (i % 4));
+        end
+        step(6 + i % 5);
+      end
+      step(300);
+      require(done(1) > progress, $sformatf("displaced thread made no progress (case %0d)", mode));
+      stop_all();
+      step(40);
+    end
+
+    // A pushing resteer whose first group holds a return folds it to the
+    // pushed address. The return is trained from another call site first,
+    // and each new site's call is not yet in the TAC, so execute resteers
+    // with a push. Straight code after each site keeps later resteers away.
+    callee = 32'h1_2800;
+    park = spin(bench.image, 32'h1_2a00);
+    bench.image.org(callee);
+    bench.image.alu(3);
+    bench.image.ret();
+    trainer = 32'h1_2c00;
+    bench.image.org(trainer);
+    bench.image.alu(3);
+    bench.image.call(callee);
+    bench.image.alu(3);
+    bench.image.jump(park);
+    for (int i = 0; i < 4; i++) begin
+      bench.resteer(0, trainer);
+      step(80);
+    end
+    require(seen(callee + 32'hc, 1) > 0, "the return was never folded in training");
+    for (int i = 0; i < 4; i++) begin
+      site = 32'h2_0000 + 32'h1000 * i;
+      bench.image.org(site);
+      bench.image.alu(3);
+      bench.image.call(callee);
+      bench.image.alu(400);
+      bench.image.jump(park);
+      folded = seen(callee + 32'hc, 1);
+      mispredicts = bench.mispredicts_at(word_addr_t'((callee + 32'hc) >> 2));
+      bench.last_latency[0] = -1;
+      bench.resteer(0, site);
+      step(80);
+      require(seen(site + 32'hc) > 0, "the call was folded, so no pushing resteer followed");
+      require(seen(callee + 32'hc, 1) > folded, "the return after a pushing resteer was not folded");
+      require(bench.mispredicts_at(word_addr_t'((callee + 32'hc) >> 2)) == mispredicts,
+              "the return after a pushing resteer folded to a wrong address");
+      expect_latency(0, 6, "pushing resteer into a return");
+    end
+    stop_all();
+    step(40);
+
+    // resteer in the first cycle after rst_n, to a line that held other code
+    changed = quiet[2] + 32'h4;
+    progress = seen(changed);
+    bench.change_code(changed, encode_addi(5'd7, 5'd7, 12'd77));
+    pulse_core_reset(6, 2, quiet[2]);
+    step(1600);
+    require(seen(changed) > progress, "the first fetch after rst_n did not reach decode");
+
+    held_restarts(quiet);
+  endtask
+
   // Resteers of threads 1 and 4 in consecutive cycles while decode holds
-  // thread 2's offer in the fifth cycle after the first. The restarting
+  // thread 2's offer in the fourth cycle after the first. The restarting
   // threads must be offered in the order of their resteers, each one cycle
   // late. Decode's last choice is thread 2, so a round-robin among the
   // restarting threads would take thread 4 first. Decode also holds the
   // three cycles before the first resteer, which do not count, so that
-  // thread 2's queue is full and it has an offer in the fifth cycle. That is
-  // the cycle in which thread 1's first group would load the output register.
+  // thread 2's queue is full and it has an offer in the fourth cycle.
   task automatic held_restarts(logic [31:0] quiet[THREADS]);
     longint held;
     cycle_limit = bench.cycle + 2000;
@@ -1440,18 +1662,18 @@
       bench.resteer(1, quiet[1] + 32'h40 * i);
       bench.resteer(4, quiet[4] + 32'h40 * i);
       bench.ready_percent = 100;
-      step(5);
+      step(4);
       bench.ready_percent = 0;
       step(1);
       bench.ready_percent = 100;
       held = bench.held_count;
       step(1);
-      require(bench.held_count == held + 1, "decode held no offer in the fifth cycle after the first resteer");
+      require(bench.held_count == held + 1, "decode held no offer in the fourth cycle after the first resteer");
       step(14);
       require(bench.restart_at[1] + bench.last_latency[1] < bench.restart_at[4] + bench.last_latency[4],
               "thread 4 was offered ahead of thread 1, whose resteer came first");
-      expect_latency(1, 7, "first of two resteers beside a held offer");
-      expect_latency(4, 7, "second of two resteers beside a held offer");
+      expect_latency(1, 6, "first of two resteers beside a held offer");
+      expect_latency(4, 6, "second of two resteers beside a held offer");
     end
     stop_all();
     step(20);
@@ -1523,7 +1745,7 @@
     bench.ready_percent = 100;
     step(20);
     for (int i = 0; i < 4; i++) begin
-      bench.restart_limit[1] = 7;
+      bench.restart_limit[1] = 6;
       bench.resteer(1, chain + 32'h40);
       step(40 + 3 * i);
     end
@@ -1676,7 +1898,7 @@
     int missed[THREADS];
     int homes[THREADS];
     ex_packet_t packet;
-    cycle_limit = bench.cycle + 16000;
+    cycle_limit = bench.cycle + 20000;
     for (int t = 0; t < THREADS; t++)
       bench.configure(t, OP_STOP);
     step(20);
--- a/tb/ifu_tb_pkg.sv
+++ b/tb/ifu_tb_pkg.sv
@@ -278,7 +278,7 @@
       end
       worst_latency = -1;
       qualified_resteers = 0;
-      latency_bound = 7;
+      latency_bound = 6;
       window_open = 0;
       window_first = 0;
       window_cycles = 0;
