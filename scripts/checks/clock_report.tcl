# Clock arrival at registers and memory clock pins after the clock tree, one corner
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

# Wire delays of the placed clock nets count, as the routes will add them
estimate_parasitics -placement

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

# Late rising arrival at each clock pin, source latency included
puts [format "%-6s %-8s %-10s %6s %8s %8s %8s %8s" corner clock pins count mean min max skew]
puts [format "%-6s %-8s %-10s %6s %8s %8s %8s %8s" {} {} {} {} ns ns ns ns]
set memories_seen 0
foreach clock [lsort [lmap item [all_clocks] {get_full_name $item}]] {
  set port_net [[$block findBTerm $clock] getNet]
  set registers {}
  set memories {}
  set earliest {}
  set on_port 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      lappend failures "no arrival at [get_full_name $pin]"
      continue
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
  puts [format "%-6s %-8s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $::env(CHECK_CORNER) $clock registers \
    $count $register_mean $low $high $skew]
  if {[llength $memories] > 0} {
    lassign [statistics $memories] count mean low high skew
    puts [format "%-6s %-8s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $::env(CHECK_CORNER) $clock memories \
      $count $mean $low $high $skew]
    # Reported, not judged: the plan sets no bound on how far the memory
    # clocks may arrive ahead of the registers, and sign-off's port limit
    # covers only registers on port paths.
    set period [get_property [get_clocks $clock] period]
    puts [format "%-6s %-8s earliest memory pin %s, %.3f ns before the register mean (%.1f%% of %.3f ns)" \
      $::env(CHECK_CORNER) $clock [lindex $earliest 0] [expr {$register_mean - $low}] \
      [expr {100.0 * ($register_mean - $low) / $period}] $period]
  }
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
puts "clock report: $::env(CHECK_CORNER) corner of $database"
