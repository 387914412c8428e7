# Floorplan queries shared by the layout stages and the floorplan check

# Memories by wrapper instance name
proc memory_instances {block inner_name} {
  set memories [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set wrapper [$inst getName]
    regsub "\[./\]$inner_name\$" $wrapper {} wrapper
    dict set memories $wrapper $inst
  }
  return $memories
}

# Channels between neighbours in a placed row, west to east, as cell area
# outside the halos: {x1 y1 x2 y2 west east} in database units
proc row_channels {memories row halo} {
  set channels {}
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [[dict get $memories $west] getBBox]
    set east_box [[dict get $memories $east] getBBox]
    set x1 [expr {[$west_box xMax] + $halo}]
    set x2 [expr {[$east_box xMin] - $halo}]
    set y1 [expr {max([$west_box yMin], [$east_box yMin])}]
    set y2 [expr {min([$west_box yMax], [$east_box yMax])}]
    lappend channels [list $x1 $y1 $x2 $y2 $west $east]
  }
  return $channels
}

# The channel between two named neighbours
proc find_channel {channels west east} {
  foreach channel $channels {
    if {[lindex $channel 4] eq $west && [lindex $channel 5] eq $east} {
      return $channel
    }
  }
  error "no channel between $west and $east"
}

# Bands north to south from the placed rows: {name y1 y2} in database units
proc floorplan_bands {block memories north_row south_row} {
  set core [$block getCoreArea]
  set north_low {}
  set north_high {}
  foreach wrapper $north_row {
    set box [[dict get $memories $wrapper] getBBox]
    lappend north_low [$box yMin]
    lappend north_high [$box yMax]
  }
  set south_low {}
  set south_high {}
  foreach wrapper $south_row {
    set box [[dict get $memories $wrapper] getBBox]
    lappend south_low [$box yMin]
    lappend south_high [$box yMax]
  }
  set north_bottom [tcl::mathfunc::min {*}$north_low]
  set north_top [tcl::mathfunc::max {*}$north_high]
  set south_bottom [tcl::mathfunc::min {*}$south_low]
  set south_top [tcl::mathfunc::max {*}$south_high]
  return [list \
    [list north_band $north_top [$core yMax]] \
    [list north_row $north_bottom $north_top] \
    [list spine $south_top $north_bottom] \
    [list south_row $south_bottom $south_top] \
    [list south_band [$core yMin] $south_bottom]]
}

# Standard-cell area over the row area of each band and of the core. Rows
# are cut around the memories and their halos, and row pieces too short for
# taps are gone, so the row area is the core area that cells may use. The
# overall figure counts unplaced cells too, so it holds at the floorplan.
# Returns {name cell_area row_area} in square microns.
proc band_utilization {block bands} {
  set dbu [$block getDbUnitsPerMicron]
  set square [expr {double($dbu) * $dbu}]
  set band_cells [lrepeat [llength $bands] 0.0]
  set band_rows [lrepeat [llength $bands] 0.0]
  set all_cells 0.0
  set all_rows 0.0

  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    set all_rows [expr {$all_rows + $area}]
    set index [band_index $bands [$box yCenter]]
    if {$index >= 0} {
      lset band_rows $index [expr {[lindex $band_rows $index] + $area}]
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set all_cells [expr {$all_cells + $area}]
    if {![$inst isPlaced]} {
      continue
    }
    set index [band_index $bands [[$inst getBBox] yCenter]]
    if {$index >= 0} {
      lset band_cells $index [expr {[lindex $band_cells $index] + $area}]
    }
  }

  set result {}
  foreach band $bands cells $band_cells rows $band_rows {
    lappend result [list [lindex $band 0] [expr {$cells / $square}] [expr {$rows / $square}]]
  }
  lappend result [list core [expr {$all_cells / $square}] [expr {$all_rows / $square}]]
  return $result
}

proc band_index {bands y} {
  set index 0
  foreach band $bands {
    lassign $band name y1 y2
    if {$y >= $y1 && $y < $y2} {
      return $index
    }
    incr index
  }
  return -1
}

# Overflowing gcell edges listed in the router's congestion report
proc route_overflow {report} {
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

# Worst slack and total negative slack, then the worst end of each path
# group at each corner
proc timing_summary {path corners} {
  set summary [open $path w]
  close $summary
  report_worst_slack -max -digits 3 >> $path
  report_tns -max -digits 3 >> $path
  report_worst_slack -min -digits 3 >> $path
  report_tns -min -digits 3 >> $path
  foreach corner $corners {
    set summary [open $path a]
    puts $summary "\n$corner corner"
    close $summary
    report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 3 >> $path
    report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 3 >> $path
  }
}

# Extraction of the routed wires, brought to the timer through a SPEF written
# beside the stage's reports and read back, so that every later timing and
# repair command sees the wires
proc timed_extraction {rcx_file spef} {
  extract_parasitics -ext_model_file $rcx_file
  write_spef $spef
  read_spef $spef
}

# Repair gives its new buffers the group of the cell that they serve, and
# legalization would then pull a repeater from far along a trunk into the
# guide. Members placed outside their region leave the group.
proc release_strays {block} {
  set released 0
  foreach region [$block getRegions] {
    set boundary [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set box [$inst getBBox]
        if {[$box xCenter] < [$boundary xMin] || [$box xCenter] > [$boundary xMax]
          || [$box yCenter] < [$boundary yMin] || [$box yCenter] > [$boundary yMax]} {
          $group removeInst $inst
          incr released
        }
      }
    }
  }
  puts "$released cells released from their regions"
  return $released
}

