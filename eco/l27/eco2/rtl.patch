--- a/rtl/cieza_ifu.sv
+++ b/rtl/cieza_ifu.sv
@@ -97,6 +97,7 @@
   logic [PC_W-1:0]           f0_pc;
   logic                      p1_enable;
   logic [8:0]                p1_index;
+  logic                      restart_read;
   logic [THREADS-1:0]        f1_own;
   logic [THREADS-1:0]        f2_own;
   logic [THREADS-1:0]        f3_own;
@@ -180,6 +181,7 @@
   logic                      refill_fault;
   logic [LINE_W-1:0]         refill_line;
   logic                      clearing;
+  logic                      clear_held;
   logic                      wr_req;
   logic                      wr_urgent;
   logic                      tac_wr_en;
@@ -243,6 +245,10 @@
     .stop            (stop),
     .flush           (flush),
     .ex_target       (ex_target),
+    .ex_valid        (ex_valid),
+    .ex_kind         (ex_kind),
+    .ex_thread       (ex_thread),
+    .ex_ras_push     (ex_ras_push),
     .fold            (fold),
     .fold_target     (fold_target),
     .f2_hit          (f2_hit),
@@ -255,6 +261,9 @@
     .wr_req          (wr_req),
     .wr_urgent       (wr_urgent),
     .wr_grant        (wr_grant),
+    .clear_held      (clear_held),
+    .tag_write       (|tag_p0_write),
+    .tag_write_set   (tag_p0_addr),
     .iq_count        (iq_count),
     .rq_count        (rq_count),
     .f4_count        (f4_count),
@@ -267,6 +276,7 @@
     .f0_pc           (f0_pc),
     .p1_enable       (p1_enable),
     .p1_index        (p1_index),
+    .restart_read    (restart_read),
     .f1_own          (f1_own),
     .f2_own          (f2_own),
     .f3_own          (f3_own),
@@ -279,6 +289,8 @@
     .clk              (clk),
     .rst_n            (rst_n),
     .f0_pc            (f0_pc),
+    .p1_index         (p1_index),
+    .restart_read     (restart_read),
     .clearing         (clearing),
     .tac_wr_en        (tac_wr_en),
     .tac_wr_idx       (tac_wr_idx),
@@ -530,6 +542,7 @@
     .refill_fault   (refill_fault),
     .refill_line    (refill_line),
     .clearing       (clearing),
+    .clear_held     (clear_held),
     .wr_req         (wr_req),
     .wr_urgent      (wr_urgent),
     .wr_grant       (wr_grant),
--- a/rtl/ifu_fetch.sv
+++ b/rtl/ifu_fetch.sv
@@ -4,11 +4,14 @@
 // every F0, so one thread alone can start a group each cycle. A thread is
 // eligible while it runs, waits for no refill, has no fetch fault and its
 // queues have room for one more group on top of the groups it has in F1 to
-// F4. A thread restarting after a resteer wins F0 outright, then urgent
-// writes, then round-robin, and a write that is not urgent takes a cycle
-// with no eligible thread. The eligibility and the round-robin choice are
-// worked out a cycle ahead and registered, so that the select in front of
-// the final address mux starts from flops.
+// F4. A resteered thread reads its target in the resteer's own cycle, through
+// one select between the final address mux and the address trunks, and the
+// round-robin group that it displaces is read in the next cycle. Otherwise a
+// thread restarting after a resteer wins F0 outright, then urgent writes,
+// then round-robin, and a write that is not urgent takes a cycle with no
+// eligible thread. The eligibility and the round-robin choice are worked out
+// a cycle ahead and registered, so that only the resteer reaches the select
+// late.
 module ifu_fetch
   import ifu_pkg::*;
 #(
@@ -22,6 +25,10 @@
   input  logic [THREADS-1:0]        stop,
   input  logic [THREADS-1:0]        flush,
   input  logic [PC_W-1:0]           ex_target,
+  input  logic                      ex_valid,
+  input  logic [1:0]                ex_kind,
+  input  logic [TID_W-1:0]          ex_thread,
+  input  logic                      ex_ras_push,
 
   // F3 fold and F2 lookup
   input  logic                      fold,
@@ -38,6 +45,9 @@
   input  logic                      wr_req,
   input  logic                      wr_urgent,
   output logic                      wr_grant,
+  input  logic                      clear_held,
+  input  logic                      tag_write,
+  input  logic [SET_W-1:0]          tag_write_set,
 
   // queue occupancy, this cycle's queue write and the decode offer
   input  logic [THREADS-1:0][4:0]   iq_count,
