// F0 thread select, refill order and fetch pipeline control
//
// Each thread keeps its fetch address, which steps to the next group after
// every F0, so one thread alone can start a group each cycle. A thread is
// eligible while it runs, waits for no refill, has no fetch fault and its
// queues have room for one more group on top of the groups it has in F1 to
// F4. A thread restarting after a resteer wins F0 outright, then urgent
// writes, then round-robin, and a write that is not urgent takes a cycle
// with no eligible thread. The eligibility and the round-robin choice are
// worked out a cycle ahead and registered, so that the select in front of
// the final address mux starts from flops.
module ifu_fetch
  import ifu_pkg::*;
#(
  parameter int THREADS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // execute return port
  input  logic [THREADS-1:0]        resteer,
  input  logic [THREADS-1:0]        stop,
  input  logic [THREADS-1:0]        flush,
  input  logic [PC_W-1:0]           ex_target,

  // F3 fold and F2 lookup
  input  logic                      fold,
  input  logic [PC_W-1:0]           fold_target,
  input  logic                      f2_hit,
  input  logic                      f2_miss,
  input  logic                      miss_wait,
  input  logic                      miss_valid,
  input  logic [PC_W-1:0]           f2_pc,
  output logic                      miss_turn,

  // memory side
  input  logic                      refill_ready,
  input  logic                      refill_done,
  input  logic                      refill_fault,
  input  logic [LINE_W-1:0]         refill_line,
  input  logic                      wr_req,
  input  logic                      wr_urgent,
  output logic                      wr_grant,

  // queue occupancy, this cycle's queue write and the decode offer
  input  logic [THREADS-1:0][4:0]   iq_count,
  input  logic [THREADS-1:0][2:0]   rq_count,
  input  logic [2:0]                f4_count,
  input  logic                      f4_record_valid,
  input  logic                      load,
  input  logic [THREADS-1:0][1:0]   offered_count,
  input  logic [THREADS-1:0]        offered_record,

  // fetch faults and the addresses they report
  output logic [THREADS-1:0]        fault_set,
  output logic [THREADS-1:0][PC_W-1:0] fetch_address,

  // F0 group
  output logic [PC_W-1:0]           f0_pc,
  output logic                      p1_enable,
  output logic [8:0]                p1_index,

  // stage owners, one-hot by thread and zero when the stage is empty
  output logic [THREADS-1:0]        f1_own,
  output logic [THREADS-1:0]        f2_own,
  output logic [THREADS-1:0]        f3_own,
  output logic [THREADS-1:0]        f4_own
);

  logic [THREADS-1:0]           running;
  logic [THREADS-1:0]           waiting;
  logic [THREADS-1:0]           restart;
  logic [THREADS-1:0]           faulted;
  logic [THREADS-1:0][PC_W-1:0] fetch_pc;
  logic [THREADS-1:0]           rr_mask;
  logic [THREADS-1:0]           miss_queued;

  logic [THREADS-1:0]           fold_kill;
  logic [THREADS-1:0]           miss_kill;
  logic [THREADS-1:0]           kill;
  logic [THREADS-1:0]           line_match;
  logic [THREADS-1:0]           miss_join;
  logic [THREADS-1:0]           miss_leave;
  logic [THREADS-1:0][THREADS-1:0] miss_older;
  logic [THREADS-1:0]           miss_first;
  logic [THREADS-1:0]           wait_release;
  logic [1:0][1:0][THREADS-1:0] eligible_by_case;
  logic [THREADS-1:0]           rr_mask_next;
  logic [1:0][1:0][THREADS-1:0] first_choice;
  logic [1:0][THREADS-1:0]      first_by_fold;
  logic [THREADS-1:0]           chosen_first;
  logic [THREADS-1:0]           rr_grant_next;
  logic [THREADS-1:0]           rr_grant;
  logic [THREADS-1:0]           grant;
  logic [THREADS-1:0]           grant_above;
  logic [THREADS-1:0][8:0]      thread_index;
  logic [THREADS-1:0][PC_W-1:0] next_pc;
  logic                         restart_any;
  logic                         urgent;
  logic                         any_eligible;
  logic                         f0_start;

  function automatic logic [THREADS-1:0] lowest_one(input logic [THREADS-1:0] request);
    logic [THREADS-1:0] seen;
    lowest_one = '0;
    seen = '0;
    for (int t = 0; t < THREADS; t++) begin
      lowest_one[t] = request[t] && !(|seen);
      seen[t] = request[t];
    end
  endfunction

  function automatic logic [THREADS-1:0] round_robin(input logic [THREADS-1:0] request,
                                                     input logic [THREADS-1:0] mask);
    logic [THREADS-1:0] masked;
    masked = request & mask;
    round_robin = (|masked) ? lowest_one(masked) : lowest_one(request);
  endfunction

  // Fetch faults. A waiting thread fetches nothing, so its address is still
  // the one that missed, and every thread waiting for the failed line takes
  // the fault.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      line_match[t] = fetch_pc[t][PC_W-1:3] == refill_line;
    end
  end

  assign fault_set = waiting & line_match & {THREADS{refill_fault}};
  assign fetch_address = fetch_pc;

  // Refill order. Threads whose groups miss take the refill in the order of
  // their first miss. A thread joins when its group waits for a refill that
  // it cannot take, and keeps its place through later misses until its
  // group takes the refill or hits, or until a resteer or stop. A faulted
  // thread leaves too, because it fetches nothing more until a resteer.
  assign miss_leave = flush | fault_set | (f2_own & {THREADS{f2_hit || miss_valid}});
  assign miss_join = f2_own & {THREADS{miss_wait && !miss_valid}} & ~miss_queued;

  // One bit per pair of threads, written by whichever joins later, so that
  // it holds the pair's order while both are queued. A join cancelled by a
  // flush may still write it, which keeps the ex_ decode off these flops.
  for (genvar t = 0; t < THREADS; t++) begin : g_order
    assign miss_older[t][t] = 1'b0;
    for (genvar u = 0; u < t; u++) begin : g_pair
      logic earlier;
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          earlier <= 1'b0;
        end else if (miss_join[t]) begin
          earlier <= miss_queued[u];
        end else if (miss_join[u]) begin
          earlier <= !miss_queued[t];
        end
      end
      assign miss_older[t][u] = earlier;
      assign miss_older[u][t] = !earlier;
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      miss_first[t] = miss_queued[t] && !(|(miss_older[t] & miss_queued));
    end
  end

  assign miss_turn = !(|miss_queued) || (|(f2_own & miss_first));

  // A waiting thread fetches again when a refill ends, and the first in the
  // order also whenever the refill is ready. Without that second term it
  // could wait on with the refill idle, once the thread ahead of it has
  // left the order on a hit.
  assign wait_release = {THREADS{refill_done}} | (miss_first & {THREADS{refill_ready}});

  // kills of younger groups
  assign fold_kill = f3_own & {THREADS{fold}};
  assign miss_kill = f2_own & {THREADS{f2_miss}};
  assign kill = flush | fold_kill | miss_kill;

  // Credits for the next cycle: queued entries and records after this
  // cycle's F4 write and decode read, and groups that stay in F0 to F3.
  // Each case of the decode load and the fold has its own finished result,
  // and the flush is the last mux.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic [2:0] flight;
      logic [5:0] queue_base;
      logic [3:0] record_base;
      logic [2:0] room;
      logic [2:0] room_fold;
      logic [1:0] record_room;
      logic [1:0] record_room_fold;
      logic       waiting_next;
      logic       faulted_next;
      logic [1:0] read_case;
      logic       record_case;
      flight = 3'(grant[t] && !miss_kill[t]) + 3'(f1_own[t] && !miss_kill[t])
             + 3'(f2_own[t] && f2_hit) + 3'(f3_own[t]);
      queue_base = 6'(iq_count[t]) + (f4_own[t] ? 6'(f4_count) : 6'd0);
      record_base = 4'(rq_count[t]) + 4'(f4_own[t] && f4_record_valid);
      for (int r = 0; r < 3; r++) begin
        room[r] = queue_base + {1'b0, flight, 2'b00} <= 6'(12 + r);
        room_fold[r] = queue_base + 6'd4 <= 6'(12 + r);
      end
      for (int r = 0; r < 2; r++) begin
        record_room[r] = record_base + 4'(flight) <= 4'(3 + r);
        record_room_fold[r] = record_base + 4'd1 <= 4'(3 + r);
      end
      waiting_next = (f2_own[t] && miss_wait) || (waiting[t] && !wait_release[t]);
      faulted_next = faulted[t] || fault_set[t];
      // by decode load (first index) and fold (second index)
      for (int l = 0; l < 2; l++) begin
        read_case = l == 1 ? offered_count[t] : 2'd0;
        record_case = l == 1 && offered_record[t];
        eligible_by_case[l][0][t] = running[t] && !waiting_next && !faulted_next
                                    && room[read_case] && record_room[record_case];
        eligible_by_case[l][1][t] = running[t] && !waiting_next && !faulted_next
                                    && (f3_own[t] ? room_fold[read_case] && record_room_fold[record_case]
                                                  : room[read_case] && record_room[record_case]);
      end
    end
  end

  // Next cycle's round-robin choice, for the F3 group folding or not. A
  // resteer in this cycle wins the next F0 outright. A stop only masks its
  // thread out of the choice, and the next F0 slot then stays empty, which
  // keeps the stop's decode to one gate ahead of the register.
  assign rr_mask_next = f0_start ? grant_above : rr_mask;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int f = 0; f < 2; f++) begin
        first_choice[l][f] = round_robin(eligible_by_case[l][f], rr_mask_next);
      end
    end
  end

  assign first_by_fold[0] = load ? first_choice[1][0] : first_choice[0][0];
  assign first_by_fold[1] = load ? first_choice[1][1] : first_choice[0][1];
  assign chosen_first = fold ? first_by_fold[1] : first_by_fold[0];
  assign rr_grant_next = chosen_first & ~stop;

  // thread select
  assign restart_any = |restart;
  assign urgent = wr_urgent;
  assign any_eligible = |rr_grant;
  assign grant = restart_any ? restart : (urgent ? '0 : rr_grant);
  assign f0_start = restart_any || (!urgent && any_eligible);
  assign wr_grant = wr_req && !restart_any && (wr_urgent || !any_eligible);

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      grant_above[t] = seen;
      seen = seen || grant[t];
    end
  end

  always_comb begin
    f0_pc = '0;
    for (int t = 0; t < THREADS; t++) begin
      f0_pc = f0_pc | (fetch_pc[t] & {PC_W{grant[t]}});
      thread_index[t] = fetch_pc[t][10:2];
    end
  end

  ifu_addr_mux #(
    .THREADS (THREADS)
  ) u_addr_mux (
    .select       (grant),
    .thread_index (thread_index),
    .enable       (p1_enable),
    .index        (p1_index)
  );

  // Next fetch address, the resteer last. A stop leaves the address alone,
  // because a stopped thread is not fetched until a resteer sets it again,
  // and that keeps ex_op off these registers.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      next_pc[t] = fetch_pc[t];
      if (grant[t]) begin
        next_pc[t] = {fetch_pc[t][PC_W-1:2] + (PC_W-2)'(1), 2'b00};
      end
      if (miss_kill[t]) begin
        next_pc[t] = f2_pc;
      end
      if (fold_kill[t]) begin
        next_pc[t] = fold_target;
      end
      if (resteer[t]) begin
        next_pc[t] = ex_target;
      end
    end
  end

  // thread state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
      waiting <= '0;
      miss_queued <= '0;
      faulted <= '0;
      restart <= '0;
      fetch_pc <= '0;
      rr_mask <= '0;
      rr_grant <= '0;
    end else begin
      running <= (running | resteer) & ~stop;
      waiting <= ~flush & ((f2_own & {THREADS{miss_wait}}) | (waiting & ~wait_release));
      miss_queued <= (miss_queued | miss_join) & ~miss_leave;
      faulted <= ~flush & (faulted | fault_set);
      restart <= resteer;
      fetch_pc <= next_pc;
      rr_grant <= rr_grant_next;
      rr_mask <= rr_mask_next;
    end
  end

  // stage owners
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_own <= '0;
      f2_own <= '0;
      f3_own <= '0;
      f4_own <= '0;
    end else begin
      f1_own <= grant & ~kill;
      f2_own <= f1_own & ~kill;
      f3_own <= f2_own & {THREADS{f2_hit}} & ~flush & ~fold_kill;
      f4_own <= f3_own & ~flush;
    end
  end

endmodule
