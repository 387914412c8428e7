// One thread's instruction queue and branch-record queue
//
// F4 writes up to four instructions at the tail, rotated so that each of the
// four banks of entries takes one fixed group slot, and at most one record,
// which keeps the instruction position that follows it. The decode output
// stage reads two instructions and one record at the heads. Every entry and
// every record has a clock gate of its own and plain flops behind it, while
// the pointers run on the free clock, with the flush as the last mux ahead
// of every pointer. A flush empties the queues by moving the tails to the
// heads, which keeps it off the heads and their read indexes.
module ifu_queue
  import ifu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             flush,

  // F4 write
  input  logic             write,
  input  logic [2:0]       write_count,
  input  iq_entry_t [3:0]  write_entries,
  input  logic             write_record_valid,
  input  br_record_t       write_record,

  // decode read
  input  logic [1:0]       read_count,
  input  logic             record_read,

  output logic [4:0]       iq_count,
  output logic [2:0]       rq_count,
  output iq_entry_t        head0,
  output iq_entry_t        head1,
  output br_record_t       record0,
  output logic [4:0]       record0_distance,
  output logic [4:0]       record1_distance
);

  iq_entry_t [IQ_DEPTH-1:0]  entries;
  br_record_t [RQ_DEPTH-1:0] records;
  logic [RQ_DEPTH-1:0][4:0]  record_position;

  logic [4:0]      iq_head;
  logic [4:0]      iq_head_next;
  logic [2:0]      rq_head_next;
  logic [3:0]      head1_index;
  logic [4:0]      iq_tail;
  logic [2:0]      rq_head;
  logic [2:0]      rq_tail;
  logic [IQ_DEPTH-1:0] entry_clk;
  iq_entry_t [IQ_DEPTH-1:0] entry_out;
  logic [RQ_DEPTH-1:0] record_write;
  logic [RQ_DEPTH-1:0] record_clk;
  br_record_t [RQ_DEPTH-1:0] record_out;
  logic [RQ_DEPTH-1:0][4:0]  position_out;
  logic [2:0]      added;
  logic            record_added;
  iq_entry_t [3:0] rotated;
  logic [IQ_DEPTH-1:0] entry_write;

  assign added = write ? write_count : 3'd0;
  assign iq_head_next = iq_head + 5'(read_count);
  assign rq_head_next = rq_head + 3'(record_read);
  assign record_added = write && write_record_valid;

  // pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_tail <= '0;
      iq_count <= '0;
      rq_head <= '0;
      rq_tail <= '0;
      rq_count <= '0;
    end else if (flush) begin
      iq_tail <= iq_head_next;
      iq_count <= '0;
      rq_head <= rq_head_next;
      rq_tail <= rq_head_next;
      rq_count <= '0;
    end else begin
      iq_tail <= iq_tail + 5'(added);
      iq_count <= iq_count + 5'(added) - 5'(read_count);
      rq_head <= rq_head_next;
      rq_tail <= rq_tail + 3'(record_added);
      rq_count <= rq_count + 3'(record_added) - 3'(record_read);
    end
  end

  // The second head has its own index register, so that no adder stands
  // ahead of its read mux. Binary indexes keep the read selects to eight
  // wires a thread, since these run the length of the thread's storage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_head <= '0;
      head1_index <= 4'd1;
    end else begin
      iq_head <= iq_head_next;
      head1_index <= iq_head_next[3:0] + 4'd1;
    end
  end

  // write data
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rotated[b] = write_entries[2'(b) - iq_tail[1:0]];
    end
  end

  // The gate enables are decoded from registers alone (write, write_count,
  // write_record_valid and the tails) and without an adder, because each
  // gate's latch closes at the rising edge of its own clock pin, which comes
  // ahead of the flops'. An entry is written when the tail stands up to three
  // entries before it and the group reaches it, as a group holds at most four.
  always_comb begin
    for (int j = 0; j < IQ_DEPTH; j++) begin
      entry_write[j] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (write && iq_tail[3:0] == 4'(j - k) && write_count > 3'(k)) begin
          entry_write[j] = 1'b1;
        end
      end
    end
    for (int r = 0; r < RQ_DEPTH; r++) begin
      record_write[r] = record_added && rq_tail[1:0] == 2'(r);
    end
  end

  // entries
  for (genvar j = 0; j < IQ_DEPTH; j++) begin : gen_entry
    ifu_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_write[j]),
      .test_mode (test_mode),
      .gated_clk (entry_clk[j])
    );

    always_ff @(posedge entry_clk[j]) begin
      entries[j] <= rotated[j % 4];
    end

    assign entry_out[j] = entries[j];
  end

  // records
  for (genvar r = 0; r < RQ_DEPTH; r++) begin : gen_record
    ifu_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (record_write[r]),
      .test_mode (test_mode),
      .gated_clk (record_clk[r])
    );

    always_ff @(posedge record_clk[r]) begin
      records[r] <= write_record;
      record_position[r] <= iq_tail + 5'(write_count);
    end

    assign record_out[r] = records[r];
    assign position_out[r] = record_position[r];
  end

  // Storage is read only by constant index, here and through the per-record
  // wires, since a variable index into an array written on several gated
  // clocks makes the simulator's lint flag the array as multiply driven.
  assign head0 = entry_out[iq_head[3:0]];
  assign head1 = entry_out[head1_index];
  assign record0 = record_out[rq_head[1:0]];
  assign record0_distance = position_out[rq_head[1:0]] - iq_head;
  assign record1_distance = position_out[rq_head[1:0] + 2'd1] - iq_head;

endmodule
