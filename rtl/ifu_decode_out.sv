// Decode output register and its thread arbiter
//
// The register holds one offer of up to two instructions and one record of
// a single thread and reloads whenever decode takes the offer or it is
// empty. Entries leave their queue when they are loaded. A thread whose
// queues are empty loads straight from F4, so a restarting thread reaches
// decode one cycle after its first group is written. A thread restarting
// after a resteer is served first, in the order of the resteers, then threads
// with two instructions, then threads with anything at all, each of these two
// classes round-robin, which a restarting thread's transfer leaves in place.
// A thread with a fetch fault ranks in the second class with whatever it has left, and once
// its queues are empty it offers one fault group, whose slot 0 holds the
// failed address and the thread's return-stack pointer. The choice for the
// next cycle is made one cycle ahead from the next counts and registered, so
// that the wide data muxes are steered from flops.
module ifu_decode_out
  import ifu_pkg::*;
#(
  parameter int THREADS = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // execute return port
  input  logic [THREADS-1:0]          resteer,
  input  logic [THREADS-1:0]          stop,
  input  logic [THREADS-1:0]          flush,

  // queue heads
  input  logic [THREADS-1:0][4:0]     iq_count,
  input  logic [THREADS-1:0][2:0]     rq_count,
  input  iq_entry_t [THREADS-1:0]     head0,
  input  iq_entry_t [THREADS-1:0]     head1,
  input  br_record_t [THREADS-1:0]    record0,
  input  logic [THREADS-1:0][4:0]     record0_distance,
  input  logic [THREADS-1:0][4:0]     record1_distance,
  output logic [THREADS-1:0][1:0]     read_count,
  output logic [THREADS-1:0]          record_read,
  output logic                        load,
  output logic [THREADS-1:0][1:0]     offered_count,
  output logic [THREADS-1:0]          offered_record,

  // F3 and F4 groups
  input  logic [THREADS-1:0]          f3_own,
  input  logic                        fold,
  input  logic                        plenty_if_fold,
  input  logic                        plenty_if_through,
  input  logic [THREADS-1:0]          f4_own,
  input  iq_entry_t [1:0]             f4_entries,
  input  logic [2:0]                  f4_count,
  input  logic                        f4_record_valid,
  input  br_record_t                  f4_record,

  // fetch faults
  input  logic [THREADS-1:0]          fault_set,
  input  logic [THREADS-1:0][PC_W-1:0] fault_pc,
  input  logic [THREADS-1:0][RAS_W-1:0] fault_ras,

  // decode port
  input  logic                        dec_ready,
  output logic [1:0]                  dec_valid,
  output logic                        dec_fault,
  output logic [TID_W-1:0]            dec_thread,
  output iq_entry_t                   dec_slot0,
  output iq_entry_t                   dec_slot1,
  output logic [PC_W-1:0]             dec_alt0,
  output logic [PC_W-1:0]             dec_alt1,
  output logic                        dec_br_valid,
  output logic [1:0]                  dec_br_pos,
  output br_record_t                  dec_record
);

  logic [THREADS-1:0]      bypass;
  logic [THREADS-1:0]      available;
  logic [THREADS-1:0][1:0] slots;
  logic [THREADS-1:0]      take_record;
  logic [THREADS-1:0][1:0] position;
  logic [THREADS-1:0]      restarting;
  // resteer order: bit [i][j], for i below j, is set when thread i's last
  // resteer came before thread j's
  logic [THREADS-1:0][THREADS-1:0] resteered_before;
  logic [THREADS-1:0]      fault_pending;
  logic [THREADS-1:0]      fault_ready;
  logic [THREADS-1:0]      fault_taken;
  logic [THREADS-1:0]      owner;
  logic [THREADS-1:0]      rr_mask;
  logic [THREADS-1:0]      pick;
  logic [THREADS:0]        source0;
  logic [THREADS:0]        source1;
  logic [THREADS:0]        source_record;
  logic [THREADS-1:0]      source_fault;
  logic [THREADS-1:0]      pick_above;
  logic                    pick_restart;
  logic [1:0][THREADS-1:0] next_bypass;
  logic [1:0][THREADS-1:0] next_any;
  logic [1:0][THREADS-1:0] next_restart;
  logic [1:0][THREADS-1:0] next_fault;
  logic [1:0][THREADS-1:0] next_pending;
  logic [1:0][THREADS-1:0] next_full;
  logic [1:0][1:0][THREADS-1:0] next_plenty;
  logic [1:0][THREADS-1:0] next_mask;
  logic [1:0][1:0][THREADS-1:0] first_choice;
  logic [1:0][1:0][THREADS-1:0] second_choice;
  logic [1:0][THREADS-1:0] first_by_fold;
  logic [1:0][THREADS-1:0] second_by_fold;
  logic [THREADS-1:0]      chosen_first;
  logic [THREADS-1:0]      chosen_second;
  logic [THREADS-1:0]      bypass_next;
  logic [THREADS-1:0]      fault_next;
  logic [THREADS:0]        source_first;
  logic [THREADS:0]        source_second;
  logic                    first_flushed;
  logic                    offer;
  logic                    can_load;
  logic                    keep;
  logic [1:0]              pick_slots;
  logic                    pick_fault;
  logic                    pick_record;
  logic [1:0]              pick_position;
  logic [TID_W-1:0]        pick_thread;
  iq_entry_t               pick_slot0;
  iq_entry_t               pick_slot1;
  br_record_t              pick_record_data;

  function automatic logic [THREADS-1:0] lowest_one(input logic [THREADS-1:0] bits);
    logic [THREADS-1:0] seen;
    lowest_one = '0;
    seen = '0;
    for (int t = 0; t < THREADS; t++) begin
      lowest_one[t] = bits[t] && !(|seen);
      seen[t] = bits[t];
    end
  endfunction

  // Restart requests of the thread whose resteer came first among them. One
  // packet arrives per cycle, so the order is strict.
  function automatic logic [THREADS-1:0] first_resteered(input logic [THREADS-1:0] requests,
                                                         input logic [THREADS-1:0][THREADS-1:0] order);
    logic earlier;
    for (int t = 0; t < THREADS; t++) begin
      first_resteered[t] = requests[t];
      for (int j = 0; j < THREADS; j++) begin
        if (j < t) begin
          earlier = !order[j][t];
        end else begin
          earlier = order[t][j];
        end
        if (j != t && requests[j] && !earlier) begin
          first_resteered[t] = 1'b0;
        end
      end
    end
  endfunction

  // A restart request goes by resteer order, which picks exactly one thread
  // and needs no round-robin behind it.
  function automatic logic [THREADS-1:0] arbitrate(input logic [THREADS-1:0] restart_request,
                                                   input logic [THREADS-1:0] plenty_request,
                                                   input logic [THREADS-1:0] any_request,
                                                   input logic [THREADS-1:0] mask,
                                                   input logic [THREADS-1:0][THREADS-1:0] order);
    logic [THREADS-1:0] request;
    logic [THREADS-1:0] masked;
    request = (|plenty_request) ? plenty_request : any_request;
    masked = request & mask;
    if (|restart_request) begin
      arbitrate = first_resteered(restart_request, order);
    end else begin
      arbitrate = (|masked) ? lowest_one(masked) : lowest_one(request);
    end
  endfunction

  // transfer that each thread would make: at most two instructions and one
  // record from the head, stopping before a second record
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic [2:0] count;
      logic       one;
      logic       two;
      logic       first;
      logic       second;
      logic [4:0] first_distance;
      logic       first_at0;
      logic       first_at1;
      logic       first_at2;
      logic       second_at0;
      logic       second_at1;
      bypass[t] = iq_count[t] == 5'd0 && rq_count[t] == 3'd0 && f4_own[t];
      count = bypass[t] ? f4_count : (iq_count[t] >= 5'd2 ? 3'd2 : 3'(iq_count[t]));
      one = count != 3'd0;
      two = count >= 3'd2;
      first = bypass[t] ? f4_record_valid : rq_count[t] != 3'd0;
      second = !bypass[t] && rq_count[t] >= 3'd2;
      first_distance = bypass[t] ? 5'(f4_count) : record0_distance[t];
      first_at0 = first && first_distance == 5'd0;
      first_at1 = first && first_distance == 5'd1;
      first_at2 = first && first_distance == 5'd2;
      second_at0 = second && record1_distance[t] == 5'd0;
      second_at1 = second && record1_distance[t] == 5'd1;
      if (first_at0 && second_at0) begin
        slots[t] = 2'd0;
      end else if ((first_at0 || first_at1) && second_at1) begin
        slots[t] = {1'b0, one};
      end else begin
        slots[t] = two ? 2'd2 : {1'b0, one};
      end
      take_record[t] = first_at0 || first_at1 || first_at2;
      if (first_at0) begin
        position[t] = 2'd0;
      end else if (first_at1 && slots[t] == 2'd2) begin
        position[t] = 2'd1;
      end else begin
        position[t] = 2'd2;
      end
      fault_ready[t] = fault_pending[t] && iq_count[t] == 5'd0 && rq_count[t] == 3'd0;
      available[t] = one || first || fault_ready[t];
    end
  end

  // round-robin position after this cycle's transfer
  assign pick_restart = |(pick & restarting);

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      pick_above[t] = seen;
      seen = seen || pick[t];
    end
  end

  // Next cycle's classes, for a load (index 1) or none (index 0) in this
  // cycle, and for the F3 group folding (index 1) or not. The late load,
  // fold and flush then only select among finished choices. A fault is
  // requested from this cycle's empty queues, off the count adders, so a
  // thread whose last entries leave in this cycle offers it one cycle later.
  // A thread with a pending fault joins the second class from its register
  // bit, except in the cycle after its own load, which may have emptied it.
  // So does a thread whose record queue is full, because it cannot fetch
  // until decode takes a record, and in the third class a streaming thread
  // would hold it back for good.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic [4:0] iq_plus;
      logic [2:0] rq_plus;
      logic [4:0] iq_next;
      logic [2:0] rq_next;
      logic       empty;
      iq_plus = iq_count[t] + (f4_own[t] ? 5'(f4_count) : 5'd0);
      rq_plus = rq_count[t] + 3'(f4_own[t] && f4_record_valid);
      for (int l = 0; l < 2; l++) begin
        iq_next = (l == 1 && pick[t]) ? iq_plus - 5'(slots[t]) : iq_plus;
        rq_next = (l == 1 && pick[t]) ? rq_plus - 3'(take_record[t]) : rq_plus;
        empty = iq_next == 5'd0 && rq_next == 3'd0;
        next_bypass[l][t] = empty && f3_own[t];
        next_any[l][t] = f3_own[t] || !empty;
        next_restart[l][t] = restarting[t] && !(l == 1 && pick[t]) && next_any[l][t];
        next_fault[l][t] = fault_ready[t] && !(l == 1 && pick[t]);
        next_pending[l][t] = fault_pending[t] && !(l == 1 && pick[t]);
        next_full[l][t] = rq_count[t] == 3'd4 && !(l == 1 && pick[t]);
        next_plenty[l][0][t] = empty ? (f3_own[t] && plenty_if_through) || next_pending[l][t]
                                     : iq_next >= 5'd2 || next_pending[l][t] || next_full[l][t];
        next_plenty[l][1][t] = empty ? (f3_own[t] && plenty_if_fold) || next_pending[l][t]
                                     : iq_next >= 5'd2 || next_pending[l][t] || next_full[l][t];
      end
    end
  end

  assign next_mask[0] = rr_mask;
  assign next_mask[1] = pick_restart ? rr_mask : pick_above;

  // The second choice stands in when a resteer empties the thread of the
  // first. A resteer names one thread, so it never meets both.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int f = 0; f < 2; f++) begin
        first_choice[l][f] = arbitrate(next_restart[l], next_plenty[l][f], next_any[l], next_mask[l],
                                       resteered_before);
        second_choice[l][f] = arbitrate(next_restart[l] & ~first_choice[l][f],
                                        next_plenty[l][f] & ~first_choice[l][f],
                                        next_any[l] & ~first_choice[l][f], next_mask[l],
                                        resteered_before);
      end
    end
  end

  assign first_by_fold[0] = load ? first_choice[1][0] : first_choice[0][0];
  assign first_by_fold[1] = load ? first_choice[1][1] : first_choice[0][1];
  assign second_by_fold[0] = load ? second_choice[1][0] : second_choice[0][0];
  assign second_by_fold[1] = load ? second_choice[1][1] : second_choice[0][1];
  assign chosen_first = fold ? first_by_fold[1] : first_by_fold[0];
  assign chosen_second = fold ? second_by_fold[1] : second_by_fold[0];
  assign bypass_next = load ? next_bypass[1] : next_bypass[0];
  assign fault_next = load ? next_fault[1] : next_fault[0];
  // A fault group reads no queue head, whose storage is stale once the queue
  // is empty.
  assign source_first = {|(chosen_first & bypass_next), chosen_first & ~bypass_next & ~fault_next};
  assign source_second = {|(chosen_second & bypass_next), chosen_second & ~bypass_next & ~fault_next};
  // Only a resteer hands the next cycle to the second choice. A stop is rare
  // and costs at most one empty decode cycle, and leaving its decode of
  // ex_op out keeps this late path short.
  assign first_flushed = |(chosen_first & resteer);

  // Each data field has its own copy of the source select, which keeps the
  // fanout of every copy to one field's width.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick <= '0;
      source0 <= '0;
      source1 <= '0;
      source_record <= '0;
      source_fault <= '0;
    end else begin
      pick <= first_flushed ? chosen_second : chosen_first;
      source0 <= first_flushed ? source_second : source_first;
      source1 <= first_flushed ? source_second : source_first;
      source_record <= first_flushed ? source_second : source_first;
      source_fault <= first_flushed ? chosen_second & fault_next : chosen_first & fault_next;
    end
  end

  // selected transfer
  always_comb begin
    pick_slots = '0;
    pick_record = 1'b0;
    pick_position = '0;
    pick_thread = '0;
    pick_slot0 = f4_entries[0] & {IQ_ENTRY_W{source0[THREADS]}};
    pick_slot1 = f4_entries[1] & {IQ_ENTRY_W{source1[THREADS]}};
    pick_record_data = f4_record & {BR_RECORD_W{source_record[THREADS]}};
    for (int t = 0; t < THREADS; t++) begin
      pick_slots = pick_slots | (slots[t] & {2{pick[t]}});
      pick_record = pick_record | (take_record[t] && pick[t]);
      pick_position = pick_position | (position[t] & {2{pick[t]}});
      pick_thread = pick_thread | (TID_W'(t) & {TID_W{pick[t]}});
      pick_slot0 = pick_slot0 | (head0[t] & {IQ_ENTRY_W{source0[t]}});
      pick_slot0.pc = pick_slot0.pc | (fault_pc[t] & {PC_W{source_fault[t]}});
      pick_slot0.ras = pick_slot0.ras | (fault_ras[t] & {RAS_W{source_fault[t]}});
      pick_slot1 = pick_slot1 | (head1[t] & {IQ_ENTRY_W{source1[t]}});
      pick_record_data = pick_record_data | (record0[t] & {BR_RECORD_W{source_record[t]}});
    end
  end

  // handshake
  assign offer = dec_valid != 2'b00 || dec_br_valid;
  assign can_load = !offer || dec_ready;
  assign load = can_load && (|available);
  assign keep = !(|(pick & flush));
  assign pick_fault = |(pick & fault_ready);

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      offered_count[t] = pick[t] ? slots[t] : 2'd0;
      offered_record[t] = pick[t] && take_record[t];
      read_count[t] = load ? offered_count[t] : 2'd0;
      record_read[t] = load && offered_record[t];
      fault_taken[t] = load && pick[t] && fault_ready[t];
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= '0;
      dec_fault <= 1'b0;
      dec_br_valid <= 1'b0;
      dec_br_pos <= '0;
      dec_thread <= '0;
      owner <= '0;
    end else if (can_load) begin
      dec_valid[0] <= load && keep && (pick_slots != 2'd0 || pick_fault);
      dec_valid[1] <= load && keep && pick_slots == 2'd2;
      dec_fault <= load && keep && pick_fault;
      dec_br_valid <= load && keep && pick_record;
      if (load) begin
        dec_br_pos <= pick_position;
        dec_thread <= pick_thread;
        owner <= pick;
      end
    end else if (|(owner & flush)) begin
      dec_valid <= '0;
      dec_fault <= 1'b0;
      dec_br_valid <= 1'b0;
    end
  end

  // Data registers load only the parts that are offered, so storage that was
  // never written cannot reach the port. They have no reset, because the
  // port defines them only while their valid is high, and the reset tree to
  // their 302 flops across the strip missed recovery by 1 ns. The alternate
  // addresses are added ahead of the registers, because after them the adder
  // and the wires to the pins did not fit the output budget.
  always_ff @(posedge clk) begin
    if (load && (pick_slots != 2'd0 || pick_fault)) begin
      dec_slot0 <= pick_slot0;
      dec_alt0 <= alternate_address(pick_slot0.instr, pick_slot0.pc);
    end
    if (load && pick_slots == 2'd2) begin
      dec_slot1 <= pick_slot1;
      dec_alt1 <= alternate_address(pick_slot1.instr, pick_slot1.pc);
    end
    if (load && pick_record) begin
      dec_record <= pick_record_data;
    end
  end

  // restart flags, pending faults and round-robin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restarting <= '0;
      resteered_before <= '0;
      fault_pending <= '0;
      rr_mask <= '0;
    end else begin
      restarting <= resteer | (restarting & ~stop & ~(pick & {THREADS{load}}));
      for (int i = 0; i < THREADS; i++) begin
        for (int j = i + 1; j < THREADS; j++) begin
          if (resteer[j]) begin
            resteered_before[i][j] <= 1'b1;
          end
          if (resteer[i]) begin
            resteered_before[i][j] <= 1'b0;
          end
        end
      end
      fault_pending <= ~flush & ~fault_taken & (fault_pending | fault_set);
      if (load && !pick_restart) begin
        rr_mask <= pick_above;
      end
    end
  end

endmodule
