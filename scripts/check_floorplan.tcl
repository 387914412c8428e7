# Floorplan and scan targets of the plan, held against the placed design
source flow/settings.tcl
source flow/query.tcl

set stage 9_detail_place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}

# Targets from the plan
set plan_rows [dict create \
  north {u_data_w0_s0 u_data_w0_s1 u_tag_w0 u_counter u_tag_w1 u_tac_lo u_tac_hi} \
  south {u_data_w1_s0 u_data_w1_s1 u_data_w0_s2 u_data_w1_s2 u_data_w0_s3 u_data_w1_s3}]
set plan_orient [dict create north MX south R0]
set plan_bands [dict create north_band 20 spine 260 south_band 20]
set plan_end_inset 20
set plan_min_channel 60
set plan_execute_channel {u_tag_w0 u_counter 100}
set plan_halo 10
set plan_edge_grid 6.9
set plan_edge_offset 0.8
set plan_signal_layers {met1 met2 met3 met4}
set plan_grid_layers {met1 met4 met5}
set plan_pin_layers {met2 met3}
set plan_pin_sides {
  dec_* north
  ex_* north
  m_axi_* south
  clk west
  rst_n west
  scan_en west
  test_mode west
  scan_in* west
  axi_clk east
  axi_rst_n east
  scan_out* east
}
set plan_aspect 4.0

# Placed utilization leaves room for the clock tree and timing repair, which
# add up to ten points, below the 68% that routes on met1 to met4 in this kit.
set limit_core 0.62
set limit_band 0.68

# Band edges move by up to half the edge grid from the top-edge rule
set band_tolerance 4.0

set failures 0
set results {}
proc verdict {name ok detail} {
  global failures results
  if {$ok} {
    set word PASS
  } else {
    set word FAIL
    incr failures
  }
  lappend results [format "%-4s %-22s %s" $word $name $detail]
}
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

read_db $layout_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set tech [ord::get_db_tech]

# Outline
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict outline [expr {abs($aspect - $plan_aspect) < 0.05}] \
  [format "core %.2f x %.2f um, aspect %.3f" [microns [$core dx]] [microns [$core dy]] $aspect]

# Settings against the plan
verdict settings_rows [expr {$north_row eq [dict get $plan_rows north] \
  && $south_row eq [dict get $plan_rows south]}] "row lists in the flow settings"
verdict settings_orient [expr {$north_orient eq [dict get $plan_orient north] \
  && $south_orient eq [dict get $plan_orient south]}] "north $north_orient, south $south_orient"
set layers_ok 1
foreach layer [concat [split $signal_layers -] [split $clock_layers -]] {
  if {$layer ni $plan_signal_layers} {
    set layers_ok 0
  }
}
verdict settings_layers $layers_ok "signals $signal_layers, clocks $clock_layers"
verdict settings_pins [expr {$pin_layer_north_south in $plan_pin_layers \
  && $pin_layer_east_west in $plan_pin_layers}] \
  "pins on $pin_layer_north_south and $pin_layer_east_west"
verdict settings_bands [expr {$north_band == [dict get $plan_bands north_band] \
  && $spine_height == [dict get $plan_bands spine] \
  && $south_band == [dict get $plan_bands south_band]}] \
  "north $north_band, spine $spine_height, south $south_band um"

# Memories
set memories [memory_instances $block $macro_inner_name]
set expected [concat [dict get $plan_rows north] [dict get $plan_rows south]]
verdict macro_names [expr {[lsort [dict keys $memories]] eq [lsort $expected]}] \
  "[dict size $memories] memories"
