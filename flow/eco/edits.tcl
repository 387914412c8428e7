# Netlist edits of an ECO and the steps around them

set new_cells {}
set new_names [dict create]
set new_registers {}
set removed_cells {}
set dead_candidates {}
set eco_pins {}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {__(inv|clkinv|bufinv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_diode {inst} {
  return [string match *__diode_* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Names as the database keeps them: brackets in a name are escaped, as the
# base's own names are, or the DEF and the netlist would name the cell apart.
proc odb_name {name} {
  set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [odb_name $name]]
  if {$inst == "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet [odb_name $name]]
  if {$net == "NULL"} {
    error "no net $name"
  }
  return $net
}

# The base flow may mark nets and cells untouchable (a reset tree, say).
# An edit clears the mark for its own connection and sets it again.
proc attach {iterm net} {
  set held_net [$net isDoNotTouch]
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return
  }
  set held_net [$net isDoNotTouch]
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
}

# Every net's pins and their places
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

# Edits written by netlist_diff.py

proc eco_add_cell {name master} {
  global block db new_cells new_names
  set name [odb_name $name]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst == "NULL"} {
    error "cannot create $name ($master)"
  }
  lappend new_cells $inst
  dict set new_names $name 1
  return $inst
}

proc eco_add_net {name} {
  global block
  set name [odb_name $name]
  if {[$block findNet $name] != "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  detach $iterm
  attach $iterm [find_net $net_name]
}

# A new register takes the scan twin of its master. Clock and scan input
# follow once it is placed.
proc eco_add_register {name master root} {
  global block scan_enable_port new_registers
  set inst [eco_add_cell $name $master]
  attach [$inst findITerm SCE] [[$block findBTerm $scan_enable_port] getNet]
  lappend new_registers [list $inst $root]
}

# A register of another type is made anew in place, on its clock, chain
# and output nets.
proc eco_retype_register {old_name name master} {
  global block db new_cells new_names
  set old [find_inst $old_name]
  set location [$old getLocation]
  set kept {}
  foreach pin {CLK SCD SCE Q Q_N} {
    set iterm [$old findITerm $pin]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      lappend kept $pin [$iterm getNet]
    }
  }
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"
      && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
      lappend ::dead_candidates [[$iterm getNet] getName]
    }
  }
  foreach iterm [$old getITerms] {
    detach $iterm
  }
  $old setDoNotTouch 0
  odb::dbInst_destroy $old
  lappend ::removed_cells $old_name
  set inst [eco_add_cell $name $master]
  foreach {pin net} $kept {
    attach [$inst findITerm $pin] $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc eco_reconnect {inst_name pin net_name} {
  global eco_pins
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old != "NULL"} {
    lappend ::dead_candidates [$old getName]
    detach $iterm
  }
  attach $iterm [find_net $net_name]
  lappend eco_pins $iterm
}

# An output port is driven through its port buffers, so the buffer nearest
# the logic takes the new net.
proc eco_reconnect_port {port net_name} {
  global block eco_pins
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set head NULL
  while {1} {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set head [[$driver getInst] findITerm A]
    set net [$head getNet]
  }
  lappend ::dead_candidates [$net getName]
  if {$head == "NULL"} {
    $bterm disconnect
    $bterm connect [find_net $net_name]
  } else {
    detach $head
    attach $head [find_net $net_name]
    lappend eco_pins $head
  }
}

# The next element of a scan chain after a flop: the scan input of the
# next flop, or the first port buffer toward a scan output. Hold buffers may
# stand between them.
proc scan_successor {inst} {
  global scan_output_port
  set start [[$inst findITerm Q] getNet]
  if {$start == "NULL"} {
    return NULL
  }
  set queue [list [list $start NULL]]
  set visited [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net first
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "$scan_output_port\\\[*" [$bterm getName]] && $first != "NULL"} {
        return $first
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set path_first [expr {$first == "NULL" ? $iterm : $first}]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      # repair may have put buffers or pairs of inverters on the scan path
      if {[is_buffer $load] || [is_inverter $load]} {
        set output [[$load findITerm [expr {[is_buffer $load] ? "X" : "Y"}]] getNet]
        if {$output != "NULL"} {
          lappend queue [list $output $path_first]
        }
      }
    }
  }
  return NULL
}

