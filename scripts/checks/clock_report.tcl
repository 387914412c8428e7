# Clock arrival at registers and memory clock pins, and the clock bounds, one corner
foreach name {CHECK_DB CHECK_CORNER} {
  if {![info exists ::env($name)]} {
    puts "FAIL clock report: $name is not set"
    exit 1
  }
}
set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "FAIL clock report: no database $database"
  exit 1
}

# One corner per session, so that every arrival is that corner's
set ::env(LAYOUT_DIR) [file dirname $database]
set previous_stage [file rootname [file tail $database]]
set stage check_clocks
set corners [list $::env(CHECK_CORNER)]
set clock_tree_built 1
source flow/load.tcl
source flow/query.tcl

# The constraints' OCV derate is taken off, so that insertion and skew are
# the tree's own delays, as sign-off gives them.
unset_timing_derate

set cell_lib [file tail [dict get $corner_libs $::env(CHECK_CORNER)]]
if {![regexp "^${cell_prefix}(\[a-z\]+)_" $cell_lib - corner]} {
  puts "FAIL clock report: no process corner in the name of $cell_lib"
  exit 1
}

# Routed wires are extracted and placed ones estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && ![info exists ::env(CHECK_SPEF)]} {
  puts "FAIL clock report: CHECK_SPEF is not set for the extracted routes"
  exit 1
}
set parasitics [expr {$routed ? "extracted routes ([file tail $rcx_file])" : "placement estimates"}]
puts "corner $corner ($::env(CHECK_CORNER)), $cell_lib, $parasitics"
if {$routed} {
  # The extraction reaches the timer through a SPEF file, which is not kept
  extract_parasitics -ext_model_file $rcx_file
  file mkdir [file dirname $::env(CHECK_SPEF)]
  write_spef $::env(CHECK_SPEF)
  read_spef $::env(CHECK_SPEF)
  file delete $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# The bounds hold at ss on extracted routes. An override makes them tight
# for the bad-input case.
set insertion_limit $clock_insertion_limit
set skew_limit $clock_skew_limit
if {[info exists ::env(CHECK_INSERTION_LIMIT)]} {
  set insertion_limit $::env(CHECK_INSERTION_LIMIT)
}
if {[info exists ::env(CHECK_SKEW_LIMIT)]} {
  set skew_limit $::env(CHECK_SKEW_LIMIT)
}
set judged [expr {$corner eq "ss" && $routed}]

set failures {}
set memory_pins [dict create]
dict for {wrapper inst} [memory_instances $block $macro_inner_name] {
  foreach pin $memory_clock_pins {
    dict set memory_pins [$inst getName]/$pin 1
  }
}
if {[dict size $memory_pins] == 0} {
  lappend failures "no memory clock pins"
}

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $mean $low $high [expr {$high - $low}]]
}

