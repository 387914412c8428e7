// F1 capture and F2 cache lookup
//
// The macros read in F1 and their words are captured beside the read ports,
// with a TAC write of the same index forwarded into the capture. In F2 the
// two tags are compared, the hitting way is selected and a miss either asks
// for a refill, waits for the refill in progress or replays at once. Groups
// whose tags were read before a refill ended replay rather than miss, so a
// line is never requested while its refill is still being written.
module ifu_lookup
  import ifu_pkg::*;
#(
  parameter int THREADS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // F0
  input  logic [PC_W-1:0]       f0_pc,
  input  logic                  clearing,
  input  logic                  tac_wr_en,
  input  logic [8:0]            tac_wr_idx,
  input  logic [63:0]           tac_wr_data,

  // F1 macro read data
  input  logic [1:0][3:0][31:0] data_rdata,
  input  logic [1:0][31:0]      tag_rdata,
  input  logic [63:0]           tac_rdata,

  // stage control
  input  logic [THREADS-1:0]    f1_own,
  input  logic [THREADS-1:0]    f2_own,
  input  logic [THREADS-1:0]    f3_own,
  input  logic                  fold_candidate,

  // return stacks
  input  logic [THREADS-1:0][PC_W-1:0]  ras_top,
  input  logic [THREADS-1:0]            ras_top_valid,
  input  logic [THREADS-1:0][RAS_W-1:0] ras_pointer,

  // memory side
  input  logic                  refill_ready,
  input  logic                  refill_done,
  input  logic                  miss_turn,
  output logic                  miss_valid,
  output logic [LINE_W-1:0]     miss_line,
  output logic                  miss_way,

  // F2 results
  output logic [PC_W-1:0]       f2_pc,
  output logic                  f2_clearing,
  output logic [1:0][3:0][31:0] f2_data,
  output logic [1:0]            f2_hit_way,
  output logic [63:0]           f2_tac,
  output logic [PC_W-1:0]       f2_ras_top,
  output logic                  f2_ras_top_valid,
  output logic [RAS_W-1:0]      f2_ras_pointer,
  output logic                  f2_hit,
  output logic                  f2_miss,
  output logic                  miss_wait
);

  logic [PC_W-1:0]        f1_pc;
  logic                   f1_clearing;
  logic                   tac_forward_valid;
  logic [8:0]             tac_forward_index;
  logic [63:0]            tac_forward_data;
  logic                   tac_forward;
  logic                   f2_stale;
  logic [1:0][TAG_W+1:0]  f2_tag;
  logic [(1<<SET_W)-1:0]  lru;
  logic [SET_W-1:0]       f2_set;
  logic                   lookup_hit;
  logic                   replay;
  logic [1:0]             way_valid;
  logic [1:0]             way_locked;
  logic [PC_W-1:0]        f1_ras_top;
  logic                   f1_ras_top_valid;
  logic [RAS_W-1:0]       f1_ras_pointer;

  // F1
  always_ff @(posedge clk) begin
    f1_pc <= f0_pc;
    tac_forward_index <= tac_wr_idx;
    tac_forward_data <= tac_wr_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_clearing <= 1'b0;
      tac_forward_valid <= 1'b0;
    end else begin
      f1_clearing <= clearing;
      tac_forward_valid <= tac_wr_en;
    end
  end

  // The TAC read data is undefined when port 0 wrote the same word in the
  // cycle of the read, so the written word is captured instead.
  assign tac_forward = tac_forward_valid && tac_forward_index == f1_pc[10:2];

  // The group's return-stack top and pointer are taken in F1. A push, pop or
  // restore of the thread in that cycle also kills the group, so the values
  // cannot go stale before F2.
  always_comb begin
    f1_ras_top = '0;
    f1_ras_top_valid = 1'b0;
    f1_ras_pointer = '0;
    for (int t = 0; t < THREADS; t++) begin
      f1_ras_top = f1_ras_top | (ras_top[t] & {PC_W{f1_own[t]}});
      f1_ras_top_valid = f1_ras_top_valid | (ras_top_valid[t] && f1_own[t]);
      f1_ras_pointer = f1_ras_pointer | (ras_pointer[t] & {RAS_W{f1_own[t]}});
    end
  end

  // F1 capture
  always_ff @(posedge clk) begin
    f2_pc <= f1_pc;
    f2_ras_top <= f1_ras_top;
    f2_ras_top_valid <= f1_ras_top_valid;
    f2_ras_pointer <= f1_ras_pointer;
    f2_data <= data_rdata;
    f2_tac <= tac_forward ? tac_forward_data : tac_rdata;
    for (int w = 0; w < 2; w++) begin
      f2_tag[w] <= {tag_rdata[w][TAG_VALID_BIT], tag_rdata[w][TAG_LOCK_BIT], tag_rdata[w][TAG_W-1:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_clearing <= 1'b0;
      f2_stale <= 1'b0;
    end else begin
      f2_clearing <= f1_clearing;
      f2_stale <= refill_done;
    end
  end

  // tag compare and way select
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_valid[w] = f2_tag[w][TAG_W+1];
      way_locked[w] = f2_tag[w][TAG_W];
      f2_hit_way[w] = way_valid[w] && f2_tag[w][TAG_W-1:0] == f2_pc[PC_W-1:PC_W-TAG_W] && !f2_clearing;
    end
  end

  assign lookup_hit = |f2_hit_way;
  assign f2_hit = (|f2_own) && lookup_hit;
  assign f2_miss = (|f2_own) && !lookup_hit;

  // Miss policy. A miss also waits while the refill is idle but another
  // thread is ahead in the refill order. The turn comes from flops, so it
  // adds one gate to miss_valid.
  assign replay = f2_stale || refill_done || (fold_candidate && (|(f2_own & f3_own)));
  assign miss_wait = f2_miss && !replay;
  assign miss_valid = miss_wait && refill_ready && miss_turn;
  assign miss_line = f2_pc[PC_W-1:3];

  // victim: invalid way, else unlocked way, else least recently used
  assign f2_set = f2_pc[10:3];

  always_comb begin
    if (!way_valid[0]) begin
      miss_way = 1'b0;
    end else if (!way_valid[1]) begin
      miss_way = 1'b1;
    end else if (way_locked[0] != way_locked[1]) begin
      miss_way = way_locked[0];
    end else begin
      miss_way = lru[f2_set];
    end
  end

  // LRU bits name the way to replace next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lru <= '0;
    end else if (f2_hit) begin
      lru[f2_set] <= !f2_hit_way[1];
    end
  end

endmodule
