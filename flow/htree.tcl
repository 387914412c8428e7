# Buffered H-trees along the spine, for the core clock and the core reset

# Sinks behind a net, through buffers that synthesis or repair put there.
# Returns {sinks buffers}: the pins that are not buffer inputs, and the
# buffer instances passed on the way.
proc buffered_sinks {net} {
  set sinks {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

# One buffer of a tree at {x y} in microns, driven by net, with a new
# output net. Returns the output net.
proc tree_buffer {block name master net x y type} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType $type
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out
    }
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::tree_nets $out
  lappend ::tree_insts $inst
  return $out
}

# A run of count repeaters from {x1 y1} to {x2 y2}, first along y, then
# along x. The first stands at the start and each drives an equal piece of
# the run, so that a repeater never drives more than one piece. The last is
# named name, the others name_1, name_2 and so on, or first_name for the
# first where given. Returns the net that reaches the far end.
proc tree_run {block name master net x1 y1 x2 y2 count type {first_name ""}} {
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  for {set step 0} {$step < $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if {$along <= abs($y2 - $y1)} {
      set x $x1
      set y [expr {$y1 + ($y2 > $y1 ? $along : -$along)}]
    } else {
      set rest [expr {$along - abs($y2 - $y1)}]
      set x [expr {$x1 + ($x2 > $x1 ? $rest : -$rest)}]
      set y $y2
    }
    if {$step == $count - 1} {
      set instance $name
    } elseif {$step == 0 && $first_name ne ""} {
      set instance $first_name
    } else {
      set instance ${name}_[expr {$step + 1}]
    }
    set net [tree_buffer $block $instance $master $net $x $y $type]
  }
  return $net
}

# Repeaters that a run of this length needs, at most span apart
proc run_count {length span} {
  return [expr {max(1, int(ceil($length / $span)))}]
}

# A node of the H-tree over x1..x2 at height y, reached by net at its
# centre. Each half gets its own run of repeaters, starting at the node, to
# the middle of the half, where the next level begins. A repeater thus
# drives one branch, never both, and the node's net carries only the two
# first repeaters' inputs. Returns the tap nets, west to east.
proc tree_node {block name master net x1 x2 y depth span type} {
  if {$depth == 0} {
    return [list $net]
  }
  set centre [expr {($x1 + $x2) / 2.0}]
  set count [run_count [expr {($x2 - $x1) / 4.0}] $span]
  set taps {}
  foreach {low high side} [list $x1 $centre w $centre $x2 e] {
    set middle [expr {($low + $high) / 2.0}]
    set child [tree_run $block $name$side $master $net $centre $y $middle $y $count $type]
    lappend taps {*}[tree_node $block $name$side $master $child $low $high $y \
      [expr {$depth - 1}] $span $type]
  }
  return $taps
}

# The whole tree: a trunk from the driver at {x y} to the middle of
# x1..x2 at height y_tree, then the H-tree to tap_count taps. Every tap is
# reached through the same number of repeaters and the same wire length
# from the middle, so the taps see the same delay.
proc build_htree {block name master net origin x1 x2 y_tree tap_count span type} {
  set ::tree_nets {}
  set ::tree_insts {}
  set depth [expr {int(round(log($tap_count) / log(2)))}]
  if {(1 << $depth) != $tap_count} {
    error "tap count $tap_count is not a power of two"
  }
  lassign $origin x y
  set centre [expr {($x1 + $x2) / 2.0}]

  # The trunk starts with its root at the driver and has at least two
  # repeaters. Built of inverters, every path from the port needs an even
  # count. The levels below the trunk are the same for every tap, so the
  # trunk takes one more repeater where the count would be odd.
  set length [expr {abs($centre - $x) + abs($y_tree - $y)}]
  set count [expr {max(2, [run_count $length $span])}]
  set below 0
  for {set level 1} {$level <= $depth} {incr level} {
    incr below [run_count [expr {($x2 - $x1) / double(1 << ($level + 1))}] $span]
  }
  if {[string match *inv* [$master getName]] && ($count + $below) % 2 == 1} {
    incr count
  }
  set trunk [tree_run $block ${name}_trunk $master $net $x $y $centre $y_tree $count $type ${name}_root]
  return [tree_node $block ${name}_ $master $trunk $x1 $x2 $y_tree $depth $span $type]
}

