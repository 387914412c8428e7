# Detailed routing
set previous_stage 13_antennas
set stage 14_detail_route
set clock_tree_built 1
source flow/load.tcl
source flow/query.tcl

# A global route with overflow goes on only where the settings allow it
set overflow [route_overflow $report_dir/congestion.rpt]
if {$overflow > 0} {
  if {!$route_with_overflow} {
    error "global routing left $overflow overflowing gcell edges, see $report_dir/congestion.rpt"
  }
  puts "routing over $overflow overflowing gcell edges of the global route"
}

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 -droute_end_iter $route_passes

# Antennas that the router left get diodes and a second route
if {[check_antennas -report_file $report_dir/antennas.rpt] > 0} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 -droute_end_iter $route_passes
  check_antennas -report_file $report_dir/antennas.rpt
}

write_db $layout_dir/$stage.odb