if {[lsort [dict keys $memories]] ne [lsort $expected]} {
  foreach line $results {
    puts $line
  }
  puts "floorplan check: cannot go on without the planned memories"
  exit 1
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set grid [expr {round($plan_edge_grid * $dbu)}]
set offset [expr {round($plan_edge_offset * $dbu)}]
set halo [expr {round($plan_halo * $dbu)}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
dict for {row names} $plan_rows {
  set previous {}
  set gaps {}
  foreach wrapper $names {
    set inst [dict get $memories $wrapper]
    set box [$inst getBBox]
    set problems {}
    if {[$inst getOrient] ne [dict get $plan_orient $row]} {
      lappend problems "orientation [$inst getOrient]"
    }
    if {$row eq "north" && [$box yCenter] < $center_y} {
      lappend problems "south of the centre line"
    }
    if {$row eq "south" && [$box yCenter] > $center_y} {
      lappend problems "north of the centre line"
    }
    if {![string match FIRM [$inst getPlacementStatus]] \
      && ![string match LOCKED [$inst getPlacementStatus]]} {
      lappend problems "status [$inst getPlacementStatus]"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      lappend problems "x off the site grid"
    }
    set edge [expr {([$box yMax] - $offset) % $grid}]
    if {$edge > 50 && $edge < $grid - 50} {
      lappend problems [format "top edge %.3f um past the grid offset" [microns $edge]]
    }
    set inst_halo [$inst getHalo]
    if {$inst_halo == "NULL" || [$inst_halo xMin] < $halo || [$inst_halo xMax] < $halo \
      || [$inst_halo yMin] < $halo || [$inst_halo yMax] < $halo} {
      lappend problems "no halo of $plan_halo um"
    }
    if {$previous != {}} {
      set west_box [[dict get $memories $previous] getBBox]
      if {[$west_box xMax] >= [$box xMin]} {
        lappend problems "not east of $previous"
      }
      set gap [microns [expr {[$box xMin] - [$west_box xMax]}]]
      if {[list $previous $wrapper] eq [lrange $plan_execute_channel 0 1]} {
        set execute_gap $gap
      } else {
        lappend gaps $gap
      }
    }
    verdict macro_$wrapper [expr {[llength $problems] == 0}] [format "%s at %.3f %.3f %s" \
      [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [join $problems ", "]]
    set previous $wrapper
  }

  set first [[dict get $memories [lindex $names 0]] getBBox]
  set last [[dict get $memories [lindex $names end]] getBBox]
  set west_inset [microns [expr {[$first xMin] - [$core xMin]}]]
  set east_inset [microns [expr {[$core xMax] - [$last xMax]}]]
  verdict ends_$row [expr {abs($west_inset - $plan_end_inset) < 0.5 \
    && abs($east_inset - $plan_end_inset) < 0.5}] \
    [format "west %.2f um, east %.2f um inside the core" $west_inset $east_inset]
  set narrow [tcl::mathfunc::min {*}$gaps]
  set wide [tcl::mathfunc::max {*}$gaps]
  verdict channels_$row [expr {$narrow >= $plan_min_channel && $wide - $narrow < 1.0}] \
    [format "%d even channels of %.2f to %.2f um" [llength $gaps] $narrow $wide]
}
set planned_width [lindex $plan_execute_channel 2]
verdict execute_channel [expr {[info exists execute_gap] && abs($execute_gap - $planned_width) < 0.5}] \
  [format "%s | %s %.2f um, planned %d" {*}[lrange $plan_execute_channel 0 1] \
    [expr {[info exists execute_gap] ? $execute_gap : 0}] $planned_width]

# Bands
set bands [floorplan_bands $block $memories $north_row $south_row]
foreach band $bands {
  lassign $band name y1 y2
  set height [microns [expr {$y2 - $y1}]]
  if {[dict exists $plan_bands $name]} {
    set planned [dict get $plan_bands $name]
    set ok [expr {abs($height - $planned) <= $band_tolerance}]
    if {$name in {north_band spine}} {
      set ok [expr {$height >= $planned - $band_tolerance}]
    }
    verdict band_$name $ok [format "%.2f um, planned %d" $height $planned]
  }
}

# Keep-outs: soft blockages over both mouths of every channel
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set channels [concat [row_channels $memories $north_row $halo] \
  [row_channels $memories $south_row $halo]]
set open_mouths {}
foreach channel $channels {
  lassign $channel x1 y1 x2 y2 west east
  foreach y [list $y1 $y2] {
    set covered 0
    foreach box $soft {
      if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y && [$box yMax] >= $y} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_mouths "$west|$east at [microns $y]"
    }
  }
}
verdict soft_blockages [expr {[llength $open_mouths] == 0}] \
  "[llength $soft] soft blockages over [expr {2 * [llength $channels]}] mouths [join $open_mouths {, }]"

# Rows: none inside a keep-out, none too short for a tap
set short_rows 0
set covered_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < round($row_min_width * $dbu)} {
    incr short_rows
  }
  dict for {wrapper inst} $memories {
    set macro [$inst getBBox]
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo \
      && [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      incr covered_rows
    }
  }
}
verdict rows [expr {$short_rows == 0 && $covered_rows == 0}] \
  "[llength [$block getRows]] rows, $short_rows under $row_min_width um, $covered_rows in a keep-out"

# Taps
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
verdict taps [expr {$taps > 0}] "$taps taps"

# Pins
set misplaced {}
set unplaced 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set side {}
  foreach {pattern planned_side} $plan_pin_sides {
    if {$side eq "" && [string match $pattern $name]} {
      set side $planned_side
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    incr unplaced
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set actual {}
      if {[$box yMax] == [$die yMax]} {
        set actual north
      } elseif {[$box yMin] == [$die yMin]} {
        set actual south
      } elseif {[$box xMin] == [$die xMin]} {
        set actual west
      } elseif {[$box xMax] == [$die xMax]} {
        set actual east
      }
      if {$actual ne $side || $layer ni $plan_pin_layers} {
        lappend misplaced "$name ($actual $layer)"
      }
    }
  }
}
verdict pins [expr {$unplaced == 0 && [llength $misplaced] == 0}] \
  "$pin_count pins, $unplaced unplaced [lrange $misplaced 0 9]"

