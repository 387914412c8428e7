// Testbench classes: decode checker, execute agent, AXI memory agent
package ifu_tb_pkg;

  import ifu_model_pkg::*;

  localparam int THREADS = 6;

  // what the decode port shows in one cycle
  typedef struct {
    logic [1:0] valid;
    logic fault;
    logic [2:0] thread;
    logic [31:0] instr0;
    logic [31:0] instr1;
    logic [29:0] pc0;
    logic [29:0] pc1;
    logic [29:0] alt0;
    logic [29:0] alt1;
    logic [3:0] hist0;
    logic [3:0] hist1;
    logic [3:0] ras0;
    logic [3:0] ras1;
    logic [11:0] cidx0;
    logic [11:0] cidx1;
    logic hit0;
    logic hit1;
    logic br_valid;
    logic [1:0] br_pos;
    logic [29:0] br_pc;
    logic [31:0] br_instr;
    logic [29:0] br_target;
    logic [3:0] br_hist;
    logic [3:0] br_ras;
    logic [11:0] br_cidx;
  } dec_sample_t;

  // execute's answer to a fault group, presented once it is due
  typedef struct {
    longint due;
    ex_packet_t packet;
  } retry_t;

  // beats of one burst that carry m_axi_rlast and an error response
  typedef struct {
    logic [3:0] last_beats;
    logic [3:0] error_beats;
    logic [1:0] response;
  } burst_shape_t;

  class ifu_bench;
    string test;
    int unsigned seed;
    ifu_program image;
    ifu_reference_model model;
    longint cycle;
    int errors;
    int max_errors;
    bit finished;
    bit trace;

    // execute port
    ex_packet_t directed[$];
    ex_packet_t resteers[$];
    ex_packet_t updates[$];
    ex_packet_t presented;
    bit presented_valid;
    int update_limit;

    // decode port
    int ready_percent;
    bit ready_now;
    dec_sample_t previous;
    bit previous_offered;
    bit previous_taken;
    bit previous_withdrawn;
    bit withdraw_mask[THREAD_SLOTS];
    bit in_reset;
    longint reset_release;
    longint last_reset_assert;
    longint progress_limit;

    // fault groups
    retry_t retries[$];
    int retry_delay;
    bit fault_quiet[THREAD_SLOTS];
    longint fault_taken_at[THREAD_SLOTS];
    int thread_faults[THREAD_SLOTS];
    int faults_total;
    int faults_discarded;
    int fault_bound_checked;
    int worst_fault_latency;
    int last_fault_latency;
    int best_fault_latency;
    longint error_end_at[logic [26:0]];
    longint held_count;
    longint resteer_count;
    longint stop_count;
    longint thread_items[THREAD_SLOTS];
    longint last_offer_at[THREAD_SLOTS];
    longint items_at_end[logic [26:0]][THREAD_SLOTS];
    longint held_at_end[logic [26:0]];
    longint resteers_at_first[logic [26:0]];
    longint stops_at_first[logic [26:0]];
    bit idle_suspect;
    longint idle_suspect_at;
    int idle_suspect_thread;
    longint fault_first_at;

    // AXI memory settings, also read by the AXI agent
    int arready_percent;
    int rvalid_percent;
    int error_percent;
    int fail_next[logic [26:0]];
    logic [1:0] fail_response;
    int fail_beat;
    bit hold_arready;
    int ar_requests;
    int ar_handshakes;
    int bursts_outstanding;
    int beats_accepted;
    int error_bursts;
    longint last_beat_cycle;
    longint last_ar_cycle;
    longint last_axi_reset;
    bit axi_in_reset;
    int requests_for[logic [26:0]];

    // request order, burst shapes and answer timing
    int request_number[logic [26:0]];
    logic [26:0] request_log[$];
    bit check_lines;
    bit asked_lines[logic [26:0]];
    burst_shape_t shapes[logic [26:0]][$];
    int answer_delay_min;
    int answer_delay_max;
    int beat_gap;

    // crossing FIFO clears, checked by the bound watch
    bit watch_clears;

    // decode order around a faulted thread
    bit first_due[THREAD_SLOTS];
    int order_thread;
    int order_others;
    int order_checked;
    int order_worst;

    // resteer latency
    longint restart_at[THREAD_SLOTS];
    bit restart_open[THREAD_SLOTS];
    bit restart_ready[THREAD_SLOTS];
    int restart_requests[THREAD_SLOTS];
    int restart_limit[THREAD_SLOTS];
    int worst_latency;
    int last_latency[THREAD_SLOTS];
    int qualified_resteers;
    int latency_bound;

    // decode rate
    bit window_open;
    longint window_first;
    longint window_cycles;
    longint window_instructions;
    longint window_records;
    longint window_requests;
    longint window_beats;
    longint window_resteers;
    longint window_mispredicts;
    longint window_stalls;
    longint window_two;
    longint window_one;
    longint window_none;
    int cycle_instructions;
    longint idle_cycles;
    bit group_rest_queued;
    bit flushed_now;
    bit flushed_before;
    bit stopped_now;
    bit stopped_before;
    bit stopped_two_before;
    int group_rest_thread;

    // statistics
    longint instructions_total;
    longint records_total;
    longint lone_records;
    longint transfers_total;
    longint discarded_items;
    int instructions_at[word_addr_t];
    longint offered_at[word_addr_t];
    int records_at[word_addr_t];
    int mispredicted_at[word_addr_t];
    word_addr_t last_target_at[word_addr_t];
    longint thread_instructions[THREAD_SLOTS];

    function new(string test_name, int unsigned seed_value);
      test = test_name;
      seed = seed_value;
      image = new(seed_value);
      model = new(THREADS, image);
      cycle = 0;
      errors = 0;
      max_errors = 1;
      void'($value$plusargs("max_errors=%d", max_errors));
      finished = 0;
      trace = $test$plusargs("trace");
      presented = '0;
      presented_valid = 0;
      update_limit = 64;
      ready_percent = 100;
      ready_now = 1;
      previous = '{default: '0};
      previous_offered = 0;
      previous_taken = 0;
      previous_withdrawn = 0;
      foreach (withdraw_mask[i])
        withdraw_mask[i] = 0;
      in_reset = 1;
      reset_release = 0;
      last_reset_assert = 0;
      progress_limit = 3000;
      retry_delay = 12;
      foreach (fault_quiet[i]) begin
        fault_quiet[i] = 0;
        fault_taken_at[i] = 0;
        thread_faults[i] = 0;
      end
      faults_total = 0;
      faults_discarded = 0;
      fault_bound_checked = 0;
      worst_fault_latency = -1;
      last_fault_latency = -1;
      best_fault_latency = 1000;
      held_count = 0;
      resteer_count = 0;
      stop_count = 0;
      foreach (thread_items[i]) begin
        thread_items[i] = 0;
        last_offer_at[i] = 0;
      end
      idle_suspect = 0;
      idle_suspect_at = 0;
      idle_suspect_thread = 0;
      fault_first_at = 0;
      arready_percent = 100;
      rvalid_percent = 100;
      error_percent = 0;
      fail_response = 2'd2;
      fail_beat = -1;
      hold_arready = 0;
      ar_requests = 0;
      ar_handshakes = 0;
      bursts_outstanding = 0;
      beats_accepted = 0;
      error_bursts = 0;
      last_beat_cycle = -1000;
      last_ar_cycle = -1000;
      last_axi_reset = -1000;
      axi_in_reset = 1;
      answer_delay_min = 0;
      answer_delay_max = 0;
      beat_gap = 0;
      check_lines = 0;
      watch_clears = 0;
      foreach (first_due[i])
        first_due[i] = 0;
      order_thread = -1;
      order_others = 0;
      order_checked = 0;
      order_worst = -1;
      foreach (restart_at[i]) begin
        restart_at[i] = 0;
        restart_open[i] = 0;
        restart_ready[i] = 0;
        restart_requests[i] = 0;
        restart_limit[i] = 0;
        last_latency[i] = -1;
      end
      worst_latency = -1;
      qualified_resteers = 0;
      latency_bound = 7;
      window_open = 0;
      window_first = 0;
      window_cycles = 0;
      window_instructions = 0;
      window_records = 0;
      window_requests = 0;
      window_beats = 0;
      window_resteers = 0;
      window_mispredicts = 0;
      window_stalls = 0;
      window_two = 0;
      window_one = 0;
      window_none = 0;
      cycle_instructions = 0;
      idle_cycles = 0;
      group_rest_queued = 0;
      group_rest_thread = 0;
      flushed_now = 0;
      flushed_before = 0;
      stopped_now = 0;
      stopped_before = 0;
      stopped_two_before = 0;
      instructions_total = 0;
      records_total = 0;
      lone_records = 0;
      transfers_total = 0;
      discarded_items = 0;
      foreach (thread_instructions[i])
        thread_instructions[i] = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("[%0t] cycle %0d ERROR: %s", $time, cycle, message);
    endfunction

    function void note(string message);
      $display("[%0t] cycle %0d %s", $time, cycle, message);
    endfunction

    // test-side requests, presented in order, one per cycle

    function void send(ex_packet_t packet);
      directed.push_back(packet);
    endfunction

    function ex_packet_t blank(int thread);
      ex_packet_t packet;
      packet = '0;
      packet.thread = 3'(thread);
      return packet;
    endfunction

    function void resteer(int thread, logic [31:0] address, logic [3:0] ras = 4'd0);
      ex_packet_t packet;
      packet = blank(thread);
      packet.kind = KIND_RESTEER;
      packet.target = address[31:2];
      packet.ras = ras;
      send(packet);
    endfunction

    function void configure(int thread, logic [2:0] op, logic [31:0] address = 32'd0);
      ex_packet_t packet;
      packet = blank(thread);
      packet.kind = KIND_CONFIG;
      packet.op = op;
      packet.target = address[31:2];
      send(packet);
    endfunction

    function void change_code(logic [31:0] address, logic [31:0] word);
      image.change(word_addr_t'(address >> 2), word, cycle);
    endfunction

    function bit idle();
      return directed.size() == 0;
    endfunction

    // one rising edge of clk

    function void core_edge(bit rst_n, dec_sample_t sample, output ex_packet_t drive, output bit drive_valid,
                            output bit ready);
      bit offered;
      bit taken;
      cycle++;
      cycle_instructions = 0;
      foreach (withdraw_mask[i])
        withdraw_mask[i] = 0;

      if (!rst_n) begin
        if (!in_reset)
          last_reset_assert = cycle;
        in_reset = 1;
        model.core_reset(cycle);
        resteers.delete();
        updates.delete();
        retries.delete();
        error_end_at.delete();
        foreach (restart_open[i])
          restart_open[i] = 0;
        foreach (first_due[i])
          first_due[i] = 0;
        foreach (fault_quiet[i])
          fault_quiet[i] = 0;
        if (sample.valid !== 2'b00 || sample.br_valid !== 1'b0 || sample.fault !== 1'b0)
          fail("decode offer during rst_n");
        previous_offered = 0;
        group_rest_queued = 0;
        idle_suspect = 0;
      end else begin
        if (in_reset)
          reset_release = cycle;
        in_reset = 0;
        flushed_before = flushed_now;
        flushed_now = 0;
        stopped_two_before = stopped_before;
        stopped_before = stopped_now;
        stopped_now = 0;
        if (presented_valid)
          take_packet(presented);
        offered = sample.valid !== 2'b00 || sample.br_valid !== 1'b0;
        taken = offered && ready_now;
        if (!offered && ready_now) begin
          idle_cycles++;
          // A stop excuses the second cycle after it too, because the choice
          // for that cycle is made without the stop.
          if (group_rest_queued && !flushed_before && !stopped_two_before && !idle_suspect) begin
            idle_suspect = 1;
            idle_suspect_at = cycle;
            idle_suspect_thread = group_rest_thread;
          end
        end
        group_rest_queued = 0;
        check_stability(sample, offered);
        if (offered)
          offer(sample, taken);
        if (offered && !ready_now)
          held_count++;
        // an empty cycle is allowed ahead of a fault group's first offer
        if (idle_suspect && fault_first_at > idle_suspect_at)
          idle_suspect = 0;
        else if (idle_suspect && cycle >= idle_suspect_at + 2) begin
          fail($sformatf("decode idle while thread %0d had the rest of a fetch group queued (cycle %0d)",
                         idle_suspect_thread, idle_suspect_at));
          idle_suspect = 0;
        end
        previous = sample;
        previous_offered = offered;
        previous_taken = taken;
        previous_withdrawn = withdraw_mask[sample.thread];
        watch_progress();
        track_window();
      end

      // next cycle's inputs
      while (retries.size() > 0 && retries[0].due <= cycle)
        resteers.push_back(retries.pop_front().packet);
      drive = '0;
      drive_valid = 0;
      if (directed.size() > 0) begin
        drive = directed.pop_front();
        drive_valid = 1;
        if (drive.kind == KIND_RESTEER || drive.kind == KIND_RESTEER_UPDATE ||
            (drive.kind == KIND_CONFIG && drive.op == OP_STOP))
          purge(drive.thread);
      end else if (resteers.size() > 0) begin
        drive = resteers.pop_front();
        drive_valid = 1;
      end else if (updates.size() > 0) begin
        drive = updates.pop_front();
        drive_valid = 1;
      end
      presented = drive;
      presented_valid = drive_valid;
      ready = ready_percent >= 100 || int'($urandom_range(0, 99)) < ready_percent;
      ready_now = ready;
    endfunction

    // a test's resteer or stop overrides what execute still had queued for the thread
    function void purge(logic [2:0] thread);
      ex_packet_t kept[$];
      kept = resteers.find(p) with (p.thread != thread);
      resteers = kept;
      kept = updates.find(p) with (p.thread != thread);
      updates = kept;
      begin
        retry_t waiting[$];
        waiting = retries.find(r) with (r.packet.thread != thread);
        retries = waiting;
      end
    endfunction

    function void take_packet(ex_packet_t packet);
      int t;
      t = int'(packet.thread);
      if (trace)
        note($sformatf("packet kind %0d thread %0d pc %h target %h taken %0d type %0d ras %0d push %0d op %0d",
                       packet.kind, packet.thread, {packet.pc, 2'b00}, {packet.target, 2'b00}, packet.taken,
                       packet.btype, packet.ras, packet.ras_push, packet.op));
      model.apply(cycle, packet);
      if (t >= THREADS)
        return;
      if (window_open && (packet.kind == KIND_RESTEER || packet.kind == KIND_RESTEER_UPDATE ||
                          (packet.kind == KIND_CONFIG && packet.op == OP_STOP)))
        window_resteers++;
      if (packet.kind == KIND_RESTEER || packet.kind == KIND_RESTEER_UPDATE ||
          (packet.kind == KIND_CONFIG && packet.op == OP_STOP)) begin
        flushed_now = 1;
        if (packet.kind == KIND_CONFIG) begin
          stop_count++;
          stopped_now = 1;
        end
        else
          resteer_count++;
        fault_quiet[t] = 0;
      end
      if (packet.kind == KIND_RESTEER || packet.kind == KIND_RESTEER_UPDATE) begin
        withdraw_mask[t] = 1;
        restart_at[t] = cycle;
        restart_open[t] = 1;
        restart_ready[t] = 1;
        restart_requests[t] = ar_requests;
        first_due[t] = 1;
      end
      if (packet.kind == KIND_CONFIG && packet.op == OP_STOP) begin
        withdraw_mask[t] = 1;
        restart_open[t] = 0;
        first_due[t] = 0;
      end
      if (packet.kind == KIND_CONFIG && packet.op == OP_INVALIDATE)
        foreach (model.thread_state[i])
          model.thread_state[i].last_progress = cycle;
    endfunction

    // an untaken offer stays until taken, unless its thread was resteered or stopped
    function void check_stability(dec_sample_t sample, bit offered);
      if (!previous_offered || previous_taken || previous_withdrawn)
        return;
      if (!offered || sample.valid !== previous.valid || sample.thread !== previous.thread ||
          sample.br_valid !== previous.br_valid || sample.fault !== previous.fault) begin
        fail($sformatf("untaken offer of thread %0d changed", previous.thread));
        return;
      end
      if (sample.valid[0] && {sample.instr0, sample.pc0, sample.alt0, sample.hist0, sample.ras0, sample.cidx0,
                              sample.hit0} !== {previous.instr0, previous.pc0, previous.alt0, previous.hist0,
                                                previous.ras0, previous.cidx0, previous.hit0})
        fail("untaken offer changed in slot 0");
      if (sample.valid[1] && {sample.instr1, sample.pc1, sample.alt1, sample.hist1, sample.ras1, sample.cidx1,
                              sample.hit1} !== {previous.instr1, previous.pc1, previous.alt1, previous.hist1,
                                                previous.ras1, previous.cidx1, previous.hit1})
        fail("untaken offer changed in slot 1");
      if (sample.br_valid && {sample.br_pos, sample.br_pc, sample.br_instr, sample.br_target, sample.br_hist,
                              sample.br_ras, sample.br_cidx} !== {previous.br_pos, previous.br_pc,
                                                                  previous.br_instr, previous.br_target,
                                                                  previous.br_hist, previous.br_ras,
                                                                  previous.br_cidx})
        fail("untaken offer changed in its record");
    endfunction

    function void offer(dec_sample_t sample, bit taken);
      int t;
      dec_item_t items[$];
      if ($isunknown({sample.valid, sample.br_valid, sample.thread, sample.fault})) begin
        fail("decode valid, fault or thread unknown");
        return;
      end
      if (sample.fault && (sample.valid !== 2'b01 || sample.br_valid)) begin
        fail($sformatf("fault group with dec_valid %b and dec_br_valid %b", sample.valid, sample.br_valid));
        return;
      end
      if (sample.valid == 2'b10) begin
        fail("dec_valid is 10");
        return;
      end
      t = int'(sample.thread);
      if (t >= THREADS) begin
        fail($sformatf("offer for thread %0d, which does not exist", t));
        return;
      end
      if (fault_quiet[t])
        fail($sformatf("thread %0d offered a transfer after its fault group, before a resteer or stop", t));
      close_latency(t);
      if (!(previous_offered && !previous_taken && !previous_withdrawn && previous.thread == sample.thread &&
            previous.fault == sample.fault)) begin
        if (sample.fault) begin
          fault_first_at = cycle;
          fault_latency(t, sample);
        end else
          last_offer_at[t] = cycle;
        if (sample.valid[0] && !offered_at.exists(sample.pc0))
          offered_at[sample.pc0] = cycle;
      end
      if (!taken)
        return;
      transfers_total++;
      watch_order(t, first_due[t] && cycle > restart_at[t], sample.fault);
      if (cycle > restart_at[t])
        first_due[t] = 0;
      thread_items[t] += sample.valid == 2'b11 ? 2 : sample.valid == 2'b01 ? 1 : 0;
      if (sample.br_valid)
        thread_items[t]++;
      if (sample.fault) begin
        take_fault_group(t, sample);
        return;
      end
      order_items(sample, items);
      transfer(t, items, sample.valid == 2'b00);
    endfunction

    // Transfers of other threads ahead of each transfer of the watched
    // thread. The first transfer of a thread restarting after a resteer
    // ranks in class 1 and is not counted.
    function void watch_order(int t, bit restart_first, bit fault);
      string what;
      if (order_thread < 0)
        return;
      if (t != order_thread) begin
        if (!restart_first)
          order_others++;
        return;
      end
      order_checked++;
      what = fault ? "fault group" : "transfer";
      if (order_others > order_worst)
        order_worst = order_others;
      if (order_others > THREADS - 1)
        fail($sformatf("%0d transfers of other threads came before a %s of faulted thread %0d, limit %0d",
                       order_others, what, t, THREADS - 1));
      order_others = 0;
    endfunction

    // lines that a thread can fetch, so that a request of any other line is an error
    function void ask_lines(logic [31:0] address, int lines);
      for (int l = 0; l < lines; l++)
        asked_lines[address[31:5] + 27'(l)] = 1;
    endfunction

    function void shape_next(logic [31:0] address, logic [3:0] last_beats, logic [3:0] error_beats = 4'b0000,
                             logic [1:0] response = 2'd2);
      burst_shape_t shape;
      shape.last_beats = last_beats;
      shape.error_beats = error_beats;
      shape.response = response;
      shapes[address[31:5]].push_back(shape);
    endfunction

    function dec_item_t fault_item(dec_sample_t sample);
      dec_item_t item;
      item = slot_item(sample, 0);
      item.is_fault = 1;
      return item;
    endfunction

    // A fault group is checked on every path; on the correct path execute
    // retries the fetch with a resteer to the same address.
    function void take_fault_group(int t, dec_sample_t sample);
      ifu_thread_model state;
      dec_item_t item;
      resolution_t result;
      string message;
      retry_t retry;
      state = model.thread_state[t];
      item = fault_item(sample);
      if (trace)
        note($sformatf("thread %0d fault   %h", t, {item.pc, 2'b00}));
      message = model.check_fault(cycle, t, item);
      if (message != "")
        fail($sformatf("thread %0d: %s", t, message));
      group_rest_queued = 0;
      if (state.wrong_path || cycle <= state.discard_until) begin
        faults_discarded++;
        discarded_items++;
        return;
      end
      if (!state.running) begin
        fail($sformatf("fault group for stopped thread %0d", t));
        return;
      end
      message = model.take_fault(cycle, t, item, result);
      if (message != "") begin
        fail($sformatf("thread %0d: %s", t, message));
        return;
      end
      faults_total++;
      thread_faults[t]++;
      fault_quiet[t] = 1;
      fault_taken_at[t] = cycle;
      if (result.has_resteer && retry_delay >= 0) begin
        retry.due = cycle + retry_delay;
        retry.packet = result.resteer;
        retries.push_back(retry);
      end
    endfunction

    // The fault group's first offer, against the last beat of its line's
    // failed burst, as the interface bounds it: by the edge
    // 11 + 16 + (n + 1) x THREADS + 3r + s + h after that beat, and not
    // before the 8th. The bench samples an edge's result at the next edge.
    function void fault_latency(int t, dec_sample_t sample);
      logic [26:0] line;
      longint latency;
      longint allowed;
      longint older;
      if (last_offer_at[t] > model.thread_state[t].last_restart && cycle < last_offer_at[t] + 2)
        fail($sformatf("thread %0d fault group offered %0d cycle after its last older offer", t,
                       cycle - last_offer_at[t]));
      line = sample.pc0[29:3];
      if (!error_end_at.exists(line))
        return;
      latency = cycle - error_end_at[line];
      if (model.thread_state[t].last_restart > error_end_at[line] - 2 || last_axi_reset >= error_end_at[line] - 2)
        return;
      older = thread_items[t] - items_at_end[line][t];
      allowed = 1 + 11 + 16 + (older + 1) * THREADS + 3 * (resteer_count - resteers_at_first[line]) +
                (stop_count - stops_at_first[line]) + (held_count - held_at_end[line]);
      fault_bound_checked++;
      last_fault_latency = int'(latency);
      if (latency > worst_fault_latency)
        worst_fault_latency = int'(latency);
      if (latency < best_fault_latency)
        best_fault_latency = int'(latency);
      if (latency < 9)
        fail($sformatf("thread %0d fault group offered %0d cycles after its burst's last beat, before the 8th edge",
                       t, latency));
      if (latency > allowed)
        fail($sformatf("thread %0d fault group offered %0d cycles after its burst's last beat, bound %0d", t,
                       latency, allowed));
    endfunction

    // called by the AXI agent when the first beat of a failing burst is taken
    function void burst_first(logic [26:0] line);
      resteers_at_first[line] = resteer_count;
      stops_at_first[line] = stop_count;
    endfunction

    // called by the AXI agent when the last beat of a burst is taken
    function void burst_done(logic [26:0] line, bit error);
      model.burst_end(cycle, line, error);
      if (!error)
        return;
      error_end_at[line] = cycle;
      items_at_end[line] = thread_items;
      held_at_end[line] = held_count;
    endfunction

    function dec_item_t slot_item(dec_sample_t sample, int slot);
      dec_item_t item;
      item.is_record = 0;
      item.position = slot;
      item.pc = slot == 0 ? sample.pc0 : sample.pc1;
      item.instr = slot == 0 ? sample.instr0 : sample.instr1;
      item.alt = slot == 0 ? sample.alt0 : sample.alt1;
      item.target = '0;
      item.hist = slot == 0 ? sample.hist0 : sample.hist1;
      item.ras = slot == 0 ? sample.ras0 : sample.ras1;
      item.cidx = slot == 0 ? sample.cidx0 : sample.cidx1;
      item.hit = slot == 0 ? sample.hit0 : sample.hit1;
      return item;
    endfunction

    function dec_item_t record_item(dec_sample_t sample);
      dec_item_t item;
      item.is_record = 1;
      item.position = int'(sample.br_pos);
      item.pc = sample.br_pc;
      item.instr = sample.br_instr;
      item.alt = '0;
      item.target = sample.br_target;
      item.hist = sample.br_hist;
      item.ras = sample.br_ras;
      item.cidx = sample.br_cidx;
      item.hit = 1'b1;
      return item;
    endfunction

    // image order of the slots and the record
    function void order_items(dec_sample_t sample, ref dec_item_t items[$]);
      int slots;
      int pos;
      slots = sample.valid == 2'b11 ? 2 : sample.valid == 2'b01 ? 1 : 0;
      pos = int'(sample.br_pos);
      if (sample.br_valid) begin
        if ($isunknown(sample.br_pos) || pos == 3 || (slots == 0 && pos == 1)) begin
          fail($sformatf("record position %0d with dec_valid %b", sample.br_pos, sample.valid));
          pos = 0;
        end
        // with slot 0 alone, positions 1 and 2 both mean after it
        if (pos > slots)
          pos = slots;
      end
      for (int s = 0; s <= slots; s++) begin
        if (sample.br_valid && pos == s)
          items.push_back(record_item(sample));
        if (s < slots)
          items.push_back(slot_item(sample, s));
      end
    endfunction

    function void transfer(int t, ref dec_item_t items[$], input bit record_alone);
      ifu_thread_model state;
      bit discard;
      string message;
      resolution_t result;
      state = model.thread_state[t];
      discard = state.wrong_path || cycle <= state.discard_until;
      if (!discard && !state.running) begin
        fail($sformatf("transfer for stopped thread %0d", t));
        return;
      end
      if (record_alone)
        lone_records++;
      if (trace)
        foreach (items[i])
          note($sformatf("thread %0d %s %h %s %h ras %0d hist %h hit %0d%s", t,
                         items[i].is_record ? "record" : "instr ", {items[i].pc, 2'b00}, items[i].is_record ?
                         "target" : "alt", {items[i].is_record ? items[i].target : items[i].alt, 2'b00},
                         items[i].ras, items[i].hist, items[i].hit, discard ? " (discarded)" : ""));
      foreach (items[i]) begin
        message = model.check_fields(cycle, t, items[i]);
        if (message != "")
          fail($sformatf("thread %0d: %s", t, message));
        if (discard) begin
          discarded_items++;
          continue;
        end
        message = model.take(cycle, t, items[i], result);
        if (message != "") begin
          fail($sformatf("thread %0d: %s", t, message));
          discard = 1;
          continue;
        end
        count_item(t, items[i], result);
        // the group's later slots were written with this one
        group_rest_queued = !items[i].is_record && !result.mispredict && items[i].pc[1:0] != 2'd3 &&
                            state.next_pc == items[i].pc + 30'd1;
        group_rest_thread = t;
        if (result.mispredict) begin
          resteers.push_back(result.resteer);
          if (result.has_update)
            updates.push_back(result.update);
          state.wrong_path = 1;
          discard = 1;
        end else if (result.has_update && updates.size() < update_limit)
          updates.push_back(result.update);
      end
    endfunction

    function void count_item(int t, dec_item_t item, resolution_t result);
      if (item.is_record) begin
        records_total++;
        if (window_open)
          window_records++;
        records_at[item.pc] = records_at.exists(item.pc) ? records_at[item.pc] + 1 : 1;
        last_target_at[item.pc] = item.target;
      end else begin
        instructions_total++;
        thread_instructions[t]++;
        cycle_instructions++;
        if (window_open)
          window_instructions++;
        instructions_at[item.pc] = instructions_at.exists(item.pc) ? instructions_at[item.pc] + 1 : 1;
      end
      if (result.mispredict) begin
        mispredicted_at[item.pc] = mispredicted_at.exists(item.pc) ? mispredicted_at[item.pc] + 1 : 1;
        if (window_open)
          window_mispredicts++;
      end
    endfunction

    // Latency from a resteer to the first offer of its thread. It counts only
    // where decode was ready throughout and no refill ran nearby, so that
    // the line must have hit.
    function void close_latency(int t);
      int latency;
      bit qualified;
      if (!restart_open[t] || cycle <= restart_at[t])
        return;
      restart_open[t] = 0;
      latency = int'(cycle - restart_at[t]);
      last_latency[t] = latency;
      qualified = restart_ready[t] && ar_requests == restart_requests[t] && bursts_outstanding == 0 &&
                  last_ar_cycle < restart_at[t] - 8 && last_beat_cycle < restart_at[t] - 16 &&
                  cycle - model.last_invalidate > 700 && restart_at[t] - reset_release > 600 &&
                  cycle - last_axi_reset > 200 && !axi_in_reset;
      if (restart_limit[t] > 0) begin
        if (latency > restart_limit[t])
          fail($sformatf("thread %0d offered %0d cycles after its resteer, limit %0d", t, latency,
                         restart_limit[t]));
        restart_limit[t] = 0;
      end
      if (!qualified)
        return;
      qualified_resteers++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > latency_bound)
        fail($sformatf("thread %0d offered %0d cycles after a resteer that hit", t, latency));
    endfunction

    function void watch_progress();
      foreach (restart_open[i])
        if (restart_open[i] && !ready_now)
          restart_ready[i] = 0;
      for (int t = 0; t < THREADS; t++) begin
        if (model.thread_state[t].running && !model.thread_state[t].wrong_path &&
            cycle - model.thread_state[t].last_progress > progress_limit) begin
          fail($sformatf("thread %0d made no progress for %0d cycles", t, progress_limit));
          model.thread_state[t].last_progress = cycle;
        end
      end
    endfunction

    // correct-path instructions that decode took in this cycle
    function void track_window();
      if (!window_open)
        return;
      window_cycles++;
      if (!ready_now)
        window_stalls++;
      if (cycle_instructions >= 2)
        window_two++;
      else if (cycle_instructions == 1)
        window_one++;
      else
        window_none++;
    endfunction

    function void open_window();
      window_open = 1;
      window_cycles = 0;
      window_instructions = 0;
      window_records = 0;
      window_requests = ar_requests;
      window_beats = beats_accepted;
      window_resteers = 0;
      window_mispredicts = 0;
      window_stalls = 0;
      window_two = 0;
      window_one = 0;
      window_none = 0;
    endfunction

    function real close_window();
      window_open = 0;
      if (window_cycles == 0)
        return 0.0;
      return real'(window_instructions) / real'(window_cycles);
    endfunction

    function int count_at(word_addr_t pc, bit records);
      if (records)
        return records_at.exists(pc) ? records_at[pc] : 0;
      return instructions_at.exists(pc) ? instructions_at[pc] : 0;
    endfunction

    function int mispredicts_at(word_addr_t pc);
      return mispredicted_at.exists(pc) ? mispredicted_at[pc] : 0;
    endfunction

    function int requests_of(logic [31:0] address);
      logic [26:0] line;
      line = address[31:5];
      return requests_for.exists(line) ? requests_for[line] : 0;
    endfunction
  endclass

  // AXI4 read slave with random handshake timing, fed from the program image
  class ifu_axi_agent;
    ifu_bench bench;
    logic [26:0] burst_line[$];
    bit burst_bad[$];
    logic [3:0] burst_error_beats[$];
    logic [3:0] burst_last_beats[$];
    logic [1:0] burst_response[$];
    longint burst_ready_at[$];
    longint edges;
    longint next_beat_at;
    int beat;
    bit rvalid_now;
    bit arready_now;
    logic [63:0] beat_data;
    logic [1:0] beat_resp;
    logic previous_arvalid;
    logic previous_handshake;
    logic [31:0] previous_araddr;
    logic [22:0] previous_fields;
    int core_reset_edges;
    bit was_in_reset;

    function new(ifu_bench owner);
      bench = owner;
      beat = 0;
      edges = 0;
      next_beat_at = 0;
      rvalid_now = 0;
      arready_now = 0;
      beat_data = '0;
      beat_resp = '0;
      previous_arvalid = 0;
      previous_handshake = 0;
      previous_araddr = '0;
      previous_fields = '0;
      core_reset_edges = 0;
      was_in_reset = 1;
    endfunction

    function void axi_edge(bit axi_rst_n, bit rst_n, bit rst_n_before, logic arvalid, logic [31:0] araddr,
                           logic [0:0] arid, logic [7:0] arlen, logic [2:0] arsize, logic [1:0] arburst,
                           logic [3:0] arcache, logic [2:0] arprot, logic rready, output bit arready,
                           output bit rvalid, output logic [63:0] rdata, output logic [1:0] rresp,
                           output bit rlast);
      logic [22:0] fields;
      bit handshake;
      bit first_after_reset;
      fields = {arid, arlen, arsize, arburst, arcache, arprot};
      core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
      edges++;
      if (!axi_rst_n) begin
        if (arvalid !== 1'b0 || rready !== 1'b0)
          bench.fail("m_axi_arvalid or m_axi_rready high during axi_rst_n");
        if (!was_in_reset)
          bench.last_axi_reset = bench.cycle;
        was_in_reset = 1;
        bench.axi_in_reset = 1;
        burst_line.delete();
        burst_bad.delete();
        burst_error_beats.delete();
        burst_last_beats.delete();
        burst_response.delete();
        burst_ready_at.delete();
        bench.bursts_outstanding = 0;
        beat = 0;
        rvalid_now = 0;
        arready_now = 0;
        previous_arvalid = 0;
        previous_handshake = 0;
        arready = 0;
        rvalid = 0;
        rdata = '0;
        rresp = '0;
        rlast = 0;
        return;
      end
      if (was_in_reset)
        bench.last_axi_reset = bench.cycle;
      first_after_reset = was_in_reset;
      was_in_reset = 0;
      bench.axi_in_reset = 0;

      // m_axi_rready is high from the fourth edge of rst_n on, with or
      // without a burst outstanding
      if (!rst_n && !rst_n_before && core_reset_edges >= 4 && !first_after_reset && rready !== 1'b1)
        bench.fail("m_axi_rready low during rst_n");

      // address channel
      if ($isunknown({arvalid, rready}))
        bench.fail("m_axi_arvalid or m_axi_rready unknown");
      if (previous_arvalid && !previous_handshake) begin
        if (arvalid !== 1'b1)
          bench.fail("m_axi_arvalid withdrawn before m_axi_arready");
        else if (araddr !== previous_araddr || fields !== previous_fields)
          bench.fail("AR fields changed before m_axi_arready");
      end
      if (arvalid === 1'b1) begin
        if (araddr[4:0] !== 5'd0)
          bench.fail($sformatf("m_axi_araddr %h is not a line address", araddr));
        if (fields !== {1'b0, 8'd3, 3'd3, 2'd1, 4'b0010, 3'b100})
          bench.fail($sformatf("AR fixed fields %h wrong", fields));
        if (!(previous_arvalid && !previous_handshake)) begin
          bench.ar_requests++;
          bench.request_number[araddr[31:5]] = bench.ar_requests;
          bench.request_log.push_back(araddr[31:5]);
          bench.last_ar_cycle = bench.cycle;
          if (bench.check_lines && !bench.asked_lines.exists(araddr[31:5]))
            bench.fail($sformatf("request of line %h, which no thread asked for", araddr));
          if (!rst_n && core_reset_edges > 3)
            bench.fail("new AXI request during rst_n");
        end
      end
      handshake = arvalid === 1'b1 && arready_now;
      if (handshake) begin
        if (bench.bursts_outstanding > 0 && bench.cycle - bench.last_reset_assert > 2000)
          bench.fail("second burst requested while a refill is outstanding");
        if (bench.trace)
          bench.note($sformatf("AXI request %h", araddr));
        bench.ar_handshakes++;
        bench.bursts_outstanding++;
        burst_line.push_back(araddr[31:5]);
        if (bench.shapes.exists(araddr[31:5]) && bench.shapes[araddr[31:5]].size() > 0) begin
          burst_shape_t shape;
          shape = bench.shapes[araddr[31:5]].pop_front();
          burst_bad.push_back(shape.error_beats != 4'b0000);
          burst_response.push_back(shape.response);
          burst_error_beats.push_back(shape.error_beats);
          burst_last_beats.push_back(shape.last_beats);
        end else if (bench.fail_next.exists(araddr[31:5]) && bench.fail_next[araddr[31:5]] > 0) begin
          int bad_beat;
          bench.fail_next[araddr[31:5]]--;
          burst_bad.push_back(1);
          burst_response.push_back(bench.fail_response);
          bad_beat = bench.fail_beat >= 0 ? bench.fail_beat : int'($urandom_range(0, 3));
          burst_error_beats.push_back(4'b0001 << bad_beat);
          burst_last_beats.push_back(4'b1000);
        end else begin
          burst_bad.push_back(int'($urandom_range(0, 99)) < bench.error_percent);
          burst_response.push_back($urandom_range(0, 1) == 1 ? 2'd3 : 2'd2);
          burst_error_beats.push_back(4'b0001 << $urandom_range(0, 3));
          burst_last_beats.push_back(4'b1000);
        end
        burst_ready_at.push_back(edges + (bench.answer_delay_max > 0 ?
                                          longint'($urandom_range(bench.answer_delay_min, bench.answer_delay_max)) :
                                          0));
        bench.requests_for[araddr[31:5]] = bench.requests_for.exists(araddr[31:5]) ?
                                           bench.requests_for[araddr[31:5]] + 1 : 1;
        begin
          string message;
          message = bench.model.check_request(bench.cycle, araddr[31:5]);
          if (message != "")
            bench.fail(message);
        end
      end
      previous_arvalid = arvalid === 1'b1;
      previous_handshake = handshake;
      previous_araddr = araddr;
      previous_fields = fields;

      // data channel
      if (rvalid_now && rready === 1'b1) begin
        bench.beats_accepted++;
        if (beat == 0 && burst_bad[0])
          bench.burst_first(burst_line[0]);
        if (beat == 3) begin
          if (burst_bad[0])
            bench.error_bursts++;
          bench.burst_done(burst_line[0], burst_bad[0]);
          void'(burst_line.pop_front());
          void'(burst_bad.pop_front());
          void'(burst_error_beats.pop_front());
          void'(burst_last_beats.pop_front());
          void'(burst_response.pop_front());
          void'(burst_ready_at.pop_front());
          bench.bursts_outstanding--;
          bench.last_beat_cycle = bench.cycle;
          beat = 0;
        end else
          beat++;
        rvalid_now = 0;
        next_beat_at = edges + bench.beat_gap;
      end

      // beat data is fixed when rvalid rises, so that code changes cannot move it
      if (!rvalid_now && burst_line.size() > 0 && edges >= burst_ready_at[0] && edges >= next_beat_at) begin
        rvalid_now = int'($urandom_range(0, 99)) < bench.rvalid_percent;
        beat_data = bench.image.beat(burst_line[0], beat);
        beat_resp = 2'd0;
        if (burst_bad[0]) begin
          beat_data = ~beat_data;
          if (burst_error_beats[0][beat])
            beat_resp = burst_response[0];
        end
      end
      arready_now = !bench.hold_arready && int'($urandom_range(0, 99)) < bench.arready_percent;

      arready = arready_now;
      rvalid = rvalid_now;
      rlast = rvalid_now && burst_last_beats[0][beat];
      rresp = rvalid_now ? beat_resp : 2'd0;
      rdata = rvalid_now ? beat_data : 64'd0;
    endfunction
  endclass

  ifu_bench bench;

endpackage
