// Memory side of the unit: port 0 of every macro, refill over AXI and the two
// clock crossings. Branch updates train the TAC and the counters, and
// configuration packets invalidate the cache or lock and unlock lines.
module ifu_memory #(
  parameter int THREADS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        test_mode,

  input  logic        ex_valid,
  input  logic [1:0]  ex_kind,
  input  logic [2:0]  ex_thread,
  input  logic [29:0] ex_pc,
  input  logic [29:0] ex_target,
  input  logic        ex_taken,
  input  logic [1:0]  ex_type,
  input  logic [3:0]  ex_hist,
  input  logic [11:0] ex_cidx,
  input  logic        ex_hit,
  input  logic [2:0]  ex_op,

  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  output logic [31:0] m_axi_araddr,
  output logic [0:0]  m_axi_arid,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic [3:0]  m_axi_arcache,
  output logic [2:0]  m_axi_arprot,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic [0:0]  m_axi_rid,

  input  logic        miss_valid,
  input  logic [26:0] miss_line,
  input  logic        miss_way,
  output logic        refill_ready,
  output logic        refill_done,
  output logic        refill_fault,
  output logic [26:0] refill_line,
  output logic        clearing,
  output logic        wr_req,
  output logic        wr_urgent,
  input  logic        wr_grant,

  output logic        tac_wr_en,
  output logic [8:0]  tac_wr_idx,
  output logic [63:0] tac_wr_data,
  output logic        ctr_wr_en,
  output logic [9:0]  ctr_wr_idx,
  output logic [7:0]  ctr_wr_data,

  output logic [7:0]  data_p0_enable,
  output logic [8:0]  data_p0_addr,
  output logic [63:0] data_p0_wdata,
  output logic [1:0]  tag_p0_enable,
  output logic [1:0]  tag_p0_write,
  output logic [7:0]  tag_p0_addr,
  output logic [31:0] tag_p0_wdata,
  input  logic [31:0] tag_p0_rdata0,
  input  logic [31:0] tag_p0_rdata1,
  output logic        tac_p0_enable,
  output logic [8:0]  tac_p0_addr,
  output logic [63:0] tac_p0_wdata,
  output logic        ctr_p0_enable,
  output logic        ctr_p0_write,
  output logic [9:0]  ctr_p0_addr,
  output logic [7:0]  ctr_p0_wdata,
  input  logic [7:0]  ctr_p0_rdata
);

  import ifu_pkg::*;

  // execute packet register
  logic        packet_valid;
  logic [1:0]  packet_kind;
  logic [29:0] packet_pc;
  logic [29:0] packet_target;
  logic        packet_taken;
  logic [1:0]  packet_type;
  logic [2:0]  packet_hist;
  logic [11:0] packet_cidx;
  logic        packet_hit;
  logic [2:0]  packet_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      packet_kind <= '0;
      packet_pc <= '0;
      packet_target <= '0;
      packet_taken <= 1'b0;
      packet_type <= '0;
      packet_hist <= '0;
      packet_cidx <= '0;
      packet_hit <= 1'b0;
      packet_op <= '0;
    end else begin
      packet_valid <= ex_valid && ex_thread < TID_W'(THREADS);
      packet_kind <= ex_kind;
      packet_pc <= ex_pc;
      packet_target <= ex_target;
      packet_taken <= ex_taken;
      packet_type <= ex_type;
      packet_hist <= ex_hist[2:0];
      packet_cidx <= ex_cidx;
      packet_hit <= ex_hit;
      packet_op <= ex_op;
    end
  end

  logic branch_update;
  logic configure;
  logic invalidate;
  logic lock_valid;

  assign branch_update = packet_valid && (packet_kind == EX_UPDATE || packet_kind == EX_RESTEER_UPDATE);
  assign configure = packet_valid && packet_kind == EX_CONFIG;
  assign invalidate = configure && packet_op == OP_INVALIDATE;
  assign lock_valid = configure && (packet_op == OP_LOCK || packet_op == OP_UNLOCK);

  // resets across the crossing
  // A reset of one side reaches the other through a bridge and clears that
  // side in step with its own clock. Neither side leaves its clear before it
  // has seen the other side's clear since its own reset, so that after a
  // short pulse neither side runs against the other side's old pointers.
  logic axi_seen_rst_n;
  logic core_seen_rst_n;
  logic core_clear;
  logic core_clear_next;
  logic core_peer_cleared;
  logic axi_clear_seen;
  logic axi_clear;
  logic axi_clear_next;
  logic axi_peer_cleared;
  logic core_clear_seen;
  logic axi_up;
  logic core_up;
  logic core_fifo_rst_n;
  logic axi_fifo_rst_n;

  ifu_reset_bridge u_axi_reset_bridge (
    .clk           (clk),
    .rst_n         (rst_n),
    .foreign_rst_n (axi_rst_n),
    .seen_rst_n    (axi_seen_rst_n)
  );

  ifu_reset_bridge u_core_reset_bridge (
    .clk           (axi_clk),
    .rst_n         (axi_rst_n),
    .foreign_rst_n (rst_n),
    .seen_rst_n    (core_seen_rst_n)
  );

  ifu_sync u_axi_clear_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .d     (axi_clear),
    .q     (axi_clear_seen)
  );

  ifu_sync u_core_clear_sync (
    .clk   (axi_clk),
    .rst_n (axi_rst_n),
    .clear (1'b0),
    .d     (core_clear),
    .q     (core_clear_seen)
  );

  // core side
  // axi_up is the inverse of core_clear in a flop of its own, because it
  // starts the write request that the F0 select waits for.
  assign core_clear_next = !axi_seen_rst_n || (core_clear && !core_peer_cleared);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_clear <= 1'b1;
      core_peer_cleared <= 1'b0;
      axi_up <= 1'b0;
    end else begin
      core_clear <= core_clear_next;
      core_peer_cleared <= core_peer_cleared || axi_clear_seen;
      axi_up <= !core_clear_next;
    end
  end

  // AXI side
  assign axi_clear_next = !core_seen_rst_n || (axi_clear && !axi_peer_cleared);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_clear <= 1'b1;
      axi_peer_cleared <= 1'b0;
    end else begin
      axi_clear <= axi_clear_next;
      axi_peer_cleared <= axi_peer_cleared || core_clear_seen;
    end
  end

  // The clears act at every edge at which the next clear state is high, so
  // that a clear state seen on the other side means zeroed pointers. Each
  // clear lasts two edges at least, as the bridge output does, which the
  // pointer synchronizers need. The AXI side counts the core as down from the
  // same cycle, which keeps m_axi_rready high while its FIFO side is held full.
  assign core_fifo_rst_n = !core_clear_next;
  assign axi_fifo_rst_n = !axi_clear_next;
  assign core_up = axi_fifo_rst_n;

  // crossing FIFOs
  logic        request_push;
  logic [26:0] request_line;
  logic        request_full;
  logic        request_valid;
  logic [26:0] request_line_axi;
  logic        request_pop;

  logic        beat_push;
  logic [65:0] beat_word;
  logic        beat_full;
  logic        beat_valid;
  logic [65:0] beat_word_core;
  logic        beat_pop;

  ifu_async_fifo #(
    .WIDTH (LINE_W),
    .DEPTH (2)
  ) u_request_fifo (
    .write_clk    (clk),
    .write_rst_n  (rst_n),
    .write_clear  (!core_fifo_rst_n),
    .write_enable (request_push),
    .write_data   (request_line),
    .write_full   (request_full),
    .read_clk     (axi_clk),
    .read_rst_n   (axi_rst_n),
    .read_clear   (!axi_fifo_rst_n),
    .read_enable  (request_pop),
    .read_valid   (request_valid),
    .read_data    (request_line_axi)
  );

  ifu_async_fifo #(
    .WIDTH (66),
    .DEPTH (4)
  ) u_beat_fifo (
    .write_clk    (axi_clk),
    .write_rst_n  (axi_rst_n),
    .write_clear  (!axi_fifo_rst_n),
    .write_enable (beat_push),
    .write_data   (beat_word),
    .write_full   (beat_full),
    .read_clk     (clk),
    .read_rst_n   (rst_n),
    .read_clear   (!core_fifo_rst_n),
    .read_enable  (beat_pop),
    .read_valid   (beat_valid),
    .read_data    (beat_word_core)
  );

  // AXI side
  logic unused_inputs;

  assign unused_inputs = &{1'b0, m_axi_rid, ex_hist[3], test_mode};

  ifu_axi_master u_axi_master (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .core_up       (core_up),
    .request_valid (request_valid),
    .request_line  (request_line_axi),
    .request_pop   (request_pop),
    .beat_push     (beat_push),
    .beat_word     (beat_word),
    .beat_full     (beat_full),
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
    .m_axi_rlast   (m_axi_rlast)
  );

  // refill, clear and locks
  logic       tac_clear_enable;
  logic [8:0] tac_clear_index;
  logic       ctr_clear_enable;
  logic [9:0] ctr_clear_index;

  ifu_refill u_refill (
    .clk              (clk),
    .rst_n            (rst_n),
    .beat_clear_n     (core_fifo_rst_n),
    .axi_up           (axi_up),
    .invalidate       (invalidate),
    .lock_valid       (lock_valid),
    .lock_release     (packet_op == OP_UNLOCK),
    .lock_line        (packet_target[29:3]),
    .miss_valid       (miss_valid),
    .miss_line        (miss_line),
    .miss_way         (miss_way),
    .wr_grant         (wr_grant),
    .tag_p0_rdata0    (tag_p0_rdata0),
    .tag_p0_rdata1    (tag_p0_rdata1),
    .refill_ready     (refill_ready),
    .refill_done      (refill_done),
    .refill_fault     (refill_fault),
    .clearing         (clearing),
    .wr_req           (wr_req),
    .wr_urgent        (wr_urgent),
    .data_p0_enable   (data_p0_enable),
    .data_p0_addr     (data_p0_addr),
    .data_p0_wdata    (data_p0_wdata),
    .tag_p0_enable    (tag_p0_enable),
    .tag_p0_write     (tag_p0_write),
    .tag_p0_addr      (tag_p0_addr),
    .tag_p0_wdata     (tag_p0_wdata),
    .tac_clear_enable (tac_clear_enable),
    .tac_clear_index  (tac_clear_index),
    .ctr_clear_enable (ctr_clear_enable),
    .ctr_clear_index  (ctr_clear_index),
    .request_push     (request_push),
    .request_line     (request_line),
    .request_full     (request_full),
    .beat_valid       (beat_valid),
    .beat_data        (beat_word_core[63:0]),
    .beat_last        (beat_word_core[65]),
    .beat_error       (beat_word_core[64]),
    .beat_pop         (beat_pop)
  );

  // The request word holds the refill's line until the next miss is taken.
  assign refill_line = request_line;

  // prediction training
  ifu_tac_update u_tac_update (
    .update_valid  (branch_update),
    .update_pc     (packet_pc),
    .update_target (packet_target),
    .update_taken  (packet_taken),
    .update_type   (packet_type),
    .update_hist   (packet_hist),
    .update_hit    (packet_hit),
    .clear_enable  (tac_clear_enable),
    .clear_index   (tac_clear_index),
    .tac_p0_enable (tac_p0_enable),
    .tac_p0_addr   (tac_p0_addr),
    .tac_p0_wdata  (tac_p0_wdata)
  );

  ifu_counter_update u_counter_update (
    .clk           (clk),
    .rst_n         (rst_n),
    .update_valid  (branch_update),
    .update_cidx   (packet_cidx),
    .update_taken  (packet_taken),
    .clear_enable  (ctr_clear_enable),
    .clear_index   (ctr_clear_index),
    .ctr_p0_rdata  (ctr_p0_rdata),
    .ctr_p0_enable (ctr_p0_enable),
    .ctr_p0_write  (ctr_p0_write),
    .ctr_p0_addr   (ctr_p0_addr),
    .ctr_p0_wdata  (ctr_p0_wdata)
  );

  // port 0 writes of this cycle, for forwarding into fetch reads
  assign tac_wr_en = tac_p0_enable;
  assign tac_wr_idx = tac_p0_addr;
  assign tac_wr_data = tac_p0_wdata;
  assign ctr_wr_en = ctr_p0_enable && ctr_p0_write;
  assign ctr_wr_idx = ctr_p0_addr;
  assign ctr_wr_data = ctr_p0_wdata;

endmodule