# Execute pins over the execute channel, decode pins over several others
set north_channels [row_channels $memories $north_row $halo]
lassign [find_channel $north_channels {*}[lrange $plan_execute_channel 0 1]] \
  execute_x1 execute_y1 execute_x2 execute_y2
set execute_stray 0
set decode_channels {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[string match ex_* $name] && ([$box xMin] < $execute_x1 - $halo || [$box xMax] > $execute_x2 + $halo)} {
    incr execute_stray
  }
  if {[string match dec_* $name]} {
    set index 0
    foreach channel $north_channels {
      lassign $channel x1 y1 x2 y2
      if {[$box xCenter] >= $x1 && [$box xCenter] <= $x2 && $index ni $decode_channels} {
        lappend decode_channels $index
      }
      incr index
    }
  }
}
verdict execute_pins [expr {$execute_stray == 0}] "$execute_stray ex_ pins beside the execute channel"
verdict decode_pins [expr {[llength $decode_channels] >= 3}] \
  "over [llength $decode_channels] north channels"

# Routing layers: signals on met1 to met4, the grid on met1, met4 and met5
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict routing_layers [expr {$lowest eq [lindex $plan_signal_layers 0] \
  && $highest eq [lindex $plan_signal_layers end]}] "signals on $lowest to $highest"
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # via-stack pads on met2 and met3 are part of the vias
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $grid_layers} {
          lappend grid_layers $layer
        }
      }
    }
  }
}
set stray {}
foreach layer $grid_layers {
  if {$layer ni $plan_grid_layers} {
    lappend stray $layer
  }
}
verdict grid_layers [expr {[llength $grid_layers] > 0 && [llength $stray] == 0}] \
  "grid on [lsort $grid_layers]"

# Supplies
set unpowered {}
dict for {wrapper inst} $memories {
  foreach {pin net_name} [list vccd1 $power_net vssd1 $ground_net] {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getName] ne $net_name} {
      lappend unpowered $wrapper/$pin
    }
  }
}
set feeds 0
if {[file exists $layout_dir/power_sources.txt]} {
  set source_file [open $layout_dir/power_sources.txt]
  foreach line [split [read $source_file] \n] {
    if {[llength $line] == 4} {
      incr feeds
    }
  }
  close $source_file
}
verdict supplies [expr {[llength $unpowered] == 0 && $feeds > 0}] \
  "$feeds feed points [lrange $unpowered 0 5]"

# Scan: every flop a scan flop with its scan pins wired
set flops 0
set plain {}
set unwired 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp "^${cell_prefix}s?e?df" $name]} {
    continue
  }
  incr flops
  if {![regexp "^${cell_prefix}s" $name]} {
    lappend plain [$inst getName]
    continue
  }
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] == "NULL"} {
      incr unwired
    }
  }
}
verdict scan_flops [expr {$flops > 0 && [llength $plain] == 0 && $unwired == 0}] \
  "$flops flops, [llength $plain] without scan [lrange $plain 0 4], $unwired scan pins open"

# Fetch-address guide
set region [$block findRegion $addr_mux_name]
set members 0
set outside 0
if {$region != "NULL"} {
  set boundary [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set box [$inst getBBox]
      if {[$inst isPlaced] && ([$box xCenter] < [$boundary xMin] || [$box xCenter] > [$boundary xMax] \
        || [$box yCenter] < [$boundary yMin] || [$box yCenter] > [$boundary yMax])} {
        incr outside
      }
    }
  }
  set at_foot [expr {[$boundary xMin] >= $execute_x1 && [$boundary xMax] <= $execute_x2 \
    && [$boundary yMax] <= $execute_y1}]
} else {
  set at_foot 0
}
verdict addr_mux_guide [expr {$region != "NULL" && $at_foot && $members > 0 && $outside == 0}] \
  "$members cells under $addr_mux_name, $outside outside the guide"

# Utilization, as standard-cell area over the row area, which is the core
# area not covered by memories, halos and the empty end strips
set placed [expr {[llength [$block getInsts]] > 0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    set placed 0
    break
  }
}
foreach entry [band_utilization $block $bands] {
  lassign $entry name cells free
  set share [expr {$cells / $free}]
  if {$name eq "core"} {
    verdict utilization_core [expr {$share <= $limit_core}] \
      [format "%.1f%% of %.0f um2 (limit %.0f%%)" [expr {100 * $share}] $free [expr {100 * $limit_core}]]
  } elseif {$placed} {
    verdict utilization_$name [expr {$share <= $limit_band}] \
      [format "%.1f%% of %.0f um2 (limit %.0f%%)" [expr {100 * $share}] $free [expr {100 * $limit_band}]]
  } else {
    verdict utilization_$name 0 "cells not placed"
  }
}

foreach line $results {
  puts $line
}
if {$failures > 0} {
  puts "floorplan check: $failures of [llength $results] items failed on $stage"
  exit 1
}
puts "floorplan check: all [llength $results] items passed on $stage"
