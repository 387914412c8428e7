# Core clock taps balanced on the extracted routes
#
# The clock tree stage and the global route pad each tap's tree with delay
# cells up to the latest tap, on placed wires and on the global route's
# estimate. On layout L21 the extracted routes then spread the taps' register
# arrivals over 0.31 ns of their midpoints, and the clock report read 0.450 ns
# of skew: the global route's estimate is 1 ns slower than extraction, and
# not by the same amount in every tap. Here each core tap's delay cells are
# taken out or added on the detailed routes' parasitics, so that the
# midpoints of the taps' clock pin arrivals (registers and memories) meet at
# the earliest common time that every tap can reach. A tap can come no
# earlier than its tree without delay cells. The AXI clock keeps its trunk.
# Only the delay cells and the nets between them change; they are routed
# again here, and the routed repair that follows mends hold and slew on the
# new arrivals.
set previous_stage 14_detail_route
set stage 14_clock_balance
set corners {slow}
set clock_tree_built 1
source flow/load.tcl
source flow/query.tcl
source flow/htree.tcl

# A tap's middle may end this far (ns) above the target. The taps' own
# spans, 0.13 to 0.30 ns on L21, leave little for a coarser step.
set balance_tolerance 0.03

# Clock pins below a tap, registers and memories, in its tree
proc tap_pins {net} {
  set pins {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {$pin in $::memory_clock_pins} {
          lappend pins [$inst getName]/$pin
        }
        continue
      }
      if {[$master isSequential] && $pin eq "CLK" && ![string match *lclkp* [$master getName]]} {
        lappend pins [$inst getName]/CLK
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend pending $next
        }
      }
    }
  }
  return $pins
}

