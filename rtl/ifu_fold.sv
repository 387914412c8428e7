// F3 fold decision and the F4 group
//
// F2 leaves both outcomes of the group's prediction ready, so the counter
// byte, which arrives in the middle of F3, only selects between them. A fold
// truncates the group before the branch, turns the branch into a record,
// sends the thread to the target and pushes or pops its return stack. The
// group is compacted so that F4 holds its instructions from the entry slot
// on, each with the restore state that decode passes to execute.
module ifu_fold
  import ifu_pkg::*;
#(
  parameter int THREADS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // F2
  input  logic [PC_W-1:0]       f2_pc,
  input  logic [3:0][31:0]      instr,
  input  logic                  branch_hit,
  input  logic [1:0]            branch_slot,
  input  logic [HIST_W-1:0]     branch_hist,
  input  logic                  fold_always,
  input  logic                  fold_conditional,
  input  logic                  branch_call,
  input  logic                  branch_return,
  input  logic [PC_W-1:0]       fold_target_in,
  input  logic [RAS_W-1:0]      thread_ras_pointer,
  input  logic                  thread_cond_fold_enable,
  input  logic                  counter_forward,
  input  logic [7:0]            counter_forward_data,

  // F3
  input  logic [THREADS-1:0]    f3_own,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]            counter_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  fold,
  output logic                  plenty_if_fold,
  output logic                  plenty_if_through,
  output logic                  fold_candidate,
  output logic [PC_W-1:0]       fold_target,
  output logic [THREADS-1:0]    ras_push,
  output logic [THREADS-1:0]    ras_pop,
  output logic [PC_W-1:0]       ras_push_data,

  // F4
  output iq_entry_t [3:0]       f4_entries,
  output logic [2:0]            f4_count,
  output logic                  f4_record_valid,
  output br_record_t            f4_record
);

  // F3 registers
  logic [PC_W-1:0]   f3_pc;
  logic [3:0][31:0]  f3_instr;
  logic              f3_branch_hit;
  logic [1:0]        f3_branch_slot;
  logic [HIST_W-1:0] f3_hist;
  logic              f3_fold_always;
  logic              f3_fold_conditional;
  logic              f3_call;
  logic              f3_return;
  logic [PC_W-1:0]   f3_target;
  logic [RAS_W-1:0]  f3_ras_pointer;
  logic              f3_cond_fold_enable;
  logic              f3_counter_forward;
  logic              f3_forward_taken;
  logic [3:0]        f3_counter_select;

  // F4 registers
  logic [PC_W-1:0]   f4_pc;
  logic [3:0][31:0]  f4_instr;
  logic [3:0]        f4_hit;
  logic [HIST_W-1:0] f4_hist;
  logic [RAS_W-1:0]  f4_ras_pointer;

  logic              fold_now;
  logic              fold_if_taken;
  logic              counter_taken;
  logic [1:0]        entry_slot;
  logic [PC_W-1:0]   branch_pc;
  logic [2:0]        count_fold;
  logic [2:0]        count_through;
  logic [3:0][31:0]  packed_instr;
  logic [3:0]        packed_hit;
  logic [RAS_W-1:0]  record_ras;

  always_ff @(posedge clk) begin
    f3_pc <= f2_pc;
    f3_instr <= instr;
    f3_branch_hit <= branch_hit;
    f3_branch_slot <= branch_slot;
    f3_hist <= branch_hist;
    f3_call <= branch_call;
    f3_return <= branch_return;
    f3_target <= fold_target_in;
    f3_ras_pointer <= thread_ras_pointer;
    f3_forward_taken <= counter_forward_data[{branch_hist[1:0], 1'b1}];
    f3_counter_select <= 4'b0001 << branch_hist[1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f3_fold_always <= 1'b0;
      f3_fold_conditional <= 1'b0;
      f3_cond_fold_enable <= 1'b0;
      f3_counter_forward <= 1'b0;
    end else begin
      f3_fold_always <= fold_always;
      f3_fold_conditional <= fold_conditional;
      f3_cond_fold_enable <= thread_cond_fold_enable;
      f3_counter_forward <= counter_forward;
    end
  end

  // fold decision on the late counter bit
  // Everything but the counter byte is settled from flops, so the byte's
  // upper bit passes a one-hot select and one gate into fold.
  assign fold_now = (|f3_own) && f3_fold_always;
  assign fold_if_taken = (|f3_own) && f3_fold_conditional;
  assign counter_taken = f3_counter_forward ? f3_forward_taken
                       : |({counter_rdata[7], counter_rdata[5], counter_rdata[3], counter_rdata[1]} & f3_counter_select);
  assign fold = fold_now || (fold_if_taken && f3_cond_fold_enable && counter_taken);
  assign fold_candidate = fold_now || fold_if_taken;
  assign fold_target = f3_target;

  // return stack
  assign entry_slot = f3_pc[1:0];
  assign branch_pc = {f3_pc[PC_W-1:2], f3_branch_slot};
  // Calls and returns always fold, so the stack does not wait for the counter.
  assign ras_push = f3_own & {THREADS{f3_fold_always && f3_call}};
  assign ras_pop = f3_own & {THREADS{f3_fold_always && f3_return}};
  assign ras_push_data = branch_pc + PC_W'(1);

  // compaction from the entry slot
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] slot;
      slot = entry_slot + 2'(k);
      packed_instr[k] = f3_instr[slot];
      packed_hit[k] = f3_branch_hit && slot == f3_branch_slot && 3'(entry_slot) + 3'(k) <= 3'd3;
    end
  end

  assign count_through = 3'd4 - 3'(entry_slot);
  assign count_fold = 3'(f3_branch_slot) - 3'(entry_slot);
  assign plenty_if_fold = count_fold >= 3'd2;
  assign plenty_if_through = count_through >= 3'd2;

  always_comb begin
    record_ras = f3_ras_pointer;
    if (f3_call) begin
      record_ras = f3_ras_pointer + RAS_W'(1);
    end
    if (f3_return) begin
      record_ras = f3_ras_pointer - RAS_W'(1);
    end
  end

  // F4 registers
  always_ff @(posedge clk) begin
    f4_pc <= f3_pc;
    f4_instr <= packed_instr;
    f4_hit <= packed_hit;
    f4_hist <= f3_hist;
    f4_ras_pointer <= f3_ras_pointer;
    f4_count <= fold ? count_fold : count_through;
    f4_record_valid <= fold;
    f4_record.pc <= branch_pc;
    f4_record.instr <= f3_instr[f3_branch_slot];
    f4_record.target <= f3_target;
    f4_record.hist <= f3_hist;
    f4_record.ras <= record_ras;
  end

  // F4 queue entries
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [PC_W-1:0]   pc;
      logic [HIST_W-1:0] hist;
      pc = {f4_pc[PC_W-1:2], f4_pc[1:0] + 2'(k)};
      hist = f4_hit[k] ? f4_hist : '0;
      f4_entries[k].instr = f4_instr[k];
      f4_entries[k].pc = pc;
      f4_entries[k].hist = hist;
      f4_entries[k].ras = f4_ras_pointer;
      f4_entries[k].hit = f4_hit[k];
    end
  end

endmodule