# Delay of the base's buffers on the inputs that the ECO 2 revision reads,
# from the port to the latest pin that is not a buffer's or an inverter's,
# in ns, with that pin. The revision's decode reads these inputs behind the
# buffers; on the routed ECO 2 of layout L24 they took 1.70 ns of its path
# from ex_ras_push, which the room had left out.
proc eco2_input_network {block patterns} {
  set worst 0.0
  set worst_pin ""
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set read 0
    foreach pattern $patterns {
      set read [expr {$read || [string match $pattern $name]}]
    }
    if {!$read || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set port [get_ports $name]
    set begin [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv)_|__dlygate} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
          continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        if {$arrival - $begin > $worst} {
          set worst [expr {$arrival - $begin}]
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  return [list $worst $worst_pin]
}

# Room for the ECO 2 revision on the memories' port 1 address and select
# pins. That revision puts a select of its own after the resteer decode,
# in front of the trunks that the base builds from its final fetch-address
# gates. For each pin the trunk is the delay from the last gate that is not
# a buffer to the pin, and the revision's arrival at the pin is the ex_
# input's arrival, the base's buffers on the inputs, the decode and
# select, and that trunk. It must arrive a period after the memory's early
# clock, less the capture time (setup uncertainty and the pin's setup). The
# layout's own tighter bound on these pins plays no part. Returns {slack pin
# trunk required network network_pin} of the worst pin, in ns, where
# network is the input buffers' delay and network_pin the pin it ends at.
proc eco2_room {block memories input_ns select_ns capture_ns} {
  set period [get_property [get_clocks clk] period]
  set early_derate 0.95
  set late_derate 1.05
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set inst [[$pin instance] cell]
    if {[string match *lclkp* [$inst name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [llength [get_property [get_pins [get_full_name $pin]] clocks]] == 0} {
      continue
    }
    if {[get_full_name [lindex [get_property [get_pins [get_full_name $pin]] clocks] 0]] ne "clk"} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  # With the fast corner loaded too, early arrivals are the fast corner's,
  # so both clock figures come from the late slow arrival and the derates:
  # the port budgets count from midway between early and late.
  set mean [expr {$sum / $count / $late_derate * ($early_derate + $late_derate) / 2}]

  lassign [eco2_input_network $block $::eco2_inputs] network network_pin
  set worst {}
  dict for {wrapper inst} $memories {
    set fed 0
    foreach pattern $::eco2_memories {
      set fed [expr {$fed || [string match $pattern $wrapper]}]
    }
    if {!$fed} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match addr1* $name] && $name ne "csb1"} {
        continue
      }
      set net [$iterm getNet]
      set start ""
      while {$start eq ""} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver $candidate
          }
        }
        if {$driver eq ""} {
          break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {__(clk)?(buf|inv)_|__dlygate} $master]} {
          foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} {
              set net [$input getNet]
            }
          }
        } else {
          set start [[$driver getInst] getName]/[[$driver getMTerm] getName]
        }
      }
      if {$start eq ""} {
        continue
      }
      set pin [get_pins [$inst getName]/$name]
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set from [get_pins $start]
      set begin [expr {max([get_property $from arrival_max_rise], [get_property $from arrival_max_fall])}]
      set clock [get_pins [$inst getName]/clk1]
      set early [expr {[get_property $clock arrival_max_rise] * $early_derate / $late_derate}]
      set required [expr {$period + $early - $capture_ns}]
      set trunk [expr {$arrival - $begin}]
      set slack [expr {$required - ($mean + $input_ns + $network + $select_ns + $trunk)}]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [$inst getName]/$name $trunk $required $network $network_pin]
      }
    }
  }
  return $worst
}

# Nets with a pin past its slew or load limit on the timer's present
# parasitics whose routed wire is more than `ratio` times the half perimeter
# of their pins (and 100 um more): wires that went far round, which a route
# of their own may shorten.
proc detoured_limit_nets {block ratio} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set name [lindex $line 0]
    set slash [string last / $name]
    if {$slash < 0} {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      set net NULL
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      puts "limit pin $name: no routed net found"
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [[$net getWire] getLength]
    set detoured [expr {$length > $ratio * $span + 100 * $dbu}]
    puts [format "limit pin %s: net %s, %.1f um of wire for a half perimeter of %.1f um%s" \
      $name [$net getName] [expr {double($length) / $dbu}] [expr {double($span) / $dbu}] \
      [expr {$detoured ? ", routed again" : ""}]]
    if {$detoured} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}
