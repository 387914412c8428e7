# Previous stage's database with its timing views
source flow/settings.tcl
set_thread_count $thread_count

# A stage that sets corners times both. The memories' typical views serve
# at each corner, since they have no other. The typical cells serve the
# clock report alone, since the stages time slow and fast.
dict set corner_libs typical [file join [file dirname $slow_lib] ${cell_prefix}tt_025C_1v80.lib]
set memory_libs [glob -nocomplain $kit_dir/sky130_sram_*.lib]
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [dict get $corner_libs $corner]
    foreach lib $memory_libs {
      read_liberty -corner $corner $lib
    }
  }
} else {
  read_liberty $slow_lib
  foreach lib $memory_libs {
    read_liberty $lib
  }
}
read_db $layout_dir/$previous_stage.odb
read_sdc $sdc_file
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A tie cell abutting some cells breaks the implant rule, so it gets a site
# of room on both sides at every legalization.
set_placement_padding -masters [lsort -unique [lmap pin $tie_pins {file dirname $pin}]] \
  -left 1 -right 1

# Settings of the installed tool that OpenROAD's commands do not cover
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$stage.tcl]} {
  source $::env(LAYOUT_HOOKS)/$stage.tcl
}