proc eco_remove_register {name} {
  set inst [find_inst $name]
  set successor [scan_successor $inst]
  set previous [[$inst findITerm SCD] getNet]
  if {$successor != "NULL"} {
    detach $successor
    attach $successor $previous
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {CLK SCD SCE}} {
      lappend ::dead_candidates [$net getName]
    }
    detach $iterm
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  lappend ::removed_cells $name
}

# Logic that drives nothing any more goes, back to the registers, along
# with the antenna diodes on its nets.
proc sweep_dead_logic {} {
  global block dead_candidates removed_cells new_names
  while {[llength $dead_candidates] > 0} {
    set name [lindex $dead_candidates end]
    set dead_candidates [lrange $dead_candidates 0 end-1]
    set net [$block findNet $name]
    if {$net == "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver != "NULL"} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      set live 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net} {
          set live 1
        }
      }
      if {$live} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
          lappend dead_candidates [[$iterm getNet] getName]
        }
      }
      set inst_name [$inst getName]
      foreach iterm [$inst getITerms] {
        detach $iterm
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      if {[dict exists $new_names $inst_name]} {
        dict unset new_names $inst_name
      } else {
        lappend removed_cells $inst_name
      }
    }
    foreach iterm [$net getITerms] {
      if {[is_diode [$iterm getInst]]} {
        lappend removed_cells [[$iterm getInst] getName]
        [$iterm getInst] setDoNotTouch 0
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
  set ::new_cells [lmap inst $::new_cells {
    if {![dict exists $new_names [$inst getName]]} continue
    set inst
  }]
}

# Each new cell goes to the mean place of the cells that drive it and that
# it drives. Cells between new cells settle over a few passes. Scan pins and
# wide nets such as resets say nothing about where a cell belongs.
proc place_new_cells {cells} {
  global block
  set wide_net 16
  set core [$block getCoreArea]
  set anchors [dict create]
  set links [dict create]
  foreach inst $cells {
    set name [$inst getName]
    dict set anchors $name {}
    dict set links $name {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SCD SCE}
        || [$net getITermCount] > $wide_net} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set others [list [driver_of $net]]
        foreach bterm [$net getBTerms] {
          set box [lindex [$bterm getBPins] 0]
          if {$box != ""} {
            set box [$box getBBox]
            dict lappend anchors $name [list [$box xCenter] [$box yCenter]]
          }
        }
      } else {
        set others [lmap load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load
        }]
      }
      foreach other $others {
        if {$other == "NULL"} {
          continue
        }
        set other_inst [$other getInst]
        if {[dict exists $::new_names [$other_inst getName]] && ![$other_inst isPlaced]} {
          dict lappend links $name [$other_inst getName]
        } elseif {[$other_inst isPlaced]} {
          lassign [$other_inst getLocation] x y
          dict lappend anchors $name [list $x $y]
        }
      }
    }
  }

  set places [dict create]
  set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  foreach inst $cells {
    set points [dict get $anchors [$inst getName]]
    dict set places [$inst getName] [mean_point $points $centre]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $cells {
      set name [$inst getName]
      set points [dict get $anchors $name]
      foreach other [dict get $links $name] {
        lappend points [dict get $places $other]
      }
      dict set places $name [mean_point $points [dict get $places $name]]
    }
  }
  foreach inst $cells {
    if {[$inst isPlaced]} {
      continue
    }
    lassign [dict get $places [$inst getName]] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

proc mean_point {points fallback} {
  if {[llength $points] == 0} {
    return $fallback
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Clock leaves: nets of tree buffers that clock registers, keyed by the net
# at the top of their tree (a clock port's net or a clock gate's output).
proc clock_leaves {} {
  global block clock_gate_master
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net == "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]
        && ![string match $clock_gate_master [$master getName]]} {
        lappend sinks [$iterm getInst]
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set top $net
    set inverted 0
    while {1} {
      set driver [driver_of $top]
      if {$driver == "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      if {[is_inverter $driver_inst]} {
        incr inverted
      } elseif {![is_buffer $driver_inst]} {
        break
      }
      set top [[$driver_inst findITerm A] getNet]
    }
    if {$inverted % 2 == 0} {
      dict lappend leaves [$top getName] [list $net $sinks]
    }
  }
  return $leaves
}

proc root_nets {leaves root} {
  global block
  lassign $root kind name
  if {$kind eq "port"} {
    return [list [[[$block findBTerm $name] getNet] getName]]
  }
  set nets {}
  foreach top [dict keys $leaves] {
    set driver [driver_of [$block findNet $top]]
    if {$driver != "NULL" && [regexp "^[string map {. \\. [ \\[ ] \\] $ \\$} $name](_\[0-9\]+)?\$" \
      [[$driver getInst] getName]]} {
      lappend nets $top
    }
  }
  return $nets
}

# Load (fF) at which a leaf driver's rising edge reaches 130 ps at the
# typical corner from a 122 ps input edge, read from the typical cell
# library's transition tables, with 20 ps of sign-off's 150 ps left for
# detours and later moves. A sdlclkp_4 reaches it at 39 fF, which the
# base's gate copies hold to 40 fF.
set leaf_load_bounds {
  sky130_fd_sc_hd__clkbuf_1 10.2
  sky130_fd_sc_hd__clkbuf_2 22.4
  sky130_fd_sc_hd__clkbuf_4 39.6
  sky130_fd_sc_hd__clkbuf_8 68.9
  sky130_fd_sc_hd__clkbuf_16 112.6
}
# Wire of a leaf, fF per micron of a spanning tree of its driver and sinks
# (0.18 on layout L16's routed gate copies)
set leaf_wire_load 0.18

# Estimated load (fF) of a leaf net, with the clock pin extra of a register
# not yet on it where given: every input pin's capacitance and a spanning
# tree of the driver and input pins as the wire
proc leaf_load {net {extra ""}} {
  set dbu $::dbu
  set load 0.0
  set points {}
  set iterms [$net getITerms]
  if {$extra ne ""} {
    lappend iterms $extra
  }
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] px py
    lappend points [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set pin [lindex [get_lib_pins */$master/[[$iterm getMTerm] getName]] 0]
    set load [expr {$load + 1000.0 * [get_property $pin capacitance]}]
  }
  set reached [list [lindex $points 0]]
  set left [lrange $points 1 end]
  set length 0.0
  while {[llength $left]} {
    set best -1
    set best_length 0.0
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [lindex $left $index] px py
      foreach point $reached {
        set step [expr {abs($px - [lindex $point 0]) + abs($py - [lindex $point 1])}]
        if {$best < 0 || $step < $best_length} {
          set best $index
          set best_length $step
        }
      }
    }
    lappend reached [lindex $left $best]
    set left [lreplace $left $best $best]
    set length [expr {$length + $best_length}]
  }
  return [expr {$load + $::leaf_wire_load * $length}]
}

