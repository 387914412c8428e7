// Reference model of the fetch unit as seen at its ports
package ifu_model_pkg;

  localparam int THREAD_SLOTS = 8;
  localparam int RAS_ENTRIES = 16;

  // branch types, as in ex_type
  localparam int TYPE_COND = 0;
  localparam int TYPE_JAL = 1;
  localparam int TYPE_JALR = 2;
  localparam int TYPE_RETURN = 3;

  // ex_kind and ex_op
  localparam logic [1:0] KIND_RESTEER = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_RESTEER_UPDATE = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;
  localparam logic [2:0] OP_STOP = 3'd0;
  localparam logic [2:0] OP_INVALIDATE = 3'd1;
  localparam logic [2:0] OP_LOCK = 3'd2;
  localparam logic [2:0] OP_UNLOCK = 3'd3;

  // a TAC write may land this many cycles after its packet
  localparam longint TAC_WRITE_LATENCY = 16;

  // lock and unlock act within this many cycles
  localparam longint LOCK_LATENCY = 4;

  // A thread resteered into a line shortly before that line's failing refill
  // ends still waits for it. The refill can end up to 24 cycles after the
  // burst's last beat when its four writes wait for slots, plus one for each
  // resteer meanwhile, so a fault may come from a burst that ended this many
  // cycles before the thread's last restart.
  localparam longint FAULT_JOIN_CYCLES = 32;

  localparam logic [31:0] NOP = 32'h0000_0013;

  typedef logic [29:0] word_addr_t;

  typedef enum int {
    OUTCOME_NEVER,
    OUTCOME_ALWAYS,
    OUTCOME_LOOP,
    OUTCOME_RANDOM,
    OUTCOME_PATTERN
  } outcome_e;

  typedef struct {
    outcome_e mode;
    int unsigned param;
    int unsigned length;
  } behaviour_t;

  typedef struct packed {
    logic valid;
    logic [18:0] tag;
    logic [1:0] slot;
    logic [1:0] kind;
    logic [29:0] target;
    logic [3:0] hist;
  } tac_entry_t;

  typedef struct {
    longint cycle;
    tac_entry_t entry;
  } tac_write_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] thread;
    logic [29:0] pc;
    logic [29:0] target;
    logic taken;
    logic [1:0] btype;
    logic [3:0] hist;
    logic [11:0] cidx;
    logic hit;
    logic [3:0] ras;
    logic ras_push;
    logic [2:0] op;
  } ex_packet_t;

  // one instruction, record or fault of a decode transfer
  typedef struct {
    bit is_record;
    bit is_fault;
    int position;
    logic [29:0] pc;
    logic [31:0] instr;
    logic [29:0] alt;
    logic [29:0] target;
    logic [3:0] hist;
    logic [3:0] ras;
    logic [11:0] cidx;
    logic hit;
  } dec_item_t;

  // what execute does with one correct-path item
  typedef struct {
    bit mispredict;
    bit has_resteer;
    ex_packet_t resteer;
    bit has_update;
    ex_packet_t update;
  } resolution_t;

  // instruction fields

  function automatic logic [6:0] opcode_of(logic [31:0] instr);
    return instr[6:0];
  endfunction

  function automatic bit is_cond(logic [31:0] instr);
    return instr[6:0] == 7'b1100011;
  endfunction

  function automatic bit is_jal(logic [31:0] instr);
    return instr[6:0] == 7'b1101111;
  endfunction

  function automatic bit is_jalr(logic [31:0] instr);
    return instr[6:0] == 7'b1100111;
  endfunction

  function automatic bit is_branch(logic [31:0] instr);
    return is_cond(instr) || is_jal(instr) || is_jalr(instr);
  endfunction

  function automatic bit is_link(logic [4:0] register);
    return register == 5'd1 || register == 5'd5;
  endfunction

  function automatic bit is_call(logic [31:0] instr);
    return (is_jal(instr) || is_jalr(instr)) && is_link(instr[11:7]);
  endfunction

  function automatic bit is_return(logic [31:0] instr);
    return is_jalr(instr) && instr[11:7] == 5'd0 && is_link(instr[19:15]) && instr[31:20] == 12'd0;
  endfunction

  function automatic int branch_type(logic [31:0] instr);
    if (is_cond(instr))
      return TYPE_COND;
    if (is_jal(instr))
      return TYPE_JAL;
    if (is_return(instr))
      return TYPE_RETURN;
    return TYPE_JALR;
  endfunction

  // the opcode that a TAC entry of this type stands for
  function automatic bit type_matches(logic [1:0] kind, logic [31:0] instr);
    case (kind)
      2'd0: return is_cond(instr);
      2'd1: return is_jal(instr);
      2'd2: return is_jalr(instr) && !is_return(instr);
      default: return is_return(instr);
    endcase
  endfunction

  function automatic logic [31:0] imm_b(logic [31:0] instr);
    return {{20{instr[31]}}, instr[7], instr[30:25], instr[11:8], 1'b0};
  endfunction

  function automatic logic [31:0] imm_j(logic [31:0] instr);
    return {{12{instr[31]}}, instr[19:12], instr[20], instr[30:21], 1'b0};
  endfunction

  function automatic logic [31:0] imm_i(logic [31:0] instr);
    return {{21{instr[31]}}, instr[30:20]};
  endfunction

  function automatic word_addr_t alternate(word_addr_t pc, logic [31:0] instr);
    logic [31:0] byte_pc;
    byte_pc = {pc, 2'b00};
    if (is_cond(instr))
      return word_addr_t'((byte_pc + imm_b(instr)) >> 2);
    if (is_jal(instr))
      return word_addr_t'((byte_pc + imm_j(instr)) >> 2);
    return pc + 30'd1;
  endfunction

  function automatic logic [11:0] counter_index(word_addr_t pc, logic [3:0] hist);
    return {pc[7:0], hist};
  endfunction

  function automatic logic [8:0] tac_index(word_addr_t pc);
    return pc[10:2];
  endfunction

  function automatic logic [26:0] line_of(word_addr_t pc);
    return pc[29:3];
  endfunction

  function automatic logic [7:0] set_of_line(logic [26:0] line);
    return line[7:0];
  endfunction

  // encoders

  function automatic logic [31:0] encode_addi(logic [4:0] rd, logic [4:0] rs1, logic [11:0] imm);
    return {imm, rs1, 3'b000, rd, 7'b0010011};
  endfunction

  function automatic logic [31:0] encode_add(logic [4:0] rd, logic [4:0] rs1, logic [4:0] rs2);
    return {7'b0000000, rs2, rs1, 3'b000, rd, 7'b0110011};
  endfunction

  function automatic logic [31:0] encode_cond(logic [2:0] funct3, logic [4:0] rs1, logic [4:0] rs2,
                                              logic [31:0] offset);
    return {offset[12], offset[10:5], rs2, rs1, funct3, offset[4:1], offset[11], 7'b1100011};
  endfunction

  function automatic logic [31:0] encode_jal(logic [4:0] rd, logic [31:0] offset);
    return {offset[20], offset[10:1], offset[11], offset[19:12], rd, 7'b1101111};
  endfunction

  function automatic logic [31:0] encode_jalr(logic [4:0] rd, logic [4:0] rs1, logic [11:0] imm);
    return {imm, rs1, 3'b000, rd, 7'b1100111};
  endfunction

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h9e37_79b1 ^ b * 32'h85eb_ca77 ^ c * 32'hc2b2_ae3d;
    h = h ^ (h >> 15);
    h = h * 32'h2c1b_3c6d;
    h = h ^ (h >> 12);
    h = h * 32'h297a_2d39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Program image, branch outcomes and indirect targets. Every address
  // that nothing was written to holds a nop.
  class ifu_program;
    logic [31:0] words[word_addr_t];
    logic [31:0] old_words[word_addr_t];
    longint changed_at[word_addr_t];
    behaviour_t behaviour[word_addr_t];
    word_addr_t indirect[word_addr_t];
    int unsigned seed;
    word_addr_t cursor;

    function new(int unsigned seed_value = 1);
      seed = seed_value;
      cursor = '0;
    endfunction

    function logic [31:0] read(word_addr_t addr);
      if (words.exists(addr))
        return words[addr];
      return NOP;
    endfunction

    // beat k of a line: the instructions at byte offsets 8k and 8k+4
    function logic [63:0] beat(logic [26:0] line, int k);
      word_addr_t base;
      base = {line, 3'b000} + word_addr_t'(2 * k);
      return {read(base + 30'd1), read(base)};
    endfunction

    // code changed while the unit may still hold the old word
    function void change(word_addr_t addr, logic [31:0] word, longint cycle);
      old_words[addr] = read(addr);
      changed_at[addr] = cycle;
      words[addr] = word;
    endfunction

    function bit holds(word_addr_t addr, logic [31:0] word, longint restarted, longint cycle);
      if (word === read(addr))
        return 1;
      if (!changed_at.exists(addr))
        return 0;
      if (restarted > changed_at[addr])
        return 0;
      return word === old_words[addr] && cycle - changed_at[addr] < 4000;
    endfunction

    function bit outcome(int thread, word_addr_t pc, int unsigned visit);
      behaviour_t b;
      if (!behaviour.exists(pc))
        return 0;
      b = behaviour[pc];
      case (b.mode)
        OUTCOME_NEVER: return 0;
        OUTCOME_ALWAYS: return 1;
        OUTCOME_LOOP: return (visit % b.param) != b.param - 1;
        OUTCOME_RANDOM: return (mix(seed, {2'b00, pc} ^ (thread << 28), visit) % 100) < b.param;
        OUTCOME_PATTERN: return b.param[visit % b.length];
        default: return 0;
      endcase
    endfunction

    // builder

    function void org(logic [31:0] byte_addr);
      cursor = word_addr_t'(byte_addr >> 2);
    endfunction

    function logic [31:0] here();
      return {cursor, 2'b00};
    endfunction

    function void align_group();
      while (cursor[1:0] != 2'd0)
        emit(filler());
    endfunction

    function logic [31:0] filler();
      logic [4:0] rd;
      rd = 5'd6 + 5'($urandom_range(0, 25));
      return encode_addi(rd, rd, 12'($urandom_range(0, 4095)));
    endfunction

    function void emit(logic [31:0] word);
      words[cursor] = word;
      cursor = cursor + 30'd1;
    endfunction

    function void alu(int count);
      repeat (count)
        emit(filler());
    endfunction

    // pad with ALU work until the cursor stands at this slot of a group
    function void pad_to_slot(int slot);
      while (int'(cursor[1:0]) != slot)
        emit(filler());
    endfunction

    function void cond(logic [31:0] target, outcome_e mode, int unsigned param = 0, int unsigned length = 1);
      behaviour_t b;
      b.mode = mode;
      b.param = param;
      b.length = length;
      behaviour[cursor] = b;
      emit(encode_cond(3'b001, 5'd10 + 5'($urandom_range(0, 5)), 5'd0, target - here()));
    endfunction

    function void jump(logic [31:0] target);
      emit(encode_jal(5'd0, target - here()));
    endfunction

    function void call(logic [31:0] target);
      emit(encode_jal(5'd1, target - here()));
    endfunction

    function void ret();
      emit(encode_jalr(5'd0, 5'd1, 12'd0));
    endfunction

    function void indirect_jump(logic [31:0] target, bit link = 0);
      indirect[cursor] = word_addr_t'(target >> 2);
      emit(encode_jalr(link ? 5'd1 : 5'd0, 5'd7, 12'd0));
    endfunction
  endclass

  // TAC contents over time, rebuilt from the branch updates that were sent
  class ifu_tac_model;
    tac_write_t writes[int][$];
    longint reset_cycle;

    function new();
      reset_cycle = 0;
    endfunction

    function void reset(longint cycle);
      writes.delete();
      reset_cycle = cycle;
    endfunction

    function void write(longint cycle, ex_packet_t packet);
      tac_write_t w;
      int index;
      index = int'(tac_index(packet.pc));
      w.cycle = cycle;
      w.entry.valid = 1'b1;
      w.entry.tag = packet.pc[29:11];
      w.entry.slot = packet.pc[1:0];
      w.entry.kind = packet.btype;
      w.entry.target = packet.target;
      w.entry.hist = {packet.hist[2:0], packet.taken};
      writes[index].push_back(w);
      if (writes[index].size() > 24)
        void'(writes[index].pop_front());
    endfunction

    // every entry that a fetch between lo and hi may have read
    function void admissible(word_addr_t pc, longint lo, longint hi, ref tac_entry_t entries[$]);
      int index;
      tac_entry_t current;
      bit lost;
      entries.delete();
      index = int'(tac_index(pc));
      current = '0;
      lost = 0;
      if (writes.exists(index)) begin
        for (int i = 0; i < writes[index].size(); i++) begin
          if (writes[index][i].cycle <= lo - TAC_WRITE_LATENCY)
            current = writes[index][i].entry;
          else if (writes[index][i].cycle <= hi)
            entries.push_back(writes[index][i].entry);
          // a write during the clear after reset may be cleared again
          if (writes[index][i].cycle < reset_cycle + 512 + TAC_WRITE_LATENCY)
            lost = 1;
        end
      end
      entries.push_back(current);
      if (lost)
        entries.push_back(tac_entry_t'(0));
    endfunction

    static function bit entry_matches(tac_entry_t entry, word_addr_t pc);
      return entry.valid && entry.tag == pc[29:11] && entry.slot == pc[1:0];
    endfunction
  endclass

  // One thread as execute sees it: the correct path, the return stack as
  // the unit keeps it, and the architectural call stack.
  class ifu_thread_model;
    int id;
    bit running;
    word_addr_t next_pc;
    logic [3:0] ras_ptr;
    word_addr_t ras_value[RAS_ENTRIES];
    bit ras_known[RAS_ENTRIES];
    word_addr_t call_stack[$];
    int unsigned visits[word_addr_t];
    bit wrong_path;
    longint discard_until;
    longint last_restart;
    longint previous_restart;
    longint last_progress;
    longint instructions;
    longint records;
    longint mispredicts;
    bit faulted;
    longint faults;

    function new(int thread_id);
      id = thread_id;
      clear(0);
    endfunction

    function void clear(longint cycle);
      running = 0;
      next_pc = '0;
      ras_ptr = '0;
      foreach (ras_value[i]) begin
        ras_value[i] = '0;
        ras_known[i] = 0;
      end
      call_stack.delete();
      wrong_path = 0;
      faulted = 0;
      discard_until = cycle;
      last_restart = cycle;
      previous_restart = cycle;
      last_progress = cycle;
    endfunction

    function void restart(longint cycle, ex_packet_t packet);
      running = 1;
      wrong_path = 0;
      faulted = 0;
      discard_until = cycle;
      previous_restart = last_restart;
      last_restart = cycle;
      last_progress = cycle;
      next_pc = packet.target;
      foreach (ras_known[i])
        ras_known[i] = 0;
      ras_ptr = packet.ras;
      if (packet.ras_push) begin
        ras_ptr = ras_ptr + 4'd1;
        ras_value[ras_ptr] = packet.pc + 30'd1;
        ras_known[ras_ptr] = 1;
      end
    endfunction

    function void stop(longint cycle);
      running = 0;
      wrong_path = 0;
      faulted = 0;
      discard_until = cycle;
    endfunction

    // execute the branch at pc; returns the correct next address
    function string execute(ifu_program image, word_addr_t pc, logic [31:0] instr,
                            output bit taken, output word_addr_t next);
      int unsigned visit;
      taken = 0;
      next = pc + 30'd1;
      if (is_cond(instr)) begin
        visit = visits.exists(pc) ? visits[pc] : 0;
        visits[pc] = visit + 1;
        taken = image.outcome(id, pc, visit);
        if (taken)
          next = alternate(pc, instr);
        return "";
      end
      if (!is_jal(instr) && !is_jalr(instr))
        return "";
      taken = 1;
      if (is_jal(instr))
        next = alternate(pc, instr);
      else if (is_return(instr)) begin
        if (call_stack.size() == 0)
          return $sformatf("image error: return at %h with no call", {pc, 2'b00});
        next = call_stack.pop_back();
      end else begin
        if (!image.indirect.exists(pc))
          return $sformatf("image error: no target for jalr at %h", {pc, 2'b00});
        next = image.indirect[pc];
      end
      if (is_call(instr))
        call_stack.push_back(pc + 30'd1);
      return "";
    endfunction
  endclass

  // What the unit must show at its ports, given the packets that it was sent
  class ifu_reference_model;
    int threads;
    ifu_program image;
    ifu_tac_model tac;
    ifu_thread_model thread_state[THREAD_SLOTS];
    longint locked_at[logic [26:0]];
    bit absent_lines[logic [26:0]];
    longint last_invalidate;
    longint last_reset;
    longint tac_max_age;
    tac_entry_t candidates[$];
    longint error_ends[logic [26:0]][$];

    function new(int thread_count, ifu_program image);
      threads = thread_count;
      this.image = image;
      tac = new();
      foreach (thread_state[i])
        thread_state[i] = new(i);
      last_invalidate = -100000;
      last_reset = 0;
      tac_max_age = 0;
    endfunction

    function void core_reset(longint cycle);
      foreach (thread_state[i])
        thread_state[i].clear(cycle);
      tac.reset(cycle);
      locked_at.delete();
      error_ends.delete();
      last_reset = cycle;
    endfunction

    // The bench reports the end of every burst that the unit takes, in core
    // cycles. Only bursts with an error response can cause a fault.
    function void burst_end(longint cycle, logic [26:0] line, bit error);
      if (error)
        error_ends[line].push_back(cycle);
    endfunction

    // the effect of one packet taken in this cycle
    function void apply(longint cycle, ex_packet_t packet);
      int t;
      t = int'(packet.thread);
      if (t >= threads)
        return;
      if (packet.kind == KIND_UPDATE || packet.kind == KIND_RESTEER_UPDATE) begin
        if (packet.taken || packet.hit)
          tac.write(cycle, packet);
      end
      if (packet.kind == KIND_RESTEER || packet.kind == KIND_RESTEER_UPDATE)
        thread_state[t].restart(cycle, packet);
      if (packet.kind == KIND_CONFIG) begin
        case (packet.op)
          OP_STOP: thread_state[t].stop(cycle);
          OP_INVALIDATE: begin
            locked_at.delete();
            last_invalidate = cycle;
          end
          OP_LOCK: lock(cycle, packet.target[29:3]);
          OP_UNLOCK: if (locked_at.exists(packet.target[29:3])) locked_at.delete(packet.target[29:3]);
          default: ;
        endcase
      end
    endfunction

    // the caller makes sure that the line is in the cache, or names it absent
    function void lock(longint cycle, logic [26:0] line);
      if (absent_lines.exists(line))
        return;
      foreach (locked_at[other])
        if (other != line && set_of_line(other) == set_of_line(line))
          return;
      if (!locked_at.exists(line))
        locked_at[line] = cycle;
    endfunction

    function bit is_locked(logic [26:0] line);
      return locked_at.exists(line);
    endfunction

    function string check_request(longint cycle, logic [26:0] line);
      if (locked_at.exists(line) && cycle > locked_at[line] + LOCK_LATENCY)
        return $sformatf("locked line %h was requested again", {line, 5'b0});
      return "";
    endfunction

    // The offer in a resteer's own cycle still belongs to the path before it
    function longint fetched_after(int t, longint cycle);
      if (cycle <= thread_state[t].last_restart)
        return thread_state[t].previous_restart;
      return thread_state[t].last_restart;
    endfunction

    function longint window_start(int t, longint cycle);
      longint lo;
      lo = fetched_after(t, cycle);
      if (tac_max_age > 0 && cycle - tac_max_age > lo)
        lo = cycle - tac_max_age;
      return lo;
    endfunction

    // Checks that hold for every item, on the correct path or not
    function string check_fields(longint cycle, int t, dec_item_t item);
      bit found;
      bit all_fold;
      longint lo;
      if ($isunknown(item.pc) || $isunknown(item.instr))
        return "unknown address or instruction";
      if (!image.holds(item.pc, item.instr, fetched_after(t, cycle), cycle))
        return $sformatf("instruction at %h is %h, memory holds %h", {item.pc, 2'b00}, item.instr,
                         image.read(item.pc));
      lo = window_start(t, cycle);
      tac.admissible(item.pc, lo, cycle, candidates);
      if (!item.is_record) begin
        if ($isunknown({item.alt, item.hist, item.ras, item.cidx, item.hit}))
          return $sformatf("unknown tag bits on instruction at %h", {item.pc, 2'b00});
        if (item.alt !== alternate(item.pc, item.instr))
          return $sformatf("alternate address %h at %h, expected %h", {item.alt, 2'b00},
                           {item.pc, 2'b00}, {alternate(item.pc, item.instr), 2'b00});
        if (!item.hit && item.hist !== 4'd0)
          return $sformatf("history %h without a TAC hit at %h", item.hist, {item.pc, 2'b00});
        if (item.cidx !== counter_index(item.pc, item.hist))
          return $sformatf("counter index %h at %h, expected %h", item.cidx, {item.pc, 2'b00},
                           counter_index(item.pc, item.hist));
        found = 0;
        all_fold = 1;
        // An entry whose type does not match the opcode in its slot may be
        // reported either way, because it is not this instruction's branch.
        // A return counts as a hit only while its thread's stack top has been
        // written since rst_n, which the model knows only for entries pushed
        // since the thread's last restart, so it may miss otherwise.
        foreach (candidates[i]) begin
          if (ifu_tac_model::entry_matches(candidates[i], item.pc) == item.hit &&
              (!item.hit || candidates[i].hist == item.hist)) begin
            found = 1;
            if (!(item.hit && type_matches(candidates[i].kind, item.instr) && candidates[i].kind != 2'd0))
              all_fold = 0;
          end
          if (!item.hit && ifu_tac_model::entry_matches(candidates[i], item.pc) &&
              (!type_matches(candidates[i].kind, item.instr) ||
               (is_return(item.instr) && !thread_state[t].ras_known[item.ras]))) begin
            found = 1;
            all_fold = 0;
          end
        end
        if (!found)
          return $sformatf("hit %0d history %h at %h matches no TAC entry that fetch could read",
                           item.hit, item.hist, {item.pc, 2'b00});
        if (all_fold)
          return $sformatf("jump at %h matched its TAC entry and was not folded", {item.pc, 2'b00});
      end else begin
        if ($isunknown({item.target, item.hist, item.ras, item.cidx}))
          return $sformatf("unknown record bits for branch at %h", {item.pc, 2'b00});
        if (!is_branch(item.instr))
          return $sformatf("record at %h holds a non-branch %h", {item.pc, 2'b00}, item.instr);
        if (item.cidx !== counter_index(item.pc, item.hist))
          return $sformatf("record counter index %h at %h, expected %h", item.cidx, {item.pc, 2'b00},
                           counter_index(item.pc, item.hist));
        found = 0;
        foreach (candidates[i]) begin
          if (ifu_tac_model::entry_matches(candidates[i], item.pc) && candidates[i].hist == item.hist &&
              type_matches(candidates[i].kind, item.instr) &&
              (is_return(item.instr) || candidates[i].target == item.target))
            found = 1;
        end
        if (!found)
          return $sformatf("record at %h (target %h, history %h) matches no TAC entry that fetch could read",
                           {item.pc, 2'b00}, {item.target, 2'b00}, item.hist);
      end
      return "";
    endfunction

    // One item on the correct path: check it against the thread's state and
    // say what execute sends back.
    function string take(longint cycle, int t, dec_item_t item, output resolution_t result);
      ifu_thread_model state;
      bit taken;
      word_addr_t next;
      word_addr_t predicted;
      string message;
      logic [3:0] pointer;
      state = thread_state[t];
      result = '{default: 0};
      if (state.faulted)
        return $sformatf("%s at %h after the thread's fault", item.is_record ? "record" : "instruction",
                         {item.pc, 2'b00});
      if (item.pc !== state.next_pc)
        return $sformatf("%s at %h, expected %h", item.is_record ? "record" : "instruction",
                         {item.pc, 2'b00}, {state.next_pc, 2'b00});
      pointer = state.ras_ptr;
      if (item.is_record) begin
        if (is_call(item.instr)) begin
          pointer = pointer + 4'd1;
          state.ras_value[pointer] = item.pc + 30'd1;
          state.ras_known[pointer] = 1;
        end else if (is_return(item.instr)) begin
          if (state.ras_known[pointer] && item.target !== state.ras_value[pointer])
            return $sformatf("return at %h predicted %h, return stack holds %h", {item.pc, 2'b00},
                             {item.target, 2'b00}, {state.ras_value[pointer], 2'b00});
          pointer = pointer - 4'd1;
        end
      end
      if (item.ras !== pointer)
        return $sformatf("return-stack pointer %0d at %h, expected %0d", item.ras, {item.pc, 2'b00}, pointer);
      state.ras_ptr = pointer;
      message = state.execute(image, item.pc, item.instr, taken, next);
      if (message != "")
        return message;
      state.next_pc = next;
      state.last_progress = cycle;
      if (item.is_record)
        state.records++;
      else
        state.instructions++;
      if (!is_branch(item.instr))
        return "";
      predicted = item.is_record ? item.target : item.pc + 30'd1;
      result.update.kind = KIND_UPDATE;
      result.update.thread = 3'(t);
      result.update.pc = item.pc;
      result.update.target = is_cond(item.instr) ? alternate(item.pc, item.instr) : next;
      result.update.taken = taken;
      result.update.btype = 2'(branch_type(item.instr));
      result.update.hist = item.hist;
      result.update.cidx = item.cidx;
      result.update.hit = item.is_record ? 1'b1 : item.hit;
      result.update.ras = pointer;
      if (predicted == next) begin
        result.has_update = is_cond(item.instr);
        return "";
      end
      result.mispredict = 1;
      state.mispredicts++;
      result.has_resteer = 1;
      result.resteer = result.update;
      result.resteer.target = next;
      if (!taken) begin
        // a folded branch that falls through: plain resteer, then the update
        result.resteer.kind = KIND_RESTEER;
        result.has_update = 1;
      end else begin
        result.resteer.kind = KIND_RESTEER_UPDATE;
        if (!item.is_record && is_return(item.instr))
          result.resteer.ras = pointer - 4'd1;
        if (!item.is_record && is_call(item.instr))
          result.resteer.ras_push = 1;
      end
      return "";
    endfunction

    // Checks that hold for every fault group, on the correct path or not:
    // its fixed fields, and a burst of its line that ended with an error
    // response while the thread could have been waiting for it. The
    // return-stack pointer depends on the path, so take_fault checks it.
    function string check_fault(longint cycle, int t, dec_item_t item);
      logic [26:0] line;
      longint lo;
      bit found;
      if ($isunknown(item.pc) || $isunknown(item.ras))
        return "unknown fault address or return-stack pointer";
      if (item.instr !== 32'd0 || item.hist !== 4'd0 || item.hit !== 1'b0)
        return $sformatf("fault at %h carries instruction %h, history %h, hit %b",
                         {item.pc, 2'b00}, item.instr, item.hist, item.hit);
      if (item.alt !== item.pc + 30'd1 || item.cidx !== counter_index(item.pc, 4'd0))
        return $sformatf("fault at %h carries alternate address %h and counter index %h", {item.pc, 2'b00},
                         {item.alt, 2'b00}, item.cidx);
      line = line_of(item.pc);
      lo = fetched_after(t, cycle) - FAULT_JOIN_CYCLES;
      found = 0;
      if (error_ends.exists(line))
        foreach (error_ends[line][i])
          if (error_ends[line][i] >= lo && error_ends[line][i] <= cycle)
            found = 1;
      if (!found)
        return $sformatf("fault at %h with no failed burst of its line since the thread's restart",
                         {item.pc, 2'b00});
      return "";
    endfunction

    // A fault group on the correct path must name the thread's next address
    // and its return-stack pointer. Execute answers it with a resteer to the
    // same address and pointer, which retries the fetch in a new burst.
    function string take_fault(longint cycle, int t, dec_item_t item, output resolution_t result);
      ifu_thread_model state;
      state = thread_state[t];
      result = '{default: 0};
      if (state.faulted)
        return $sformatf("second fault at %h without a resteer", {item.pc, 2'b00});
      if (item.pc !== state.next_pc)
        return $sformatf("fault at %h, expected %h", {item.pc, 2'b00}, {state.next_pc, 2'b00});
      if (item.ras !== state.ras_ptr)
        return $sformatf("fault at %h carries return-stack pointer %0d, expected %0d", {item.pc, 2'b00},
                         item.ras, state.ras_ptr);
      state.faulted = 1;
      state.faults++;
      state.last_progress = cycle;
      result.has_resteer = 1;
      result.resteer.kind = KIND_RESTEER;
      result.resteer.thread = 3'(t);
      result.resteer.pc = item.pc;
      result.resteer.target = item.pc;
      result.resteer.ras = state.ras_ptr;
      return "";
    endfunction
  endclass

endpackage
