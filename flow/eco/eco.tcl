# Functional ECO on the routed base database
set base_layout $::env(BASE_LAYOUT)
set eco_netlist $::env(ECO_NETLIST)
set eco_dir $::env(ECO_DIR)
set eco_name $::env(ECO_NAME)
set eco_limit $::env(ECO_LIMIT)
set python $::env(PYTHON_EXE)

set ::env(LAYOUT_DIR) [file dirname $base_layout]
set previous_stage [file rootname [file tail $base_layout]]
set stage eco
set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl
source flow/query.tcl
source flow/eco/edits.tcl

set layout_dir $eco_dir
set report_dir $eco_dir/reports
file mkdir $report_dir
set db [ord::get_db]

# Base cells and net pins, for the count and for the nets to route again
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before [net_pins $block]

# Difference against the patched netlist
set masters [open $eco_dir/masters.txt w]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master isBlock]} {
      puts $masters "block $name"
    }
    if {[$master isSequential]} {
      puts $masters "sequential $name"
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        puts $masters "pin $name [$mterm getName] [$mterm getIoType]"
      }
    }
  }
}
close $masters
write_verilog $eco_dir/base.v
exec $python flow/eco/netlist_diff.py --base $eco_dir/base.v --patched $eco_netlist \
  --masters $eco_dir/masters.txt --liberty $slow_lib --prefix ${eco_name}_ \
  --clock-pins $memory_clock_pins --scan-output $scan_output_port \
  --edits $eco_dir/netlist_edits.tcl --report $report_dir/eco_difference.rpt >@ stdout 2>@ stderr

# Base slack of the nets that new cells will read
timed_extraction $rcx_file $report_dir/eco.spef
set slacks [base_net_slacks $eco_dir/netlist_edits.tcl]

# Filler cells leave the rows to the new cells and come back after routing
remove_fillers
global_route -start_incremental

source $eco_dir/netlist_edits.tcl
sweep_dead_logic
puts "[llength $new_cells] cells added, [llength $removed_cells] removed"

# New cells near the cells that drive and read them
place_new_cells $new_cells
join_clocks_and_chains
rehome_loads $new_cells $before

# Isolation buffers may take the ECO to three quarters of its limit, which
# leaves the rest to repair.
set isolation_buffer sky130_fd_sc_hd__buf_2
set isolation_distance 20
set isolation_slack 0.5
set isolation_budget [expr {max(0, $eco_limit * 3 / 4 - [llength $new_cells])}]
isolate_new_loads $new_cells $before $slacks $isolation_buffer $isolation_distance \
  $isolation_slack $isolation_budget

# Only new cells move in legalization
set locked [lock_base_cells $base_cells]
detailed_placement
unlock_cells $locked
global_connect
rehome_new_clocks

set counted [count_changes $base_cells $report_dir/eco_instances.rpt]
if {$counted > $eco_limit} {
  error "the ECO changes $counted instances, more than $eco_limit"
}

reroute_changed_nets $before
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt -allow_congestion

# Repair on the global routes, where the change made a miss
estimate_parasitics -global_routing
set touched [touched_pins $before]
lassign [worst_pin_slack $touched max] setup_slack setup_pin
lassign [worst_pin_slack $touched min] hold_slack hold_pin
puts [format "worst slack through changed pins: setup %.3f ns (%s), hold %.3f ns (%s)" \
  $setup_slack $setup_pin $hold_slack $hold_pin]
if {$setup_slack < 0 || $hold_slack < 0} {
  set before_repair [net_pins $block]
  global_route -start_incremental
  keep_base $before 1

  # The base's cells are locked through the repair as well. On layout L21
  # the setup repair moved a clock trunk inverter of the base by one site,
  # which the frozen clock tree does not allow.
  set locked [lock_base_cells $base_cells]
  set_max_transition 1.35 [current_design]
  repair_design
  set before_setup [dict create]
  foreach inst [$block getInsts] {
    dict set before_setup [$inst getName] 1
  }
  if {$setup_slack < 0} {
    repair_timing -setup
  }
  set setup_buffers {}
  foreach inst [$block getInsts] {
    if {![dict exists $before_setup [$inst getName]]
        && [string match *__buf_* [[$inst getMaster] getName]]} {
      lappend setup_buffers [$inst getName]
    }
  }
  repair_timing -hold -hold_margin $hold_margin
  keep_base $before 0

  # Setup repair buffers every failing path of the change, and on layout L27
  # it took the ECO 2 revision to 410 instances, before the 15 diodes of
  # antenna repair. Its buffers on the paths with the most slack leave until
  # the count leaves room for the diodes, so that the worst paths keep
  # theirs. A buffer that drives more than a few pins stays, because its
  # driver would then take its whole load: on L27 one such removal left 39
  # pins past the slew limit at sign-off. Slew repair runs again after.
  set diode_room 20
  set trimmed 0
  set counted [count_changes $base_cells $report_dir/eco_instances.rpt]
  while {$counted > $eco_limit - $diode_room} {
    set ranked {}
    foreach name $setup_buffers {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && ![$inst isDoNotTouch]
          && [llength [[[$inst findITerm X] getNet] getITerms]] <= 5} {
        lappend ranked [list [get_property [get_pins $name/X] slack_max] $name]
      }
    }
    set surplus [lrange [lsort -real -decreasing -index 0 $ranked] 0 \
                   [expr {$counted - $eco_limit + $diode_room - 1}]]
    if {[llength $surplus] == 0} {
      break
    }
    remove_buffers {*}[lmap entry $surplus {lindex $entry 1}]
    set trimmed 1
    set previous $counted
    set counted [count_changes $base_cells $report_dir/eco_instances.rpt]
    puts "$previous instances after repair: [llength $surplus] of its buffers with\
      [lindex $surplus end 0] ns of slack or more leave, $counted left"
    if {$counted >= $previous} {
      break
    }
  }
  if {$trimmed} {
    keep_base $before 1
    repair_design
    keep_base $before 0
  }
  detailed_placement
  unlock_cells $locked
  global_connect
  rehome_new_clocks
  set counted [count_changes $base_cells $report_dir/eco_instances.rpt]
  if {$counted > $eco_limit} {
    error "the ECO changes $counted instances after repair, more than $eco_limit"
  }
  reroute_changed_nets $before_repair
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt -allow_congestion
  estimate_parasitics -global_routing
  set touched [touched_pins $before]
  lassign [worst_pin_slack $touched max] setup_slack setup_pin
  lassign [worst_pin_slack $touched min] hold_slack hold_pin
  puts [format "after repair: setup %.3f ns (%s), hold %.3f ns (%s)" \
    $setup_slack $setup_pin $hold_slack $hold_pin]
}

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 -droute_end_iter $route_passes