@@ -56,6 +66,7 @@
   output logic [PC_W-1:0]           f0_pc,
   output logic                      p1_enable,
   output logic [8:0]                p1_index,
+  output logic                      restart_read,
 
   // stage owners, one-hot by thread and zero when the stage is empty
   output logic [THREADS-1:0]        f1_own,
@@ -90,6 +101,31 @@
   logic                         urgent;
   logic                         any_eligible;
   logic                         f0_start;
+  logic                         resteer_any;
+  logic                         take;
+  logic                         tag_conflict;
+  logic                         claim;
+  logic                         waited;
+  logic [THREADS-1:0]           pending_own;
+  logic [8:0]                   pending_index;
+  logic [THREADS-1:0]           held_own;
+  logic [8:0]                   held_index;
+
+  // The base's own index, stage owner, round-robin choice and tag write are
+  // kept as nets, so that the revision's layout reads them where they are.
+  (* keep *) logic [8:0]         group_index;
+  (* keep *) logic [THREADS-1:0] group_own;
+  (* keep *) logic [THREADS-1:0] rr_choice;
+  (* keep *) logic               tag_written;
+  (* keep *) logic [SET_W-1:0]   tag_written_set;
+
+  // The select's decode is kept in terms that read the inputs in their own
+  // polarity and that the base's packet decode does not have, so that the
+  // layout builds it from the input buffers rather than behind that decode.
+  (* keep *) logic               slot_held;
+  (* keep *) logic               other_thread;
+  (* keep *) logic               packet_open;
+  (* keep *) logic               packet_kind;
 
   function automatic logic [THREADS-1:0] lowest_one(input logic [THREADS-1:0] request);
     logic [THREADS-1:0] seen;
@@ -186,7 +222,11 @@
   assign first_by_fold[0] = load ? first_choice[1][0] : first_choice[0][0];
   assign first_by_fold[1] = load ? first_choice[1][1] : first_choice[0][1];
   assign chosen_first = fold ? first_by_fold[1] : first_by_fold[0];
-  assign rr_grant_next = chosen_first & ~stop;
+  assign rr_choice = chosen_first & ~stop;
+
+  // A displaced group that is still to be read is in no credit count, so
+  // its thread sits out the next choice.
+  assign rr_grant_next = rr_choice & ~pending_own;
 
   // thread select
   assign restart_any = |restart;
@@ -213,14 +253,44 @@
     end
   end
 
+  // verilator lint_off PINCONNECTEMPTY
   ifu_addr_mux #(
     .THREADS (THREADS)
   ) u_addr_mux (
     .select       (grant),
     .thread_index (thread_index),
-    .enable       (p1_enable),
-    .index        (p1_index)
+    .enable       (),
+    .index        (group_index)
   );
+  // verilator lint_on PINCONNECTEMPTY
+
+  // same-cycle restart
+  // A resteer reads its target unless it pushes, because its link address is
+  // written only at the end of the next cycle, unless the resteer before it
+  // waited, or while the tags are cleared, when every lookup misses anyway.
+  // The next cycle is granted to the restarted thread by the base order, and
+  // with its group already read, the displaced group is read then from its
+  // held index.
+  assign slot_held = ex_ras_push || waited || clear_held;
+  assign other_thread = ex_thread >= TID_W'(THREADS);
+  assign packet_open = ex_valid && !slot_held;
+  assign packet_kind = !(ex_kind[0] || other_thread);
+  assign take = packet_open && packet_kind;
+  assign resteer_any = |resteer;
+  assign held_index = restart_read ? pending_index : group_index;
+  assign p1_index = take ? ex_target[10:2] : held_index;
+
+  // Port 1 reads in every cycle, which keeps its select off the late path.
+  assign p1_enable = 1'b1;
+
+  // A granted write has the slot of no thread, and a tag word that port 0
+  // writes reads back undefined. A resteer whose set meets such a write
+  // keeps its read unowned and restarts in the next cycle as after a wait.
+  // The compare stays off the address select.
+  assign tag_written = wr_grant && tag_write;
+  assign tag_written_set = tag_write_set;
+  assign tag_conflict = tag_written && tag_written_set == ex_target[10:3];
+  assign claim = take && !tag_conflict;
 
   // Next fetch address, the resteer last. A stop leaves the address alone,
   // because a stopped thread is not fetched until a resteer sets it again,
@@ -243,6 +313,16 @@
     end
   end
 
+  // These flops take no reset. The tag clear that starts with every reset
+  // holds them at zero, and a resteer in a packet during the reset sets no
+  // more than a wait.
+  always_ff @(posedge clk) begin
+    restart_read <= claim;
+    waited <= resteer_any && !claim;
+    pending_own <= claim ? held_own : '0;
+    pending_index <= held_index;
+  end
+
   // thread state
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -265,6 +345,9 @@
   end
 
   // stage owners
