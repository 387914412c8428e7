// Top-level testbench of cieza_ifu
module cieza_ifu_tb;

  import ifu_model_pkg::*;
  import ifu_tb_pkg::*;
  import ifu_tb_programs::*;

  logic        clk;
  logic        rst_n;
  logic        axi_clk;
  logic        axi_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic [1:0]  dec_valid;
  logic        dec_fault;
  logic [2:0]  dec_thread;
  logic [31:0] dec_instr0;
  logic [31:0] dec_instr1;
  logic [29:0] dec_pc0;
  logic [29:0] dec_pc1;
  logic [29:0] dec_alt0;
  logic [29:0] dec_alt1;
  logic [3:0]  dec_hist0;
  logic [3:0]  dec_hist1;
  logic [3:0]  dec_ras0;
  logic [3:0]  dec_ras1;
  logic [11:0] dec_cidx0;
  logic [11:0] dec_cidx1;
  logic        dec_hit0;
  logic        dec_hit1;
  logic        dec_br_valid;
  logic [1:0]  dec_br_pos;
  logic [29:0] dec_br_pc;
  logic [31:0] dec_br_instr;
  logic [29:0] dec_br_target;
  logic [3:0]  dec_br_hist;
  logic [3:0]  dec_br_ras;
  logic [11:0] dec_br_cidx;
  logic        dec_ready;

  logic        ex_valid;
  logic [1:0]  ex_kind;
  logic [2:0]  ex_thread;
  logic [29:0] ex_pc;
  logic [29:0] ex_target;
  logic        ex_taken;
  logic [1:0]  ex_type;
  logic [3:0]  ex_hist;
  logic [11:0] ex_cidx;
  logic        ex_hit;
  logic [3:0]  ex_ras;
  logic        ex_ras_push;
  logic [2:0]  ex_op;

  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [31:0] m_axi_araddr;
  logic [0:0]  m_axi_arid;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic [3:0]  m_axi_arcache;
  logic [2:0]  m_axi_arprot;
  logic        m_axi_rvalid;
  logic        m_axi_rready;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic [0:0]  m_axi_rid;

  cieza_ifu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dec_valid     (dec_valid),
    .dec_fault     (dec_fault),
    .dec_thread    (dec_thread),
    .dec_instr0    (dec_instr0),
    .dec_instr1    (dec_instr1),
    .dec_pc0       (dec_pc0),
    .dec_pc1       (dec_pc1),
    .dec_alt0      (dec_alt0),
    .dec_alt1      (dec_alt1),
    .dec_hist0     (dec_hist0),
    .dec_hist1     (dec_hist1),
    .dec_ras0      (dec_ras0),
    .dec_ras1      (dec_ras1),
    .dec_cidx0     (dec_cidx0),
    .dec_cidx1     (dec_cidx1),
    .dec_hit0      (dec_hit0),
    .dec_hit1      (dec_hit1),
    .dec_br_valid  (dec_br_valid),
    .dec_br_pos    (dec_br_pos),
    .dec_br_pc     (dec_br_pc),
    .dec_br_instr  (dec_br_instr),
    .dec_br_target (dec_br_target),
    .dec_br_hist   (dec_br_hist),
    .dec_br_ras    (dec_br_ras),
    .dec_br_cidx   (dec_br_cidx),
    .dec_ready     (dec_ready),
    .ex_valid      (ex_valid),
    .ex_kind       (ex_kind),
    .ex_thread     (ex_thread),
    .ex_pc         (ex_pc),
    .ex_target     (ex_target),
    .ex_taken      (ex_taken),
    .ex_type       (ex_type),
    .ex_hist       (ex_hist),
    .ex_cidx       (ex_cidx),
    .ex_hit        (ex_hit),
    .ex_ras        (ex_ras),
    .ex_ras_push   (ex_ras_push),
    .ex_op         (ex_op),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rid     (m_axi_rid)
  );

  ifu_tb_axi_memory u_memory (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .rst_n         (rst_n),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rid     (m_axi_rid)
  );

  // clocks

  real period_ns;
  real axi_period_ns;
  string test_name;
  string test_names[$];
  int unsigned seed;
  longint cycle_limit;
  int earlier_errors;

  // stress runs axi_clk at a period that its seed picks
  function automatic real axi_period(string name);
    return name == "stress" ? 8.0 + real'(seed % 13) : 12.82;
  endfunction

  // A run can take several tests in sequence, as +test=refill+burst_last
  function automatic void split_tests(string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == "+") begin
        test_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    split_tests(test_name);
    test_name = test_names[0];
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 9.615;
    void'($value$plusargs("period_ns=%f", period_ns));
    axi_period_ns = axi_period(test_name);
    cycle_limit = 20000;
    earlier_errors = 0;
    bench = new(test_name, seed);
    clk = 1'b0;
    axi_clk = 1'b0;
    fork
      forever #(period_ns / 2.0 * 1ns) clk = ~clk;
      forever #(axi_period_ns / 2.0 * 1ns) axi_clk = ~axi_clk;
    join_none
  end

  // Both resets are asserted just after time 0, so that every flop sees
  // an edge of its reset.
  initial begin
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #(0.1ns);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (6) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  end

  // decode and execute side, one call per clk edge

  initial begin
    dec_ready = 1'b0;
    ex_valid = 1'b0;
    ex_kind = '0;
    ex_thread = '0;
    ex_pc = '0;
    ex_target = '0;
    ex_taken = 1'b0;
    ex_type = '0;
    ex_hist = '0;
    ex_cidx = '0;
    ex_hit = 1'b0;
    ex_ras = '0;
    ex_ras_push = 1'b0;
    ex_op = '0;
  end

  function automatic dec_sample_t sample();
    dec_sample_t s;
    s.valid = dec_valid;
    s.fault = dec_fault;
    s.thread = dec_thread;
    s.instr0 = dec_instr0;
    s.instr1 = dec_instr1;
    s.pc0 = dec_pc0;
    s.pc1 = dec_pc1;
    s.alt0 = dec_alt0;
    s.alt1 = dec_alt1;
    s.hist0 = dec_hist0;
    s.hist1 = dec_hist1;
    s.ras0 = dec_ras0;
    s.ras1 = dec_ras1;
    s.cidx0 = dec_cidx0;
    s.cidx1 = dec_cidx1;
    s.hit0 = dec_hit0;
    s.hit1 = dec_hit1;
    s.br_valid = dec_br_valid;
    s.br_pos = dec_br_pos;
    s.br_pc = dec_br_pc;
    s.br_instr = dec_br_instr;
    s.br_target = dec_br_target;
    s.br_hist = dec_br_hist;
    s.br_ras = dec_br_ras;
    s.br_cidx = dec_br_cidx;
    return s;
  endfunction

  always @(posedge clk) begin
    ex_packet_t drive;
    bit drive_valid;
    bit ready;
    if (bench != null && !bench.finished) begin
      bench.core_edge(rst_n, sample(), drive, drive_valid, ready);
      ex_valid <= drive_valid;
      ex_kind <= drive.kind;
      ex_thread <= drive.thread;
      ex_pc <= drive.pc;
      ex_target <= drive.target;
      ex_taken <= drive.taken;
      ex_type <= drive.btype;
      ex_hist <= drive.hist;
      ex_cidx <= drive.cidx;
      ex_hit <= drive.hit;
      ex_ras <= drive.ras;
      ex_ras_push <= drive.ras_push;
      ex_op <= drive.op;
      dec_ready <= ready;
      if (bench.errors >= bench.max_errors)
        end_run();
      else if (bench.cycle > cycle_limit) begin
        bench.fail($sformatf("watchdog: test still running after %0d cycles", cycle_limit));
        end_run();
      end
    end
  end

  function automatic void report_test();
    if (test_names.size() > 1)
      $display("test %s: %0d errors", test_name, bench.errors);
    $display("cycles %0d, instructions %0d, records %0d (%0d alone), discarded items %0d, AXI bursts %0d (%0d with errors)",
             bench.cycle, bench.instructions_total, bench.records_total, bench.lone_records,
             bench.discarded_items, bench.ar_handshakes, bench.error_bursts);
    if (bench.faults_total > 0 || bench.faults_discarded > 0)
      $display("fault groups %0d (%0d discarded), %0d against the bound, latency %0d to %0d cycles",
               bench.faults_total, bench.faults_discarded, bench.fault_bound_checked, bench.best_fault_latency,
               bench.worst_fault_latency);
  endfunction

  function automatic void end_run();
    int errors;
    if (bench.finished)
      return;
    bench.finished = 1;
    report_test();
    errors = earlier_errors + bench.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("testbench: %0d errors", errors);
    end
    $finish;
  endfunction

  // The next test of a run starts from a reset of both domains and a new
  // bench, as the first does at time 0. The old bench stops checking as
  // rst_n falls, so that neither bench judges the other test's traffic, and
  // axi_rst_n falls half a cycle before an edge of axi_clk, where the new
  // AXI agent is made.
  task automatic next_test(string name);
    @(negedge clk);
    report_test();
    earlier_errors += bench.errors;
    bench.finished = 1;
    rst_n = 1'b0;
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    test_name = name;
    axi_period_ns = axi_period(name);
    cycle_limit = 20000;
    bench = new(name, seed);
    repeat (6) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // test steps

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic void require(bit condition, string message);
    if (!condition)
      bench.fail(message);
  endfunction

  function automatic longint done(int thread);
    return bench.thread_instructions[thread];
  endfunction

  function automatic int seen(logic [31:0] address, bit records = 0);
    return bench.count_at(word_addr_t'(address >> 2), records);
  endfunction

  task automatic wait_instructions(int thread, longint count, int limit);
    longint target;
    target = done(thread) + count;
    for (int i = 0; i < limit && done(thread) < target; i++)
      step();
    require(done(thread) >= target, $sformatf("thread %0d did not reach %0d instructions in %0d cycles",
                                              thread, count, limit));
  endtask

  task automatic wait_request(int limit);
    int requests;
    requests = bench.ar_requests;
    for (int i = 0; i < limit && bench.ar_requests == requests; i++)
      step();
    require(bench.ar_requests > requests, "expected AXI request did not come");
  endtask

  task automatic wait_beat(int limit);
    int beats;
    beats = bench.beats_accepted;
    for (int i = 0; i < limit && !(bench.beats_accepted > beats && bench.bursts_outstanding > 0); i++)
      step();
    require(bench.bursts_outstanding > 0, "no burst in progress when one was expected");
  endtask

  // rst_n alone; the packet queued here is presented in the first cycle after release
  task automatic pulse_core_reset(int cycles, int thread, logic [31:0] address);
    @(negedge clk);
    rst_n = 1'b0;
    step(cycles - 1);
    bench.resteer(thread, address);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic void update(int thread, logic [31:0] pc, logic [31:0] target, bit taken, int btype,
                                 logic [3:0] hist, bit hit);
    ex_packet_t packet;
    packet = bench.blank(thread);
    packet.kind = KIND_UPDATE;
    packet.pc = pc[31:2];
    packet.target = target[31:2];
    packet.taken = taken;
    packet.btype = 2'(btype);
    packet.hist = hist;
    packet.cidx = counter_index(pc[31:2], hist);
    packet.hit = hit;
    bench.send(packet);
  endfunction

  // Code of odd threads sits at the top of the address space, so that
  // every fetch and return-stack address bit is exercised both ways.
  function automatic logic [31:0] home(int thread, logic [31:0] offset);
    return (thread % 2 == 1 ? 32'hffe0_0000 : 32'h0) + offset;
  endfunction

  // A reset pulse shorter than one cycle of its clock. It covers exactly one
  // rising edge and ends just after it, as a release synchronous to the
  // clock does. The packet queued here is presented in the first cycle
  // after the release.
  task automatic short_core_reset(int thread, logic [31:0] address);
    @(negedge clk);
    rst_n = 1'b0;
    bench.resteer(thread, address);
    @(posedge clk);
    #(1ns);
    rst_n = 1'b1;
  endtask

  task automatic short_axi_reset();
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    @(posedge axi_clk);
    #(1ns);
    axi_rst_n = 1'b1;
  endtask

  // tests

  task automatic test_workload();
    logic [31:0] entry[THREADS];
    longint started[THREADS];
    real rate;
    cycle_limit = 14000;

    // resteers, with loop exits that mispredict
    for (int t = 0; t < THREADS; t++)
      entry[t] = kernel(bench.image, home(t, 32'h2000 + 32'h400 * t), 20 + 6 * t, 2 + t % 2, 1);
    for (int t = 0; t < THREADS; t++)
      bench.resteer(t, entry[t]);
    step(6000);
    if (bench.qualified_resteers == 0)
      bench.fail("no resteer on a hit was measured");
    else
      $display("FIGURE resteer_cycles %0d", bench.worst_latency);
    $display("resteers measured %0d", bench.qualified_resteers);

    // steady state on trained hits
    for (int t = 0; t < THREADS; t++)
      entry[t] = sustained(bench.image, home(t, 32'h4000 + 32'h400 * t));
    for (int t = 0; t < THREADS; t++)
      bench.resteer(t, entry[t]);
    step(1500);
    for (int t = 0; t < THREADS; t++)
      started[t] = done(t);
    bench.open_window();
    step(2400);
    rate = bench.close_window();
    require(bench.ar_requests == bench.window_requests && bench.beats_accepted == bench.window_beats,
            "refill during the measured window");
    require(bench.window_resteers == 0 && bench.window_mispredicts == 0, "resteer during the measured window");
    require(bench.window_stalls == 0, "decode not ready during the measured window");
    for (int t = 0; t < THREADS; t++)
      require(done(t) - started[t] > 200, $sformatf("thread %0d ran only %0d instructions in the window", t,
                                                   done(t) - started[t]));
    $display("FIGURE decode_ipc %0.3f", rate);
    $display("window cycles %0d, instructions %0d, records %0d", bench.window_cycles, bench.window_instructions,
             bench.window_records);
    $display("decode cycles with two instructions %0d", bench.window_two);
    $display("decode cycles with one instruction %0d", bench.window_one);
    $display("decode cycles with no instruction %0d", bench.window_none);
  endtask

  task automatic test_single();
    logic [31:0] entry;
    real rate;
    cycle_limit = 5000;
    entry = straight(bench.image, 32'h2000, 64);
    bench.resteer(0, entry);
    wait_instructions(0, 3 * 256, 3500);
    bench.open_window();
    step(512);
    rate = bench.close_window();
    require(bench.ar_requests == bench.window_requests, "refill during the measured window");
    $display("FIGURE single_ipc %0.3f", rate);
    require(rate >= 1.99, "one thread on straight hits does not fill decode");
  endtask

  task automatic test_refill();
    logic [31:0] entry[THREADS];
    cycle_limit = 9000;
    bench.arready_percent = 40;
    bench.rvalid_percent = 50;
    bench.error_percent = 10;
    bench.ready_percent = 70;
    for (int t = 0; t < THREADS; t++)
      entry[t] = thrash(bench.image, home(t, 32'h4000 + 32'h100 * t), 4, 32'h2000, 8, 30 + 10 * t);
    for (int t = 0; t < THREADS; t++)
      bench.resteer(t, entry[t]);
    step(2000);

    // a resteer of a thread while its own line is being refilled
    for (int i = 0; i < 2 * THREADS; i++) begin
      wait_beat(400);
      bench.resteer(i % THREADS, entry[i % THREADS] + 32'h2000 * (i % 3));
      step(300);
    end
    step(1500);
    for (int t = 0; t < THREADS; t++)
      require(done(t) > 150, $sformatf("thread %0d ran only %0d instructions", t, done(t)));
    require(bench.error_bursts > 0, "no burst with an error response was sent");
    require(bench.ar_handshakes > 40, "too few refills");
  endtask

  // four lines of one set, and the code that visits them
  localparam logic [31:0] LINE_A = 32'h1000;
  localparam logic [31:0] LINE_B = 32'h3000;
  localparam logic [31:0] LINE_C = 32'h5000;
  localparam logic [31:0] LINE_D = 32'h7000;
  localparam logic [31:0] SPIN_X = 32'h9400;

  function automatic void set_programs();
    bench.image.org(LINE_A);
    bench.image.alu(7);
    bench.image.jump(LINE_B);
    bench.image.org(LINE_B);
    bench.image.alu(7);
    bench.image.jump(LINE_A);
    bench.image.org(LINE_C);
    bench.image.alu(7);
    bench.image.jump(SPIN_X);
    bench.image.org(LINE_D);
    bench.image.alu(7);
    bench.image.jump(SPIN_X);
    void'(spin(bench.image, SPIN_X));
  endfunction

  // lock A, try B (refused), then miss in the set with C
  task automatic lock_both_ways();
    int requests_a;
    int requests_b;
    int requests_c;
    requests_a = bench.requests_of(LINE_A);
    bench.configure(0, OP_LOCK, LINE_A);
    bench.configure(0, OP_LOCK, LINE_B);
    step(10);
    requests_b = bench.requests_of(LINE_B);
    requests_c = bench.requests_of(LINE_C);
    bench.resteer(1, LINE_C);
    step(400);
    require(bench.requests_of(LINE_C) > requests_c, "the miss in a set with one locked way was not served");
    require(bench.requests_of(LINE_B) > requests_b, "the unlocked way was not the victim");
    require(bench.requests_of(LINE_A) == requests_a, "the locked line was replaced");
  endtask

  task automatic test_locks();
    int requests_a;
    int requests_b;
    int requests_d;
    cycle_limit = 20000;
    set_programs();
    bench.resteer(0, LINE_A);
    bench.resteer(1, SPIN_X);
    step(1200);
    lock_both_ways();

    bench.resteer(1, LINE_C);
    step(400);

    // unlock A and lock B: the next miss replaces A
    requests_a = bench.requests_of(LINE_A);
    bench.configure(0, OP_UNLOCK, LINE_A);
    step(6);
    bench.configure(0, OP_LOCK, LINE_B);
    step(10);
    bench.resteer(1, LINE_C);
    step(400);
    require(bench.requests_of(LINE_A) > requests_a, "unlock did not free the way");

    // a lock of a line that is not in the cache does nothing, so all four
    // lines keep replacing each other
    bench.configure(0, OP_UNLOCK, LINE_B);
    step(6);
    bench.model.absent_lines[LINE_D[31:5]] = 1;
    bench.configure(0, OP_LOCK, LINE_D);
    step(10);
    requests_a = bench.requests_of(LINE_A);
    requests_b = bench.requests_of(LINE_B);
    requests_d = bench.requests_of(LINE_D);
    for (int i = 0; i < 3; i++) begin
      bench.resteer(1, LINE_D);
      step(150);
      bench.resteer(1, LINE_C);
      step(150);
    end
    require(bench.requests_of(LINE_D) > requests_d + 1, "a line locked while absent stayed");
    require(bench.requests_of(LINE_A) > requests_a && bench.requests_of(LINE_B) > requests_b,
            "a lock of an absent line locked another line");

    // invalidate drops every line and every lock
    requests_a = bench.requests_of(LINE_A);
    bench.configure(2, OP_INVALIDATE);
    step(1000);
    require(bench.requests_of(LINE_A) > requests_a, "invalidate left a line valid");
    bench.resteer(1, LINE_C);
    step(400);
    bench.resteer(1, LINE_D);
    step(400);

    lock_bursts();
    lru_order();
    lru_discarded();
    lock_race();
    no_lock_by_other_ops();
    write_slots();
  endtask

  // Lock and unlock writes at offsets around a resteer of thread 0, alone.
  // The target is the last slot of its group, so the first offer holds one
  // instruction and the next group is offered in the next cycle, where a
  // fetch moved by a cycle shows. The thread fetches in cycles 1 to 4 and a
  // write waits for cycle 5, so no offset may delay it. Packets for thread
  // 7, which have no effect, space the two.
  localparam logic [31:0] SLOT_CODE = 32'h1_c000;
  localparam logic [31:0] SLOT_LINE = 32'h1_c400;
  localparam int SLOT_OFFSETS[9] = '{-6, -5, -4, -3, -2, -1, 1, 2, 3};

  task automatic write_slots();
    logic [31:0] target;
    word_addr_t first;
    word_addr_t second;
    longint restart;
    string name;
    cycle_limit = bench.cycle + 2000;
    target = straight(bench.image, SLOT_CODE, 8) + 32'hc;
    first = word_addr_t'(target >> 2);
    second = first + 30'd1;
    void'(spin(bench.image, SLOT_LINE));
    bench.resteer(1, SLOT_LINE);
    bench.resteer(0, SLOT_CODE);
    step(200);

    // Thread 0 comes round its loop once before the trials, so that the
    // resteer after its first, untrained jump back falls outside them.
    for (int i = 0; i < 1000 && seen(SLOT_CODE) < 2; i++)
      step();
    require(seen(SLOT_CODE) >= 2, "thread 0 did not come round its loop before the trials");
    step(20);
    foreach (SLOT_OFFSETS[i]) begin
      for (int op = 0; op < 2; op++) begin
        name = op == 0 ? "lock" : "unlock";
        bench.configure(0, OP_STOP);
        bench.configure(1, OP_STOP);
        step(20);
        bench.offered_at.delete(first);
        bench.offered_at.delete(second);
        if (SLOT_OFFSETS[i] < 0) begin
          bench.configure(1, op == 0 ? OP_LOCK : OP_UNLOCK, SLOT_LINE);
          repeat (-SLOT_OFFSETS[i] - 1)
            bench.configure(7, 3'd7);
          bench.resteer(0, target);
        end else begin
          bench.resteer(0, target);
          repeat (SLOT_OFFSETS[i] - 1)
            bench.configure(7, 3'd7);
          bench.configure(1, op == 0 ? OP_LOCK : OP_UNLOCK, SLOT_LINE);
        end
        step(30);
        restart = bench.restart_at[0];
        require(bench.offered_at.exists(first) && bench.offered_at[first] == restart + 6 &&
                bench.offered_at.exists(second) && bench.offered_at[second] == restart + 7,
                $sformatf("%s %0d cycles from a resteer: offers %0d and %0d cycles after it, not 6 and 7",
                          name, SLOT_OFFSETS[i],
                          bench.offered_at.exists(first) ? bench.offered_at[first] - restart : -1,
                          bench.offered_at.exists(second) ? bench.offered_at[second] - restart : -1));
      end
    end
    bench.configure(0, OP_STOP);
    step(20);
  endtask

  // Stops, unlocks and reserved operations that name a cached line leave
  // it unlocked, so two later misses in its set replace it.
  localparam logic [31:0] NAMED_X = 32'hb100;
  localparam logic [31:0] NAMED_Y = 32'hd100;
  localparam logic [31:0] NAMED_Z = 32'hf100;

  task automatic no_lock_by_other_ops();
    int requests_x;
    void'(spin(bench.image, NAMED_X));
    void'(spin(bench.image, NAMED_Y));
    void'(spin(bench.image, NAMED_Z));
    bench.resteer(0, NAMED_X);
    step(150);
    bench.configure(1, OP_STOP, NAMED_X);
    bench.configure(0, OP_UNLOCK, NAMED_X);
    for (int op = 4; op < 8; op++)
      bench.configure(0, 3'(op), NAMED_X);
    step(20);
    bench.resteer(0, NAMED_Y);
    step(150);
    bench.resteer(0, NAMED_Z);
    step(150);
    requests_x = bench.requests_of(NAMED_X);
    bench.resteer(0, NAMED_X);
    step(150);
    require(seen(NAMED_X) > 0 && bench.requests_of(NAMED_X) > requests_x,
            "a stop, unlock or reserved operation locked the line it named");
    bench.configure(0, OP_STOP);
    step(20);
  endtask

  // Lines P and Q share set 0 and P was fetched last, so the next miss
  // there must replace Q. Thread 0 then spins on a line of tag 0 in a fresh
  // set and is stopped, after a different delay in each trial, which leaves
  // the unit with no fetch for a while. Cycles without a fetch are no use
  // of any line, and P must still hit after the miss.
  localparam logic [31:0] LRU_P = 32'h0000;
  localparam logic [31:0] LRU_Q = 32'h2000;
  localparam logic [31:0] LRU_R = 32'h4000;
  localparam logic [31:0] LRU_X = 32'h0100;

  task automatic lru_order();
    int requests_p;
    int visits_p;
    cycle_limit = bench.cycle + 8000;
    void'(spin(bench.image, LRU_P));
    void'(spin(bench.image, LRU_Q));
    void'(spin(bench.image, LRU_R));
    void'(spin(bench.image, LRU_X));
    for (int t = 0; t < THREADS; t++)
      bench.configure(t, OP_STOP);
    for (int trial = 0; trial < 4; trial++) begin
      bench.configure(0, OP_INVALIDATE);
      step(400);
      bench.resteer(0, LRU_Q);
      step(150);
      bench.resteer(0, LRU_P);
      step(150);
      bench.resteer(0, LRU_X);
      step(150 + trial);
      bench.configure(0, OP_STOP);
      step(50);
      requests_p = bench.requests_of(LRU_P);
      bench.resteer(0, LRU_R);
      step(150);
      visits_p = seen(LRU_P);
      bench.resteer(0, LRU_P);
      step(150);
      require(seen(LRU_P) > visits_p && seen(LRU_R) > 0, "the lines of the replacement check were not fetched");
      require(bench.requests_of(LRU_P) == requests_p,
              $sformatf("trial %0d: the line used last was replaced after cycles without a fetch", trial));
    end
  endtask

  // A one-group loop whose jump folds in slot 3 fetches the next two groups
  // behind it. The first is compared in the fold's cycle, and the second is
  // discarded before its compare, so it is no use of its line. The loop at
  // DISCARD_LOOP puts that second group in DISCARD_Q, the least recently
  // used line of its set, and the next miss there must still replace Q and
  // not P. The loop is trained before the invalidate, so that no unfolded
  // lap reaches Q.
  localparam logic [31:0] DISCARD_LOOP = 32'h0e00;
  localparam logic [31:0] DISCARD_Q = 32'h0e20;
  localparam logic [31:0] DISCARD_P = 32'h2e20;
  localparam logic [31:0] DISCARD_R = 32'h4e20;

  task automatic lru_discarded();
    int requests_p;
    int visits_p;
    int visits_loop;
    cycle_limit = bench.cycle + 8000;
    void'(spin(bench.image, DISCARD_LOOP));
    void'(spin(bench.image, DISCARD_Q));
    void'(spin(bench.image, DISCARD_P));
    void'(spin(bench.image, DISCARD_R));
    for (int t = 0; t < THREADS; t++)
      bench.configure(t, OP_STOP);
    bench.resteer(0, DISCARD_LOOP);
    step(300);
    for (int trial = 0; trial < 4; trial++) begin
      bench.configure(0, OP_INVALIDATE);
      step(400);
      bench.resteer(0, DISCARD_Q);
      step(150);
      bench.resteer(0, DISCARD_P);
      step(150);
      visits_loop = seen(DISCARD_LOOP + 32'hc, 1);
      bench.resteer(0, DISCARD_LOOP);
      step(150 + trial);
      bench.configure(0, OP_STOP);
      step(50);
      require(seen(DISCARD_LOOP + 32'hc, 1) > visits_loop + 20, "the loop ahead of the replacement set did not fold");
      requests_p = bench.requests_of(DISCARD_P);
      bench.resteer(0, DISCARD_R);
      step(150);
      visits_p = seen(DISCARD_P);
      bench.resteer(0, DISCARD_P);
      step(150);
      require(seen(DISCARD_P) > visits_p && seen(DISCARD_R) > 0, "the lines of the replacement check were not fetched");
      require(bench.requests_of(DISCARD_P) == requests_p,
              $sformatf("trial %0d: a group discarded before its tag compare counted as a use of its line", trial));
    end
  endtask

  // A lock of RACE_L and a miss of another thread on RACE_M in the same set,
  // at offsets from before the miss to after its refill has started. L is
  // the least recently used line there, so either the refill replaces L and
  // the lock has no effect, or the lock is written first and the refill
  // takes the other way. Either order is allowed, and the set must then
  // behave as that order says: a line still present is locked and outlives
  // two misses in each way, and a line that was replaced was never locked.
  // M must never inherit the lock.
  localparam logic [31:0] RACE_L = 32'h1e40;
  localparam logic [31:0] RACE_N = 32'h3e40;
  localparam logic [31:0] RACE_M = 32'h5e40;
  localparam logic [31:0] RACE_R = 32'h7e40;
  localparam int RACE_OFFSETS[10] = '{-40, -12, -6, -2, 0, 3, 6, 10, 16, 25};

  task automatic lock_race();
    int requests_l;
    int requests_m;
    bit replaced;
    int kept;
    kept = 0;
    cycle_limit = bench.cycle + 4000 + 2500 * $size(RACE_OFFSETS);
    void'(spin(bench.image, RACE_L));
    void'(spin(bench.image, RACE_N));
    void'(spin(bench.image, RACE_M));
    void'(spin(bench.image, RACE_R));
    for (int t = 0; t < THREADS; t++)
      bench.configure(t, OP_STOP);
    foreach (RACE_OFFSETS[i]) begin
      bench.resteer(0, i == 0 ? RACE_L : RACE_N);
      step(150);
      if (i == 0) begin
        bench.resteer(0, RACE_M);
        step(150);
        bench.resteer(0, RACE_R);
        step(150);
      end
      bench.configure(0, OP_INVALIDATE);
      step(400);
      bench.resteer(0, RACE_L);
      step(150);
      bench.resteer(0, RACE_N);
      step(150);
      bench.configure(0, OP_STOP);
      step(50);

      // The meeting. The reference model takes no side, because the order is
      // free, so the test checks the outcome itself.
      bench.model.absent_lines[RACE_L[31:5]] = 1;
      if (RACE_OFFSETS[i] < 0) begin
        bench.configure(0, OP_LOCK, RACE_L);
        step(-RACE_OFFSETS[i]);
        bench.resteer(1, RACE_M);
      end else begin
        bench.resteer(1, RACE_M);
        step(RACE_OFFSETS[i]);
        bench.configure(0, OP_LOCK, RACE_L);
      end
      step(200);
      bench.model.absent_lines.delete(RACE_L[31:5]);
      require(seen(RACE_M) > 0, $sformatf("offset %0d: the miss beside the lock was not served", RACE_OFFSETS[i]));
      bench.configure(1, OP_STOP);
      step(20);

      // which order took place
      requests_l = bench.requests_of(RACE_L);
      bench.resteer(0, RACE_L);
      step(150);
      replaced = bench.requests_of(RACE_L) > requests_l;
      if (!replaced)
        kept++;
      if (bench.trace)
        bench.note($sformatf("lock at offset %0d: line %s", RACE_OFFSETS[i], replaced ? "replaced" : "kept"));

      // two misses in each way
      requests_l = bench.requests_of(RACE_L);
      requests_m = bench.requests_of(RACE_M);
      for (int k = 0; k < 2; k++) begin
        bench.resteer(0, RACE_N);
        step(150);
        bench.resteer(0, RACE_R);
        step(150);
      end
      bench.resteer(0, RACE_M);
      step(150);
      bench.resteer(0, RACE_L);
      step(150);
      bench.configure(0, OP_STOP);
      step(20);
      require(bench.requests_of(RACE_M) > requests_m,
              $sformatf("offset %0d: the line of the miss beside the lock was never replaced", RACE_OFFSETS[i]));
      if (replaced)
        require(bench.requests_of(RACE_L) > requests_l,
                $sformatf("offset %0d: a lock that lost to the refill still locked the line", RACE_OFFSETS[i]));
      else
        require(bench.requests_of(RACE_L) == requests_l,
                $sformatf("offset %0d: a line that the refill spared was not locked", RACE_OFFSETS[i]));
    end
    $display("lock and miss in one set: the lock held at %0d of %0d offsets", kept, $size(RACE_OFFSETS));
    bench.configure(0, OP_INVALIDATE);
    step(400);
  endtask

  // Three locks close together, the third after a growing gap, so that it
  // meets each stage of the first two. The tour then fetches two other
  // lines of each third line's set ahead of it, and a third line that was
  // locked must not be requested again.
  localparam int BURSTS = 12;
  localparam logic [31:0] BURST_LINES = 32'ha000;
  localparam logic [31:0] SPIN_Y = 32'h9800;

  function automatic logic [31:0] burst_line(int trial, int member);
    return BURST_LINES + 32'h20 * (3 * trial + member);
  endfunction

  task automatic lock_bursts();
    logic [31:0] third;
    logic [31:0] next;
    int requests[BURSTS];
    int spins;
    void'(spin(bench.image, SPIN_Y));
    for (int i = 0; i < BURSTS; i++) begin
      third = burst_line(i, 2);
      next = i == BURSTS - 1 ? SPIN_Y : burst_line(i + 1, 0);
      tour_stop(bench.image, burst_line(i, 0), burst_line(i, 1));
      tour_stop(bench.image, burst_line(i, 1), third + 32'h2000);
      tour_stop(bench.image, third + 32'h2000, third + 32'h4000);
      tour_stop(bench.image, third + 32'h4000, third);
      tour_stop(bench.image, third, next);
    end
    for (int t = 2; t < THREADS; t++)
      bench.resteer(t, SPIN_X);
    bench.resteer(0, burst_line(0, 0));
    step(4500);
    require(seen(SPIN_Y) > 0, "the tour of burst lines did not finish");

    for (int i = 0; i < BURSTS; i++) begin
      bench.configure(i % THREADS, OP_LOCK, burst_line(i, 0));
      bench.configure(i % THREADS, OP_LOCK, burst_line(i, 1));
      step(1 + i);
      bench.configure(i % THREADS, OP_LOCK, burst_line(i, 2));
      step(40);
    end

    for (int i = 0; i < BURSTS; i++)
      requests[i] = bench.requests_of(burst_line(i, 2));
    bench.resteer(0, burst_line(0, 0));
    step(2);
    spins = seen(SPIN_Y);
    step(2500);
    require(seen(SPIN_Y) > spins, "the second tour of burst lines did not finish");
    for (int i = 0; i < BURSTS; i++)
      require(bench.requests_of(burst_line(i, 2)) == requests[i],
              $sformatf("the third lock of burst %0d had no effect", i));
  endtask

  task automatic test_config();
    logic [31:0] entry[THREADS];
    logic [31:0] jump_q;
    logic [31:0] spin_r;
    logic [31:0] spin_z;
    logic [31:0] spin_z2;
    logic [31:0] jump_n;
    logic [31:0] spin_n;
    int requests;
    cycle_limit = 9000;
    bench.ready_percent = 80;
    entry[0] = kernel(bench.image, 32'h2000, 12, 2, 1);
    entry[1] = spin(bench.image, 32'h2800);
    entry[2] = kernel(bench.image, 32'h3000, 9, 1, 1);
    spin_z = spin(bench.image, 32'h3800);
    spin_z2 = spin(bench.image, 32'h3840);
    jump_q = 32'h2c00;
    spin_r = spin(bench.image, 32'h2c40);
    bench.image.org(jump_q);
    bench.image.jump(spin_r);
    entry[3] = spin_z;
    entry[4] = kernel(bench.image, 32'h8000_5400, 7, 1, 1);
    entry[5] = spin(bench.image, 32'hffe0_3900);
    jump_n = 32'h2d00;
    spin_n = spin(bench.image, 32'h2d40);
    bench.image.org(jump_n);
    bench.image.jump(spin_n);
    for (int t = 0; t < THREADS; t++)
      bench.resteer(t, entry[t]);
    step(1500);

    // packets for a stopped thread act as for a running one
    bench.configure(1, OP_STOP);
    step(100);
    bench.configure(1, OP_STOP);
    update(1, jump_q, spin_r, 1, TYPE_JAL, 4'd0, 0);
    bench.configure(1, OP_LOCK, entry[1]);
    step(100);

    // thread numbers past the last thread and reserved operations do nothing
    requests = bench.ar_requests;
    bench.resteer(THREADS, 32'h6000);
    bench.resteer(7, 32'h6400);
    bench.configure(THREADS, OP_INVALIDATE);
    bench.configure(7, OP_INVALIDATE);
    bench.configure(7, OP_STOP);
    bench.configure(THREADS, OP_STOP);
    update(7, jump_n, spin_n, 1, TYPE_JAL, 4'd0, 0);
    bench.configure(0, 3'd5);
    bench.configure(2, 3'd7);
    step(300);
    require(bench.ar_requests == requests, "a packet for a missing thread or a reserved operation had an effect");

    // the update for a missing thread trained nothing, so the jump is first
    // seen as an instruction
    bench.resteer(5, jump_n);
    step(300);
    require(seen(jump_n) > 0, "the jump trained for a missing thread was not fetched");

    // a resteer starts the stopped thread, on a jump trained while it was stopped
    bench.resteer(1, jump_q);
    step(300);
    require(seen(jump_q, 1) > 0 && seen(jump_q) == 0, "update for a stopped thread did not train the TAC");

    // invalidate and, in the next cycle, a resteer to changed code
    bench.change_code(spin_z + 32'hc, encode_jal(5'd0, spin_z2 - (spin_z + 32'hc)));
    bench.configure(0, OP_INVALIDATE);
    bench.resteer(3, spin_z);
    step(1500);
    require(seen(spin_z2) > 0, "changed code was not fetched after the invalidate");

    // stop running threads, one of them while decode stalls
    bench.ready_percent = 0;
    step(3);
    bench.configure(0, OP_STOP);
    step(5);
    bench.ready_percent = 80;
    bench.configure(2, OP_STOP);
    step(300);
  endtask

  task automatic test_core_reset();
    logic [31:0] entry[THREADS];
    logic [31:0] miss_one;
    logic [31:0] miss_two;
    logic [31:0] fresh;
    longint progress[THREADS];
    cycle_limit = 20000;
    for (int t = 0; t < THREADS; t++)
      entry[t] = kernel(bench.image, home(t, 32'h2000 + 32'h400 * t), 10 + 3 * t, 1 + t % 2, 1);
    miss_one = straight(bench.image, 32'h6000, 8);
    miss_two = straight(bench.image, 32'h6400, 8);
    for (int t = 0; t < THREADS; t++)
      bench.resteer(t, entry[t]);
    step(1500);

    // rst_n while a request waits for m_axi_arready; a packet during reset is ignored
    bench.hold_arready = 1;
    bench.resteer(0, miss_one);
    wait_request(200);
    step(3);
    @(negedge clk);
    rst_n = 1'b0;
    bench.resteer(2, entry[2]);
    step(4);
    bench.rvalid_percent = 0;
    bench.hold_arready = 0;
    step(20);
    bench.resteer(0, entry[0]);
    @(negedge clk);
    rst_n = 1'b1;

    // the beats of the burst accepted during reset come after it and must be dropped
    step(30);
    bench.rvalid_percent = 100;
    step(1200);
    require(done(0) > 0 && seen(entry[0]) > 0, "thread 0 did not restart after rst_n");

    // rst_n during a burst
    bench.resteer(1, entry[1]);
    step(800);
    bench.rvalid_percent = 25;
    bench.resteer(1, miss_two);
    wait_beat(400);
    bench.rvalid_percent = 0;
    pulse_core_reset(12, 3, entry[3]);
    step(30);
    bench.rvalid_percent = 100;
    step(1500);
    require(seen(entry[3]) > 0, "thread 3 did not restart after rst_n");

    // Pulses shorter than a cycle: one while a request waits for
    // m_axi_arready, the others at different points of a burst. Every
    // thread restarts in the first cycles after each release.
    for (int i = 0; i < 5; i++) begin
      for (int t = 0; t < THREADS; t++)
        if (t != 3 || i > 0)
          bench.resteer(t, entry[t]);
      step(300);
      fresh = straight(bench.image, 32'h6800 + 32'h100 * i, 4);
      bench.hold_arready = i == 0;
      bench.rvalid_percent = 30;
      bench.resteer(i % THREADS, fresh);
      if (i == 0) begin
        wait_request(200);
        step(2);
      end else begin
        wait_beat(400);
        step(i - 1);
      end
      for (int t = 0; t < THREADS; t++)
        progress[t] = done(t);
      short_core_reset((i + 1) % THREADS, entry[(i + 1) % THREADS]);
      for (int t = 0; t < THREADS; t++)
        if (t != (i + 1) % THREADS)
          bench.resteer(t, t == i % THREADS ? fresh : entry[t]);
      step(10);
      bench.hold_arready = 0;
      bench.rvalid_percent = 100;
      step(2000);
      for (int t = 0; t < THREADS; t++)
        require(done(t) > progress[t] + 20, $sformatf("thread %0d stalled after a short rst_n pulse", t));
      require(seen(fresh) > 0, "the line missed before a short rst_n pulse was never fetched");
    end

    reset_edges();
  endtask

  // rst_n placed against the edges of axi_clk. Each part starts from a
  // reset, so the crossing FIFOs' pointers start from zero.
  localparam logic [31:0] EDGE_BEFORE = 32'h6de0;
  localparam logic [31:0] EDGE_FIRST = 32'h6e00;
  localparam logic [31:0] EDGE_SECOND = 32'h6e40;
  localparam logic [31:0] EDGE_THIRD = 32'h6f00;

  task automatic reset_edges();
    int bursts;
    int requests;
    int beats;
    cycle_limit = bench.cycle + 6000;
    void'(spin(bench.image, EDGE_BEFORE));
    void'(spin(bench.image, EDGE_FIRST));
    void'(spin(bench.image, EDGE_SECOND));
    void'(spin(bench.image, EDGE_THIRD));
    bench.hold_arready = 0;
    bench.rvalid_percent = 100;
    for (int t = 0; t < THREADS; t++)
      bench.configure(t, OP_STOP);
    step(100);

    // An odd number of bursts after a reset leaves both beat pointers at 4,
    // which a stale read pointer on the AXI side would take for a full
    // FIFO. Before its jump is trained the loop may also fetch the next
    // line, and the loop in the line below then adds the missing burst.
    // The second rst_n falls just after an edge of axi_clk and covers five
    // more, so that m_axi_rready is judged at the fourth and fifth.
    pulse_core_reset(4, 0, EDGE_FIRST);
    bursts = bench.ar_handshakes;
    step(1400);
    if ((bench.ar_handshakes - bursts) % 2 == 0) begin
      bench.resteer(0, EDGE_BEFORE);
      step(200);
    end
    require(seen(EDGE_FIRST) > 0 && (bench.ar_handshakes - bursts) % 2 == 1,
            $sformatf("%0d bursts after rst_n, where an odd number was wanted", bench.ar_handshakes - bursts));
    @(posedge axi_clk);
    #(1ns);
    rst_n = 1'b0;
    step(7);
    bench.resteer(0, EDGE_SECOND);
    @(negedge clk);
    rst_n = 1'b1;

    // A pulse between two edges of axi_clk, just after the second beat of a
    // burst is taken. The last two beats come at the next two edges and
    // belong to the refill that the pulse abandoned, so the line must then
    // be filled by one new burst.
    beats = bench.beats_accepted;
    for (int i = 0; i < 3000 && !(bench.beats_accepted > beats && bench.beats_accepted % 4 == 2); i++) begin
      @(posedge axi_clk);
      #(1ns);
    end
    require(bench.beats_accepted % 4 == 2 && bench.bursts_outstanding > 0, "no burst of thread 0 in progress");
    requests = bench.requests_of(EDGE_SECOND);
    rst_n = 1'b0;
    bench.resteer(0, EDGE_SECOND);
    @(posedge clk);
    #(1ns);
    rst_n = 1'b1;
    step(1400);
    require(seen(EDGE_SECOND) > 0, "the line abandoned by a short rst_n pulse was never fetched");
    require(bench.requests_of(EDGE_SECOND) == requests + 1,
            $sformatf("the line abandoned by a short rst_n pulse took %0d bursts after it, not one",
                      bench.requests_of(EDGE_SECOND) - requests));
    bench.resteer(0, EDGE_THIRD);
    step(200);
    require(seen(EDGE_THIRD) > 0 && bench.requests_of(EDGE_THIRD) == 1,
            "the next line after a short rst_n pulse was not filled by one burst");
  endtask

  task automatic test_axi_reset();
    logic [31:0] entry[THREADS];
    logic [31:0] missing;
    logic [31:0] fresh;
    logic [31:0] early;
    longint progress[THREADS];
    cycle_limit = 12000;
    entry[0] = kernel(bench.image, 32'h2000, 14, 2, 1);
    entry[1] = kernel(bench.image, 32'h2400, 11, 1, 1);
    set_programs();
    entry[2] = LINE_A;
    entry[3] = SPIN_X;
    entry[4] = kernel(bench.image, 32'hffe0_2c00, 9, 1, 1);
    entry[5] = kernel(bench.image, 32'h8000_3c00, 5, 2, 1);
    missing = LINE_C;
    fresh = 32'h6800;
    bench.image.org(fresh);
    bench.image.alu(15);
    bench.image.jump(entry[1]);
    for (int t = 0; t < THREADS; t++)
      bench.resteer(t, entry[t]);
    step(2500);

    // thread 3 misses in the set that thread 2 keeps hot
    bench.rvalid_percent = 20;
    bench.resteer(3, missing);
    wait_beat(400);
    progress[0] = done(0);
    progress[1] = done(1);
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (40) @(negedge axi_clk);
    require(done(0) > progress[0] + 8 && done(1) > progress[1] + 8, "threads on hits stalled during axi_rst_n");
    bench.rvalid_percent = 100;
    axi_rst_n = 1'b1;
    bench.resteer(1, fresh);
    step(1000);
    require(bench.requests_of(missing) >= 2, "the abandoned line was not requested again");
    require(seen(missing) > 0, "thread 3 never got its line");
    require(seen(fresh) > 0, "the fetch after axi_rst_n was not served");

    // Pulses shorter than an AXI cycle: one while a request waits for
    // m_axi_arready, the others at different points of a burst, each
    // followed at once by another miss
    for (int i = 0; i < 5; i++) begin
      fresh = straight(bench.image, 32'h7400 + 32'h100 * i, 4);
      early = straight(bench.image, 32'h7480 + 32'h100 * i, 4);
      bench.hold_arready = i == 0;
      bench.rvalid_percent = 30;
      bench.resteer(3, fresh);
      if (i == 0) begin
        wait_request(200);
        step(2);
      end else begin
        wait_beat(400);
        step(i - 1);
      end
      for (int t = 0; t < THREADS; t++)
        progress[t] = done(t);
      short_axi_reset();
      bench.resteer(5 - i % 2, early);
      bench.hold_arready = 0;
      step(10);
      bench.rvalid_percent = 100;
      step(600);
      for (int t = 0; t < THREADS; t++)
        require(done(t) > progress[t] + 20, $sformatf("thread %0d stalled after a short axi_rst_n pulse", t));
      require(seen(fresh) > 0 && seen(early) > 0, "a line missed around a short axi_rst_n pulse was never fetched");
      bench.resteer(3, SPIN_X);
      bench.resteer(5 - i % 2, entry[5 - i % 2]);
      step(100);
    end
  endtask

  task automatic test_review_fetch();
    logic [31:0] entry[THREADS];
    logic [31:0] spin_at[THREADS];
    logic [31:0] quiet[THREADS];
    logic [31:0] missing;
    logic [31:0] unseen;
    int requests_c;
    real rate;
    cycle_limit = 16000;

    // one thread on straight hits fills decode
    entry[0] = straight(bench.image, 32'h2000, 64);
    bench.resteer(0, entry[0]);
    wait_instructions(0, 3 * 256, 3500);
    bench.open_window();
    step(512);
    rate = bench.close_window();
    $display("one-thread decode rate %0.3f", rate);
    require(rate >= 1.99, "one thread on straight hits does not fill decode");

    // one-group folded loops: 0.75, 1.5 and 2.0 instructions per cycle for
    // one, two and four running threads
    spin_rates();

    // An offer does not wait for dec_ready, so the resteer bound holds
    // while decode stalls and no other thread holds the output.
    for (int i = 0; i < 4; i++) begin
      bench.ready_percent = 0;
      step(1 + i);
      bench.restart_limit[0] = 7;
      bench.resteer(0, entry[0] + 32'h40 * i);
      step(12);
      require(bench.restart_limit[0] == 0, "no offer within 7 cycles of a resteer while decode stalled");
      bench.ready_percent = 100;
      step(20);
    end

    // resteers on hits while another thread refills
    entry[0] = kernel(bench.image, 32'h2800, 16, 2, 1);
    entry[1] = thrash(bench.image, 32'h4000, 4, 32'h2000, 8, 40);
    bench.rvalid_percent = 30;
    bench.resteer(0, entry[0]);
    bench.resteer(1, entry[1]);
    step(1200);
    for (int i = 0; i < 6; i++) begin
      wait_beat(400);
      bench.restart_limit[0] = 7;
      bench.resteer(0, entry[0]);
      step(30 + 7 * i);
    end
    bench.configure(0, OP_INVALIDATE);
    bench.resteer(0, entry[0]);
    step(100);
    bench.resteer(0, entry[0]);
    step(1200);

    // the victim line is fetched while it is refilled
    set_programs();
    bench.configure(1, OP_STOP);
    bench.resteer(2, LINE_A);
    bench.resteer(3, SPIN_X);
    step(800);
    bench.rvalid_percent = 25;
    bench.resteer(3, LINE_C);
    step(500);
    require(seen(LINE_C) > 0, "thread 3 never got its line");

    // a miss while every other thread spins on a folded loop of hits
    bench.rvalid_percent = 100;
    for (int t = 1; t < THREADS; t++) begin
      spin_at[t] = spin(bench.image, 32'h3800 + 32'h40 * t);
      bench.resteer(t, spin_at[t]);
    end
    step(800);
    unseen = straight(bench.image, 32'h6c00, 4);
    bench.restart_limit[0] = 150;
    bench.resteer(0, unseen);
    step(400);
    require(seen(unseen) > 0, "the refill starved behind spinning threads");

    // a lock behind the same spinning threads acts before a miss 30 cycles
    // later in its set
    bench.resteer(0, LINE_C);
    step(200);
    bench.resteer(0, LINE_D);
    step(200);
    requests_c = bench.requests_of(LINE_C);
    bench.configure(0, OP_LOCK, LINE_C);
    step(30);
    bench.resteer(0, LINE_A);
    step(600);
    bench.resteer(0, LINE_C);
    step(200);
    require(bench.requests_of(LINE_C) == requests_c, "the lock was not written behind spinning threads");
    require(bench.requests_of(LINE_B) > 1, "the lines of the locked set did not compete");

    // restarts beside a held offer, on code that was run through once
    cycle_limit = bench.cycle + 2000;
    stop_all();
    for (int t = 0; t < THREADS; t++)
      quiet[t] = straight(bench.image, 32'h1_1000 + 32'h100 * t, 16);
    bench.resteer(1, quiet[1]);
    bench.resteer(2, quiet[2]);
    bench.resteer(4, quiet[4]);
    step(1000);
    held_restarts(quiet);
  endtask

  function automatic void stop_all();
    for (int t = 0; t < THREADS; t++)
      bench.configure(t, OP_STOP);
  endfunction

  task automatic expect_latency(int thread, int cycles, string what);
    require(bench.last_latency[thread] == cycles,
            $sformatf("%s: thread %0d offered %0d cycles after its resteer, expected %0d", what, thread,
                      bench.last_latency[thread], cycles));
  endtask

  // Resteers of threads 1 and 4 in consecutive cycles while decode holds
  // thread 2's offer in the fifth cycle after the first. The restarting
  // threads must be offered in the order of their resteers, each one cycle
  // late. Decode's last choice is thread 2, so a round-robin among the
  // restarting threads would take thread 4 first. Decode also holds the
  // three cycles before the first resteer, which do not count, so that
  // thread 2's queue is full and it has an offer in the fifth cycle. That is
  // the cycle in which thread 1's first group would load the output register.
  task automatic held_restarts(logic [31:0] quiet[THREADS]);
    longint held;
    cycle_limit = bench.cycle + 2000;
    stop_all();
    step(40);
    bench.resteer(1, quiet[1]);
    bench.resteer(2, quiet[2]);
    bench.resteer(4, quiet[4]);
    step(400);
    for (int i = 0; i < 4; i++) begin
      bench.configure(1, OP_STOP);
      bench.configure(4, OP_STOP);
      step(20);
      bench.last_latency[1] = -1;
      bench.last_latency[4] = -1;
      bench.ready_percent = 0;
      step(3);
      bench.resteer(1, quiet[1] + 32'h40 * i);
      bench.resteer(4, quiet[4] + 32'h40 * i);
      bench.ready_percent = 100;
      step(5);
      bench.ready_percent = 0;
      step(1);
      bench.ready_percent = 100;
      held = bench.held_count;
      step(1);
      require(bench.held_count == held + 1, "decode held no offer in the fifth cycle after the first resteer");
      step(14);
      require(bench.restart_at[1] + bench.last_latency[1] < bench.restart_at[4] + bench.last_latency[4],
              "thread 4 was offered ahead of thread 1, whose resteer came first");
      expect_latency(1, 7, "first of two resteers beside a held offer");
      expect_latency(4, 7, "second of two resteers beside a held offer");
    end
    stop_all();
    step(20);
  endtask

  task automatic spin_rates();
    int counts[3] = '{1, 2, 4};
    real expected[3] = '{0.75, 1.5, 2.0};
    real rate;
    for (int t = 0; t < THREADS; t++)
      void'(spin(bench.image, 32'h5c00 + 32'h40 * t));
    for (int i = 0; i < 3 + THREADS; i++) begin
      // after the three counts, each thread alone
      for (int t = 0; t < THREADS; t++)
        if (i < 3 ? t < counts[i] : t == i - 3)
          bench.resteer(t, 32'h5c00 + 32'h40 * t);
        else
          bench.configure(t, OP_STOP);
      step(i < 3 ? 300 : 200);
      bench.open_window();
      step(i < 3 ? 400 : 200);
      rate = bench.close_window();
      if (i < 3)
        $display("one-group loops on %0d threads: %0.3f per cycle", counts[i], rate);
      require(rate >= expected[i < 3 ? i : 0] - 0.02,
              $sformatf("one-group loops: run %0d at %0.3f per cycle, not %0.2f", i, rate, expected[i < 3 ? i : 0]));
    end
    for (int t = 1; t < THREADS; t++)
      bench.configure(t, OP_STOP);
    bench.resteer(0, 32'h2000);
    step(100);
  endtask

  task automatic test_review_branch();
    logic [31:0] nest;
    logic [31:0] chain;
    logic [31:0] waiting;
    logic [31:0] back;
    logic [31:0] stale;
    logic [31:0] old_target;
    logic [31:0] new_target;
    logic [31:0] base[THREADS];
    logic [31:0] typed;
    logic [31:0] other;
    int plain;
    cycle_limit = 30000;
    bench.ready_percent = 75;
    nest = nested(bench.image, 32'h2000, 20);
    chain = chains(bench.image, 32'h3000);
    waiting = waiting_records(bench.image, 32'h3800, 8);
    back = return_to_branch(bench.image, 32'h4000);
    bench.resteer(0, nest);
    bench.resteer(1, chain);
    bench.resteer(2, waiting);
    bench.resteer(3, back);
    bench.resteer(4, nested(bench.image, 32'hffff_c400, 20));
    bench.resteer(5, recursion(bench.image, 32'h8020_6c00, 18, 30));
    step(6000);
    require(seen(32'h2100 + 32'h20 * 15 + 32'hc, 1) > 0, "deep calls were never folded");
    require(seen(32'h2100 + 32'h20 * 19 + 32'h1c, 1) > 0, "the deepest return was never folded");
    require(bench.mispredicts_at(word_addr_t'((32'h2100 + 32'h20 * 3 + 32'h1c) >> 2)) > 0,
            "no return past the stack depth was mispredicted");
    require(seen(chain + 32'h40, 1) > 0 && seen(chain + 32'h80, 1) > 0, "back-to-back branches were not folded");
    require(bench.lone_records > 0, "no record was sent alone");
    require(seen(waiting + 32'hc, 1) > 0 && seen(waiting + 32'h20) > 0, "records never met a branch");
    require(seen(back + 32'h8c, 1) > 0 && seen(back + 32'h10) > 0, "the return before a branch was not folded");

    // resteer onto a folded jump, on a hit
    bench.ready_percent = 100;
    step(20);
    for (int i = 0; i < 4; i++) begin
      bench.restart_limit[1] = 7;
      bench.resteer(1, chain + 32'h40);
      step(40 + 3 * i);
    end

    // every thread calls deeper than its return stack, high in the address space
    bench.ready_percent = 85;
    for (int t = 0; t < THREADS; t++) begin
      base[t] = 32'hffff_8000 - 32'h400 * t;
      bench.resteer(t, nested(bench.image, base[t], 20));
    end
    step(6000);
    for (int t = 0; t < THREADS; t++)
      require(seen(base[t] + 32'h100 + 32'h20 * 19 + 32'h1c, 1) > 0,
              $sformatf("thread %0d never folded its deepest return", t));

    // every thread leaves calls at random depths
    for (int t = 0; t < THREADS; t++) begin
      base[t] = 32'h7fe0_7000 + 32'h400 * t;
      bench.resteer(t, recursion(bench.image, base[t], 18, 10 + 4 * t));
    end
    step(6000);
    for (int t = 0; t < THREADS; t++)
      require(seen(base[t] + 32'h40 + 32'h20 * 6 + 32'h10, 1) > 0,
              $sformatf("thread %0d never folded a return at depth 7", t));
    for (int t = 0; t < THREADS; t++)
      bench.configure(t, OP_STOP);
    step(20);

    // A TAC entry whose type no longer matches the opcode in its slot does
    // not fold: a jump becomes an ALU operation (way 0), an indirect jump
    // (way 1) and a conditional branch (way 0).
    typed = 32'h5600;
    other = 32'h7600;
    void'(spin(bench.image, typed));
    bench.image.alu(3);
    bench.image.jump(typed);
    void'(spin(bench.image, other));
    bench.resteer(0, typed);
    step(300);
    require(seen(typed + 32'hc, 1) > 0, "the jump was not folded before its opcode changed");
    for (int v = 0; v < 3; v++) begin
      bench.configure(0, OP_STOP);
      bench.configure(1, OP_STOP);
      plain = seen(typed + 32'hc);
      case (v)
        0: bench.change_code(typed + 32'hc, encode_addi(5'd9, 5'd9, 12'd1));
        1: begin
          bench.image.indirect[word_addr_t'((typed + 32'hc) >> 2)] = word_addr_t'((typed + 32'h10) >> 2);
          bench.change_code(typed + 32'hc, encode_jalr(5'd0, 5'd7, 12'd0));
        end
        default: begin
          bench.image.behaviour[word_addr_t'((typed + 32'hc) >> 2)] = '{OUTCOME_NEVER, 0, 1};
          bench.change_code(typed + 32'hc, encode_cond(3'b001, 5'd10, 5'd0, 32'd8));
        end
      endcase
      bench.configure(0, OP_INVALIDATE);
      if (v == 1) begin
        bench.resteer(1, other);
        step(500);
      end
      bench.resteer(0, typed);
      step(500);
      require(seen(typed + 32'hc) > plain, $sformatf("opcode change %0d: the instruction never reached decode", v));
    end

    // new code where the TAC holds the old target
    stale = 32'h4800;
    old_target = 32'h4840;
    new_target = 32'h4880;
    bench.image.org(old_target);
    bench.image.alu(3);
    bench.image.jump(stale);
    bench.image.org(new_target);
    bench.image.alu(3);
    bench.image.jump(stale);
    bench.image.org(stale);
    bench.image.alu(1);
    bench.image.jump(old_target);
    bench.resteer(3, stale);
    step(300);
    require(seen(stale + 32'h4, 1) > 0, "the jump was not folded before the change");
    bench.change_code(stale + 32'h4, encode_jal(5'd0, new_target - (stale + 32'h4)));
    bench.configure(0, OP_INVALIDATE);
    bench.resteer(3, stale);
    step(1200);
    require(bench.mispredicts_at(word_addr_t'((stale + 32'h4) >> 2)) > 0, "the stale target was not seen");
    require(seen(new_target) > 0, "the new target was never reached");

    indirect_folds();
    link_writes();
    full_record_queue();
  endtask

  // Indirect jumps in every slot, each slot in two lines of one set and so
  // in both ways, and an indirect call with its return fold to the TAC's
  // target once trained. The two lines of a set share TAC entries, so one
  // uses its first group and the other its second.
  localparam logic [31:0] INDIRECT = 32'h0001_8000;

  function automatic logic [31:0] indirect_group(int index);
    return INDIRECT + 32'h2000 * (index / 4) + 32'h20 * (index % 4) + 32'h10 * (index / 4);
  endfunction

  task automatic indirect_folds();
    logic [31:0] jump_at[8];
    for (int t = 0; t < THREADS; t++)
      bench.configure(t, OP_STOP);
    for (int g = 0; g < 8; g++) begin
      bench.image.org(indirect_group(g));
      bench.image.alu(g % 4);
      jump_at[g] = bench.image.here();
      bench.image.indirect_jump(g == 7 ? INDIRECT + 32'h100 : indirect_group(g + 1), 0);
    end
    bench.image.org(INDIRECT + 32'h100);
    bench.image.alu(3);
    bench.image.indirect_jump(INDIRECT + 32'h140, 1);
    bench.image.org(INDIRECT + 32'h140);
    bench.image.alu(3);
    bench.image.ret();
    bench.image.org(INDIRECT + 32'h110);
    bench.image.alu(3);
    bench.image.jump(INDIRECT);
    bench.resteer(0, INDIRECT);
    step(1000);
    for (int g = 0; g < 8; g++)
      require(seen(jump_at[g], 1) > 0, $sformatf("a trained indirect jump at %h was not folded", jump_at[g]));
    require(seen(INDIRECT + 32'h10c, 1) > 0, "a trained indirect call was not folded");
    require(seen(INDIRECT + 32'h14c, 1) > 0, "the return of an indirect call was not folded");
    bench.configure(0, OP_STOP);
    step(20);
  endtask

  // A resteer after a call that was not folded writes its return address
  // at the new top of the stack, and no other entry. Every thread folds
  // CHAIN_DEPTH calls, spins at the deepest level and is then resteered as
  // execute does after an unfolded call there. The folded returns that
  // follow read every other entry, and none may mispredict. Two pointer
  // bases put the link write and the live entries on every index.
  localparam int CHAIN_DEPTH = 15;

  function automatic logic [31:0] chain_level(logic [31:0] base, int level);
    return base + 32'h40 + 32'h20 * level;
  endfunction

  task automatic link_writes();
    logic [31:0] base[THREADS];
    logic [31:0] call_site;
    logic [31:0] leaf;
    logic [3:0] pointer_base;
    int missed[THREADS];
    int homes[THREADS];
    ex_packet_t packet;
    cycle_limit = bench.cycle + 16000;
    for (int t = 0; t < THREADS; t++)
      bench.configure(t, OP_STOP);
    step(20);
    for (int t = 0; t < THREADS; t++)
      base[t] = call_chain(bench.image, home(t, 32'h0001_4000 + 32'h400 * t), CHAIN_DEPTH);

    for (int pass = 0; pass < 3; pass++) begin
      pointer_base = pass == 2 ? 4'd8 : 4'd0;
      for (int t = 0; t < THREADS; t++)
        bench.resteer(t, base[t], pointer_base);
      step(pass == 0 ? 2500 : 300);

      for (int t = 0; t < THREADS; t++) begin
        missed[t] = 0;
        for (int level = 0; level < CHAIN_DEPTH; level++)
          missed[t] += bench.mispredicts_at(word_addr_t'((chain_level(base[t], level) + 32'h1c) >> 2));
        homes[t] = seen(base[t] + 32'h20);
        call_site = chain_level(base[t], CHAIN_DEPTH - 1) + 32'hc;
        bench.model.thread_state[t].call_stack.push_back(word_addr_t'((call_site + 32'h4) >> 2));
        packet = bench.blank(t);
        packet.kind = KIND_RESTEER;
        packet.pc = call_site[31:2];
        leaf = chain_level(base[t], CHAIN_DEPTH);
        packet.target = leaf[31:2];
        packet.ras = pointer_base + 4'(CHAIN_DEPTH);
        packet.ras_push = 1;
        bench.send(packet);
      end
      step(pass == 0 ? 1500 : 300);

      for (int t = 0; t < THREADS; t++) begin
        require(seen(base[t] + 32'h20) > homes[t],
                $sformatf("thread %0d did not return through its call chain", t));
        if (pass == 0)
          continue;
        for (int level = 0; level < CHAIN_DEPTH; level++)
          missed[t] -= bench.mispredicts_at(word_addr_t'((chain_level(base[t], level) + 32'h1c) >> 2));
        require(missed[t] == 0, $sformatf("thread %0d mispredicted %0d returns after a link write (pointer base %0d)",
                                          t, -missed[t], pointer_base));
      end
    end
  endtask

  // One thread folds a chain of jumps with a single instruction per lap, so
  // its record queue fills while at most one instruction is queued, and it
  // cannot fetch until decode takes a record. Five threads stream beside it
  // with two or more instructions queued. A full record queue ranks the
  // thread in the second class, where at most THREADS - 1 transfers of other
  // threads come before its own. The interface gives no figure for the time
  // that the queue takes to fill again, so we allow a generous 64 cycles
  // between two transfers of the thread, with decode always ready and no
  // packet for it in the window.
  localparam logic [31:0] RECORD_CHAIN = 32'h0002_0000;
  localparam int RECORD_JUMPS = 8;
  localparam int RECORD_GAP = 64;
  localparam int RECORD_LAP = 400;
  localparam int RECORD_THREAD = 3;

  task automatic full_record_queue();
    logic [31:0] chain;
    longint items;
    longint last_transfer;
    longint worst_gap;
    longint records_before;
    longint instructions_before;
    longint started[THREADS];
    logic [31:0] tail;
    int tail_count;
    int laps;
    cycle_limit = bench.cycle + 8000;
    bench.ready_percent = 100;
    for (int t = 0; t < THREADS; t++)
      bench.configure(t, OP_STOP);
    step(20);
    chain = record_chain(bench.image, RECORD_CHAIN, RECORD_JUMPS);
    for (int t = 0; t < THREADS; t++)
      if (t != RECORD_THREAD)
        bench.resteer(t, straight(bench.image, home(t, 32'h0002_4200 + 32'h400 * t), 8));
    bench.resteer(RECORD_THREAD, chain);
    step(2000);
    require(seen(chain + 32'h20 * (RECORD_JUMPS - 1), 1) > 0, "the chain of jumps was not folded");

    // The measured window opens and closes just after a transfer of the
    // chain's tail instruction. A lap's head record then falls inside it
    // exactly when its tail does, wherever the window starts.
    tail = chain + 32'h20 * RECORD_JUMPS;
    tail_count = seen(tail);
    for (int i = 0; i < RECORD_LAP && seen(tail) == tail_count; i++)
      step();
    require(seen(tail) > tail_count, "no lap of the chain ended before the window");
    for (int t = 0; t < THREADS; t++)
      started[t] = done(t);
    records_before = seen(chain, 1);
    instructions_before = seen(tail);
    items = bench.thread_items[RECORD_THREAD];
    last_transfer = bench.cycle;
    worst_gap = 0;
    for (int i = 0; i < 3000 + RECORD_LAP; i++) begin
      if (i == 3000)
        tail_count = seen(tail);
      step();
      if (bench.thread_items[RECORD_THREAD] != items) begin
        items = bench.thread_items[RECORD_THREAD];
        last_transfer = bench.cycle;
      end
      if (bench.cycle - last_transfer > worst_gap)
        worst_gap = bench.cycle - last_transfer;
      if (i >= 3000 && seen(tail) != tail_count)
        break;
    end
    require(seen(tail) > tail_count, "no lap of the chain ended after the window");
    laps = seen(tail) - instructions_before;
    $display("full record queue: %0d laps, %0d records at the chain's head, longest gap %0d cycles", laps,
             seen(chain, 1) - records_before, worst_gap);
    require(worst_gap <= RECORD_GAP,
            $sformatf("thread %0d with a full record queue waited %0d cycles for a transfer, limit %0d",
                      RECORD_THREAD, worst_gap, RECORD_GAP));
    require(laps > 0 && seen(chain, 1) - records_before >= laps,
            $sformatf("thread %0d sent %0d laps of its chain of folded jumps", RECORD_THREAD, laps));
    require(bench.restart_at[RECORD_THREAD] < bench.cycle - 3000, "the chain thread was resteered in the window");
    for (int t = 0; t < THREADS; t++)
      if (t != RECORD_THREAD)
        require(done(t) - started[t] > 500,
                $sformatf("thread %0d streamed only %0d instructions beside the chain", t, done(t) - started[t]));
    for (int t = 0; t < THREADS; t++)
      bench.configure(t, OP_STOP);
    step(20);
  endtask

  // Return stack depth and written entries. Every thread loops over calls
  // nested within its stack, at its own depth and pointer base, and once
  // trained each of its returns folds at every depth. After a reset, each
  // thread is resteered onto a trained return with every pointer value in
  // turn. The return folds exactly when the entry at that pointer has been
  // written since rst_n, and then to the address written there.
  localparam logic [31:0] DEPTH_LOOPS = 32'h0001_0000;
  localparam logic [31:0] STACK_PROBES = 32'h0003_0000;
  localparam int DEPTH_LEVELS = 15;
  localparam int DEPTH_WINDOW = 900;

  function automatic logic [31:0] level_return(int level);
    return DEPTH_LOOPS + 32'h100 + 32'h20 * level + 32'h1c;
  endfunction

  task automatic test_return_depth();
    cycle_limit = 9000;
    bench.ready_percent = 100;
    nested_depths();
    stack_probes();
  endtask

  // Threads share one chain of levels, and thread t enters it at level t,
  // so its calls nest 15 - t deep.
  task automatic nested_depths();
    logic [31:0] loop_at[THREADS];
    int laps[THREADS];
    int missed[THREADS];
    int folds[DEPTH_LEVELS];
    int level_missed[DEPTH_LEVELS];
    bit warm;
    void'(nested(bench.image, DEPTH_LOOPS, DEPTH_LEVELS));
    for (int t = 0; t < THREADS; t++) begin
      loop_at[t] = DEPTH_LOOPS + 32'h20 * t;
      if (t > 0)
        void'(call_loop(bench.image, loop_at[t], DEPTH_LOOPS + 32'h100 + 32'h20 * t));
      bench.resteer(t, loop_at[t], 4'(3 * t));
    end

    // warm-up of three laps
    warm = 0;
    for (int i = 0; i < 4000 && !warm; i++) begin
      step();
      warm = 1;
      for (int t = 0; t < THREADS; t++)
        if (seen(loop_at[t] + 32'h10) < 3)
          warm = 0;
    end
    require(warm, "nested calls: some thread did not finish three laps");

    for (int t = 0; t < THREADS; t++) begin
      laps[t] = seen(loop_at[t] + 32'h10);
      missed[t] = bench.model.thread_state[t].mispredicts;
    end
    for (int level = 0; level < DEPTH_LEVELS; level++) begin
      folds[level] = seen(level_return(level), 1);
      level_missed[level] = bench.mispredicts_at(word_addr_t'(level_return(level) >> 2));
    end
    step(DEPTH_WINDOW);
    for (int t = 0; t < THREADS; t++) begin
      missed[t] = bench.model.thread_state[t].mispredicts - missed[t];
      require(missed[t] == 0, $sformatf("thread %0d mispredicted %0d times over nested calls %0d deep", t,
                                        missed[t], DEPTH_LEVELS - t));
      require(seen(loop_at[t] + 32'h10) - laps[t] >= 2,
              $sformatf("thread %0d made fewer than two laps of its nested calls in %0d cycles", t, DEPTH_WINDOW));
    end
    for (int level = 0; level < DEPTH_LEVELS; level++) begin
      level_missed[level] = bench.mispredicts_at(word_addr_t'(level_return(level) >> 2)) - level_missed[level];
      require(level_missed[level] == 0 && seen(level_return(level), 1) > folds[level],
              $sformatf("return of level %0d mispredicted %0d times", level, level_missed[level]));
    end
  endtask

  // One round of probes, every thread with its pointer at the same entry. A
  // return whose entry was never written must reach decode as an
  // instruction. Its real target is the next instruction, so it needs no
  // resteer.
  task automatic probe_entry(int entry, logic [31:0] return_at[THREADS],
                             logic [31:0] value[THREADS][RAS_ENTRIES], bit written[THREADS][RAS_ENTRIES]);
    logic [31:0] target;
    int records[THREADS];
    int plain[THREADS];
    int missed[THREADS];
    bit arrived;
    for (int t = 0; t < THREADS; t++) begin
      records[t] = seen(return_at[t], 1);
      plain[t] = seen(return_at[t]);
      missed[t] = bench.mispredicts_at(word_addr_t'(return_at[t] >> 2));
      target = written[t][entry] ? value[t][entry] : return_at[t] + 32'h4;
      bench.model.thread_state[t].call_stack.push_back(word_addr_t'(target >> 2));
      bench.resteer(t, return_at[t], 4'(entry));
    end
    arrived = 0;
    for (int i = 0; i < 400 && !arrived; i++) begin
      step();
      arrived = 1;
      for (int t = 0; t < THREADS; t++)
        if (seen(return_at[t]) + seen(return_at[t], 1) == plain[t] + records[t])
          arrived = 0;
    end
    require(arrived, $sformatf("return probes on stack entry %0d did not all reach decode", entry));
    for (int t = 0; t < THREADS; t++)
      if (written[t][entry])
        require(seen(return_at[t], 1) == records[t] + 1 && seen(return_at[t]) == plain[t] &&
                bench.mispredicts_at(word_addr_t'(return_at[t] >> 2)) == missed[t],
                $sformatf("thread %0d: return on stack entry %0d, written with %h, did not fold there", t, entry,
                          value[t][entry]));
      else
        require(seen(return_at[t]) == plain[t] + 1 && seen(return_at[t], 1) == records[t],
                $sformatf("thread %0d: return folded on stack entry %0d, never written since rst_n", t, entry));
  endtask

  // resteer after a call that was not folded, whose link lands at value
  function automatic void link_write(int t, int entry, logic [31:0] target, logic [31:0] value);
    ex_packet_t packet;
    packet = bench.blank(t);
    packet.kind = KIND_RESTEER;
    packet.pc = word_addr_t'((value - 32'h4) >> 2);
    packet.target = target[31:2];
    packet.ras = 4'(entry - 1);
    packet.ras_push = 1;
    bench.send(packet);
  endfunction

  task automatic stack_probes();
    logic [31:0] region;
    logic [31:0] call_at[THREADS];
    logic [31:0] spin_at[THREADS];
    logic [31:0] return_at[THREADS];
    logic [31:0] landing[THREADS];
    logic [31:0] value[THREADS][RAS_ENTRIES];
    bit written[THREADS][RAS_ENTRIES];
    int first[THREADS];
    int records[THREADS];
    bit folded;

    // Calls sit at the start of each region, so that no wrong path running
    // on from other code folds one and writes an entry.
    for (int t = 0; t < THREADS; t++) begin
      region = home(t, STACK_PROBES + 32'h200 * t);
      call_at[t] = region;
      spin_at[t] = region + 32'h40;
      return_at[t] = region + 32'h80;
      landing[t] = region + 32'h100;
      bench.image.org(call_at[t]);
      bench.image.call(spin_at[t]);
      bench.image.alu(3);
      bench.image.jump(spin_at[t]);
      void'(spin(bench.image, spin_at[t]));
      bench.image.org(return_at[t]);
      bench.image.ret();
      bench.image.alu(3);
      bench.image.jump(spin_at[t]);
      bench.image.org(landing[t]);
      for (int entry = 0; entry < RAS_ENTRIES; entry++) begin
        bench.image.jump(spin_at[t]);
        value[t][entry] = landing[t] + 32'h4 * entry;
        written[t][entry] = 0;
      end
    end

    // reset, clear, then train the returns and calls
    for (int t = 0; t < THREADS; t++)
      bench.configure(t, OP_STOP);
    step(20);
    pulse_core_reset(4, 0, spin_at[0]);
    for (int t = 1; t < THREADS; t++)
      bench.resteer(t, spin_at[t]);
    step(1100);
    for (int t = 0; t < THREADS; t++) begin
      update(t, return_at[t], return_at[t] + 32'h4, 1, TYPE_RETURN, 4'd0, 0);
      update(t, call_at[t], spin_at[t], 1, TYPE_JAL, 4'd0, 0);
    end
    step(40);

    // nothing written since rst_n
    for (int entry = 0; entry < RAS_ENTRIES; entry++)
      probe_entry(entry, return_at, value, written);

    // three entries per thread, by a folded call and two link writes
    for (int t = 0; t < THREADS; t++) begin
      first[t] = (7 + 2 * t) % RAS_ENTRIES;
      records[t] = seen(call_at[t], 1);
      bench.resteer(t, call_at[t], 4'(first[t] - 1));
      value[t][first[t]] = call_at[t] + 32'h4;
      written[t][first[t]] = 1;
    end
    folded = 0;
    for (int i = 0; i < 400 && !folded; i++) begin
      step();
      folded = 1;
      for (int t = 0; t < THREADS; t++)
        if (seen(call_at[t], 1) == records[t])
          folded = 0;
    end
    require(folded, "a trained call was not folded");
    for (int k = 1; k < 3; k++)
      for (int t = 0; t < THREADS; t++) begin
        link_write(t, (first[t] + k) % RAS_ENTRIES, spin_at[t], value[t][(first[t] + k) % RAS_ENTRIES]);
        written[t][(first[t] + k) % RAS_ENTRIES] = 1;
      end
    step(20);
    for (int entry = 0; entry < RAS_ENTRIES; entry++)
      probe_entry(entry, return_at, value, written);

    // every other entry
    for (int entry = 0; entry < RAS_ENTRIES; entry++)
      for (int t = 0; t < THREADS; t++)
        if (!written[t][entry]) begin
          link_write(t, entry, spin_at[t], value[t][entry]);
          written[t][entry] = 1;
        end
    step(20);
    for (int entry = 0; entry < RAS_ENTRIES; entry++)
      probe_entry(entry, return_at, value, written);
    stop_all();
    step(20);
  endtask

  task automatic test_review_update();
    logic [31:0] loop_at[THREADS];
    logic [31:0] branch_at;
    int folds;
    int executed[THREADS];
    int missed[THREADS];
    cycle_limit = 12000;
    bench.model.tac_max_age = 150;
    for (int t = 0; t < THREADS; t++) begin
      loop_at[t] = 32'h2000 + 32'h40 * t;
      bench.image.org(loop_at[t]);
      bench.image.alu(2);
      bench.image.cond(loop_at[t], OUTCOME_LOOP, 40 + t);
      bench.image.jump(loop_at[t]);
      bench.resteer(t, loop_at[t]);
    end
    step(1000);

    // trained loop branches mispredict about once a loop
    for (int t = 0; t < THREADS; t++) begin
      executed[t] = seen(loop_at[t] + 32'h8) + seen(loop_at[t] + 32'h8, 1);
      missed[t] = bench.mispredicts_at(word_addr_t'((loop_at[t] + 32'h8) >> 2));
    end
    step(1000);
    for (int t = 0; t < THREADS; t++) begin
      executed[t] = seen(loop_at[t] + 32'h8) + seen(loop_at[t] + 32'h8, 1) - executed[t];
      missed[t] = bench.mispredicts_at(word_addr_t'((loop_at[t] + 32'h8) >> 2)) - missed[t];
      $display("thread %0d loop branch: %0d executed, %0d mispredicted", t, executed[t], missed[t]);
      require(executed[t] > 50 && missed[t] * 5 <= executed[t], "loop branch predictions did not train");
    end

    // updates on one TAC word and one counter byte in every free cycle
    branch_at = loop_at[0] + 32'h8;
    for (int i = 0; i < 300; i++) begin
      if (bench.updates.size() == 0 && bench.idle())
        update(0, branch_at, loop_at[0], i % 3 != 0, TYPE_COND, {2'b11, 2'(i)}, 1);
      step();
    end
    folds = seen(branch_at, 1);
    step(600);
    require(seen(branch_at, 1) > folds, "the loop branch never folded again after the update storm");

    // locks on both ways of one set, then a miss there
    for (int t = 0; t < 2; t++)
      bench.configure(t, OP_STOP);
    set_programs();
    bench.resteer(0, LINE_A);
    bench.resteer(1, SPIN_X);
    step(800);
    lock_both_ways();

    counter_bytes();
    always_taken();
    rarely_taken();
  endtask

  // A branch taken once in 32 visits gets a TAC entry from that visit, and
  // its counters must then learn not-taken, so few of the other visits
  // mispredict.
  localparam logic [31:0] RARE = 32'h7800;

  task automatic rarely_taken();
    int visits;
    int missed;
    for (int t = 0; t < THREADS; t++)
      bench.configure(t, OP_STOP);
    bench.image.org(RARE);
    bench.image.alu(2);
    bench.image.cond(RARE + 32'h40, OUTCOME_PATTERN, 1, 32);
    bench.image.alu(4);
    bench.image.jump(RARE);
    bench.image.org(RARE + 32'h40);
    bench.image.alu(3);
    bench.image.jump(RARE);
    bench.resteer(0, RARE);
    step(300);
    visits = seen(RARE + 32'h8) + seen(RARE + 32'h8, 1);
    missed = bench.mispredicts_at(word_addr_t'((RARE + 32'h8) >> 2));
    step(1500);
    visits = seen(RARE + 32'h8) + seen(RARE + 32'h8, 1) - visits;
    missed = bench.mispredicts_at(word_addr_t'((RARE + 32'h8) >> 2)) - missed;
    $display("rarely taken branch: %0d visits, %0d mispredicted", visits, missed);
    require(visits > 100 && missed * 8 <= visits, "a rarely taken branch kept its taken prediction");
    bench.configure(0, OP_STOP);
    step(20);
  endtask

  // A branch that is always taken only ever raises its counters, so once it
  // has folded, every later fetch that hits its TAC entry must fold too,
  // including one that reads its counter byte while it is being written.
  task automatic always_taken();
    logic [31:0] loop_at[THREADS];
    int plain[THREADS];
    for (int t = 0; t < THREADS; t++) begin
      loop_at[t] = 32'h5800 + 32'h50 * t;
      bench.image.org(loop_at[t]);
      bench.image.alu(3);
      bench.image.cond(loop_at[t], OUTCOME_ALWAYS);
      bench.resteer(t, loop_at[t]);
    end
    bench.ready_percent = 90;
    step(800);
    for (int t = 0; t < THREADS; t++) begin
      require(seen(loop_at[t] + 32'hc, 1) > 0, $sformatf("thread %0d never folded its always-taken branch", t));
      plain[t] = seen(loop_at[t] + 32'hc);
    end
    step(2000);
    for (int t = 0; t < THREADS; t++)
      require(seen(loop_at[t] + 32'hc) == plain[t],
              $sformatf("thread %0d: a trained always-taken branch was not folded", t));
  endtask

  // Updates one at a time to counters of two bytes, in the orders A, B, B
  // and B, A, B, with every thread stopped so that no other update comes
  // between. The last update of each raises the counter of a branch from its
  // reset value 1 to 2, and the branch must fold on its first fetch. The
  // other update lowers the same counter slot of the other byte.
  localparam logic [31:0] COUNTED = 32'h2604;
  localparam logic [31:0] NO_TAC = 32'h2700;

  function automatic void counter_update(logic [31:0] pc, logic [11:0] cidx, bit taken, logic [3:0] hist);
    ex_packet_t packet;
    packet = bench.blank(0);
    packet.kind = KIND_UPDATE;
    packet.pc = pc[31:2];
    packet.target = pc[31:2] + 30'h0f;
    packet.taken = taken;
    packet.btype = 2'(TYPE_COND);
    packet.hist = hist;
    packet.cidx = cidx;
    packet.hit = taken;
    bench.send(packet);
  endfunction

  task automatic counter_bytes();
    logic [31:0] branch;
    logic [7:0] word;
    for (int order = 0; order < 2; order++) begin
      branch = COUNTED + 32'h80 * order;
      bench.image.org(branch - 32'h4);
      bench.image.alu(1);
      bench.image.cond(branch + 32'h3c, OUTCOME_ALWAYS);
      bench.image.alu(2);
      void'(spin(bench.image, branch + 32'h3c));
    end
    for (int t = 0; t < THREADS; t++)
      bench.configure(t, OP_STOP);
    step(100);

    for (int order = 0; order < 2; order++) begin
      branch = COUNTED + 32'h80 * order;
      word = branch[9:2];
      if (order == 0)
        counter_update(NO_TAC, {word, 4'b1001}, 0, 4'd0);
      else
        counter_update(NO_TAC, {word, 4'b0111}, 0, 4'd0);
      step(20);
      if (order == 0)
        counter_update(NO_TAC, {word, 4'b0111}, 0, 4'd0);
      else
        counter_update(NO_TAC, {word, 4'b1001}, 0, 4'd0);
      step(20);
      counter_update(branch, {word, 4'b0101}, 1, 4'b0010);
      step(100);

      bench.resteer(0, branch - 32'h4);
      step(300);
      require(seen(branch, 1) == 1 && seen(branch) == 0,
              $sformatf("order %0d: a branch whose counter was raised to 2 was not folded on its first fetch", order));
      bench.configure(0, OP_STOP);
      step(50);
    end
  endtask

  task automatic test_stress();
    logic [31:0] entry[THREADS];
    int action;
    int thread;
    cycle_limit = 9000;
    bench.ready_percent = 50 + int'(seed % 50);
    bench.arready_percent = 30 + int'($urandom_range(0, 70));
    bench.rvalid_percent = 30 + int'($urandom_range(0, 70));
    bench.error_percent = 5;
    for (int t = 0; t < THREADS; t++)
      entry[t] = random_code(bench.image, home(t + int'(seed), 32'h2000 + 32'h800 * t),
                             home(t + int'(seed), 32'h2700 + 32'h800 * t), 40);
    for (int t = 0; t < THREADS; t++)
      bench.resteer(t, entry[t]);
    step(1500);
    for (int i = 0; i < 20; i++) begin
      step(200 + int'($urandom_range(0, 200)));
      action = int'($urandom_range(0, 9));
      thread = int'($urandom_range(0, THREADS - 1));
      case (action)
        0: bench.configure(thread, OP_STOP);
        1: bench.configure(thread, OP_INVALIDATE);
        2: bench.ready_percent = int'($urandom_range(20, 100));
        default: bench.resteer(thread, entry[thread]);
      endcase
    end
    for (int t = 0; t < THREADS; t++)
      bench.resteer(t, entry[t]);
    step(600);
    for (int t = 0; t < THREADS; t++)
      require(done(t) > 100, $sformatf("thread %0d ran only %0d instructions", t, done(t)));
  endtask

  // fetch errors

  // spin lines that fail, and good lines to resteer to, in sets that the
  // running threads leave alone
  function automatic logic [31:0] bad_line(int k);
    return 32'h0006_1800 + 32'h40 * k;
  endfunction

  function automatic logic [31:0] good_line(int k);
    return 32'h0006_1c00 + 32'h40 * k;
  endfunction

  function automatic void fail_line(logic [31:0] address, logic [1:0] response, int beat);
    bench.fail_next[address[31:5]] = 1;
    bench.fail_response = response;
    bench.fail_beat = beat;
  endfunction

  task automatic wait_fault(int thread, int count, int limit, string what);
    for (int i = 0; i < limit && bench.thread_faults[thread] < count; i++)
      step();
    require(bench.thread_faults[thread] >= count, $sformatf("%s: thread %0d took no fault group", what, thread));
  endtask

  task automatic wait_error_end(logic [31:0] address, longint after, int limit);
    for (int i = 0; i < limit && !(bench.error_end_at.exists(address[31:5]) &&
                                   bench.error_end_at[address[31:5]] > after); i++)
      step();
    require(bench.error_end_at.exists(address[31:5]) && bench.error_end_at[address[31:5]] > after,
            "the failing burst did not end");
  endtask

  task automatic wait_fault_offer(int thread, int limit);
    for (int i = 0; i < limit && !(bench.previous_offered && bench.previous.fault && bench.previous.thread == thread);
         i++)
      step();
    require(bench.previous_offered && bench.previous.fault && bench.previous.thread == thread,
            $sformatf("no fault group of thread %0d was offered", thread));
  endtask

  // the first beat of a new burst of this line
  task automatic wait_burst_of(logic [31:0] address, int requests);
    for (int i = 0; i < 800 && bench.requests_of(address) == requests; i++)
      step();
    require(bench.requests_of(address) > requests, "the failing line was not requested");
    wait_beat(400);
  endtask

  function automatic int visited(logic [31:0] address);
    return seen(address) + seen(address, 1);
  endfunction

  function automatic longint others(int thread);
    longint sum;
    sum = 0;
    for (int t = 0; t < THREADS; t++)
      if (t != thread)
        sum += done(t);
    return sum;
  endfunction

  // One thread jumps into a line whose burst fails while every other thread
  // runs. It must take exactly one fault group for the address it jumped
  // to, request nothing more until execute retries, and the retry must be
  // served and then hit. The others keep decode busy throughout.
  task automatic fault_in_traffic(int thread, logic [31:0] address, logic [1:0] response, int beat,
                                  string what);
    int faults;
    int requests;
    int visits;
    longint start;
    longint others_before;
    longint progress[THREADS];
    longint taken;
    real rate;
    faults = bench.thread_faults[thread];
    requests = bench.requests_of(address);
    fail_line(address, response, beat);
    bench.retry_delay = 40;
    start = bench.cycle;
    others_before = others(thread);
    for (int t = 0; t < THREADS; t++)
      progress[t] = done(t);
    bench.resteer(thread, address);
    wait_fault(thread, faults + 1, 400, what);
    taken = bench.fault_taken_at[thread];
    step(30);
    require(bench.requests_of(address) == requests + 1,
            $sformatf("%s: the failed line was requested %0d times before the retry", what,
                      bench.requests_of(address) - requests));
    rate = real'(others(thread) - others_before) / real'(bench.cycle - start);
    $display("%s: fault %0d cycles after the resteer, other threads %0.2f per cycle", what, taken - start, rate);
    require(rate >= 1.8, $sformatf("%s: the other threads ran at %0.2f per cycle during the fault", what, rate));
    visits = visited(address);
    step(200);
    require(visited(address) > visits, $sformatf("%s: the retry was not served", what));
    require(bench.requests_of(address) == requests + 2, $sformatf("%s: the retry took %0d bursts", what,
                                                                  bench.requests_of(address) - requests - 1));
    visits = visited(address);
    bench.resteer(thread, address);
    step(100);
    require(visited(address) > visits && bench.requests_of(address) == requests + 2,
            $sformatf("%s: the retried line did not hit", what));
    for (int t = 0; t < THREADS; t++)
      require(t == thread || done(t) > progress[t] + 20, $sformatf("%s: thread %0d stalled around the fault", what, t));
  endtask

  task automatic test_fetch_fault();
    logic [31:0] entry[THREADS];
    logic [31:0] missing;
    int faults[THREADS];
    int requests;
    longint start;
    cycle_limit = 16000;
    entry[0] = kernel(bench.image, 32'h2000, 12, 2, 1);
    for (int t = 1; t < 5; t++)
      entry[t] = sustained(bench.image, home(t, 32'h4000 + 32'h400 * t));
    entry[5] = thrash(bench.image, home(5, 32'h0001_0000), 4, 32'h2000, 8, 30);
    for (int k = 0; k < 16; k++) begin
      void'(spin(bench.image, bad_line(k)));
      void'(spin(bench.image, good_line(k)));
    end
    for (int t = 0; t < THREADS; t++)
      bench.resteer(t, entry[t]);
    step(2000);

    // one thread at a time, with both error responses on different beats
    fault_in_traffic(0, bad_line(0) + 32'h8, 2'd2, 2, "SLVERR");
    fault_in_traffic(2, bad_line(1) + 32'h4, 2'd3, 0, "DECERR");
    fault_in_traffic(3, bad_line(2) + 32'hc, 2'd2, 3, "SLVERR on the last beat");
    fault_in_traffic(5, bad_line(3), 2'd3, 1, "DECERR beside misses");
    bench.resteer(0, entry[0]);
    bench.resteer(2, entry[2]);
    bench.resteer(3, entry[3]);
    bench.resteer(5, entry[5]);
    step(300);

    // two threads wait for one failing line and a third for another line
    foreach (faults[t])
      faults[t] = bench.thread_faults[t];
    missing = straight(bench.image, 32'h0006_1e00, 4);
    requests = bench.requests_of(bad_line(4));
    fail_line(bad_line(4), 2'd3, 0);
    bench.rvalid_percent = 20;
    bench.resteer(0, bad_line(4) + 32'h4);
    bench.resteer(1, bad_line(4) + 32'h8);
    bench.resteer(4, missing);
    wait_fault(0, faults[0] + 1, 600, "first of two threads on one line");
    wait_fault(1, faults[1] + 1, 600, "second of two threads on one line");
    require(bench.requests_of(bad_line(4)) == requests + 1, "two threads waiting for one line took two bursts");
    bench.rvalid_percent = 100;
    step(300);
    require(bench.thread_faults[4] == faults[4] && seen(missing) > 0,
            "a thread waiting for another line was not served after the failed burst");
    for (int t = 0; t < THREADS; t++)
      bench.resteer(t, entry[t]);
    step(300);

    fault_meetings(entry);
    fault_resets(entry);
  endtask

  localparam logic [31:0] OLDER_FIRST = 32'h0006_5800;

  // resteer, stop, update, invalidate and a second waiting thread against a fault
  task automatic fault_meetings(logic [31:0] entry[THREADS]);
    logic [31:0] older;
    int faults;
    int joined;
    int requests;
    longint start;
    bench.retry_delay = 20;

    // a resteer clears a fault that decode has not been offered yet
    faults = bench.thread_faults[0];
    fail_line(bad_line(5), 2'd2, 1);
    bench.ready_percent = 0;
    start = bench.cycle;
    bench.resteer(0, bad_line(5));
    wait_error_end(bad_line(5), start, 400);
    step(20);
    bench.resteer(0, good_line(5));
    step(2);
    bench.ready_percent = 100;
    step(200);
    require(bench.thread_faults[0] == faults && seen(good_line(5)) > 0, "a resteer did not clear a pending fault");

    // Straight code runs into a failing line while decode stalls, so the
    // fault is set with older instructions still queued. Decode must take
    // all of them before the fault group, on every thread.
    for (int t = 0; t < THREADS; t++) begin
      older = OLDER_FIRST + 32'h40 * t;
      bench.image.org(older);
      bench.image.alu(8);
      void'(spin(bench.image, older + 32'h20));
      fail_line(older + 32'h20, 2'd2, 2);
      joined = bench.thread_faults[t];
      bench.ready_percent = 0;
      start = bench.cycle;
      bench.resteer(t, older);
      wait_error_end(older + 32'h20, start, 600);
      step(10);
      bench.ready_percent = 100;
      wait_fault(t, joined + 1, 100, "fault behind older instructions");
      require(seen(older + 32'h1c) > 0, "the instructions ahead of a fault were not taken");
      step(150);
      require(seen(older + 32'h20) > 0, "the retry behind older instructions was not served");
      if (t > 0)
        bench.resteer(t, entry[t]);
    end
    faults = bench.thread_faults[0];

    // the others stop, so that the fault group itself is offered while
    // decode stalls; a resteer withdraws it
    for (int t = 1; t < THREADS; t++)
      bench.configure(t, OP_STOP);
    step(20);
    fail_line(bad_line(6), 2'd3, 2);
    bench.ready_percent = 0;
    bench.resteer(0, bad_line(6));
    wait_fault_offer(0, 400);
    step(5);
    bench.resteer(0, good_line(6));
    step(2);
    bench.ready_percent = 100;
    step(200);
    require(bench.thread_faults[0] == faults && seen(good_line(6)) > 0, "a resteer did not withdraw a fault group");

    // a stop clears an offered fault group and the thread stays stopped
    fail_line(bad_line(7), 2'd2, 0);
    bench.ready_percent = 0;
    bench.resteer(0, bad_line(7));
    wait_fault_offer(0, 400);
    bench.configure(0, OP_STOP);
    step(2);
    bench.ready_percent = 100;
    step(100);
    require(bench.thread_faults[0] == faults, "a fault group came after a stop");

    // updates and an invalidate leave an offered fault group in place
    fail_line(bad_line(8), 2'd3, 3);
    bench.ready_percent = 0;
    bench.resteer(0, bad_line(8));
    wait_fault_offer(0, 400);
    update(0, 32'h2010, 32'h2000, 1, TYPE_COND, 4'd3, 1);
    bench.configure(0, OP_INVALIDATE);
    bench.model.absent_lines[bad_line(8) >> 5] = 1;
    bench.configure(0, OP_LOCK, bad_line(8));
    step(5);
    bench.ready_percent = 100;
    wait_fault(0, faults + 1, 50, "fault group after updates and an invalidate");
    step(400);
    require(seen(bad_line(8)) > 0, "the retry after an invalidate was not served");
    faults = bench.thread_faults[0];

    // an invalidate during the failing refill, and a second thread that
    // joins the failing burst
    for (int t = 1; t < THREADS; t++)
      bench.resteer(t, entry[t]);
    step(300);
    fail_line(bad_line(9), 2'd2, 3);
    requests = bench.requests_of(bad_line(9));
    bench.rvalid_percent = 25;
    bench.resteer(0, bad_line(9));
    wait_burst_of(bad_line(9), requests);
    joined = bench.thread_faults[1];
    bench.configure(1, OP_INVALIDATE);
    bench.resteer(1, bad_line(9) + 32'h8);
    wait_fault(0, faults + 1, 600, "fault with an invalidate during the refill");
    wait_fault(1, joined + 1, 600, "thread that joined the failing burst");
    bench.rvalid_percent = 100;
    step(500);
    require(seen(bad_line(9)) > 0 && seen(bad_line(9) + 32'h8) > 0, "the retries after a joined fault were not served");
  endtask

  // Each reset against a fault: rst_n loses an offered fault, axi_rst_n
  // keeps a pending one, and axi_rst_n during a failing burst sets none.
  task automatic fault_resets(logic [31:0] entry[THREADS]);
    int faults;
    int requests;
    longint start;

    // nothing else in the way: the fault group comes from the 8th to the 11th edge
    for (int t = 1; t < THREADS; t++)
      bench.configure(t, OP_STOP);
    step(50);
    faults = bench.thread_faults[0];
    fail_line(bad_line(10), 2'd2, 1);
    bench.last_fault_latency = -1;
    bench.resteer(0, bad_line(10));
    wait_fault(0, faults + 1, 400, "fault with nothing in its way");
    require(bench.last_fault_latency >= 9 && bench.last_fault_latency <= 12,
            $sformatf("a fault with nothing in its way came %0d cycles after the last beat",
                      bench.last_fault_latency));
    step(200);

    // axi_rst_n with a fault set and not yet offered
    for (int t = 1; t < THREADS; t++)
      bench.resteer(t, entry[t]);
    step(300);
    faults = bench.thread_faults[0];
    fail_line(bad_line(11), 2'd3, 2);
    bench.ready_percent = 0;
    start = bench.cycle;
    bench.resteer(0, bad_line(11));
    wait_error_end(bad_line(11), start, 400);
    step(20);
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (5) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    step(5);
    bench.ready_percent = 100;
    wait_fault(0, faults + 1, 100, "fault set before axi_rst_n");
    step(200);
    require(seen(bad_line(11)) > 0, "the retry after axi_rst_n was not served");

    // axi_rst_n after an error beat and before the burst's last beat
    faults = bench.thread_faults[0];
    requests = bench.requests_of(bad_line(12));
    fail_line(bad_line(12), 2'd2, 0);
    bench.rvalid_percent = 10;
    bench.resteer(0, bad_line(12));
    wait_burst_of(bad_line(12), requests);
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (3) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    bench.rvalid_percent = 100;
    step(300);
    require(bench.thread_faults[0] == faults, "an abandoned refill set a fault");
    require(seen(bad_line(12)) > 0 && bench.requests_of(bad_line(12)) == requests + 2,
            "the thread of an abandoned refill did not fetch its line again");

    // rst_n with a fault group offered; the resteer in the first cycle after
    // the release goes to the same line, which now answers OKAY
    for (int t = 1; t < THREADS; t++)
      bench.configure(t, OP_STOP);
    step(20);
    fail_line(bad_line(13), 2'd3, 1);
    bench.ready_percent = 0;
    bench.resteer(0, bad_line(13));
    wait_fault_offer(0, 400);
    faults = bench.thread_faults[0];
    bench.ready_percent = 100;
    pulse_core_reset(6, 0, bad_line(13));
    step(1500);
    require(bench.thread_faults[0] == faults && seen(bad_line(13)) > 0, "a fault survived rst_n");
    for (int t = 1; t < THREADS; t++)
      bench.resteer(t, entry[t]);
    step(300);
  endtask

  // refill order

  // Thread 0 bounces on one cached line: three instructions and a return
  // whose stack entry was never written, so the return never folds and
  // execute resteers the thread every 7 to 10 cycles. Execute's call stack
  // is filled with the line's address so that every return comes back to
  // it. Threads 1 to 3 run straight through code that is not cached, so
  // every line they reach misses. Thread 5 then misses on a new line eight
  // times. Its line must be requested before more than THREADS refills of
  // other lines start, counting one that is already under way when it
  // misses. The count starts at the resteer, a cycle or two before the
  // miss, which can only add a refill that the bound counts anyway.
  localparam logic [31:0] BOUNCE_LINE = 32'h0000_3400;
  localparam logic [31:0] STREAM_CODE = 32'h0010_0000;
  localparam logic [31:0] LATE_LINES = 32'h0080_0000;
  localparam int LATE_TRIES = 8;
  localparam int LATE_LIMIT = 4000;

  function automatic void bounce(logic [31:0] line, int leading);
    bench.image.org(line);
    bench.image.alu(leading);
    bench.image.ret();
  endfunction

  function automatic void return_to(int thread, logic [31:0] line, int returns);
    repeat (returns)
      bench.model.thread_state[thread].call_stack.push_back(word_addr_t'(line >> 2));
  endfunction

  task automatic test_miss_order();
    logic [31:0] line;
    int requests;
    int ahead;
    bit over;
    int worst;
    int waited;
    int starved;
    int logged;
    cycle_limit = 2000 + LATE_TRIES * (LATE_LIMIT + 200);
    bench.answer_delay_min = 2;
    bench.answer_delay_max = 12;
    bounce(BOUNCE_LINE, 3);
    return_to(0, BOUNCE_LINE, 8000);
    bench.resteer(0, BOUNCE_LINE);
    for (int t = 1; t < 4; t++)
      bench.resteer(t, STREAM_CODE * t);
    step(2000);
    require(bench.mispredicts_at(word_addr_t'((BOUNCE_LINE + 32'hc) >> 2)) > 100,
            "thread 0's return did not keep resteering it");
    logged = bench.request_log.size();

    worst = 0;
    starved = 0;
    for (int k = 0; k < LATE_TRIES; k++) begin
      line = spin(bench.image, LATE_LINES + 32'h1040 * k);
      bench.resteer(5, line);
      step(2);
      requests = bench.restart_requests[5];
      waited = 0;
      over = 0;
      while (waited < LATE_LIMIT && !bench.request_number.exists(line[31:5])) begin
        if (!over && bench.ar_requests - requests > THREADS) begin
          bench.fail($sformatf("try %0d: %0d refills of other lines started before thread 5's line %h, bound %0d",
                               k, bench.ar_requests - requests, line, THREADS));
          over = 1;
        end
        step();
        waited++;
      end
      if (!bench.request_number.exists(line[31:5])) begin
        starved++;
        bench.fail($sformatf("try %0d: thread 5's line %h was not requested in %0d cycles, %0d other refills",
                             k, line, LATE_LIMIT, bench.ar_requests - requests));
        bench.configure(5, OP_STOP);
        step(20);
        continue;
      end
      ahead = bench.request_number[line[31:5]] - 1 - requests;
      if (ahead > worst)
        worst = ahead;
      for (int i = 0; i < 400 && seen(line) == 0; i++)
        step();
      require(seen(line) > 0, $sformatf("try %0d: thread 5 got no instruction of its line", k));
      bench.configure(5, OP_STOP);
      step(20);
    end
    $display("thread 5's line requested after at most %0d refills of other lines, not requested in %0d of %0d tries",
             worst, starved, LATE_TRIES);

    // A streaming thread misses again a few cycles after its refill ends, so
    // the bound holds between two requests of its lines too.
    for (int t = 1; t < 4; t++) begin
      ahead = 0;
      worst = 0;
      for (int i = logged; i < bench.request_log.size(); i++) begin
        if ({bench.request_log[i], 5'b00000} >= STREAM_CODE * t &&
            {bench.request_log[i], 5'b00000} < STREAM_CODE * (t + 1)) begin
          if (ahead > worst)
            worst = ahead;
          ahead = 0;
        end else
          ahead++;
      end
      if (ahead > worst)
        worst = ahead;
      $display("streaming thread %0d: %0d instructions, at most %0d requests of other lines between two of its own",
               t, done(t), worst);
      require(worst <= THREADS, $sformatf("streaming thread %0d waited behind %0d requests of other lines, bound %0d",
                                          t, worst, THREADS));
    end
  endtask

  // decode order

  // Five threads stream on cached loops. Thread 5 runs from a good line into
  // a line whose burst fails while decode stalls, so its older instructions
  // wait with its fault set. Decode then takes a transfer in every cycle
  // while the other threads are resteered every 7 cycles, from a different
  // phase in each try. At most THREADS - 1 transfers of other threads may
  // come before each transfer of thread 5 and before its fault group, apart
  // from the first transfer of each restarting thread.
  localparam logic [31:0] ORDER_LOOPS = 32'h0003_0000;
  localparam logic [31:0] ORDER_FAULTS = 32'h0003_8000;
  localparam logic [31:0] SHARE_CODE = 32'h0003_c000;
  localparam int ORDER_TRIES = 14;
  localparam int SHARE_CYCLES = 6000;
  localparam int SHARE_GAPS[3][2] = '{'{1, 1}, '{2, 2}, '{2, 3}};

  task automatic test_decode_order();
    logic [31:0] entry[THREADS];
    logic [31:0] older;
    longint start;
    longint started[THREADS];
    longint share[THREADS];
    real mean;
    int faults;
    int victim;
    cycle_limit = 2000 + ORDER_TRIES * 1000 + SHARE_CYCLES + 2000;
    for (int t = 0; t < THREADS - 1; t++) begin
      entry[t] = straight(bench.image, home(t, ORDER_LOOPS + 32'h400 * t), 8);
      bench.resteer(t, entry[t]);
    end
    step(1500);

    for (int k = 0; k < ORDER_TRIES; k++) begin
      older = ORDER_FAULTS + 32'h80 * k;
      bench.image.org(older);
      bench.image.alu(8);
      void'(spin(bench.image, older + 32'h20));
      fail_line(older + 32'h20, 2'd2, k % 4);
      faults = bench.thread_faults[5];
      bench.ready_percent = 0;
      start = bench.cycle;
      bench.resteer(5, older);
      wait_error_end(older + 32'h20, start, 600);
      step(30);
      bench.order_thread = 5;
      bench.order_others = 0;
      bench.ready_percent = 100;
      step(k % 7);
      for (int i = 0; i < 16 && bench.thread_faults[5] == faults; i++) begin
        victim = (i + k / 7) % (THREADS - 1);
        bench.resteer(victim, entry[victim]);
        step(7);
      end
      wait_fault(5, faults + 1, 200, "fault behind older instructions");
      bench.order_thread = -1;
      require(seen(older + 32'h1c) > 0, "the instructions ahead of the fault were not taken");
      step(100);
      require(seen(older + 32'h20) > 0, "the retry after the fault was not served");
      bench.configure(5, OP_STOP);
      step(20);
    end
    $display("faulted thread: %0d transfers checked, at most %0d transfers of other threads ahead of one",
             bench.order_checked, bench.order_worst);

    // Threads 0 to 2 each run one instruction and a return that never folds,
    // so a restart comes every two or three cycles, while threads 3 to 5
    // stream. Each thread restarts every 7 cycles, so the phases of the
    // first resteers stay, and each window starts them with other gaps. The
    // streaming threads must share decode equally in every window. We allow
    // 20% either way, because equal shares differ by a transfer or two,
    // while a round-robin that each restart puts back behind the restarting
    // thread puts the first streaming thread 45% or more above the mean.
    for (int t = 0; t < 3; t++)
      bounce(home(t, SHARE_CODE + 32'h400 * t), 1);
    for (int w = 0; w < $size(SHARE_GAPS); w++) begin
      stop_all();
      step(20);
      for (int t = 3; t < THREADS; t++)
        bench.resteer(t, entry[t - 3]);
      for (int t = 0; t < 3; t++) begin
        return_to(t, home(t, SHARE_CODE + 32'h400 * t), SHARE_CYCLES / 4);
        bench.resteer(t, home(t, SHARE_CODE + 32'h400 * t));
        if (t < 2)
          step(SHARE_GAPS[w][t]);
      end
      step(300);
      for (int t = 0; t < THREADS; t++)
        started[t] = done(t);
      step(SHARE_CYCLES / $size(SHARE_GAPS));
      mean = 0.0;
      for (int t = 0; t < THREADS; t++) begin
        share[t] = done(t) - started[t];
        if (t >= 3)
          mean += real'(share[t]) / 3.0;
      end
      $display("gaps %0d and %0d: restarting threads %0d, %0d and %0d instructions, streaming threads %0d, %0d and %0d",
               SHARE_GAPS[w][0], SHARE_GAPS[w][1], share[0], share[1], share[2], share[3], share[4], share[5]);
      for (int t = 0; t < 3; t++)
        require(share[t] > 100, $sformatf("restarting thread %0d ran only %0d instructions", t, share[t]));
      for (int t = 3; t < THREADS; t++)
        require(real'(share[t]) >= 0.8 * mean && real'(share[t]) <= 1.2 * mean,
                $sformatf("gaps %0d and %0d: streaming thread %0d ran %0d instructions, mean %0.1f",
                          SHARE_GAPS[w][0], SHARE_GAPS[w][1], t, share[t], mean));
    end
  endtask

  // misplaced m_axi_rlast

  // Thread 0 misses on a line whose next burst has m_axi_rlast on the beats
  // that the case gives, and an error response on some, and thread 1 misses
  // on another line a few cycles later, so that it waits behind that refill.
  // The slave always sends the four beats that m_axi_arlen asks for, slowly,
  // so that an early m_axi_rlast stands well before the fourth beat. A burst
  // without an error must leave its line invalid and be requested once more,
  // and one with an error must end in a fault group. No beat may land in
  // another line, so every instruction of both threads must be the memory's.
  localparam logic [31:0] RLAST_LINES = 32'h0005_0000;
  localparam int RLAST_CASES = 12;
  localparam logic [3:0] RLAST_LAST[RLAST_CASES] = '{4'b0000, 4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1001,
                                                     4'b1010, 4'b1100, 4'b0010, 4'b1001, 4'b0100, 4'b0001};
  localparam logic [3:0] RLAST_ERRORS[RLAST_CASES] = '{4'b0000, 4'b0010, 4'b0000, 4'b0000, 4'b0000, 4'b0000,
                                                       4'b0000, 4'b0000, 4'b0010, 4'b0001, 4'b1000, 4'b0100};

  task automatic test_burst_last();
    logic [31:0] line_a;
    logic [31:0] line_b;
    logic [31:0] background[THREADS];
    int faults_a;
    int faults_b;
    int errors;
    string name;
    cycle_limit = 2500 + RLAST_CASES * 3000;
    for (int t = 2; t < THREADS; t++) begin
      background[t] = spin(bench.image, home(t, 32'h0004_0000 + 32'h40 * t));
      bench.resteer(t, background[t]);
    end
    step(2000);
    bench.answer_delay_min = 2;
    bench.answer_delay_max = 6;
    bench.beat_gap = 4;

    for (int k = 0; k < RLAST_CASES; k++) begin
      // A case that failed may have left a refill hanging, so the next one
      // starts from a reset of both domains.
      if (k > 0 && bench.errors > errors) begin
        @(negedge clk);
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        step(10);
        axi_rst_n = 1'b1;
        step(5);
        for (int t = 2; t < THREADS; t++)
          bench.resteer(t, background[t]);
        rst_n = 1'b1;
        step(1400);
      end
      errors = bench.errors;
      name = $sformatf("m_axi_rlast on beats %b, errors on beats %b", RLAST_LAST[k], RLAST_ERRORS[k]);
      line_a = RLAST_LINES + 32'h100 * k;
      line_b = RLAST_LINES + 32'h100 * k + 32'h40;
      tour_stop(bench.image, line_a, line_a);
      tour_stop(bench.image, line_b, line_b);
      bench.shape_next(line_a, RLAST_LAST[k], RLAST_ERRORS[k]);
      faults_a = bench.thread_faults[0];
      faults_b = bench.thread_faults[1];
      bench.resteer(0, line_a);
      step(6);
      bench.resteer(1, line_b);
      for (int i = 0; i < 1500 && !(seen(line_a) > 0 && seen(line_b) > 0); i++)
        step();
      require(seen(line_a) > 0, $sformatf("%s: thread 0 never got its line", name));
      require(seen(line_b) > 0, $sformatf("%s: thread 1, waiting behind the burst, never got its line", name));
      if (RLAST_ERRORS[k] != 4'b0000)
        require(bench.thread_faults[0] == faults_a + 1, $sformatf("%s: thread 0 took no fault group", name));
      else
        require(bench.thread_faults[0] == faults_a, $sformatf("%s: thread 0 took a fault group", name));
      require(bench.thread_faults[1] == faults_b, $sformatf("%s: thread 1 took a fault group", name));
      require(bench.requests_of(line_a) == 2, $sformatf("%s: the line was requested %0d times, not twice", name,
                                                        bench.requests_of(line_a)));
      require(bench.requests_of(line_b) == 1, $sformatf("%s: the other line was requested %0d times, not once",
                                                        name, bench.requests_of(line_b)));
      step(50);
      bench.configure(0, OP_STOP);
      bench.configure(1, OP_STOP);
      step(30);
    end
  endtask

  // reset phases

  // Edges of its own clock that one reset pulse covers, from one (a pulse
  // well under a cycle) to many
  function automatic int pulse_edges();
    case ($urandom_range(0, 3))
      0: return 1;
      1: return 2;
      2: return int'($urandom_range(3, 8));
      default: return int'($urandom_range(9, 60));
    endcase
  endfunction

  function automatic real random_ns(real low, real high);
    return low + (high - low) * real'($urandom_range(0, 1000)) / 1000.0;
  endfunction

  // rst_n falls at a random phase of clk, covers this many rising edges and
  // rises up to 2.9 ns after the last. Execute's resteers are queued so that
  // the first is presented at the first edge after the release.
  task automatic core_pulse(int edges, logic [31:0] restart_at[THREADS], int skipped);
    @(posedge clk);
    #(random_ns(0.3, period_ns - 0.3) * 1ns);
    rst_n = 1'b0;
    for (int e = 1; e < edges; e++) begin
      @(posedge clk);
      if (e == edges - 1)
        @(negedge clk);
    end
    for (int t = 0; t < THREADS; t++)
      if (t != skipped)
        bench.resteer(t, restart_at[t]);
    @(posedge clk);
    #(random_ns(0.2, 2.9) * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic axi_pulse(int edges);
    @(posedge axi_clk);
    #(random_ns(0.3, axi_period_ns - 0.3) * 1ns);
    axi_rst_n = 1'b0;
    repeat (edges)
      @(posedge axi_clk);
    #(random_ns(0.2, 3.8) * 1ns);
    axi_rst_n = 1'b1;
  endtask

  // Four threads spin on hits, one runs a loop of four lines and one runs
  // straight through code that is not cached, so that misses, bursts in
  // flight and waiting requests meet every reset. Each episode is rst_n
  // alone, axi_rst_n alone, or both overlapping in either order. Every
  // thread must then run on, with every instruction as in memory. After
  // rst_n the streaming thread is restarted only once the others have their
  // lines, so that the episode does not depend on the order of refills among
  // several missing threads.
  localparam logic [31:0] PHASE_CODE = 32'h0005_8000;
  localparam logic [31:0] PHASE_STREAM = 32'h0060_0000;
  localparam int PHASE_STREAM_LINES = 8192;
  localparam int PHASE_STREAMER = 3;
  localparam int PHASE_EPISODES = 24;

  task automatic wait_progress(longint progress[THREADS], int skipped, int limit);
    bit lagging;
    for (int waited = 0; waited < limit; waited++) begin
      lagging = 0;
      for (int t = 0; t < THREADS; t++)
        if (t != skipped && done(t) < progress[t] + 16)
          lagging = 1;
      if (!lagging)
        break;
      step();
    end
  endtask

  task automatic test_reset_phase();
    logic [31:0] entry[THREADS];
    longint progress[THREADS];
    string kinds[4] = '{"rst_n alone", "axi_rst_n alone", "rst_n, then axi_rst_n", "axi_rst_n, then rst_n"};
    int kind;
    int core_edges;
    int axi_edges;
    real core_delay;
    real axi_delay;
    cycle_limit = 2000 + PHASE_EPISODES * 4000;
    for (int t = 0; t < THREADS; t++)
      if (t == 4) begin
        entry[t] = straight(bench.image, PHASE_CODE + 32'h400, 8);
        bench.ask_lines(entry[t], 6);
      end else if (t != PHASE_STREAMER) begin
        entry[t] = spin(bench.image, home(t, PHASE_CODE + 32'h40 * t));
        bench.ask_lines(entry[t], 3);
      end
    entry[PHASE_STREAMER] = PHASE_STREAM;
    bench.ask_lines(PHASE_STREAM, PHASE_STREAM_LINES);
    bench.check_lines = 1;
    bench.answer_delay_min = 2;
    bench.answer_delay_max = 12;
    bench.arready_percent = 60;
    bench.rvalid_percent = 70;
    bench.watch_clears = 1;
    for (int t = 0; t < THREADS; t++)
      bench.resteer(t, entry[t]);
    step(1500);

    for (int e = 0; e < PHASE_EPISODES; e++) begin
      kind = e % 4;
      step(int'($urandom_range(50, 300)));
      case ($urandom_range(0, 2))
        0: begin
          bench.hold_arready = 1;
          wait_request(400);
        end
        1: wait_beat(400);
        default: ;
      endcase
      core_edges = pulse_edges();
      axi_edges = pulse_edges();
      core_delay = kind == 3 ? random_ns(0.0, (axi_edges + 1) * axi_period_ns) : 0.0;
      axi_delay = kind == 2 ? random_ns(0.0, (core_edges + 1) * period_ns) : 0.0;
      if (bench.trace)
        bench.note($sformatf("episode %0d: %s, %0d and %0d edges", e, kinds[kind], core_edges, axi_edges));
      fork
        if (kind != 1) begin
          #(core_delay * 1ns);
          core_pulse(core_edges, entry, PHASE_STREAMER);
        end
        if (kind != 0) begin
          #(axi_delay * 1ns);
          axi_pulse(axi_edges);
        end
      join
      for (int t = 0; t < THREADS; t++)
        progress[t] = done(t);
      step(int'($urandom_range(0, 20)));
      bench.hold_arready = 0;

      // after rst_n the clear takes 1,024 cycles before anything hits
      wait_progress(progress, kind == 1 ? -1 : PHASE_STREAMER, kind == 1 ? 1500 : 3000);
      if (kind != 1) begin
        bench.resteer(PHASE_STREAMER, PHASE_STREAM);
        wait_progress(progress, -1, 1000);
      end
      for (int t = 0; t < THREADS; t++)
        require(done(t) >= progress[t] + 16,
                $sformatf("episode %0d (%s): thread %0d ran only %0d instructions after it", e, kinds[kind], t,
                          done(t) - progress[t]));
    end
    bench.watch_clears = 0;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "single": test_single();
      "refill": test_refill();
      "locks": test_locks();
      "config": test_config();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "review_fetch": test_review_fetch();
      "review_branch": test_review_branch();
      "return_depth": test_return_depth();
      "review_update": test_review_update();
      "stress": test_stress();
      "fetch_fault": test_fetch_fault();
      "miss_order": test_miss_order();
      "decode_order": test_decode_order();
      "burst_last": test_burst_last();
      "reset_phase": test_reset_phase();
      default: bench.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    wait (bench != null);
    foreach (test_names[i]) begin
      void'($urandom(seed));
      if (i == 0)
        @(posedge rst_n);
      else
        next_test(test_names[i]);
      step(2);
      run_test(test_names[i]);
    end
    end_run();
  end

endmodule