# Tap of a point along x1..x2
proc tap_index {x x1 x2 tap_count} {
  set index [expr {int(floor(($x - $x1) * $tap_count / ($x2 - $x1)))}]
  return [expr {max(0, min($tap_count - 1, $index))}]
}

# Registers clocked from a net, through buffers, inverters and clock gates
proc tree_registers {net} {
  set names {}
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
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"
        && ![string match *lclkp* [$master getName]]} {
        lappend names [$inst getName]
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
  return $names
}

# Mean late arrival at the clock pins of the named registers
proc tap_arrival {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $names]}]
}

# Taps whose registers are reached earlier than the latest of the reference
# taps get delay cells between the tap and its tree, largest first, each
# kept only if it does not overshoot. Taps is a dict of name and net, and
# parasitics the command that times the wires.
proc balance_taps {block taps reference cells tolerance parasitics} {
  {*}$parasitics
  set registers [dict create]
  set arrivals [dict create]
  dict for {name net} $taps {
    dict set registers $name [tree_registers $net]
    dict set arrivals $name [tap_arrival [dict get $registers $name]]
  }
  set latest [tcl::mathfunc::max {*}[lmap name $reference {dict get $arrivals $name}]]
  set added 0
  dict for {name net} $taps {
    set names [dict get $registers $name]
    set arrival [dict get $arrivals $name]
    set before $arrival

    # the last delay cell already behind the tap
    set tap $net
    while {1} {
      set next ""
      foreach iterm [$tap getITerms] {
        if {[$iterm isInputSignal] && [string match clk_tap_delay_* [[$iterm getInst] getName]]} {
          set next [[[$iterm getInst] findITerm X] getNet]
        }
      }
      if {$next eq ""} {
        break
      }
      set tap $next
    }

    foreach cell $cells {
      set master [[ord::get_db] findMaster $cell]
      while {$latest - $arrival > $tolerance} {
        set index 0
        while {[$block findInst clk_tap_delay_${name}_$index] ne "NULL"} {
          incr index
        }
        set delay [odb::dbInst_create $block $master clk_tap_delay_${name}_$index]
        set out [odb::dbNet_create $block clk_tap_delay_${name}_${index}_net]
        $out setSigType CLOCK
        set loads [lmap iterm [$tap getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $out
        }
        [$delay findITerm A] connect $tap
        [$delay findITerm X] connect $out
        set anchor [lindex $loads 0]
        foreach iterm [$tap getITerms] {
          if {[$iterm isOutputSignal]} {
            set anchor $iterm
          }
        }
        $delay setLocation {*}[[$anchor getInst] getLocation]
        $delay setPlacementStatus PLACED
        {*}$parasitics
        set later [tap_arrival $names]
        if {$later - $latest > $tolerance} {
          foreach iterm $loads {
            $iterm disconnect
            $iterm connect $tap
          }
          odb::dbInst_destroy $delay
          odb::dbNet_destroy $out
          {*}$parasitics
          break
        }
        set tap $out
        set arrival $later
        incr added
      }
    }
    puts [format "tap %-18s %5d registers, %.3f ns, %.3f ns after delay cells" $name \
      [llength $names] $before $arrival]
  }
  puts "$added tap delay cells added, latest reference tap at [format %.3f $latest] ns"
  return $added
}

# The trees' taps in a built database: the leaves of the core clock's
# H-tree, and the AXI clock's port net. The AXI clock takes its delay cells
# ahead of its trunk's root, where they drive one inverter. At the trunk's
# end on layout L18 the last of them drove the AXI tree itself (514 fF,
# 2.36 ns of slew), and among the loads on layout L19 they took 3.61 ns at
# sign-off against 1.76 ns estimated.
proc clock_taps {block} {
  set taps [dict create]
  foreach net [$block getNets] {
    if {[regexp {^clk_tree_([we]+)_net$} [$net getName]]} {
      dict set taps [$net getName] $net
    }
  }
  set axi_net [[$block findBTerm $::axi_clock_port] getNet]
  dict set taps [$axi_net getName] $axi_net
  set depth [tcl::mathfunc::max {*}[lmap name [dict keys $taps] {
    expr {[regexp {^clk_tree_([we]+)_net$} $name - side] ? [string length $side] : 0}
  }]]
  foreach name [dict keys $taps] {
    if {[regexp {^clk_tree_([we]+)_net$} $name - side] && [string length $side] < $depth} {
      dict unset taps $name
    }
  }
  return $taps
}
