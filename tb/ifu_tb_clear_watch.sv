// Clears of the crossing FIFOs, timed against their own clocks

// The crossing FIFOs have one clear per side: core_fifo_rst_n clears the core
// side of both FIFOs and the beat stage, and axi_fifo_rst_n the AXI side.
// Each is driven by its own reset pin and by the other domain's reset, so
// these two nets are where a reset of one domain reaches flops of the other.
// Either may change only at a rising edge of its own clock, or together with
// its own reset pin, whose release is synchronous to that clock. A change is
// checked at the next falling edge, once every event of its time step has
// been seen. The bind at the end of this file places it in ifu_memory. It
// reaches inside the design, so it is built with the testbench only for the
// project's reset clear check and not in sign-off's bench, and a flat
// netlist has no copy of it.
module ifu_tb_clear_watch (
  input logic clk,
  input logic rst_n,
  input logic axi_clk,
  input logic axi_rst_n,
  input logic core_clear,
  input logic axi_clear
);

  import ifu_tb_pkg::*;

  typedef struct {
    real at;
    logic value;
    logic pin;
  } clear_change_t;

  real clk_rise_at;
  real clk_rise_before;
  real axi_clk_rise_at;
  real axi_clk_rise_before;
  real rst_n_fall_at;
  real rst_n_rise_at;
  real axi_rst_n_fall_at;
  real axi_rst_n_rise_at;
  clear_change_t core_changes[$];
  clear_change_t axi_changes[$];

  initial begin
    clk_rise_at = -1.0;
    clk_rise_before = -1.0;
    axi_clk_rise_at = -1.0;
    axi_clk_rise_before = -1.0;
    rst_n_fall_at = -1.0;
    rst_n_rise_at = -1.0;
    axi_rst_n_fall_at = -1.0;
    axi_rst_n_rise_at = -1.0;
  end

  function automatic bit watching();
    return bench != null && bench.watch_clears;
  endfunction

  // clock edges and reset pins

  always @(posedge clk) begin
    clk_rise_before = clk_rise_at;
    clk_rise_at = $realtime;
  end

  always @(posedge axi_clk) begin
    axi_clk_rise_before = axi_clk_rise_at;
    axi_clk_rise_at = $realtime;
  end

  always @(negedge rst_n)
    rst_n_fall_at = $realtime;

  always @(posedge rst_n)
    rst_n_rise_at = $realtime;

  always @(negedge axi_rst_n)
    axi_rst_n_fall_at = $realtime;

  always @(posedge axi_rst_n)
    axi_rst_n_rise_at = $realtime;

  // changes of the clears

  always @(posedge core_clear or negedge core_clear) begin
    clear_change_t change;
    change.at = $realtime;
    change.value = core_clear;
    change.pin = rst_n;
    if (watching())
      core_changes.push_back(change);
  end

  always @(posedge axi_clear or negedge axi_clear) begin
    clear_change_t change;
    change.at = $realtime;
    change.value = axi_clear;
    change.pin = axi_rst_n;
    if (watching())
      axi_changes.push_back(change);
  end

  // checks, half a cycle later

  always @(negedge clk) begin
    clear_change_t change;
    while (core_changes.size() > 0) begin
      change = core_changes.pop_front();
      if (change.at != clk_rise_at && !(change.value === change.pin &&
                                        change.at == (change.pin ? rst_n_rise_at : rst_n_fall_at)))
        bench.fail($sformatf("core_fifo_rst_n went to %b at %0.3f ns, %0.3f ns after a rising edge of clk",
                             change.value, change.at,
                             change.at - (change.at < clk_rise_at ? clk_rise_before : clk_rise_at)));
    end
  end

  always @(negedge axi_clk) begin
    clear_change_t change;
    while (axi_changes.size() > 0) begin
      change = axi_changes.pop_front();
      if (change.at != axi_clk_rise_at && !(change.value === change.pin &&
                                            change.at == (change.pin ? axi_rst_n_rise_at : axi_rst_n_fall_at)))
        bench.fail($sformatf("axi_fifo_rst_n went to %b at %0.3f ns, %0.3f ns after a rising edge of axi_clk",
                             change.value, change.at,
                             change.at - (change.at < axi_clk_rise_at ? axi_clk_rise_before : axi_clk_rise_at)));
    end
  end

endmodule

bind ifu_memory ifu_tb_clear_watch u_clear_watch (
  .clk        (clk),
  .rst_n      (rst_n),
  .axi_clk    (axi_clk),
  .axi_rst_n  (axi_rst_n),
  .core_clear (core_fifo_rst_n),
  .axi_clear  (axi_fifo_rst_n)
);