# Earliest and latest late arrival over the pins (ns)
proc pin_span {pins} {
  set times [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc span_middle {span} {
  return [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
}

# The delay cells behind a tap, from the tap towards its tree
proc tap_delay_cells {net} {
  set cells {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clk_tap_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $cells
    }
    lappend cells $next
    set net [[$next findITerm X] getNet]
  }
}

# Delay of a cell from its input to its output (ns)
proc cell_delay {inst} {
  set name [$inst getName]
  return [expr {[get_property [get_pins $name/X] arrival_max_rise]
    - [get_property [get_pins $name/A] arrival_max_rise]}]
}

# Take out the delay cell nearest the tree: its loads go back on its input
# net. Returns the input net.
proc remove_delay_cell {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbNet_destroy $out
  return $in
}

# A delay cell of the master at the end of the tap's chain, beside the cell
# that drives that end. Returns the instance.
proc add_delay_cell {block tap_name end master} {
  set index 0
  while {[$block findInst clk_tap_delay_${tap_name}_$index] ne "NULL"
    || [$block findNet clk_tap_delay_${tap_name}_${index}_net] ne "NULL"} {
    incr index
  }
  set delay [odb::dbInst_create $block $master clk_tap_delay_${tap_name}_$index]
  set out [odb::dbNet_create $block clk_tap_delay_${tap_name}_${index}_net]
  $out setSigType CLOCK
  set loads [lmap iterm [$end getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$delay findITerm A] connect $end
  [$delay findITerm X] connect $out
  set anchor ""
  foreach iterm [$end getITerms] {
    if {[$iterm isOutputSignal]} {
      set anchor $iterm
    }
  }
  $delay setLocation {*}[[$anchor getInst] getLocation]
  $delay setPlacementStatus PLACED
  return $delay
}

timed_extraction $rcx_file $report_dir/$stage.spef

set taps [clock_taps $block]
dict unset taps [[[$block findBTerm $axi_clock_port] getNet] getName]

# Each tap's span, and the earliest middle it can reach without its delay
# cells. The nets of the delay cells are short, so a cell's delay is its
# whole share of the arrival.
set pins [dict create]
set target 0.0
set all_before {}
dict for {name net} $taps {
  dict set pins $name [tap_pins $net]
  set span [pin_span [dict get $pins $name]]
  lappend all_before {*}$span
  set removable 0.0
  foreach inst [tap_delay_cells $net] {
    set removable [expr {$removable + [cell_delay $inst]}]
  }
  set target [expr {max($target, [span_middle $span] - $removable)}]
}
set before_skew [expr {[tcl::mathfunc::max {*}$all_before] - [tcl::mathfunc::min {*}$all_before]}]
puts [format "taps' common middle %.3f ns; clock pins span %.3f ns before" $target $before_skew]

# A whole delay cell moves a tap by 0.2 ns or more, about the taps' own
# half spans, so each step tries every change at the tree's end of the
# chain: taking the last cell out, giving it another of the masters below,
# or adding one of them. The step that brings the tap's middle nearest the
# target is kept, and steps go on while the middle is off by more than the
# tolerance and a step still brings it nearer.
set balance_masters [lsort -unique [concat $clock_delay_cells {
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_8
}]]
set balance_steps 4

# Apply one change at the chain's end; returns what undoes it
proc apply_step {block name net step} {
  lassign $step kind master
  set chain [tap_delay_cells $net]
  set last [lindex $chain end]
  switch $kind {
    remove {
      set old [[$last getMaster] getName]
      set end [remove_delay_cell $last]
      return [list add $old]
    }
    swap {
      set old [[$last getMaster] getName]
      $last swapMaster [[ord::get_db] findMaster $master]
      return [list swap $old]
    }
    add {
      set end [expr {$last ne "" ? [[$last findITerm X] getNet] : $net}]
      add_delay_cell $block $name $end [[ord::get_db] findMaster $master]
      return [list remove ""]
    }
  }
}

global_route -start_incremental
set touched [dict create]
dict for {name net} $taps {
  set tap_pin_list [dict get $pins $name]
  set before [span_middle [pin_span $tap_pin_list]]
  set steps {}
  for {set round 0} {$round < $balance_steps} {incr round} {
    set off [expr {abs([span_middle [pin_span $tap_pin_list]] - $target)}]
    if {$off <= $balance_tolerance} {
      break
    }
    set chain [tap_delay_cells $net]
    set options {}
    foreach master $balance_masters {
      lappend options [list add $master]
    }
    if {[llength $chain]} {
      lappend options [list remove ""]
      set current [[[lindex $chain end] getMaster] getName]
      foreach master $balance_masters {
        if {$master ne $current} {
          lappend options [list swap $master]
        }
      }
    }
    set best ""
    set best_off $off
    foreach option $options {
      set undo [apply_step $block $name $net $option]
      set trial [expr {abs([span_middle [pin_span $tap_pin_list]] - $target)}]
      apply_step $block $name $net $undo
      if {$trial < $best_off - 0.005} {
        set best $option
        set best_off $trial
      }
    }
    if {$best eq ""} {
      break
    }
    apply_step $block $name $net $best
    lappend steps [string trim [join $best " "]]
  }
  if {[llength $steps]} {
    dict set touched [$net getName] 1
    foreach inst [tap_delay_cells $net] {
      dict set touched [[[$inst findITerm X] getNet] getName] 1
    }
  }
  set span [pin_span $tap_pin_list]
  puts [format "tap %-18s middle %.3f ns, %.3f ns after %s; span %.3f to %.3f ns" \
    $name $before [span_middle $span] [expr {[llength $steps] ? [join $steps ", "] : "no change"}] {*}$span]
}
set delay_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match clk_tap_delay_* [$inst getName]]} {
    dict set delay_cells [$inst getName] 1
  }
}

# Delay cells go to legal sites; no other cell moves
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $delay_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The changed clock nets lose their wires and are routed again
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $touched] clock nets routed again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $report_dir/clock_balance_drc.rpt -verbose 1 -droute_end_iter $route_passes

timed_extraction $rcx_file $report_dir/$stage.spef
set all_after {}
dict for {name net} $taps {
  set span [pin_span [dict get $pins $name]]
  lappend all_after {*}$span
  puts [format "routed tap %-18s span %.3f to %.3f ns, middle %.3f ns" $name {*}$span [span_middle $span]]
}
puts [format "clock pins span %.3f ns after, %.3f ns before (slow corner, derated late arrivals)" \
  [expr {[tcl::mathfunc::max {*}$all_after] - [tcl::mathfunc::min {*}$all_after]}] $before_skew]
report_worst_slack -max -digits 3
report_tns -max -digits 3

write_db $layout_dir/$stage.odb
