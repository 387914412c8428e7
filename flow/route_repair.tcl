# Repair on the extracted routes, and a route of what changed
set previous_stage 14_detail_route
set stage 15_route_repair
set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl
source flow/query.tcl

# Every net's pins and their places, to find what the repair touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Extraction refuses a layout with shorts. Nets that the router left in a
# violation lose their wires and are routed again first.
set violations [route_overflow $report_dir/route_drc.rpt]
if {$violations > 0} {
  set channel [open $report_dir/route_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $channel]]]
  close $channel
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $report_dir/route_repair_drc.rpt -verbose 1 -droute_end_iter $route_passes
  puts "$violations router violations on [llength $names] nets routed again,\
    [route_overflow $report_dir/route_repair_drc.rpt] left"
}

# Sign-off's extraction read 1.603 ns at one input of layout L16 where this
# stage read under the Liberty's 1.5 ns, so the routed repairs keep a margin.
set_max_transition 1.35 [current_design]

timed_extraction $rcx_file $report_dir/$stage.spef
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
set before [net_pins $block]

# Slew, load and hold on the routes' own parasitics. Setup repair stays at
# global routing: here it resized 26,366 cells, and the 13,683 nets routed
# again left setup 0.7 ns worse and 515 antenna faults.
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_margin
release_strays $block
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set after [net_pins $block]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "$rerouted nets changed by the repair"
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt -allow_congestion
detailed_route -output_drc $report_dir/route_repair_drc.rpt -verbose 1 -droute_end_iter $route_passes

# Antennas that the new routes break get diodes and one more route
if {[check_antennas -report_file $report_dir/antennas.rpt] > 0} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $report_dir/route_repair_drc.rpt -verbose 1 -droute_end_iter $route_passes
  check_antennas -report_file $report_dir/antennas.rpt
}

# Setup repair of the installed tool on the routed database, in rounds that
# it routes, extracts and undoes when they lose
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/${stage}_end.tcl]} {
  source $::env(LAYOUT_HOOKS)/${stage}_end.tcl
}

write_db $layout_dir/$stage.odb
