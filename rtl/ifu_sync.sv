// Synchronizer of two or more flops, with a synchronous clear
module ifu_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] later [STAGES-1];

  // The second stage takes the first stage's output with no gate between, as
  // the scan flow expects, so it is not cleared. A clear of two edges or more
  // still leaves every stage at zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      for (int i = 0; i < STAGES - 1; i++) begin
        later[i] <= '0;
      end
    end else begin
      stage1 <= clear ? '0 : d;
      later[0] <= stage1;
      for (int i = 1; i < STAGES - 1; i++) begin
        later[i] <= clear ? '0 : later[i-1];
      end
    end
  end

  assign q = later[STAGES-2];

endmodule