# The change can tip a crowded stretch of the base over. ECO 1 on layout
# L25 left 26 violations after the router's passes, round base nets that
# run along the row at y 696 um near x 2,600 um, and the repair and antenna
# routes that followed ended with shorts that stopped extraction. On the
# database that it left, the 8 nets in violation, given new global and
# detailed routes, routed clean in 74 s.
route_violations_again $block $report_dir/route_drc.rpt 2 $route_passes

# Long new routes can break antenna rules again, so repair and route up to
# three times. The diodes find room without moving cells of the base.
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $report_dir/antennas.rpt] == 0} {
    break
  }
  set locked [lock_base_cells $base_cells]
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  unlock_cells $locked
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 -droute_end_iter $route_passes
  route_violations_again $block $report_dir/route_drc.rpt 2 $route_passes
}
set antenna_nets [check_antennas -report_file $report_dir/antennas.rpt]

# The incremental routes can send a net of the base far round a crowded
# stretch. ECO 2 on layout L28 left the base's _19505_ at 291 fF behind
# 1,114 um of wire for pins 312 um apart, and net13024 at 240 fF behind 877
# um for 360 um, which the base routed in 334 and 383 um. Nets past a limit
# on more than twice their half perimeter lose their wires and are routed
# again on their own.
set detour_ratio 2.0
timed_extraction $rcx_file $report_dir/eco_limits.spef
set detoured [detoured_limit_nets $block $detour_ratio]
puts "[llength $detoured] nets past a limit on a detoured wire"
if {[llength $detoured] > 0} {
  global_route -start_incremental
  foreach net $detoured {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 -droute_end_iter $route_passes
  route_violations_again $block $report_dir/route_drc.rpt 2 $route_passes
  if {[check_antennas -report_file $report_dir/antennas.rpt] > 0} {
    set locked [lock_base_cells $base_cells]
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    unlock_cells $locked
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 -droute_end_iter $route_passes
  }
  set antenna_nets [check_antennas -report_file $report_dir/antennas.rpt]
  timed_extraction $rcx_file $report_dir/eco_limits.spef
  puts "after the new routes: [llength [detoured_limit_nets $block $detour_ratio]] such nets"
}

filler_placement $fill_cells
global_connect
check_placement -verbose

set counted [count_changes $base_cells $report_dir/eco_instances.rpt]
puts "eco instances: $counted"
if {$counted > $eco_limit} {
  error "the ECO changes $counted instances, more than $eco_limit"
}
write_chain_listing $report_dir/scan_chains.txt

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Routed timing at both corners, as the base flow reports it
timed_extraction $rcx_file $report_dir/eco.spef
timing_summary $report_dir/final.rpt $corners
report_clock_skew -digits 3 >> $report_dir/final.rpt
report_checks -path_delay max -group_path_count $path_count -digits 3 \
  -fields {slew capacitance fanout} > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count $path_count -digits 3 \
  -fields {slew capacitance fanout} > $report_dir/final_hold.rpt
report_design_area >> $report_dir/final.rpt

# Paths through the change
set touched [touched_pins $before]
lassign [worst_pin_slack $touched max] setup_slack setup_pin
lassign [worst_pin_slack $touched min] hold_slack hold_pin
report_checks -path_delay max -through [get_pins $setup_pin] -digits 3 \
  -fields {slew capacitance fanout} > $report_dir/eco_setup.rpt
report_checks -path_delay min -through [get_pins $hold_pin] -digits 3 \
  -fields {slew capacitance fanout} > $report_dir/eco_hold.rpt
puts [format "routed: worst slack through changed pins, setup %.3f ns (%s), hold %.3f ns (%s)" \
  $setup_slack $setup_pin $hold_slack $hold_pin]
puts "route violations: [route_violations $report_dir/route_drc.rpt]"
puts "antenna nets: $antenna_nets"
