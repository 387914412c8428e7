# Pins by interface and edge
set previous_stage 2_macros
set stage 3_pins
source flow/load.tcl
source flow/query.tcl
source flow/slices.tcl

set memories [memory_instances $block $macro_inner_name]
set halo [expr {round($macro_halo * $dbu)}]
set north_channels [row_channels $memories $north_row $halo]
set execute [find_channel $north_channels {*}$execute_channel]
set core [$block getCoreArea]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Ports by interface
set execute_ports {}
set decode {}
set axi {}
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    ex_* { lappend execute_ports $name }
    dec_* { lappend decode $name }
    m_axi_* { lappend axi $name }
    clk - rst_n - scan_en - test_mode - scan_in* { lappend west $name }
    axi_clk - axi_rst_n - scan_out* { lappend east $name }
    default { error "port $name belongs to no interface" }
  }
}

# Execute port over the execute channel, from macro edge to macro edge
lassign $execute x1 y1 x2 y2
set_io_pin_constraint -pin_names $execute_ports \
  -region top:[microns [expr {$x1 - $halo}]]-[microns [expr {$x2 + $halo}]]

# Queue slices and the decode port above them. Each column's slot 0, slot 1
# and record pins sit side by side over the channel nearest the column, in
# the columns' order, and the control pins over the channel nearest the
# middle.
if {$queue_slices} {
  set spine_low 0
  set spine_high [$core yMax]
  foreach wrapper $south_row {
    set spine_low [expr {max($spine_low, [[[dict get $memories $wrapper] getBBox] yMax] + $halo)}]
  }
  foreach wrapper $north_row {
    set spine_high [expr {min($spine_high, [[[dict get $memories $wrapper] getBBox] yMin] - $halo)}]
  }
  set guides {}
  foreach region [$block getRegions] {
    lappend guides {*}[$region getBoundaries]
  }

  # Channel feet beyond the soft blockages of the mouths, but for the execute
  # channel, whose foot holds the address mux guide
  set mouth [expr {round($mouth_depth * $dbu)}]
  set foot [expr {round($slice_foot_depth * $dbu)}]
  set feet {}
  foreach channel $north_channels {
    lassign $channel x1 y1 x2 y2
    if {$channel ne $execute} {
      lappend feet [list $x1 [expr {$y1 + $mouth}] $x2 [expr {min($y1 + $mouth + $foot, $y2 - $mouth)}]]
    }
  }
  foreach channel [row_channels $memories $south_row $halo] {
    lassign $channel x1 y1 x2 y2
    lappend feet [list $x1 [expr {max($y2 - $mouth - $foot, $y1 + $mouth)}] $x2 [expr {$y2 - $mouth}]]
  }
  set slices [place_slices $block [slice_logic $block [slice_members $block]] [$core xMin] [$core xMax] \
    $spine_low $spine_high $guides $feet]
}

set decode_channels {}
foreach channel $north_channels {
  if {$channel ne $execute} {
    lappend decode_channels $channel
  }
}
set channel_pins [lrepeat [llength $decode_channels] {}]
if {$queue_slices} {
  proc nearest_channel {channels x} {
    set best 0
    set distance {}
    set index 0
    foreach channel $channels {
      lassign $channel x1 y1 x2 y2
      set gap [expr {abs(($x1 + $x2) / 2 - $x)}]
      if {$distance eq "" || $gap < $distance} {
        set best $index
        set distance $gap
      }
      incr index
    }
    return $best
  }
  set column_x [dict create]
  foreach slice $slices {
    dict set column_x [lindex $slice 0] [lindex $slice 1]
  }
  set keyed {}
  foreach name $decode {
    set column [decode_column $name]
    if {$column ne "" && [dict exists $column_x $column]} {
      set x [dict get $column_x $column]
    } else {
      set x [expr {([$core xMin] + [$core xMax]) / 2}]
    }
    lappend keyed [list $x $name]
  }
  foreach pair [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] {
    lassign $pair x name
    set index [nearest_channel $decode_channels $x]
    lset channel_pins $index [concat [lindex $channel_pins $index] [list $name]]
  }
} else {
  # Without slices the pins go by field, bit and slot, shared evenly
  proc decode_key {name} {
    regexp {^dec_([a-z_]+?)([01]?)(\[([0-9]+)\])?$} $name -> field slot -> bit
    if {$bit eq ""} {
      set bit 0
    }
    return [format "%s %03d %s" $field $bit $slot]
  }
  set keyed {}
  foreach name $decode {
    lappend keyed [list [decode_key $name] $name]
  }
  set decode_order {}
  foreach pair [lsort -index 0 $keyed] {
    lappend decode_order [lindex $pair 1]
  }
  set share [expr {double([llength $decode_order]) / [llength $decode_channels]}]
  for {set index 0} {$index < [llength $decode_channels]} {incr index} {
    set first [expr {round($index * $share)}]
    set last [expr {round(($index + 1) * $share) - 1}]
    lset channel_pins $index [lrange $decode_order $first $last]
  }
}
foreach channel $decode_channels pins $channel_pins {
  lassign $channel x1 y1 x2 y2
  if {[llength $pins] == 0} {
    continue
  }
  puts "[llength $pins] decode pins over the channel east of [lindex $channel 4]"
  set_io_pin_constraint -pin_names $pins \
    -region top:[microns [expr {$x1 - $halo}]]-[microns [expr {$x2 + $halo}]]
  if {$queue_slices} {
    set_io_pin_constraint -group -order -pin_names $pins
  }
}

# AXI port over the south channel nearest the middle of the edge, since
# the rows stand on the edges and only channels reach them
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set axi_channel ""
foreach channel [row_channels $memories $south_row $halo] {
  lassign $channel x1 y1 x2 y2
  set distance [expr {abs(($x1 + $x2) / 2 - $middle)}]
  if {$axi_channel eq "" || $distance < $axi_distance} {
    set axi_channel $channel
    set axi_distance $distance
  }
}
lassign $axi_channel x1 y1 x2 y2
set_io_pin_constraint -pin_names $axi \
  -region bottom:[microns [expr {$x1 - $halo}]]-[microns [expr {$x2 + $halo}]]

# Clocks, resets and scan on the short edges, level with the spine
set spine_low [$core yMin]
set spine_high [$core yMax]
foreach wrapper $south_row {
  set spine_low [expr {max($spine_low, [[[dict get $memories $wrapper] getBBox] yMax])}]
}
foreach wrapper $north_row {
  set spine_high [expr {min($spine_high, [[[dict get $memories $wrapper] getBBox] yMin])}]
}
set spine_range [microns $spine_low]-[microns $spine_high]
set_io_pin_constraint -pin_names $west -region left:$spine_range
set_io_pin_constraint -pin_names $east -region right:$spine_range

# Pins take every track, because the decode channels at the ends of the
# row carry over a hundred each.
place_pins -hor_layers $pin_layer_east_west -ver_layers $pin_layer_north_south \
  -corner_avoidance $pin_corner_avoidance -min_distance 1 -min_distance_in_tracks

write_db $layout_dir/$stage.odb
