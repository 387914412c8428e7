# The higher repair effort moved setup after this stage from -2.515 to
# -1.547 ns on L25's tree (run record Route closure).
set_effort high
# The clock and reset trunks go first and give way last, each held to a
# little over its own span, so that congestion in the spine cannot send
# them round it.
foreach net [$block getNets] {
  if {![regexp {^(clk_tree|axi_clk_tree|rst_tree|axi_rst_tree)_} [$net getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set_net_routing -max_length [expr {1.2 * $span + 50}] [$net getName]
}

# The reset trees' inner nets take the clock layers. On layout L15 they ran
# mostly on met1 and met2, and two of their stages took 1.07 and 0.99 ns on
# the extracted routes against 0.36 ns placed. The taps stay on the signal
# layers, since repair buffers them out to their pins.
foreach net [$block getNets] {
  if {![regexp {^(rst_tree|axi_rst_tree)_} [$net getName]]} {
    continue
  }
  set inner 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(rst_tree|axi_rst_tree)_} [[$iterm getInst] getName]]} {
      set inner 0
    }
  }
  if {!$inner} {
    continue
  }
  set_net_routing -layers $::clock_layers [$net getName]
}