# Load bound of the leaf that a net's driver drives, or -1 where the
# driver is not in the table
proc leaf_bound {net} {
  set driver [driver_of $net]
  if {$driver == "NULL"} {
    return -1
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![dict exists $::leaf_load_bounds $master]} {
    return -1
  }
  return [dict get $::leaf_load_bounds $master]
}

# A new register joins the nearest leaf of its own clock within 100 um that
# no other new register has joined and that stays within its load bound with
# the register added, and enters the scan chain right after the nearest flop
# of that leaf. On layout L21 four of ECO 2's flops joined one leaf, and its
# clock pins reached 218 ps of slew at tt against 150 ps; with one flop a
# leaf, the nearest free leaf was still chosen without regard to its load,
# and 9 clock pins reached 161.57 ps. Where no leaf within 100 um has room,
# the register takes the nearest leaf with room, and the log says so. The
# leaf with the most room left, at any distance, came 403 um from ECO 1's
# no_fold[3] on layout L27, and its clock pin reached 158.28 ps at tt. Only
# where no leaf has room at all does the roomiest one serve. A register whose
# leaf lies farther than 100 um moves beside the flop that it is chained
# after: on layout L28 three of ECO 1's no_fold flops stayed 395 um from
# their leaves, two of them on one, and 20 clock pins reached 194.53 ps.
proc join_clocks_and_chains {} {
  global block new_registers synchronizer_first_stage eco_pins
  if {[llength $new_registers] == 0} {
    return
  }
  set leaves [clock_leaves]
  set joined_leaves [dict create]
  foreach entry $new_registers {
    lassign $entry inst root
    lassign [$inst getLocation] x y
    set candidates {}
    foreach top [root_nets $leaves $root] {
      foreach leaf [dict get $leaves $top] {
        lassign $leaf net sinks
        foreach sink $sinks {
          lassign [$sink getLocation] sink_x sink_y
          lappend candidates [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $net $sink]
        }
      }
    }
    if {[llength $candidates] == 0} {
      error "no clock leaf of $root for [$inst getName]"
    }
    set joined 0
    set sorted [lsort -integer -index 0 $candidates]
    set room [dict create]
    set fresh {}
    set nearest {}
    foreach candidate $sorted {
      set net [lindex $candidate 1]
      set name [$net getName]
      if {![dict exists $room $name]} {
        set bound [leaf_bound $net]
        dict set room $name [expr {$bound < 0 ? -1e9 : $bound - [leaf_load $net [$inst findITerm CLK]]}]
      }
      if {[lindex $candidate 0] <= 100 * $::dbu && ![dict exists $joined_leaves $name]
        && [dict get $room $name] >= 0} {
        lappend fresh $candidate
      }
      if {![dict exists $joined_leaves $name] && [dict get $room $name] >= 0} {
        lappend nearest $candidate
      }
    }
    set roomiest {}
    foreach candidate $sorted {
      lappend roomiest [list [dict get $room [[lindex $candidate 1] getName]] {*}$candidate]
    }
    set roomiest [lmap candidate [lsort -real -decreasing -index 0 $roomiest] {lrange $candidate 1 end}]
    if {[llength $fresh] == 0} {
      puts "no clock leaf within 100 um has room for [$inst getName]; the nearest with room is taken"
    }
    foreach candidate [concat $fresh $nearest $roomiest] {
      lassign $candidate distance net neighbour
      if {[string match $synchronizer_first_stage [$neighbour getName]]
        || [$neighbour findITerm SCD] == "NULL"} {
        continue
      }
      set successor [scan_successor $neighbour]
      if {$successor == "NULL"} {
        continue
      }
      if {$distance > 100 * $::dbu} {
        $inst setLocation {*}[$neighbour getLocation]
        $inst setPlacementStatus PLACED
      }
      attach [$inst findITerm CLK] $net
      set output [[$inst findITerm Q] getNet]
      if {$output == "NULL"} {
        set output [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm Q] connect $output
      }
      attach [$inst findITerm SCD] [$successor getNet]
      detach $successor
      attach $successor $output
      lappend eco_pins [$inst findITerm SCD] $successor
      dict set joined_leaves [$net getName] 1
      puts [format "%s on clock leaf %s (%.1f fF of %.1f), chained after %s, %.1f um away" \
        [$inst getName] [$net getName] [leaf_load $net] [leaf_bound $net] \
        [$neighbour getName] [expr {double($distance) / $::dbu}]]
      set joined 1
      break
    }
    if {!$joined} {
      error "no scan flop on a leaf of $root to chain [$inst getName] after"
    }
  }
}

