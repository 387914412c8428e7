// Gray-pointer FIFO between two asynchronous clocks. Each side has its own
// reset pin and a synchronous clear, which zeroes that side's pointer at once
// and its synchronizer within two edges, and holds the side (full or empty)
// for as long as it is high.
// The pointers cross through three flops, one more than usual, so that a
// pointer that the other side's reset zeroes between edges is never acted on
// before the clear that follows it has reached this side.
module ifu_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;
  localparam int SYNC_STAGES = 3;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_bin_next;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_gray_synced;
  logic [PTR_W-1:0] read_bin_synced;
  logic             write_accept;

  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_bin_next;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] write_gray_synced;
  logic             read_accept;

  function automatic logic [PTR_W-1:0] gray_to_bin(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] bin;
    bin[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // write side
  ifu_sync #(
    .WIDTH  (PTR_W),
    .STAGES (SYNC_STAGES)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .clear (write_clear),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign read_bin_synced = gray_to_bin(read_gray_synced);
  assign write_full = write_clear || (write_bin - read_bin_synced) == PTR_W'(DEPTH);
  assign write_accept = write_enable && !write_full;
  assign write_bin_next = write_bin + PTR_W'(1);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_bin[ADDR_W-1:0]] <= write_data;
    end
  end

  // read side
  ifu_sync #(
    .WIDTH  (PTR_W),
    .STAGES (SYNC_STAGES)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .clear (read_clear),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign read_valid = !read_clear && read_gray != write_gray_synced;
  assign read_data = storage[read_bin[ADDR_W-1:0]];
  assign read_accept = read_enable && read_valid;
  assign read_bin_next = read_bin + PTR_W'(1);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
