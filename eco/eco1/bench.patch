--- a/tb/cieza_ifu_tb.sv
+++ b/tb/cieza_ifu_tb.sv
@@ -452,6 +452,9 @@
     logic [31:0] entry[THREADS];
     longint started[THREADS];
     real rate;
+    int plain;
+    int jumps;
+    int records[THREADS];
     cycle_limit = 14000;
 
     // resteers, with loop exits that mispredict
@@ -490,6 +493,25 @@
     $display("decode cycles with two instructions %0d", bench.window_two);
     $display("decode cycles with one instruction %0d", bench.window_one);
     $display("decode cycles with no instruction %0d", bench.window_none);
+
+    // the same workload with thread 0's no-fold bit set
+    cycle_limit = bench.cycle + 4000;
+    bench.configure(0, OP_NO_FOLD_SET);
+    step(200);
+    plain = seen(entry[0] + 32'h5c);
+    for (int t = 0; t < THREADS; t++)
+      records[t] = seen(entry[t] + 32'h5c, 1);
+    jumps = seen(entry[0] + 32'h2c, 1);
+    bench.open_window();
+    step(2400);
+    rate = bench.close_window();
+    require(seen(entry[0] + 32'h5c, 1) == records[0] && seen(entry[0] + 32'h5c) > plain,
+            "thread 0 folded its conditional branch with its no-fold bit set");
+    require(seen(entry[0] + 32'h2c, 1) > jumps, "thread 0 stopped folding its jump");
+    for (int t = 1; t < THREADS; t++)
+      require(seen(entry[t] + 32'h5c, 1) > records[t], $sformatf("thread %0d stopped folding", t));
+    $display("FIGURE decode_ipc_no_fold %0.3f", rate);
+    bench.configure(0, OP_NO_FOLD_CLEAR);
   endtask
 
   task automatic test_single();
@@ -1058,6 +1080,148 @@
     bench.ready_percent = 80;
     bench.configure(2, OP_STOP);
     step(300);
+
+    no_fold_cases();
+  endtask
+
+  // A reset pulse that presents the packets queued here in its cycles, and
+  // those queued by the caller afterwards from the first cycle after release.
+  task automatic core_reset_with(ex_packet_t during);
+    @(negedge clk);
+    rst_n = 1'b0;
+    bench.send(during);
+    step(5);
+  endtask
+
+  task automatic core_release();
+    @(negedge clk);
+    rst_n = 1'b1;
+  endtask
+
+  // no-fold bit
+  task automatic no_fold_cases();
+    logic [31:0] loop_at[THREADS];
+    logic [31:0] once;
+    logic [31:0] after;
+    logic [31:0] park;
+    logic [31:0] branch;
+    logic [31:0] looped;
+    ex_packet_t packet;
+    int records;
+    int plain;
+    int jumps;
+    int others[THREADS];
+    cycle_limit = bench.cycle + 12000;
+    bench.ready_percent = 100;
+    for (int t = 0; t < THREADS; t++) begin
+      loop_at[t] = sustained(bench.image, home(t, 32'h9000 + 32'h400 * t));
+      bench.resteer(t, loop_at[t]);
+    end
+    step(800);
+    branch = loop_at[0] + 32'h5c;
+    require(seen(branch, 1) > 0, "thread 0's conditional branch never folded before its bit was set");
+
+    // set on thread 0 while the others fold; its jumps still fold
+    bench.configure(0, OP_NO_FOLD_SET);
+    bench.configure(0, OP_NO_FOLD_SET);
+    step(100);
+    records = seen(branch, 1);
+    plain = seen(branch);
+    jumps = seen(loop_at[0] + 32'h2c, 1);
+    for (int t = 1; t < THREADS; t++)
+      others[t] = seen(loop_at[t] + 32'h5c, 1);
+    step(500);
+    require(seen(branch, 1) == records, "thread 0 folded a conditional branch with its bit set");
+    require(seen(branch) > plain, "thread 0's conditional branch did not reach decode as an instruction");
+    require(seen(loop_at[0] + 32'h2c, 1) > jumps, "thread 0 stopped folding its jump");
+    for (int t = 1; t < THREADS; t++)
+      require(seen(loop_at[t] + 32'h5c, 1) > others[t],
+              $sformatf("thread %0d stopped folding while thread 0's bit was set", t));
+
+    // the bit stays through a stop and a resteer
+    bench.configure(0, OP_STOP);
+    step(20);
+    bench.resteer(0, loop_at[0]);
+    step(300);
+    require(seen(branch, 1) == records, "a stop and resteer cleared the no-fold bit");
+
+    // clear, twice; thread 0 folds again and the others are unaffected
+    bench.configure(0, OP_NO_FOLD_CLEAR);
+    bench.configure(0, OP_NO_FOLD_CLEAR);
+    step(100);
+    records = seen(branch, 1);
+    for (int t = 1; t < THREADS; t++)
+      others[t] = seen(loop_at[t] + 32'h5c, 1);
+    step(500);
+    require(seen(branch, 1) > records, "thread 0 did not fold again after its bit was cleared");
+    for (int t = 1; t < THREADS; t++)
+      require(seen(loop_at[t] + 32'h5c, 1) > others[t], $sformatf("thread %0d stopped folding", t));
+
+    // Packets 3, 2 and 1 cycles before the fold decision of the first group
+    // after a resteer (cycle R + 4). Packets for thread 7 fill the gaps.
+    for (int t = 1; t < THREADS; t++)
+      bench.configure(t, OP_STOP);
+    once = 32'h9c00;
+    after = once + 32'h40;
+    park = spin(bench.image, 32'h9d00);
+    bench.image.org(once);
+    bench.image.alu(3);
+    bench.image.cond(after, OUTCOME_ALWAYS);
+    bench.image.org(after);
+    bench.image.alu(3);
+    bench.image.jump(park);
+    for (int i = 0; i < 4; i++) begin
+      bench.resteer(0, once);
+      step(80);
+    end
+    require(seen(once + 32'hc, 1) > 0, "the branch at the resteer target never folded");
+    for (int k = 1; k <= 3; k++) begin
+      bench.configure(0, OP_NO_FOLD_CLEAR);
+      step(20);
+      records = seen(once + 32'hc, 1);
+      plain = seen(once + 32'hc);
+      bench.resteer(0, once);
+      for (int f = 1; f < k; f++)
+        bench.configure(7, OP_NO_FOLD_SET);
+      bench.configure(0, OP_NO_FOLD_SET);
+      step(80);
+      if (k == 3)
+        require(seen(once + 32'hc, 1) == records + 1 && seen(once + 32'hc) == plain,
+                "a packet one cycle before the fold decision changed it");
+      else
+        require(seen(once + 32'hc, 1) == records && seen(once + 32'hc) == plain + 1,
+                $sformatf("a packet %0d cycles before the fold decision did not rule it", 4 - k));
+    end
+
+    // rst_n clears the bit, and a packet during rst_n is ignored
+    looped = 32'h9e00;
+    bench.image.org(looped);
+    bench.image.alu(3);
+    bench.image.cond(looped, OUTCOME_ALWAYS);
+    packet = bench.blank(0);
+    packet.kind = KIND_CONFIG;
+    packet.op = OP_NO_FOLD_SET;
+    records = seen(looped + 32'hc, 1);
+    core_reset_with(packet);
+    bench.resteer(0, looped);
+    core_release();
+    step(1600);
+    require(seen(looped + 32'hc, 1) > records, "the no-fold bit survived rst_n or was set during it");
+
+    // a packet in the first cycle after release is taken
+    packet.op = 3'd7;
+    core_reset_with(packet);
+    bench.configure(0, OP_NO_FOLD_SET);
+    bench.resteer(0, looped);
+    core_release();
+    step(1300);
+    records = seen(looped + 32'hc, 1);
+    plain = seen(looped + 32'hc);
+    step(300);
+    require(seen(looped + 32'hc, 1) == records && seen(looped + 32'hc) > plain,
+            "a no-fold packet in the first cycle after rst_n was not taken");
+    bench.configure(0, OP_NO_FOLD_CLEAR);
+    step(100);
   endtask
 
   task automatic test_core_reset();