# Legalization can move a new register far from the leaf that it joined: on
# layout L21, u_fetch.pending_own[4] joined a leaf 8.9 um from its nearest
# sink and ended 200 um from the leaf's driver, which then drove 87 fF (65 fF
# of wire, against 67 fF estimated in all) and gave its pins 161.57 ps of
# slew at tt. Once the new registers stand where they will stay, each that
# lies more than rehome_distance (um) from every other pin of its leaf, or
# whose leaf is over its load bound, moves to the nearest leaf of the same
# clock that is nearer and has room for it, preferring leaves that no other
# new register has joined. The scan chain stays as it is.
set rehome_distance 30
proc rehome_new_clocks {} {
  global block new_registers
  if {[llength $new_registers] == 0} {
    return 0
  }
  set leaves [clock_leaves]
  set joined [dict create]
  foreach entry $new_registers {
    set net [[[lindex $entry 0] findITerm CLK] getNet]
    if {$net != "NULL"} {
      dict incr joined [$net getName]
    }
  }
  set moved 0
  foreach entry $new_registers {
    lassign $entry inst root
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set load [leaf_load $net]
    set bound [leaf_bound $net]
    lassign [$inst getLocation] x y
    set reach ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [[$iterm getInst] getLocation] other_x other_y
      set step [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$reach eq "" || $step < $reach} {
        set reach $step
      }
    }
    if {$bound >= 0 && $load <= $bound && $reach ne "" && $reach <= $::rehome_distance * $::dbu} {
      continue
    }
    set best {}
    foreach top [root_nets $leaves $root] {
      foreach leaf [dict get $leaves $top] {
        lassign $leaf candidate sinks
        if {[$candidate getName] eq [$net getName]} {
          continue
        }
        set distance ""
        foreach sink $sinks {
          lassign [$sink getLocation] sink_x sink_y
          set step [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
          if {$distance eq "" || $step < $distance} {
            set distance $step
          }
        }
        if {$distance eq "" || $distance > 100 * $::dbu
          || ($reach ne "" && $distance >= $reach)} {
          continue
        }
        set candidate_bound [leaf_bound $candidate]
        if {$candidate_bound < 0 || [leaf_load $candidate $clock] > $candidate_bound} {
          continue
        }
        set shared [expr {[dict exists $joined [$candidate getName]] ? 1 : 0}]
        set key [list $shared $distance $candidate]
        if {$best eq "" || [lindex $key 0] < [lindex $best 0]
          || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
          set best $key
        }
      }
    }
    if {$best eq ""} {
      puts [format "%s stays on clock leaf %s (%.1f fF of %.1f): no nearer leaf within 100 um has room" \
        [$inst getName] [$net getName] $load $bound]
      continue
    }
    lassign $best - distance candidate
    detach $clock
    attach $clock $candidate
    dict incr joined [$candidate getName]
    incr moved
    puts [format "%s moved from clock leaf %s (%.1f fF of %.1f, %.1f um away) to %s (%.1f fF of %.1f, %.1f um away)" \
      [$inst getName] [$net getName] $load $bound [expr {$reach eq "" ? -1 : double($reach) / $::dbu}] \
      [$candidate getName] [leaf_load $candidate] [leaf_bound $candidate] [expr {double($distance) / $::dbu}]]
  }
  puts "$moved new registers moved to another clock leaf"
  return $moved
}

