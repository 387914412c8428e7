// Core side of refill, cache clear and line locks, all on port 0 of the tag macros.
// A taken miss first reads both tags of its set, so that a line already present
// is not fetched twice and a way locked since the lookup is not replaced. Each
// beat is staged in a register and then written in a granted write slot, so
// that the request and everything on port 0 but the enables come from flops.
// The first beat goes with the victim's tag
// invalid and the last with it valid. A lock or unlock reads both tags and writes
// one back, unless a refill has taken or rewritten that way in between.
module ifu_refill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_clear_n,
  input  logic        axi_up,
  input  logic        invalidate,
  input  logic        lock_valid,
  input  logic        lock_release,
  input  logic [26:0] lock_line,
  input  logic        miss_valid,
  input  logic [26:0] miss_line,
  input  logic        miss_way,
  input  logic        wr_grant,
  input  logic [31:0] tag_p0_rdata0,
  input  logic [31:0] tag_p0_rdata1,
  output logic        refill_ready,
  output logic        refill_done,
  output logic        refill_fault,
  output logic        clearing,
  output logic        wr_req,
  output logic        wr_urgent,
  output logic [7:0]  data_p0_enable,
  output logic [8:0]  data_p0_addr,
  output logic [63:0] data_p0_wdata,
  output logic [1:0]  tag_p0_enable,
  output logic [1:0]  tag_p0_write,
  output logic [7:0]  tag_p0_addr,
  output logic [31:0] tag_p0_wdata,
  output logic        tac_clear_enable,
  output logic [8:0]  tac_clear_index,
  output logic        ctr_clear_enable,
  output logic [9:0]  ctr_clear_index,
  output logic        request_push,
  output logic [26:0] request_line,
  input  logic        request_full,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_error,
  output logic        beat_pop
);

  import ifu_pkg::*;

  typedef enum logic [2:0] {
    REFILL_IDLE,
    REFILL_CHECK,
    REFILL_DECIDE,
    REFILL_REQUEST,
    REFILL_BEATS,
    REFILL_SETTLE,
    REFILL_DONE
  } refill_state_t;

  typedef enum logic [1:0] {
    LOCK_IDLE,
    LOCK_DECIDE,
    LOCK_WRITE
  } lock_state_t;

  logic [TAG_W-1:0] read_tag [2];
  logic             read_valid [2];
  logic             read_locked [2];

  assign read_tag[0] = tag_p0_rdata0[TAG_W-1:0];
  assign read_tag[1] = tag_p0_rdata1[TAG_W-1:0];
  assign read_valid[0] = tag_p0_rdata0[TAG_VALID_BIT];
  assign read_valid[1] = tag_p0_rdata1[TAG_VALID_BIT];
  assign read_locked[0] = tag_p0_rdata0[TAG_VALID_BIT] && tag_p0_rdata0[TAG_LOCK_BIT];
  assign read_locked[1] = tag_p0_rdata1[TAG_VALID_BIT] && tag_p0_rdata1[TAG_LOCK_BIT];

  // clear after reset and after invalidate
  logic       clear_active;
  logic       clear_tac;
  logic [9:0] clear_index;
  logic       clear_last;
  logic       clear_start;
  logic       clear_end;
  logic       invalidate_pending;
  logic       clear_busy;

  refill_state_t refill_state;

  assign clear_busy = clear_active || invalidate_pending || invalidate;
  assign clearing = clear_busy;
  assign clear_last = clear_index == {{2{clear_tac}}, 8'hff};
  assign clear_start = invalidate_pending && !clear_active && refill_state == REFILL_IDLE;

  // The clear after reset starts straight out of reset and also covers the
  // 1,024 counter bytes, so that no prediction reads a never-written byte.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_tac <= 1'b1;
      clear_index <= '0;
      clear_end <= 1'b0;
      invalidate_pending <= 1'b0;
    end else begin
      clear_end <= clear_active && clear_last;
      if (clear_start) begin
        clear_active <= 1'b1;
        clear_tac <= 1'b0;
        clear_index <= '0;
      end else if (clear_active) begin
        clear_index <= clear_index + 10'd1;
        if (clear_last) begin
          clear_active <= 1'b0;
        end
      end
      // a clear that is running already covers a new invalidate
      if (clear_start) begin
        invalidate_pending <= 1'b0;
      end else if (invalidate && !clear_active) begin
        invalidate_pending <= 1'b1;
      end
    end
  end

  assign tac_clear_enable = clear_active && clear_tac && !clear_index[9];
  assign tac_clear_index = clear_index[8:0];
  assign ctr_clear_enable = clear_active && clear_tac;
  assign ctr_clear_index = clear_index;

  // refill
  logic [LINE_W-1:0] refill_line;
  logic              refill_way;
  logic [SET_W-1:0]  refill_set;
  logic [TAG_W-1:0]  refill_tag;
  logic [1:0]        beat_count;
  logic              beat_error_seen;
  logic              response_error;
  logic              line_present;
  logic              victim_way;
  logic              refill_wants_slot;
  logic              beat_write;
  logic              refill_tag_wants;
  logic              refill_tag_write;
  logic [LINE_W-1:0] refill_line_next;
  logic              refill_way_next;
  logic              stage_valid;
  logic              stage_valid_next;
  logic              beats_next;
  logic              owning_next;
  logic              checking_next;
  logic              beats_ready;
  logic [63:0]       stage_data;
  logic              stage_last;
  logic              stage_error;
  logic              line_good;
  logic [31:0]       refill_tag_word;
  logic              axi_up_previous;

  assign refill_set = refill_line[SET_W-1:0];
  assign refill_tag = refill_line[LINE_W-1:SET_W];
  assign refill_ready = refill_state == REFILL_IDLE && !clear_busy && axi_up;

  assign line_present = (read_valid[0] && read_tag[0] == refill_tag)
                     || (read_valid[1] && read_tag[1] == refill_tag);
  assign victim_way = read_locked[refill_way] ? !refill_way : refill_way;

  assign refill_wants_slot = beats_ready && axi_up;
  assign beat_write = refill_wants_slot && wr_grant;
  assign refill_tag_wants = refill_wants_slot && (beat_count == 2'd0 || beat_count == 2'd3);
  assign refill_tag_write = refill_tag_wants && wr_grant;
  assign line_good = stage_last && beat_count == 2'd3 && !beat_error_seen && !stage_error;
  assign refill_tag_word = line_good ? {1'b1, 1'b0, 11'b0, refill_tag} : 32'b0;

  assign request_push = refill_state == REFILL_REQUEST && !request_full && axi_up;
  assign request_line = refill_line;

  // next beat
  // The stage belongs to the beat FIFO's read side and is cleared with it.
  assign beat_pop = beat_valid && (!stage_valid || beat_write);
  assign stage_valid_next = beat_pop || (stage_valid && !beat_write);

  // The write request is registered from the refill's next state, so that
  // the F0 select sees it from flops. These terms follow the state machine
  // below.
  assign beats_next = axi_up && ((refill_state == REFILL_REQUEST && request_push)
                              || (refill_state == REFILL_BEATS && !(beat_write && beat_count == 2'd3)));
  assign owning_next = axi_up && ((refill_state == REFILL_DECIDE && !line_present)
                               || refill_state == REFILL_REQUEST
                               || (refill_state == REFILL_BEATS && !(beat_write && beat_count == 2'd3)));
  assign checking_next = axi_up && ((refill_state == REFILL_IDLE && miss_valid && refill_ready)
                                 || refill_state == REFILL_CHECK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      beats_ready <= 1'b0;
    end else if (!beat_clear_n) begin
      stage_valid <= 1'b0;
      beats_ready <= 1'b0;
    end else begin
      stage_valid <= stage_valid_next;
      beats_ready <= beats_next && stage_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      stage_data <= beat_data;
      stage_last <= beat_last;
      stage_error <= beat_error;
    end
  end

  // refill line and way
  always_comb begin
    refill_line_next = refill_line;
    refill_way_next = refill_way;
    if (axi_up && refill_state == REFILL_IDLE && miss_valid && refill_ready) begin
      refill_line_next = miss_line;
      refill_way_next = miss_way;
    end
    if (axi_up && refill_state == REFILL_DECIDE) begin
      refill_way_next = victim_way;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_line <= '0;
      refill_way <= 1'b0;
    end else begin
      refill_line <= refill_line_next;
      refill_way <= refill_way_next;
    end
  end

  // An AXI reset abandons the refill where it stands. If the first beat was
  // written, the victim's tag is already invalid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_state <= REFILL_IDLE;
      beat_count <= '0;
      beat_error_seen <= 1'b0;
      response_error <= 1'b0;
    end else if (!axi_up) begin
      refill_state <= REFILL_IDLE;
      response_error <= 1'b0;
    end else begin
      case (refill_state)
        REFILL_IDLE: begin
          if (miss_valid && refill_ready) begin
            refill_state <= REFILL_CHECK;
          end
        end
        REFILL_CHECK: begin
          refill_state <= REFILL_DECIDE;
          response_error <= 1'b0;
        end
        REFILL_DECIDE: begin
          refill_state <= line_present ? REFILL_DONE : REFILL_REQUEST;
        end
        REFILL_REQUEST: begin
          beat_count <= '0;
          beat_error_seen <= 1'b0;
          if (request_push) begin
            refill_state <= REFILL_BEATS;
          end
        end
        // The burst is the four beats of the request. A last flag on an
        // earlier beat only spoils the line, as a missing one does.
        REFILL_BEATS: begin
          if (beat_write) begin
            beat_count <= beat_count + 2'd1;
            beat_error_seen <= beat_error_seen || stage_error || (beat_count != 2'd3 && stage_last);
            response_error <= response_error || stage_error;
            if (beat_count == 2'd3) begin
              refill_state <= REFILL_SETTLE;
            end
          end
        end
        // Lookups started before the tag write can still report a miss up to
        // two cycles later, so the done pulse waits for them.
        REFILL_SETTLE: begin
          refill_state <= REFILL_DONE;
        end
        default: begin
          refill_state <= REFILL_IDLE;
          response_error <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_up_previous <= 1'b0;
    end else begin
      axi_up_previous <= axi_up;
    end
  end

  assign refill_done = refill_state == REFILL_DONE
                    || clear_end
                    || (axi_up && !axi_up_previous && !clear_busy);

  // An error response ends the waiting threads' fetch in a fault, but only
  // in a refill that ends normally. The done pulses of a clear and of an AXI
  // reset never carry it. A misplaced last beat alone only leaves the line
  // invalid.
  assign refill_fault = refill_state == REFILL_DONE && response_error;

  // beat k writes slots 2*k[0] and 2*k[0]+1 at {set, k[1]}
  assign data_p0_enable = beat_write ? 8'(2'b11) << {refill_way, beat_count[0], 1'b0} : 8'b0;
  assign data_p0_addr = {refill_set, beat_count[1]};
  assign data_p0_wdata = stage_data;

  // lock and unlock requests
  logic              op_queue_release [2];
  logic [LINE_W-1:0] op_queue_line [2];
  logic              op_head;
  logic [1:0]        op_count;
  logic              candidate_valid;
  logic              candidate_release;
  logic [LINE_W-1:0] candidate_line;
  logic              tag_port_free;
  logic              lock_read;
  logic              take_incoming;
  logic              op_push;

  lock_state_t       lock_state;
  logic              op_release;
  logic [LINE_W-1:0] op_line;
  logic              op_way;
  logic [LINE_W-1:0] op_line_next;
  logic              op_way_next;
  logic              owner_match;
  logic              owner_match_next;
  logic              lock_write_next;
  logic              lock_wants_next;
  logic [TAG_W-1:0]  op_tag;
  logic              decide_match [2];
  logic              decide_way;
  logic              decide_write;
  logic              decide_stale;
  logic              refill_owns;
  logic              lock_cancel;
  logic              lock_wants_slot;
  logic              lock_write;

  assign candidate_valid = op_count != 2'd0 || lock_valid;
  assign candidate_release = op_count != 2'd0 ? op_queue_release[op_head] : lock_release;
  assign candidate_line = op_count != 2'd0 ? op_queue_line[op_head] : lock_line;

  assign tag_port_free = !clear_active && refill_state != REFILL_CHECK && !refill_tag_wants;
  assign lock_read = lock_state == LOCK_IDLE && candidate_valid && tag_port_free && !clear_busy;
  assign take_incoming = lock_read && op_count == 2'd0;
  assign op_push = lock_valid && !take_incoming && op_count != 2'd2 && !clear_busy;

  // Every line is invalid from an invalidate on, so waiting operations have
  // nothing left to act on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_head <= 1'b0;
      op_count <= '0;
    end else if (clear_busy) begin
      op_head <= 1'b0;
      op_count <= '0;
    end else begin
      if (lock_read && op_count != 2'd0) begin
        op_head <= !op_head;
      end
      if (op_push && !(lock_read && op_count != 2'd0)) begin
        op_count <= op_count + 2'd1;
      end else if (!op_push && lock_read && op_count != 2'd0) begin
        op_count <= op_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_push) begin
      op_queue_release[op_head ^ op_count[0]] <= lock_release;
      op_queue_line[op_head ^ op_count[0]] <= lock_line;
    end
  end

  // lock decision
  assign op_tag = op_line[LINE_W-1:SET_W];
  assign decide_match[0] = read_valid[0] && read_tag[0] == op_tag;
  assign decide_match[1] = read_valid[1] && read_tag[1] == op_tag;
  assign decide_way = decide_match[1];

  // A lock is refused when the other way is locked already.
  always_comb begin
    if (!(decide_match[0] || decide_match[1])) begin
      decide_write = 1'b0;
    end else if (op_release) begin
      decide_write = read_locked[decide_way];
    end else begin
      decide_write = !read_locked[decide_way] && !read_locked[!decide_way];
    end
  end

  // A refill tag write after the lock's read makes the read stale, and a
  // refill past its check replaces its victim's line.
  assign decide_stale = refill_tag_write && refill_set == op_line[SET_W-1:0] && refill_way == decide_way;
  assign refill_owns = (refill_state == REFILL_REQUEST || refill_state == REFILL_BEATS) && owner_match;
  // A refill tag write of the lock's way is made only in REFILL_BEATS, which
  // refill_owns covers already, so the grant stays out of wr_req.
  assign lock_cancel = refill_owns;

  // The refill check must not see a lock write that its victim choice missed.
  assign lock_write_next = !clear_busy
                        && ((lock_state == LOCK_DECIDE && decide_write && !decide_stale)
                         || (lock_state == LOCK_WRITE && !lock_cancel && !lock_write));
  assign lock_wants_next = lock_write_next && !(owning_next && owner_match_next) && !checking_next;
  assign lock_write = lock_wants_slot && wr_grant && !refill_tag_wants;

  // Refill and lock targets are compared a cycle ahead, on their next
  // values, which keeps the write request a function of flops.
  always_comb begin
    op_line_next = op_line;
    op_way_next = op_way;
    if (lock_read) begin
      op_line_next = candidate_line;
    end
    if (!clear_busy && lock_state == LOCK_DECIDE) begin
      op_way_next = decide_way;
    end
  end

  assign owner_match_next = refill_line_next[SET_W-1:0] == op_line_next[SET_W-1:0]
                         && refill_way_next == op_way_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_line <= '0;
      op_way <= 1'b0;
      owner_match <= 1'b1;
      lock_wants_slot <= 1'b0;
    end else begin
      op_line <= op_line_next;
      op_way <= op_way_next;
      owner_match <= owner_match_next;
      lock_wants_slot <= lock_wants_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_state <= LOCK_IDLE;
      op_release <= 1'b0;
    end else if (clear_busy) begin
      lock_state <= LOCK_IDLE;
    end else begin
      case (lock_state)
        LOCK_IDLE: begin
          if (lock_read) begin
            lock_state <= LOCK_DECIDE;
            op_release <= candidate_release;
          end
        end
        LOCK_DECIDE: begin
          lock_state <= decide_write && !decide_stale ? LOCK_WRITE : LOCK_IDLE;
        end
        default: begin
          if (lock_cancel || lock_write) begin
            lock_state <= LOCK_IDLE;
          end
        end
      endcase
    end
  end

  // write slot and its aging
  logic [2:0] wait_cycles;
  logic       wait_full_next;
  logic       refill_urgent;
  logic       lock_urgent;

  // The urgent flag is registered in two parts, because the refill part
  // also depends on axi_up and the beat stage in its own cycle.
  assign wr_req = refill_wants_slot || lock_wants_slot;
  assign wr_urgent = (refill_urgent && refill_wants_slot) || lock_urgent;
  assign wait_full_next = wr_req && !wr_grant && wait_cycles >= 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_cycles <= '0;
      refill_urgent <= 1'b0;
      lock_urgent <= 1'b0;
    end else begin
      refill_urgent <= wait_full_next && beats_next && stage_valid_next;
      lock_urgent <= wait_full_next && lock_wants_next;
      if (!wr_req || wr_grant) begin
        wait_cycles <= '0;
      end else if (wait_cycles != 3'd4) begin
        wait_cycles <= wait_cycles + 3'd1;
      end
    end
  end

  // tag port 0
  always_comb begin
    tag_p0_enable = 2'b00;
    tag_p0_write = 2'b00;
    tag_p0_addr = refill_set;
    tag_p0_wdata = 32'b0;
    if (clear_active) begin
      tag_p0_addr = clear_index[SET_W-1:0];
      if (clear_index[9:SET_W] == 2'b00) begin
        tag_p0_enable = 2'b11;
        tag_p0_write = 2'b11;
      end
    end else if (refill_state == REFILL_CHECK) begin
      tag_p0_enable = 2'b11;
    end else if (refill_tag_wants) begin
      tag_p0_enable[refill_way] = wr_grant;
      tag_p0_write[refill_way] = wr_grant;
      tag_p0_wdata = refill_tag_word;
    end else if (lock_read) begin
      tag_p0_enable = 2'b11;
      tag_p0_addr = candidate_line[SET_W-1:0];
    end else if (lock_wants_slot) begin
      tag_p0_enable[op_way] = wr_grant;
      tag_p0_write[op_way] = wr_grant;
      tag_p0_addr = op_line[SET_W-1:0];
      tag_p0_wdata = {1'b1, !op_release, 11'b0, op_tag};
    end
  end

endmodule
