// Cieza-IFU, branch-folding instruction fetch unit
//
// The fetch pipeline reads every macro on port 1 and the memory side writes
// them on port 0. Groups go from F0 select through F1 read, F2 lookup and
// F3 fold to F4, which writes each thread's queues, and the decode output
// stage offers two instructions and one branch record of a thread per cycle.
module cieza_ifu
  import ifu_pkg::*;
#(
  parameter int THREADS = 6
) (
  // clocks, resets and test
  input  logic                clk,
  input  logic                rst_n,
  input  logic                axi_clk,
  input  logic                axi_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,

  // decode port
  output logic [1:0]          dec_valid,
  output logic                dec_fault,
  output logic [2:0]          dec_thread,
  output logic [31:0]         dec_instr0,
  output logic [31:0]         dec_instr1,
  output logic [29:0]         dec_pc0,
  output logic [29:0]         dec_pc1,
  output logic [29:0]         dec_alt0,
  output logic [29:0]         dec_alt1,
  output logic [3:0]          dec_hist0,
  output logic [3:0]          dec_hist1,
  output logic [3:0]          dec_ras0,
  output logic [3:0]          dec_ras1,
  output logic [11:0]         dec_cidx0,
  output logic [11:0]         dec_cidx1,
  output logic                dec_hit0,
  output logic                dec_hit1,
  output logic                dec_br_valid,
  output logic [1:0]          dec_br_pos,
  output logic [29:0]         dec_br_pc,
  output logic [31:0]         dec_br_instr,
  output logic [29:0]         dec_br_target,
  output logic [3:0]          dec_br_hist,
  output logic [3:0]          dec_br_ras,
  output logic [11:0]         dec_br_cidx,
  input  logic                dec_ready,

  // execute return port
  input  logic                ex_valid,
  input  logic [1:0]          ex_kind,
  input  logic [2:0]          ex_thread,
  input  logic [29:0]         ex_pc,
  input  logic [29:0]         ex_target,
  input  logic                ex_taken,
  input  logic [1:0]          ex_type,
  input  logic [3:0]          ex_hist,
  input  logic [11:0]         ex_cidx,
  input  logic                ex_hit,
  input  logic [3:0]          ex_ras,
  input  logic                ex_ras_push,
  input  logic [2:0]          ex_op,

  // AXI4 read port
  output logic                m_axi_arvalid,
  input  logic                m_axi_arready,
  output logic [31:0]         m_axi_araddr,
  output logic [0:0]          m_axi_arid,
  output logic [7:0]          m_axi_arlen,
  output logic [2:0]          m_axi_arsize,
  output logic [1:0]          m_axi_arburst,
  output logic [3:0]          m_axi_arcache,
  output logic [2:0]          m_axi_arprot,
  input  logic                m_axi_rvalid,
  output logic                m_axi_rready,
  input  logic [63:0]         m_axi_rdata,
  input  logic [1:0]          m_axi_rresp,
  input  logic                m_axi_rlast,
  input  logic [0:0]          m_axi_rid
);

  // execute return port
  logic [THREADS-1:0] resteer;
  logic [THREADS-1:0] stop;
  logic [THREADS-1:0] flush;
  logic [RAS_W-1:0]   restore_pointer;
  logic [THREADS-1:0] link_write;
  logic [RAS_W-1:0]   link_index;
  logic [PC_W-1:0]    link_data;

  // F0 and stage control
  logic [PC_W-1:0]           f0_pc;
  logic                      p1_enable;
  logic [8:0]                p1_index;
  logic [THREADS-1:0]        f1_own;
  logic [THREADS-1:0]        f2_own;
  logic [THREADS-1:0]        f3_own;
  logic [THREADS-1:0]        f4_own;
  logic [THREADS-1:0]        fault_set;
  logic [THREADS-1:0][PC_W-1:0] fetch_address;

  // F1 and F2
  logic [1:0][3:0][31:0]     data_rdata;
  logic [1:0][31:0]          tag_rdata;
  logic [63:0]               tac_rdata;
  logic [PC_W-1:0]           f2_pc;
  logic                      f2_clearing;
  logic [1:0][3:0][31:0]     f2_data;
  logic [1:0]                f2_hit_way;
  logic [63:0]               f2_tac;
  logic [PC_W-1:0]           f2_ras_top;
  logic                      f2_ras_top_valid;
  logic [RAS_W-1:0]          f2_ras_pointer;
  logic                      f2_hit;
  logic                      f2_miss;
  logic                      miss_wait;
  logic                      miss_turn;
  logic [3:0][31:0]          f2_instr;
  logic                      branch_hit;
  logic [1:0]                branch_slot;
  logic [HIST_W-1:0]         branch_hist;
  logic                      fold_always;
  logic                      fold_conditional;
  logic                      branch_call;
  logic                      branch_return;
  logic [PC_W-1:0]           f2_fold_target;
  logic [RAS_W-1:0]          thread_ras_pointer;
  logic                      thread_cond_fold_enable;
  logic [9:0]                counter_address;
  logic                      counter_forward;
  logic [7:0]                counter_forward_data;
  logic [THREADS-1:0]        cond_fold_enable;

  // F3 and F4
  logic [7:0]                counter_rdata;
  logic                      fold;
  logic                      plenty_if_fold;
  logic                      plenty_if_through;
  logic                      fold_candidate;
  logic [PC_W-1:0]           fold_target;
  logic [THREADS-1:0]        ras_push;
  logic [THREADS-1:0]        ras_pop;
  logic [PC_W-1:0]           ras_push_data;
  iq_entry_t [3:0]           f4_entries;
  logic [2:0]                f4_count;
  logic                      f4_record_valid;
  br_record_t                f4_record;

  // per-thread queues and return stacks
  logic [THREADS-1:0][RAS_W-1:0] ras_pointer;
  logic [THREADS-1:0][PC_W-1:0]  ras_top;
  logic [THREADS-1:0]            ras_top_valid;
  logic [THREADS-1:0][4:0]       iq_count;
  logic [THREADS-1:0][2:0]       rq_count;
  iq_entry_t [THREADS-1:0]       head0;
  iq_entry_t [THREADS-1:0]       head1;
  br_record_t [THREADS-1:0]      record0;
  logic [THREADS-1:0][4:0]       record0_distance;
  logic [THREADS-1:0][4:0]       record1_distance;
  logic [THREADS-1:0][1:0]       read_count;
  logic [THREADS-1:0]            record_read;
  logic                          decode_load;
  logic [THREADS-1:0][1:0]       offered_count;
  logic [THREADS-1:0]            offered_record;
  iq_entry_t                     dec_slot0;
  iq_entry_t                     dec_slot1;
  br_record_t                    dec_record;

  // memory side
  logic                      miss_valid;
  logic [LINE_W-1:0]         miss_line;
  logic                      miss_way;
  logic                      wr_grant;
  logic                      refill_ready;
  logic                      refill_done;
  logic                      refill_fault;
  logic [LINE_W-1:0]         refill_line;
  logic                      clearing;
  logic                      wr_req;
  logic                      wr_urgent;
  logic                      tac_wr_en;
  logic [8:0]                tac_wr_idx;
  logic [63:0]               tac_wr_data;
  logic                      ctr_wr_en;
  logic [9:0]                ctr_wr_idx;
  logic [7:0]                ctr_wr_data;
  logic [7:0]                data_p0_enable;
  logic [8:0]                data_p0_addr;
  logic [63:0]               data_p0_wdata;
  logic [1:0]                tag_p0_enable;
  logic [1:0]                tag_p0_write;
  logic [7:0]                tag_p0_addr;
  logic [31:0]               tag_p0_wdata;
  logic [31:0]               tag_p0_rdata0;
  logic [31:0]               tag_p0_rdata1;
  logic                      tac_p0_enable;
  logic [8:0]                tac_p0_addr;
  logic [63:0]               tac_p0_wdata;
  logic                      ctr_p0_enable;
  logic                      ctr_p0_write;
  logic [9:0]                ctr_p0_addr;
  logic [7:0]                ctr_p0_wdata;
  logic [7:0]                ctr_p0_rdata;

  // Conditional branches fold in every thread. The qualifier is carried to
  // F3 with each group so that a per-thread no-fold bit can replace it.
  assign cond_fold_enable = '1;

  // chains are stitched in the layout
  assign scan_out = '0;

  ifu_resteer #(
    .THREADS (THREADS)
  ) u_resteer (
    .clk             (clk),
    .rst_n           (rst_n),
    .ex_valid        (ex_valid),
    .ex_kind         (ex_kind),
    .ex_thread       (ex_thread),
    .ex_pc           (ex_pc),
    .ex_op           (ex_op),
    .ex_ras          (ex_ras),
    .ex_ras_push     (ex_ras_push),
    .resteer         (resteer),
    .stop            (stop),
    .flush           (flush),
    .restore_pointer (restore_pointer),
    .link_write      (link_write),
    .link_index      (link_index),
    .link_data       (link_data)
  );

  ifu_fetch #(
    .THREADS (THREADS)
  ) u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .resteer         (resteer),
    .stop            (stop),
    .flush           (flush),
    .ex_target       (ex_target),
    .fold            (fold),
    .fold_target     (fold_target),
    .f2_hit          (f2_hit),
    .f2_miss         (f2_miss),
    .miss_wait       (miss_wait),
    .miss_valid      (miss_valid),
    .f2_pc           (f2_pc),
    .miss_turn       (miss_turn),
    .refill_ready    (refill_ready),
    .refill_done     (refill_done),
    .refill_fault    (refill_fault),
    .refill_line     (refill_line),
    .wr_req          (wr_req),
    .wr_urgent       (wr_urgent),
    .wr_grant        (wr_grant),
    .iq_count        (iq_count),
    .rq_count        (rq_count),
    .f4_count        (f4_count),
    .f4_record_valid (f4_record_valid),
    .load            (decode_load),
    .offered_count   (offered_count),
    .offered_record  (offered_record),
    .fault_set       (fault_set),
    .fetch_address   (fetch_address),
    .f0_pc           (f0_pc),
    .p1_enable       (p1_enable),
    .p1_index        (p1_index),
    .f1_own          (f1_own),
    .f2_own          (f2_own),
    .f3_own          (f3_own),
    .f4_own          (f4_own)
  );

  ifu_lookup #(
    .THREADS (THREADS)
  ) u_lookup (
    .clk              (clk),
    .rst_n            (rst_n),
    .f0_pc            (f0_pc),
    .clearing         (clearing),
    .tac_wr_en        (tac_wr_en),
    .tac_wr_idx       (tac_wr_idx),
    .tac_wr_data      (tac_wr_data),
    .data_rdata       (data_rdata),
    .tag_rdata        (tag_rdata),
    .tac_rdata        (tac_rdata),
    .f1_own           (f1_own),
    .f2_own           (f2_own),
    .f3_own           (f3_own),
    .fold_candidate   (fold_candidate),
    .ras_top          (ras_top),
    .ras_top_valid    (ras_top_valid),
    .ras_pointer      (ras_pointer),
    .refill_ready     (refill_ready),
    .refill_done      (refill_done),
    .miss_turn        (miss_turn),
    .miss_valid       (miss_valid),
    .miss_line        (miss_line),
    .miss_way         (miss_way),
    .f2_pc            (f2_pc),
    .f2_clearing      (f2_clearing),
    .f2_data          (f2_data),
    .f2_hit_way       (f2_hit_way),
    .f2_tac           (f2_tac),
    .f2_ras_top       (f2_ras_top),
    .f2_ras_top_valid (f2_ras_top_valid),
    .f2_ras_pointer   (f2_ras_pointer),
    .f2_hit           (f2_hit),
    .f2_miss          (f2_miss),
    .miss_wait        (miss_wait)
  );

  ifu_predecode #(
    .THREADS (THREADS)
  ) u_predecode (
    .f2_pc                   (f2_pc),
    .f2_clearing             (f2_clearing),
    .f2_data                 (f2_data),
    .f2_hit_way              (f2_hit_way),
    .f2_tac                  (f2_tac),
    .f2_own                  (f2_own),
    .f2_ras_top              (f2_ras_top),
    .f2_ras_top_valid        (f2_ras_top_valid),
    .f2_ras_pointer          (f2_ras_pointer),
    .cond_fold_enable        (cond_fold_enable),
    .ctr_wr_en               (ctr_wr_en),
    .ctr_wr_idx              (ctr_wr_idx),
    .ctr_wr_data             (ctr_wr_data),
    .instr                   (f2_instr),
    .branch_hit              (branch_hit),
    .branch_slot             (branch_slot),
    .branch_hist             (branch_hist),
    .fold_always             (fold_always),
    .fold_conditional        (fold_conditional),
    .branch_call             (branch_call),
    .branch_return           (branch_return),
    .fold_target             (f2_fold_target),
    .thread_ras_pointer      (thread_ras_pointer),
    .thread_cond_fold_enable (thread_cond_fold_enable),
    .counter_address         (counter_address),
    .counter_forward         (counter_forward),
    .counter_forward_data    (counter_forward_data)
  );

  ifu_fold #(
    .THREADS (THREADS)
  ) u_fold (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .f2_pc                   (f2_pc),
    .instr                   (f2_instr),
    .branch_hit              (branch_hit),
    .branch_slot             (branch_slot),
    .branch_hist             (branch_hist),
    .fold_always             (fold_always),
    .fold_conditional        (fold_conditional),
    .branch_call             (branch_call),
    .branch_return           (branch_return),
    .fold_target_in          (f2_fold_target),
    .thread_ras_pointer      (thread_ras_pointer),
    .thread_cond_fold_enable (thread_cond_fold_enable),
    .counter_forward         (counter_forward),
    .counter_forward_data    (counter_forward_data),
    .f3_own                  (f3_own),
    .counter_rdata           (counter_rdata),
    .fold                    (fold),
    .plenty_if_fold          (plenty_if_fold),
    .plenty_if_through       (plenty_if_through),
    .fold_candidate          (fold_candidate),
    .fold_target             (fold_target),
    .ras_push                (ras_push),
    .ras_pop                 (ras_pop),
    .ras_push_data           (ras_push_data),
    .f4_entries              (f4_entries),
    .f4_count                (f4_count),
    .f4_record_valid         (f4_record_valid),
    .f4_record               (f4_record)
  );

  // per-thread return stack and queues
  // Only a resteer restores a stack pointer. A stopped thread fetches
  // nothing until its next resteer sets the pointer again, and leaving the
  // stop's ex_op decode out keeps the late path to the pointers short.
  for (genvar t = 0; t < THREADS; t++) begin : gen_thread
    ifu_ras u_ras (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .restore         (resteer[t]),
      .restore_pointer (restore_pointer),
      .link_write      (link_write[t]),
      .link_index      (link_index),
      .link_data       (link_data),
      .push            (ras_push[t]),
      .pop             (ras_pop[t]),
      .push_data       (ras_push_data),
      .pointer         (ras_pointer[t]),
      .top             (ras_top[t]),
      .top_valid       (ras_top_valid[t])
    );

    ifu_queue u_queue (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .flush              (flush[t]),
      .write              (f4_own[t]),
      .write_count        (f4_count),
      .write_entries      (f4_entries),
      .write_record_valid (f4_record_valid),
      .write_record       (f4_record),
      .read_count         (read_count[t]),
      .record_read        (record_read[t]),
      .iq_count           (iq_count[t]),
      .rq_count           (rq_count[t]),
      .head0              (head0[t]),
      .head1              (head1[t]),
      .record0            (record0[t]),
      .record0_distance   (record0_distance[t]),
      .record1_distance   (record1_distance[t])
    );
  end

  ifu_decode_out #(
    .THREADS (THREADS)
  ) u_decode_out (
    .clk               (clk),
    .rst_n             (rst_n),
    .resteer           (resteer),
    .stop              (stop),
    .flush             (flush),
    .iq_count          (iq_count),
    .rq_count          (rq_count),
    .head0             (head0),
    .head1             (head1),
    .record0           (record0),
    .record0_distance  (record0_distance),
    .record1_distance  (record1_distance),
    .read_count        (read_count),
    .record_read       (record_read),
    .load              (decode_load),
    .offered_count     (offered_count),
    .offered_record    (offered_record),
    .f3_own            (f3_own),
    .fold              (fold),
    .plenty_if_fold    (plenty_if_fold),
    .plenty_if_through (plenty_if_through),
    .f4_own            (f4_own),
    .f4_entries        (f4_entries[1:0]),
    .f4_count          (f4_count),
    .f4_record_valid   (f4_record_valid),
    .f4_record         (f4_record),
    .fault_set         (fault_set),
    .fault_pc          (fetch_address),
    .fault_ras         (ras_pointer),
    .dec_ready         (dec_ready),
    .dec_valid         (dec_valid),
    .dec_fault         (dec_fault),
    .dec_thread        (dec_thread),
    .dec_slot0         (dec_slot0),
    .dec_slot1         (dec_slot1),
    .dec_alt0          (dec_alt0),
    .dec_alt1          (dec_alt1),
    .dec_br_valid      (dec_br_valid),
    .dec_br_pos        (dec_br_pos),
    .dec_record        (dec_record)
  );

  // decode port fields
  assign dec_instr0 = dec_slot0.instr;
  assign dec_pc0 = dec_slot0.pc;
  assign dec_hist0 = dec_slot0.hist;
  assign dec_ras0 = dec_slot0.ras;
  assign dec_cidx0 = counter_index(dec_slot0.pc, dec_slot0.hist);
  assign dec_hit0 = dec_slot0.hit;
  assign dec_instr1 = dec_slot1.instr;
  assign dec_pc1 = dec_slot1.pc;
  assign dec_hist1 = dec_slot1.hist;
  assign dec_ras1 = dec_slot1.ras;
  assign dec_cidx1 = counter_index(dec_slot1.pc, dec_slot1.hist);
  assign dec_hit1 = dec_slot1.hit;
  assign dec_br_pc = dec_record.pc;
  assign dec_br_instr = dec_record.instr;
  assign dec_br_target = dec_record.target;
  assign dec_br_hist = dec_record.hist;
  assign dec_br_ras = dec_record.ras;
  assign dec_br_cidx = counter_index(dec_record.pc, dec_record.hist);

  // memory side
  ifu_memory #(
    .THREADS (THREADS)
  ) u_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .ex_valid       (ex_valid),
    .ex_kind        (ex_kind),
    .ex_thread      (ex_thread),
    .ex_pc          (ex_pc),
    .ex_target      (ex_target),
    .ex_taken       (ex_taken),
    .ex_type        (ex_type),
    .ex_hist        (ex_hist),
    .ex_cidx        (ex_cidx),
    .ex_hit         (ex_hit),
    .ex_op          (ex_op),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rid      (m_axi_rid),
    .miss_valid     (miss_valid),
    .miss_line      (miss_line),
    .miss_way       (miss_way),
    .refill_ready   (refill_ready),
    .refill_done    (refill_done),
    .refill_fault   (refill_fault),
    .refill_line    (refill_line),
    .clearing       (clearing),
    .wr_req         (wr_req),
    .wr_urgent      (wr_urgent),
    .wr_grant       (wr_grant),
    .tac_wr_en      (tac_wr_en),
    .tac_wr_idx     (tac_wr_idx),
    .tac_wr_data    (tac_wr_data),
    .ctr_wr_en      (ctr_wr_en),
    .ctr_wr_idx     (ctr_wr_idx),
    .ctr_wr_data    (ctr_wr_data),
    .data_p0_enable (data_p0_enable),
    .data_p0_addr   (data_p0_addr),
    .data_p0_wdata  (data_p0_wdata),
    .tag_p0_enable  (tag_p0_enable),
    .tag_p0_write   (tag_p0_write),
    .tag_p0_addr    (tag_p0_addr),
    .tag_p0_wdata   (tag_p0_wdata),
    .tag_p0_rdata0  (tag_p0_rdata0),
    .tag_p0_rdata1  (tag_p0_rdata1),
    .tac_p0_enable  (tac_p0_enable),
    .tac_p0_addr    (tac_p0_addr),
    .tac_p0_wdata   (tac_p0_wdata),
    .ctr_p0_enable  (ctr_p0_enable),
    .ctr_p0_write   (ctr_p0_write),
    .ctr_p0_addr    (ctr_p0_addr),
    .ctr_p0_wdata   (ctr_p0_wdata),
    .ctr_p0_rdata   (ctr_p0_rdata)
  );

  // The macros' port 0 read data is only used for tags and counters.
  // verilator lint_off PINCONNECTEMPTY

  // cache data, one instruction per slot and way
  ifu_sram_512x32 u_data_w0_s0 (
    .clk       (clk),
    .p0_enable (data_p0_enable[0]),
    .p0_write  (data_p0_enable[0]),
    .p0_mask   (4'hf),
    .p0_addr   (data_p0_addr),
    .p0_wdata  (data_p0_wdata[31:0]),
    .p0_rdata  (),
    .p1_enable (p1_enable),
    .p1_addr   (p1_index),
    .p1_rdata  (data_rdata[0][0])
  );

  ifu_sram_512x32 u_data_w0_s1 (
    .clk       (clk),
    .p0_enable (data_p0_enable[1]),
    .p0_write  (data_p0_enable[1]),
    .p0_mask   (4'hf),
    .p0_addr   (data_p0_addr),
    .p0_wdata  (data_p0_wdata[63:32]),
    .p0_rdata  (),
    .p1_enable (p1_enable),
    .p1_addr   (p1_index),
    .p1_rdata  (data_rdata[0][1])
  );

  ifu_sram_512x32 u_data_w0_s2 (
    .clk       (clk),
    .p0_enable (data_p0_enable[2]),
    .p0_write  (data_p0_enable[2]),
    .p0_mask   (4'hf),
    .p0_addr   (data_p0_addr),
    .p0_wdata  (data_p0_wdata[31:0]),
    .p0_rdata  (),
    .p1_enable (p1_enable),
    .p1_addr   (p1_index),
    .p1_rdata  (data_rdata[0][2])
  );

  ifu_sram_512x32 u_data_w0_s3 (
    .clk       (clk),
    .p0_enable (data_p0_enable[3]),
    .p0_write  (data_p0_enable[3]),
    .p0_mask   (4'hf),
    .p0_addr   (data_p0_addr),
    .p0_wdata  (data_p0_wdata[63:32]),
    .p0_rdata  (),
    .p1_enable (p1_enable),
    .p1_addr   (p1_index),
    .p1_rdata  (data_rdata[0][3])
  );

  ifu_sram_512x32 u_data_w1_s0 (
    .clk       (clk),
    .p0_enable (data_p0_enable[4]),
    .p0_write  (data_p0_enable[4]),
    .p0_mask   (4'hf),
    .p0_addr   (data_p0_addr),
    .p0_wdata  (data_p0_wdata[31:0]),
    .p0_rdata  (),
    .p1_enable (p1_enable),
    .p1_addr   (p1_index),
    .p1_rdata  (data_rdata[1][0])
  );

  ifu_sram_512x32 u_data_w1_s1 (
    .clk       (clk),
    .p0_enable (data_p0_enable[5]),
    .p0_write  (data_p0_enable[5]),
    .p0_mask   (4'hf),
    .p0_addr   (data_p0_addr),
    .p0_wdata  (data_p0_wdata[63:32]),
    .p0_rdata  (),
    .p1_enable (p1_enable),
    .p1_addr   (p1_index),
    .p1_rdata  (data_rdata[1][1])
  );

  ifu_sram_512x32 u_data_w1_s2 (
    .clk       (clk),
    .p0_enable (data_p0_enable[6]),
    .p0_write  (data_p0_enable[6]),
    .p0_mask   (4'hf),
    .p0_addr   (data_p0_addr),
    .p0_wdata  (data_p0_wdata[31:0]),
    .p0_rdata  (),
    .p1_enable (p1_enable),
    .p1_addr   (p1_index),
    .p1_rdata  (data_rdata[1][2])
  );

  ifu_sram_512x32 u_data_w1_s3 (
    .clk       (clk),
    .p0_enable (data_p0_enable[7]),
    .p0_write  (data_p0_enable[7]),
    .p0_mask   (4'hf),
    .p0_addr   (data_p0_addr),
    .p0_wdata  (data_p0_wdata[63:32]),
    .p0_rdata  (),
    .p1_enable (p1_enable),
    .p1_addr   (p1_index),
    .p1_rdata  (data_rdata[1][3])
  );

  // tags
  ifu_sram_256x32 u_tag_w0 (
    .clk       (clk),
    .p0_enable (tag_p0_enable[0]),
    .p0_write  (tag_p0_write[0]),
    .p0_mask   (4'hf),
    .p0_addr   (tag_p0_addr),
    .p0_wdata  (tag_p0_wdata),
    .p0_rdata  (tag_p0_rdata0),
    .p1_enable (p1_enable),
    .p1_addr   (p1_index[8:1]),
    .p1_rdata  (tag_rdata[0])
  );

  ifu_sram_256x32 u_tag_w1 (
    .clk       (clk),
    .p0_enable (tag_p0_enable[1]),
    .p0_write  (tag_p0_write[1]),
    .p0_mask   (4'hf),
    .p0_addr   (tag_p0_addr),
    .p0_wdata  (tag_p0_wdata),
    .p0_rdata  (tag_p0_rdata1),
    .p1_enable (p1_enable),
    .p1_addr   (p1_index[8:1]),
    .p1_rdata  (tag_rdata[1])
  );

  // target-address cache, one 64-bit entry per group
  ifu_sram_512x32 u_tac_lo (
    .clk       (clk),
    .p0_enable (tac_p0_enable),
    .p0_write  (tac_p0_enable),
    .p0_mask   (4'hf),
    .p0_addr   (tac_p0_addr),
    .p0_wdata  (tac_p0_wdata[31:0]),
    .p0_rdata  (),
    .p1_enable (p1_enable),
    .p1_addr   (p1_index),
    .p1_rdata  (tac_rdata[31:0])
  );

  ifu_sram_512x32 u_tac_hi (
    .clk       (clk),
    .p0_enable (tac_p0_enable),
    .p0_write  (tac_p0_enable),
    .p0_mask   (4'hf),
    .p0_addr   (tac_p0_addr),
    .p0_wdata  (tac_p0_wdata[63:32]),
    .p0_rdata  (),
    .p1_enable (p1_enable),
    .p1_addr   (p1_index),
    .p1_rdata  (tac_rdata[63:32])
  );

  // counters, read in F2 and used in F3
  ifu_sram_1024x8 u_counter (
    .clk       (clk),
    .p0_enable (ctr_p0_enable),
    .p0_write  (ctr_p0_write),
    .p0_mask   (1'b1),
    .p0_addr   (ctr_p0_addr),
    .p0_wdata  (ctr_p0_wdata),
    .p0_rdata  (ctr_p0_rdata),
    .p1_enable (|f2_own),
    .p1_addr   (counter_address),
    .p1_rdata  (counter_rdata)
  );

  // verilator lint_on PINCONNECTEMPTY

endmodule
