--- a/model/ifu_model_pkg.sv
+++ b/model/ifu_model_pkg.sv
@@ -19,6 +19,8 @@
   localparam logic [2:0] OP_INVALIDATE = 3'd1;
   localparam logic [2:0] OP_LOCK = 3'd2;
   localparam logic [2:0] OP_UNLOCK = 3'd3;
+  localparam logic [2:0] OP_NO_FOLD_SET = 3'd4;
+  localparam logic [2:0] OP_NO_FOLD_CLEAR = 3'd5;
 
   // a TAC write may land this many cycles after its packet
   localparam longint TAC_WRITE_LATENCY = 16;
@@ -436,6 +438,8 @@
     longint mispredicts;
     bit faulted;
     longint faults;
+    bit no_fold;
+    longint no_fold_changed;
 
     function new(int thread_id);
       id = thread_id;
@@ -457,6 +461,14 @@
       last_restart = cycle;
       previous_restart = cycle;
       last_progress = cycle;
+      no_fold = 0;
+      no_fold_changed = cycle;
+    endfunction
+
+    function void set_no_fold(longint cycle, bit value);
+      if (value != no_fold)
+        no_fold_changed = cycle;
+      no_fold = value;
     endfunction
 
     function void restart(longint cycle, ex_packet_t packet);
@@ -581,6 +593,8 @@
           end
           OP_LOCK: lock(cycle, packet.target[29:3]);
           OP_UNLOCK: if (locked_at.exists(packet.target[29:3])) locked_at.delete(packet.target[29:3]);
+          OP_NO_FOLD_SET: thread_state[t].set_no_fold(cycle, 1);
+          OP_NO_FOLD_CLEAR: thread_state[t].set_no_fold(cycle, 0);
           default: ;
         endcase
       end
@@ -676,6 +690,12 @@
           return $sformatf("unknown record bits for branch at %h", {item.pc, 2'b00});
         if (!is_branch(item.instr))
           return $sformatf("record at %h holds a non-branch %h", {item.pc, 2'b00}, item.instr);
+        // Everything fetched after a resteer that followed the packet has
+        // seen the bit, whatever sat in the queues meanwhile.
+        if (is_cond(item.instr) && thread_state[t].no_fold &&
+            fetched_after(t, cycle) > thread_state[t].no_fold_changed)
+          return $sformatf("conditional branch at %h folded while its thread's no-fold bit was set",
+                           {item.pc, 2'b00});
         if (item.cidx !== counter_index(item.pc, item.hist))
           return $sformatf("record counter index %h at %h, expected %h", item.cidx, {item.pc, 2'b00},
                            counter_index(item.pc, item.hist));
--- a/rtl/cieza_ifu.sv
+++ b/rtl/cieza_ifu.sv
@@ -135,6 +135,8 @@
   logic                      counter_forward;
   logic [7:0]                counter_forward_data;
   logic [THREADS-1:0]        cond_fold_enable;
+  logic [THREADS-1:0]        no_fold;
+  logic                      no_fold_packet;
 
   // F3 and F4
   logic [7:0]                counter_rdata;
@@ -207,9 +209,26 @@
   logic [7:0]                ctr_p0_wdata;
   logic [7:0]                ctr_p0_rdata;
 
-  // Conditional branches fold in every thread. The qualifier is carried to
-  // F3 with each group so that a per-thread no-fold bit can replace it.
-  assign cond_fold_enable = '1;
+  // per-thread no-fold bits
+  // A set bit turns the thread's conditional branches into plain
+  // instructions predicted not-taken. The bit is registered with each group
+  // at the F2/F3 boundary, so a packet rules only groups that leave F2 after
+  // the cycle in which it arrives.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      no_fold <= '0;
+    end else begin
+      for (int t = 0; t < THREADS; t++) begin
+        if (no_fold_packet && ex_thread == TID_W'(t)) begin
+          no_fold[t] <= ex_op == OP_NO_FOLD_SET;
+        end
+      end
+    end
+  end
+
+  assign no_fold_packet = ex_valid && ex_kind == EX_CONFIG
+                          && (ex_op == OP_NO_FOLD_SET || ex_op == OP_NO_FOLD_CLEAR);
+  assign cond_fold_enable = ~no_fold;
 
   // chains are stitched in the layout
   assign scan_out = '0;
--- a/rtl/ifu_pkg.sv
+++ b/rtl/ifu_pkg.sv
@@ -31,6 +31,8 @@
   localparam logic [2:0] OP_INVALIDATE = 3'd1;
   localparam logic [2:0] OP_LOCK = 3'd2;
   localparam logic [2:0] OP_UNLOCK = 3'd3;
+  localparam logic [2:0] OP_NO_FOLD_SET = 3'd4;
+  localparam logic [2:0] OP_NO_FOLD_CLEAR = 3'd5;
 
   // tag word
   localparam int TAG_VALID_BIT = 31;