# Instances added, resized or moved against the base, filler cells aside
proc count_changes {base_cells path} {
  global block fill_cells
  set added {}
  set resized {}
  set moved {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    lassign [$inst getLocation] x y
    if {![dict exists $base_cells $name]} {
      lappend added "$name $master"
      continue
    }
    lassign [dict get $base_cells $name] base_master base_x base_y
    if {$master ne $base_master} {
      lappend resized "$name $base_master $master"
    } elseif {$x != $base_x || $y != $base_y} {
      lappend moved "$name $master"
    }
  }
  set removed {}
  dict for {name entry} $base_cells {
    if {![dict exists $present $name] && [lindex $entry 0] ni $fill_cells} {
      lappend removed "$name [lindex $entry 0]"
    }
  }
  set report [open $path w]
  puts $report "added [llength $added]"
  puts $report "resized [llength $resized]"
  puts $report "moved [llength $moved]"
  puts $report "removed [llength $removed]"
  foreach {kind list} [list added $added resized $resized moved $moved removed $removed] {
    foreach line $list {
      puts $report "$kind $line"
    }
  }
  close $report
  return [expr {[llength $added] + [llength $resized] + [llength $moved]}]
}

# Nets whose pins changed or moved lose their wires and are routed again
proc reroute_changed_nets {before} {
  global block
  set rerouted 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "$rerouted nets to route again"
  return $rerouted
}

