// Cieza-IFU shared widths, field layouts and codes
package ifu_pkg;

  localparam int TID_W = 3;
  localparam int PC_W = 30;
  localparam int HIST_W = 4;
  localparam int RAS_W = 4;
  localparam int RAS_DEPTH = 16;
  localparam int CIDX_W = 12;
  localparam int IQ_DEPTH = 16;
  localparam int RQ_DEPTH = 4;
  localparam int TAG_W = 19;
  localparam int SET_W = 8;
  localparam int LINE_W = 27;
  localparam int SCAN_CHAINS = 8;

  // branch types, as in TAC entries and ex_type
  localparam logic [1:0] BR_COND = 2'd0;
  localparam logic [1:0] BR_JAL = 2'd1;
  localparam logic [1:0] BR_JALR = 2'd2;
  localparam logic [1:0] BR_RET = 2'd3;

  // ex_kind
  localparam logic [1:0] EX_RESTEER = 2'd0;
  localparam logic [1:0] EX_UPDATE = 2'd1;
  localparam logic [1:0] EX_RESTEER_UPDATE = 2'd2;
  localparam logic [1:0] EX_CONFIG = 2'd3;

  // ex_op
  localparam logic [2:0] OP_STOP = 3'd0;
  localparam logic [2:0] OP_INVALIDATE = 3'd1;
  localparam logic [2:0] OP_LOCK = 3'd2;
  localparam logic [2:0] OP_UNLOCK = 3'd3;

  // tag word
  localparam int TAG_VALID_BIT = 31;
  localparam int TAG_LOCK_BIT = 30;

  // TAC entry fields
  localparam int TAC_VALID_BIT = 63;
  localparam int TAC_TAG_LSB = 44;
  localparam int TAC_SLOT_LSB = 42;
  localparam int TAC_TYPE_LSB = 40;
  localparam int TAC_TARGET_LSB = 10;
  localparam int TAC_HIST_LSB = 6;

  // Queue entries and records keep only what cannot be rebuilt. An entry's
  // alternate address follows from its instruction and pc, and every counter
  // index is the pc's low byte with the history, so both are formed at the
  // decode output stage.
  typedef struct packed {
    logic [31:0] instr;
    logic [PC_W-1:0] pc;
    logic [HIST_W-1:0] hist;
    logic [RAS_W-1:0] ras;
    logic hit;
  } iq_entry_t;

  typedef struct packed {
    logic [PC_W-1:0] pc;
    logic [31:0] instr;
    logic [PC_W-1:0] target;
    logic [HIST_W-1:0] hist;
    logic [RAS_W-1:0] ras;
  } br_record_t;

  // packed widths of the queue entry and the branch record
  localparam int IQ_ENTRY_W = 32 + PC_W + HIST_W + RAS_W + 1;
  localparam int BR_RECORD_W = 32 + 2 * PC_W + HIST_W + RAS_W;

  // alternate address: pc plus the immediate for a conditional branch or
  // jal, else pc plus 4
  function automatic logic [PC_W-1:0] alternate_address(logic [31:0] word, logic [PC_W-1:0] pc);
    logic [31:0] offset;
    if (word[6:0] == 7'b1100011) begin
      offset = {{20{word[31]}}, word[7], word[30:25], word[11:8], 1'b0};
    end else if (word[6:0] == 7'b1101111) begin
      offset = {{12{word[31]}}, word[19:12], word[20], word[30:21], 1'b0};
    end else begin
      offset = 32'd4;
    end
    return PC_W'(({pc, 2'b00} + offset) >> 2);
  endfunction

  // counter index of a branch at this pc with this history
  function automatic logic [CIDX_W-1:0] counter_index(logic [PC_W-1:0] pc, logic [HIST_W-1:0] hist);
    return {pc[7:0], hist};
  endfunction

endpackage
