// Reset of another clock domain, seen on the local clock. The first two flops
// are cleared at once by the foreign reset, so that a pulse shorter than a
// local cycle is never lost, and the last two are plain flops, so that the
// output changes only on a local edge. The local reset also asserts it.
module ifu_reset_bridge (
  input  logic clk,
  input  logic rst_n,
  input  logic foreign_rst_n,
  output logic seen_rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk or negedge foreign_rst_n) begin
    if (!foreign_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // stage2 falls between edges, so it is synchronized like any foreign signal
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3 <= 1'b0;
      seen_rst_n <= 1'b0;
    end else begin
      stage3 <= stage2;
      seen_rst_n <= stage3;
    end
  end

endmodule
