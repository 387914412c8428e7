# Clock gate copies back on their gate's enable
set previous_stage 15_route_repair
set stage 15_enables
set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl

# The setup repair may rebuild an enable's logic into two cones, each
# driving some copies of the gate. On layout L21 two copies of one gate took
# their enable from a cone that the gate itself no longer used, and the
# equivalence check could then pair no copy with its gate. A copy whose
# enable comes from another source than its gate's is moved to the enable
# net of its nearest sibling that shares the gate's source.
proc enable_source {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv_|__bufinv_} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {__(clk)?buf_|__bufbuf_|__dlygate|__dlymetal|__clkdlybuf} $master]} {
      return [list [$inst getName] $inverted]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match $clock_gate_master [[$inst getMaster] getName]]} {
    regsub {_[0-9]+_[0-9]+_[0-9]+$} [$inst getName] {} gate
    dict lappend groups $gate $inst
  }
}

set moved {}
dict for {gate members} $groups {
  set original [$block findInst $gate]
  set reference [enable_source [[$original findITerm GATE] getNet]]
  set shared {}
  set strays {}
  foreach inst $members {
    if {[enable_source [[$inst findITerm GATE] getNet]] eq $reference} {
      lappend shared $inst
    } else {
      lappend strays $inst
    }
  }
  foreach inst $strays {
    lassign [$inst getLocation] x y
    set nearest ""
    foreach sibling $shared {
      lassign [$sibling getLocation] sibling_x sibling_y
      set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $sibling
        set best $distance
      }
    }
    set pin [$inst findITerm GATE]
    lappend moved [$pin getNet] [[$nearest findITerm GATE] getNet]
    $pin disconnect
    $pin connect [[$nearest findITerm GATE] getNet]
    puts "[$inst getName] takes the enable of [$nearest getName]"
  }
}
puts "[expr {[llength $moved] / 2}] clock gate copies moved to their gate's enable"

# The touched nets are routed again
if {[llength $moved] > 0} {
  global_route -start_incremental
  foreach net [lsort -unique $moved] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $report_dir/enables_drc.rpt -verbose 1 -droute_end_iter $route_passes
  if {[check_antennas -report_file $report_dir/enables_antennas.rpt] > 0} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/enables_drc.rpt -verbose 1 -droute_end_iter $route_passes
    check_antennas -report_file $report_dir/enables_antennas.rpt
  }
}

write_db $layout_dir/$stage.odb