# Cells of the tree from the port net down to the clock pins that it
# reaches, by kind, and the tree's nets. The clock tree stage names a gate's
# copies after the gate with a square and a part added (u_gate_14_8_0), and
# the tap padding clk_tap_delay_*, which may be plain clock buffers.
proc tree_cells {block port_net} {
  set counts [dict create inverters 0 buffers 0 delay 0 gates 0 copies 0]
  set nets [list $port_net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[string match *lclkp* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        if {[regsub {_\d+_\d+_\d+$} $name {} gate] && [$block findInst $gate] ne "NULL"} {
          dict incr counts copies
        } else {
          dict incr counts gates
        }
      } elseif {[string match clk_tap_delay_* $name] || [string match *dly* $master]} {
        dict incr counts delay
      } elseif {[string match *inv* $master]} {
        dict incr counts inverters
      } elseif {[string match *buf* $master]} {
        dict incr counts buffers
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $counts $nets]
}

# Late rising arrival at each clock pin, source latency included
puts [format "%-6s %-8s %-10s %6s %8s %8s %8s %8s" corner clock pins count mean min max skew]
puts [format "%-6s %-8s %-10s %6s %8s %8s %8s %8s" {} {} {} {} ns ns ns ns]
set memories_seen 0
set bounds {}
set trees {}
foreach clock [lsort [lmap item [all_clocks] {get_full_name $item}]] {
  set port_net [[$block findBTerm $clock] getNet]
  set registers {}
  set memories {}
  set earliest {}
  set first {}
  set last {}
  set on_port 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      lappend failures "no arrival at [get_full_name $pin]"
      continue
    }
    if {$first eq "" || $arrival < [lindex $first 1]} {
      set first [list [get_full_name $pin] $arrival]
    }
    if {$last eq "" || $arrival > [lindex $last 1]} {
      set last [list [get_full_name $pin] $arrival]
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq $port_net} {
      incr on_port
    }
    if {[dict exists $memory_pins [get_full_name $pin]]} {
      lappend memories $arrival
      incr memories_seen
      if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
        set earliest [list [get_full_name $pin] $arrival]
      }
    } else {
      lappend registers $arrival
    }
  }
  if {$on_port > 0} {
    lappend failures "$clock has no tree: $on_port clock pins on the port net"
  }
  if {[llength $registers] == 0} {
    lappend failures "no registers on $clock"
    continue
  }
  lassign [statistics $registers] count register_mean low high skew
  puts [format "%-6s %-8s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $corner $clock registers \
    $count $register_mean $low $high $skew]
  if {[llength $memories] > 0} {
    lassign [statistics $memories] count mean low high skew
    puts [format "%-6s %-8s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $corner $clock memories \
      $count $mean $low $high $skew]
    # The earliest memory pin's lead is reported alone. The skew below
    # counts the memory pins with the registers.
    set period [get_property [get_clocks $clock] period]
    puts [format "%-6s %-8s earliest memory pin %s, %.3f ns before the register mean (%.1f%% of %.3f ns)" \
      $corner $clock [lindex $earliest 0] [expr {$register_mean - $low}] \
      [expr {100.0 * ($register_mean - $low) / $period}] $period]
  }

  # Insertion and skew over registers and memory pins together
  lassign [statistics [concat $registers $memories]] count mean low high skew
  puts [format "%-6s %-8s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $corner $clock all \
    $count $mean $low $high $skew]
  puts [format "%-6s %-8s latest pin %s at %.3f ns, earliest %s at %.3f ns" $corner $clock \
    {*}$last {*}$first]
  if {$clock eq $clock_port} {
    lappend bounds insertion_$clock $high $insertion_limit
  }
  lappend bounds skew_$clock $skew $skew_limit

  lassign [tree_cells $block $port_net] counts nets
  lappend trees [format "%-6s %-8s %9d %9d %9d %9d %9d" $corner $clock {*}[lmap kind \
    {inverters buffers delay gates copies} {dict get $counts $kind}]]
  if {$routed} {
    set open 0
    foreach net $nets {
      if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open
      }
    }
    if {$open > 0} {
      lappend failures "$open nets of the $clock tree have no route"
    }
  }
}

# Tree cells by clock
puts [format "%-6s %-8s %9s %9s %9s %9s %9s" corner clock inverters buffers delay gates copies]
foreach line $trees {
  puts $line
}

if {$memories_seen != [dict size $memory_pins]} {
  lappend failures "$memories_seen of [dict size $memory_pins] memory clock pins have a clock arrival"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL clock report: $failure"
  }
  exit 1
}

# Bounds
if {!$judged} {
  puts "clock report: $corner corner of $database, $parasitics, bounds judged only at ss on extracted routes"
  exit 0
}
set missed 0
foreach {item value limit} $bounds {
  set word PASS
  if {$value > $limit} {
    set word FAIL
    incr missed
  }
  puts [format "%s %s %.3f ns at %s against %s" $word $item $value $corner $limit]
}
puts "clock report: $corner corner of $database, $parasitics, $missed of [expr {[llength $bounds] / 3}] bounds missed"
exit [expr {$missed > 0}]
