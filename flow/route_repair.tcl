# Repair on the extracted routes, and a route of what changed
set previous_stage 14_detail_route
set stage 15_route_repair
set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl
source flow/query.tcl
source flow/htree.tcl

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
# stage read under the Liberty's 1.5 ns, and 0.536 ns at a memory's data input
# held to 0.5 ns, so the routed repairs keep a margin of a tenth on every limit.
set slew_margin 10

timed_extraction $rcx_file $report_dir/$stage.spef
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
set before [net_pins $block]

# Slew, load and hold on the routes' own parasitics. Setup repair stays at
# global routing: here it resized 26,366 cells, and the 13,683 nets routed
# again left setup 0.7 ns worse and 515 antenna faults.
global_route -start_incremental

# The taps were balanced on the global routes, and on layout L28 the routed
# trunks brought the westmost tap's registers out 0.64 ns before the latest,
# past the 0.5 ns that sign-off allows between registers at the memories and
# ports. Taps still early by more than the routed tolerance get delay cells
# again, timed on the routes' own parasitics.
set tap_nets [clock_taps $block]
balance_taps $block $tap_nets [lsearch -all -inline -not [dict keys $tap_nets] axi_*] \
  $clock_delay_cells $clock_routed_tap_tolerance {}

# A routed net along a memory's edge is not split again by repair, which only
# resizes its driver, and on layout L28 the data inputs at the far end of the
# westmost memory kept up to 0.627 ns. Each memory input still past its limit
# gets a buffer of its own just outside the pin's edge, which repair then sizes.
set dbu [$block getDbUnitsPerMicron]
set pin_buffers 0
foreach pin [get_pins -quiet $memory_input_pins] {
  if {[get_property $pin slew_max] <= $memory_input_slew * (1.0 - $slew_margin / 100.0)} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set pin_box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  if {[$pin_box yMin] <= [$macro_box yMin]} {
    set y [expr {[$macro_box yMin] / double($dbu) - 3.0}]
  } elseif {[$pin_box yMax] >= [$macro_box yMax]} {
    set y [expr {[$macro_box yMax] / double($dbu) + 3.0}]
  } elseif {[$pin_box xMin] <= [$macro_box xMin]} {
    set x [expr {[$macro_box xMin] / double($dbu) - 3.0}]
  } else {
    set x [expr {[$macro_box xMax] / double($dbu) + 3.0}]
  }
  insert_buffer -buffer_cell $memory_pin_buffer -load_pins [list [get_full_name $pin]] \
    -location [list $x $y] -buffer_name memory_pin -net_name memory_pin
  incr pin_buffers
}
puts "$pin_buffers memory inputs past [expr {$memory_input_slew * (1.0 - $slew_margin / 100.0)}] ns\
  buffered beside their pins"

repair_design -slew_margin $slew_margin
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

# Buffers in a row on late reset paths
# Slew repair at each stage can put its buffer next to one that an earlier
# stage placed. On layout L27 the clear of the beat FIFO's read side ran
# through ten buffers over 700 um, four of them within 10 um of each other,
# and missed recovery by 0.26 ns, which the setup rounds do not repair. A
# buffer on such a path that drives only another buffer within 20 um is
# removed, and slew repair buffers the net again.
proc stacked_reset_buffers {block reach} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max 0] {
    set pins [[$path_end path] pins]
    set end [get_property [lindex $pins 0] full_name]
    if {![string match */RESET_B $end] && ![string match */SET_B $end]} {
      continue
    }
    foreach pin $pins {
      set name [get_property $pin full_name]
      if {[string match */CLK $name]} {
        break
      }
      set slash [string last / $name]
      if {$slash < 0} {
        continue
      }
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || ![string match *__*buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm X]
      if {$output eq "NULL" || [string range $name [expr {$slash + 1}] end] ne "X"} {
        continue
      }
      set loads {}
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm ne $output} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || [[$output getNet] getBTerms] ne ""} {
        continue
      }
      set next [lindex $loads 0]
      if {![string match *__*buf_* [[$next getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x1 y1
      lassign [$next getLocation] x2 y2
      if {abs($x1 - $x2) + abs($y1 - $y2) < $reach} {
        lappend names [$inst getName]
      }
    }
  }
  return [lsort -unique $names]
}

timed_extraction $rcx_file $report_dir/${stage}_stacked.spef
set stacked [stacked_reset_buffers $block [expr {20 * $dbu}]]
puts "[llength $stacked] stacked buffers on paths that miss recovery"
if {[llength $stacked] > 0} {
  set before [net_pins $block]
  global_route -start_incremental
  remove_buffers {*}$stacked
  repair_design -slew_margin $slew_margin
  detailed_placement
  check_placement -verbose
  set after [net_pins $block]
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $report_dir/route_repair_drc.rpt -verbose 1 -droute_end_iter $route_passes
  if {[check_antennas -report_file $report_dir/antennas.rpt] > 0} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/route_repair_drc.rpt -verbose 1 -droute_end_iter $route_passes
    check_antennas -report_file $report_dir/antennas.rpt
  }
  timed_extraction $rcx_file $report_dir/${stage}_stacked.spef
  puts "after the new routes: [llength [stacked_reset_buffers $block [expr {20 * $dbu}]]] such buffers"
  report_worst_slack -max -digits 3
}

# A route of the rounds above can send a net far round. On layout L25 the
# last one left load_slew53228/A at 2.10 ns of slew behind 2,699 um of wire,
# for pins 200 um apart; routed again on its own it took 273 um and met its
# limit, with setup unchanged. Such nets lose their wires and are routed
# again; a pin past its limit on a short wire is left to the final report.
timed_extraction $rcx_file $report_dir/${stage}_limits.spef
set detoured [detoured_limit_nets $block 3.0]
puts "[llength $detoured] nets past a limit on a detoured wire"
if {[llength $detoured] > 0} {
  global_route -start_incremental
  foreach net $detoured {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $report_dir/route_repair_drc.rpt -verbose 1 -droute_end_iter $route_passes
  if {[check_antennas -report_file $report_dir/antennas.rpt] > 0} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/route_repair_drc.rpt -verbose 1 -droute_end_iter $route_passes
    check_antennas -report_file $report_dir/antennas.rpt
  }
  timed_extraction $rcx_file $report_dir/${stage}_limits.spef
  puts "after the new routes: [llength [detoured_limit_nets $block 3.0]] such nets"
  report_check_types -max_slew -max_capacitance -violators
}

write_db $layout_dir/$stage.odb