# Pins of new cells, reconnected pins, and the drivers of base nets that
# gained or lost a pin
proc touched_pins {before} {
  global block new_names eco_pins
  set pins {}
  dict for {name flag} $new_names {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && ![$iterm isSpecial]} {
        lappend pins "$name/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach iterm $eco_pins {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach name [changed_base_nets $before] {
    set driver [driver_of [$block findNet $name]]
    if {$driver != "NULL"} {
      lappend pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
  }
  return [lsort -unique $pins]
}

# Base nets, other than clock nets, whose pins changed
proc changed_base_nets {before} {
  global block
  set names {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] eq $pins} {
      continue
    }
    if {[[$block findNet $name] getSigType] ne "CLOCK"} {
      lappend names $name
    }
  }
  return $names
}

# A new cell reads a buffered base net from the buffer of its tree nearest
# to it, so that it neither loads the root from afar nor sees the root's
# early arrival (a reset root against the registers' late clocks).
proc rehome_loads {cells before} {
  global block
  set trees [dict create]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"
        || ![dict exists $before [$net getName]] || [[$iterm getMTerm] getName] in {CLK SCD}} {
        continue
      }
      set root $net
      while {1} {
        set driver [driver_of $root]
        if {$driver == "NULL" || ![plain_buffer [$driver getInst]]} {
          break
        }
        set root [[[$driver getInst] findITerm A] getNet]
      }
      if {![dict exists $trees [$root getName]]} {
        dict set trees [$root getName] [buffer_tree $root]
      }
      set best $net
      set best_distance ""
      foreach entry [dict get $trees [$root getName]] {
        lassign $entry tree_net tree_x tree_y
        set distance [expr {abs($tree_x - $x) + abs($tree_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $tree_net
          set best_distance $distance
        }
      }
      if {$best != $net} {
        detach $iterm
        attach $iterm $best
      }
    }
  }
}

proc plain_buffer {inst} {
  return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

# Nets of a buffer tree with the place of each net's driver
proc buffer_tree {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [driver_of $net]
    if {$driver != "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      lappend nets [list $net $x $y]
    } elseif {[llength [$net getBTerms]] > 0} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      lappend nets [list $net [$box xCenter] [$box yCenter]]
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [plain_buffer $load]} {
        set output [[$load findITerm X] getNet]
        if {$output != "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

# Worst slack through the given pins, and its pin
proc worst_pin_slack {pins min_max} {
  set worst 1e9
  set worst_pin ""
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_$min_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
      set worst_pin $name
    }
  }
  return [list $worst $worst_pin]
}

# Repair may only size new cells and the drivers of base nets whose pins
# changed, and buffer those nets and new ones. Everything else keeps its
# cells and wires.
proc keep_base {before flag} {
  global block new_names base_marks
  if {!$flag} {
    foreach inst [$block getInsts] {
      $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
      $net setDoNotTouch 0
    }
    foreach object $base_marks {
      $object setDoNotTouch 1
    }
    return
  }
  set base_marks {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend base_marks $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend base_marks $net
    }
  }
  set changed [dict create]
  set drivers [dict create]
  foreach name [changed_base_nets $before] {
    dict set changed $name 1
    set driver [driver_of [$block findNet $name]]
    if {$driver != "NULL"} {
      dict set drivers [[$driver getInst] getName] 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    # Base drivers of changed nets stay as they are too: on a base that
    # misses setup, repair sized 960 of them for ECO 2 and broke the limit.
    if {![dict exists $new_names $name]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && ![dict exists $changed $name]} {
      $net setDoNotTouch 1
    }
  }
}

# Cells of the base keep their places while new cells are legalized
proc lock_base_cells {base_cells} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_cells $name]
      && [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Chains as stitched, from each scan input through the scan data pins
proc write_chain_listing {path} {
  global block scan_input_port
  set listing [open $path w]
  foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {
    if {![string match "$scan_input_port\\\[*" [$term getName]]} continue
    $term getName
  }]] {
    regexp {\[([0-9]+)\]} $bterm -> chain
    set net [[$block findBTerm $bterm] getNet]
    set visited [dict create]
    set queue [list $net]
    set flop NULL
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set flop [$iterm getInst]
          break
        }
        set load [$iterm getInst]
        if {[is_buffer $load] || [is_inverter $load]} {
          lappend queue [[$load findITerm [expr {[is_buffer $load] ? "X" : "Y"}]] getNet]
        }
      }
      if {$flop != "NULL"} {
        break
      }
    }
    set count 0
    while {$flop != "NULL" && ![dict exists $visited [$flop getName]]} {
      dict set visited [$flop getName] 1
      puts $listing "$chain [$flop getName]"
      incr count
      set next [scan_successor $flop]
      set flop [expr {$next != "NULL" && [[$next getMTerm] getName] eq "SCD" ? [$next getInst] : "NULL"}]
    }
    puts "chain $chain: $count flops"
  }
  close $listing
}

