# Placed timing at the slow corner, ideal clocks, and band utilization
set previous_stage 9_detail_place
set stage report
source flow/load.tcl
source flow/query.tcl

file mkdir $report_dir
estimate_parasitics -placement

# Worst paths
report_checks -path_delay max -group_path_count $path_count -digits 3 \
  -fields {slew capacitance fanout} > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count $path_count -digits 3 \
  -fields {slew capacitance fanout} > $report_dir/hold.rpt

# Paths through the final fetch-address mux to the memory address pin
# farthest from it. In the base design no ex_ input reaches the mux within
# its own cycle, so that report stays empty until a resteer joins the fetch
# select, and the worst path through the mux and the one from the
# fetch-address registers are reported beside it.
set memories [memory_instances $block $macro_inner_name]
set region [$block findRegion $addr_mux_name]
if {$region == "NULL"} {
  error "no $addr_mux_name guide"
}
set guide [lindex [$region getBoundaries] 0]
set far_pin {}
set far_reach -1
dict for {wrapper inst} $memories {
  foreach iterm [$inst getITerms] {
    if {![string match addr1* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set reach [expr {abs([$box xCenter] - [$guide xCenter]) + abs([$box yCenter] - [$guide yCenter])}]
    if {$reach > $far_reach} {
      set far_reach $reach
      set far_pin [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set mux_cells {}
foreach group [$region getGroups] {
  foreach inst [$group getInsts] {
    lappend mux_cells [get_cells [$inst getName]]
  }
}
if {[llength $mux_cells] == 0} {
  error "no cells in the $addr_mux_name guide"
}
set mux_outputs [get_pins -of_objects $mux_cells -filter "direction == output"]
set far_distance [format %.1f [expr {double($far_reach) / $dbu}]]
puts "farthest address pin $far_pin, $far_distance um from the $addr_mux_name guide"
set fetch_registers [get_cells $fetch_address_registers]
if {[llength $fetch_registers] == 0} {
  error "no fetch-address registers match $fetch_address_registers"
}
set fetch_outputs [get_pins -of_objects $fetch_registers -filter "direction == output"]
set fetch_inputs [get_pins -of_objects $fetch_registers -filter "direction == input"]
set path_reports [dict create \
  execute_to_address [list -from [get_ports ex_*] -through $mux_outputs -to [get_pins $far_pin]] \
  mux_to_address [list -through $mux_outputs -to [get_pins $far_pin]] \
  fetch_to_address [list -from $fetch_outputs -through $mux_outputs -to [get_pins $far_pin]]]

# F3 fold: counter read data into the fetch-address registers
set counter [dict get $memories u_counter]
dict set path_reports fold [list -through [get_pins [$counter getName]/dout1*] -to $fetch_inputs]

dict for {name selection} $path_reports {
  report_checks {*}$selection -digits 3 -fields {slew capacitance fanout} > $report_dir/$name.rpt
}

# Summary
report_worst_slack -max -digits 3 > $report_dir/summary.rpt
report_tns -max -digits 3 >> $report_dir/summary.rpt
report_worst_slack -min -digits 3 >> $report_dir/summary.rpt
report_tns -min -digits 3 >> $report_dir/summary.rpt
dict for {name selection} $path_reports {
  set summary [open $report_dir/summary.rpt a]
  puts $summary "$name:"
  close $summary
  report_checks {*}$selection -format end -digits 3 >> $report_dir/summary.rpt
}

set summary [open $report_dir/summary.rpt a]
puts $summary "farthest address pin: $far_pin, $far_distance um from the $addr_mux_name guide"
lassign [eco2_room $block $memories $eco2_input_ns $eco2_select_ns $eco2_capture_ns] \
  room room_pin trunk required network network_pin
puts $summary [format "ECO 2 room: %.3f ns at %s, trunk %.3f ns, input buffers %.3f ns to %s" \
  $room $room_pin $trunk $network $network_pin]
set cells 0
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  } else {
    incr cells
  }
}
puts $summary "$cells cells, $taps taps"
puts $summary [format "%-12s %12s %12s %8s" band cells_um2 rows_um2 util]
set bands [floorplan_bands $block $memories $north_row $south_row]
foreach entry [band_utilization $block $bands] {
  lassign $entry name cells free
  puts $summary [format "%-12s %12.0f %12.0f %7.1f%%" $name $cells $free [expr {100 * $cells / $free}]]
}
close $summary