+  assign group_own = grant & ~kill;
+  assign held_own = restart_read ? pending_own & ~kill : group_own;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       f1_own <= '0;
@@ -272,7 +355,7 @@
       f3_own <= '0;
       f4_own <= '0;
     end else begin
-      f1_own <= grant & ~kill;
+      f1_own <= claim ? resteer : held_own;
       f2_own <= f1_own & ~kill;
       f3_own <= f2_own & {THREADS{f2_hit}} & ~flush & ~fold_kill;
       f4_own <= f3_own & ~flush;
--- a/rtl/ifu_lookup.sv
+++ b/rtl/ifu_lookup.sv
@@ -5,7 +5,10 @@
 // two tags are compared, the hitting way is selected and a miss either asks
 // for a refill, waits for the refill in progress or replays at once. Groups
 // whose tags were read before a refill ended replay rather than miss, so a
-// line is never requested while its refill is still being written.
+// line is never requested while its refill is still being written. In the
+// cycle after a resteer read its target, F0's address is that target and
+// supplies the F1 group's address outside the index, while the F1 register
+// keeps those bits for the displaced group that is read then.
 module ifu_lookup
   import ifu_pkg::*;
 #(
@@ -16,6 +19,8 @@
 
   // F0
   input  logic [PC_W-1:0]       f0_pc,
+  input  logic [8:0]            p1_index,
+  input  logic                  restart_read,
   input  logic                  clearing,
   input  logic                  tac_wr_en,
   input  logic [8:0]            tac_wr_idx,
@@ -59,6 +64,7 @@
 );
 
   logic [PC_W-1:0]        f1_pc;
+  (* keep *) logic [PC_W-1:0] f1_pc_next;
   logic                   f1_clearing;
   logic                   tac_forward_valid;
   logic [8:0]             tac_forward_index;
@@ -77,8 +83,12 @@
   logic [RAS_W-1:0]       f1_ras_pointer;
 
   // F1
+  // The kept net keeps these flops plain, as in the base.
+  assign f1_pc_next = {restart_read ? f1_pc[PC_W-1:11] : f0_pc[PC_W-1:11], p1_index,
+                       restart_read ? f1_pc[1:0] : f0_pc[1:0]};
+
   always_ff @(posedge clk) begin
-    f1_pc <= f0_pc;
+    f1_pc <= f1_pc_next;
     tac_forward_index <= tac_wr_idx;
     tac_forward_data <= tac_wr_data;
   end
@@ -113,7 +123,9 @@
 
   // F1 capture
   always_ff @(posedge clk) begin
-    f2_pc <= f1_pc;
+    f2_pc[PC_W-1:11] <= restart_read ? f0_pc[PC_W-1:11] : f1_pc[PC_W-1:11];
+    f2_pc[10:2] <= f1_pc[10:2];
+    f2_pc[1:0] <= restart_read ? f0_pc[1:0] : f1_pc[1:0];
     f2_ras_top <= f1_ras_top;
     f2_ras_top_valid <= f1_ras_top_valid;
     f2_ras_pointer <= f1_ras_pointer;
--- a/rtl/ifu_memory.sv
+++ b/rtl/ifu_memory.sv
@@ -46,6 +46,7 @@
   output logic        refill_fault,
   output logic [26:0] refill_line,
   output logic        clearing,
+  output logic        clear_held,
   output logic        wr_req,
   output logic        wr_urgent,
   input  logic        wr_grant,
@@ -269,6 +270,7 @@
     .refill_done      (refill_done),
     .refill_fault     (refill_fault),
     .clearing         (clearing),
+    .clear_held       (clear_held),
     .wr_req           (wr_req),
     .wr_urgent        (wr_urgent),
     .data_p0_enable   (data_p0_enable),
--- a/rtl/ifu_refill.sv
+++ b/rtl/ifu_refill.sv
@@ -25,6 +25,7 @@
   output logic        refill_done,
   output logic        refill_fault,
   output logic        clearing,
+  output logic        clear_held,
   output logic        wr_req,
   output logic        wr_urgent,
   output logic [7:0]  data_p0_enable,
@@ -91,6 +92,7 @@
 
   assign clear_busy = clear_active || invalidate_pending || invalidate;
   assign clearing = clear_busy;
+  assign clear_held = clear_active || invalidate_pending;
   assign clear_last = clear_index == {{2{clear_tac}}, 8'hff};
   assign clear_start = invalidate_pending && !clear_active && refill_state == REFILL_IDLE;
 