# Violations left in the router's DRC report
proc route_violations {path} {
  set count 0
  if {[file exists $path]} {
    set channel [open $path]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

# Setup slack at the driver of every base net that the edits name, read
# before any edit
proc base_net_slacks {edits} {
  global block
  set slacks [dict create]
  set channel [open $edits]
  foreach line [split [read $channel] \n] {
    if {![regexp {^eco_(connect|reconnect|reconnect_port) .*\{([^\{\}]*)\}$} $line -> kind name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net == "NULL" || [dict exists $slacks $name]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin ne ""} {
      dict set slacks $name [get_property $pin slack_max]
    }
  }
  close $channel
  return $slacks
}

# New cells far from the driver of a critical base net they read get that
# net through one buffer beside the driver. The base net then carries one
# short wire more, not the long wire and the new pins, which would slow its
# own paths (the late ex_ decode, say). The worst nets go first, and no more
# buffers are spent than the budget allows.
proc isolate_new_loads {cells before slacks master distance slack_limit budget} {
  global block eco_name
  set loads [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$iterm isInputSignal] && [$net getSigType] ne "CLOCK"
        && [dict exists $before [$net getName]] && [[$iterm getMTerm] getName] ni {CLK SCD}} {
        dict lappend loads [$net getName] $iterm
      }
    }
  }

  set limit [expr {$distance * $::dbu}]
  set candidates {}
  dict for {name iterms} $loads {
    set net [$block findNet $name]
    set root $net
    while {![dict exists $slacks [$root getName]]} {
      set driver [driver_of $root]
      if {$driver == "NULL" || ![plain_buffer [$driver getInst]]} {
        break
      }
      set root [[[$driver getInst] findITerm A] getNet]
    }
    if {![dict exists $slacks [$root getName]]
      || ![string is double -strict [dict get $slacks [$root getName]]]} {
      continue
    }
    set slack [dict get $slacks [$root getName]]
    if {$slack > $slack_limit} {
      continue
    }
    set driver [driver_of $net]
    if {$driver != "NULL"} {
      lassign [[$driver getInst] getLocation] x y
    } else {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    set far 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $limit} {
        set far 1
      }
    }
    if {$far} {
      lappend candidates [list $slack $name $x $y]
    }
  }

  set count 0
  set core [$block getCoreArea]
  foreach candidate [lsort -real -index 0 $candidates] {
    if {$count >= $budget} {
      break
    }
    lassign $candidate slack name x y
    set net [$block findNet $name]
    set buffer [eco_add_cell ${eco_name}_isolation_$count $master]
    set output [odb::dbNet_create $block ${eco_name}_isolation_net_$count]
    attach [$buffer findITerm A] $net
    [$buffer findITerm X] connect $output
    foreach iterm [dict get $loads $name] {
      detach $iterm
      attach $iterm $output
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "$count of [llength $candidates] critical base nets reach new cells through a buffer"
}

# Nets named in the router's violation report, as database nets
proc route_violation_nets {block path} {
  set nets {}
  if {![file exists $path]} {
    return $nets
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach name [lsort -unique [regexp -all -inline {net:[^ \t\n]+} $text]] {
    set name [string map {\\[ [ \\] ] \\. .} [string range $name 4 end]]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "route violation on $name: no such net"
      continue
    }
    lappend nets $net
  }
  return $nets
}

# Violations left round the change: the nets in them lose their wires and
# are routed again, for at most `rounds` rounds or until none is left.
proc route_violations_again {block report rounds passes} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [route_violation_nets $block $report]
    if {[llength $nets] == 0} {
      return
    }
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $report -verbose 1 -droute_end_iter $passes
    puts "route round $round: [llength $nets] nets routed again,\
      [route_violations $report] violations left"
  }
}
