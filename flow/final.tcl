# Final database and DEF, routed timing at both corners
set previous_stage 16_fill
set stage final
set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl
source flow/query.tcl

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v

file mkdir $report_dir
timed_extraction $rcx_file $report_dir/$stage.spef
timing_summary $report_dir/final.rpt $corners
report_clock_skew -digits 3 >> $report_dir/final.rpt
report_checks -path_delay max -group_path_count $path_count -digits 3 \
  -fields {slew capacitance fanout} > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count $path_count -digits 3 \
  -fields {slew capacitance fanout} > $report_dir/final_hold.rpt
report_design_area >> $report_dir/final.rpt
set memories [memory_instances $block $macro_inner_name]
lassign [eco2_room $block $memories $eco2_input_ns $eco2_select_ns $eco2_capture_ns] \
  room room_pin trunk required network network_pin
set summary [open $report_dir/final.rpt a]
puts $summary [format "ECO 2 room: %.3f ns at %s, trunk %.3f ns, input buffers %.3f ns to %s" \
  $room $room_pin $trunk $network $network_pin]
close $summary
