# Clock trees, then setup and hold repair at both corners
set previous_stage 10_scan_chains
set stage 11_cts
set corners {slow fast}
source flow/load.tcl
source flow/query.tcl
source flow/htree.tcl

# Memory clock pins leave the port net, and join the taps below
set memories [memory_instances $block $macro_inner_name]
set memory_clocks {}
dict for {wrapper inst} $memories {
  foreach pin $memory_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend memory_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# Core clock: a buffered trunk from the west port to the middle of the
# spine, then an H-tree along the spine to taps at a fixed pitch. Each tap
# serves the registers of its stretch of the strip and the memories above
# and below it, and the tree builder works only below the taps.
set core [$block getCoreArea]
set strip_west [expr {double([$core xMin]) / $dbu}]
set strip_east [expr {double([$core xMax]) / $dbu}]
set bands [floorplan_bands $block $memories $north_row $south_row]
lassign [lsearch -index 0 -inline $bands spine] - spine_low spine_high
set tree_height [expr {($spine_low + $spine_high) / 2.0 / $dbu}]

set clock_net [[$block findBTerm $clock_port] getNet]
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set origin [list [expr {double([$port_box xCenter]) / $dbu + $clock_root_inset}] \
  [expr {double([$port_box yCenter]) / $dbu}]]
set clock_sinks [$clock_net getITerms]
set master [[ord::get_db] findMaster $clock_tree_buffer]
set taps [build_htree $block clk_tree $master $clock_net $origin $strip_west $strip_east \
  $tree_height $clock_taps $clock_tree_span CLOCK]
set trunk_nets $::tree_nets
set trunk_buffers $::tree_insts

# The trunk's inverters take their legal sites now, while the ground by the
# port is still free, and keep them. On layout L21 later legalization and
# the setup repair had moved the root 196 um from the west port, whose net
# then carried 0.039 pF of wire from the input's driver (0.444 ns, 0.59 ns
# of slew into the root), and the centre node 38 um off the middle.
detailed_placement
foreach inst $trunk_buffers {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $trunk_buffers {$inst getName}]]
puts "core clock tree: [llength $trunk_buffers] buffers to [llength $taps] taps"

# Registers move to the tap of their stretch. A clock gate is copied for
# every small square that holds its registers, and each copy hangs on the tap of
# its cluster and drives the cluster without a tree of its own. The tree
# builder then balances each gate's delay against the free registers.
set gate_master [[ord::get_db] findMaster $clock_gate_copy_master]
set gate_copies 0
set load_peak 0.0

# Estimated load of a copy (fF): the registers' clock pins at the typical
# corner and a spanning tree of their places as the wire
proc copy_load {sinks} {
  set dbu $::dbu
  set load 0.0
  set points {}
  foreach sink $sinks {
    set master [[[$sink getInst] getMaster] getName]
    set pin [lindex [get_lib_pins */$master/[[$sink getMTerm] getName]] 0]
    set load [expr {$load + 1000.0 * [get_property $pin capacitance]}]
    lassign [[$sink getInst] getLocation] x y
    lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set reached [list [lindex $points 0]]
  set left [lrange $points 1 end]
  set length 0.0
  while {[llength $left]} {
    set best -1
    set best_length 0.0
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [lindex $left $index] x y
      foreach point $reached {
        set step [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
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
  return [expr {$load + $::gate_copy_wire_load * $length}]
}
foreach iterm $clock_sinks {
  set inst [$iterm getInst]
  if {![string match $clock_gate_master [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set index [tap_index [expr {double($x) / $dbu}] $strip_west $strip_east $clock_taps]
    $iterm disconnect
    $iterm connect [lindex $taps $index]
    continue
  }
  set gate $inst
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set columns [dict create]
  foreach sink [$gated getITerms] {
    if {[$sink isInputSignal]} {
      lassign [[$sink getInst] getLocation] x y
      set column [expr {int($x / ($gate_copy_span * $dbu))}]
      set row [expr {int($y / ($gate_copy_span * $dbu))}]
      dict lappend columns ${column}_$row [list $y $sink]
    }
  }
  set first 1
  dict for {column members} $columns {
    set members [lsort -real -index 0 $members]
    set parts [expr {int(ceil(double([llength $members]) / $gate_copy_registers))}]
    while {1} {
      set size [expr {int(ceil(double([llength $members]) / $parts))}]
      set groups {}
      for {set part 0} {$part * $size < [llength $members]} {incr part} {
        lappend groups [lmap member [lrange $members [expr {$part * $size}] \
          [expr {($part + 1) * $size - 1}]] {lindex $member 1}]
      }
      set heaviest [tcl::mathfunc::max {*}[lmap sinks $groups {copy_load $sinks}]]
      if {$heaviest <= $gate_copy_load || $size == 1} {
        break
      }
      incr parts
    }
    set load_peak [expr {max($load_peak, $heaviest)}]
    for {set part 0} {$part < [llength $groups]} {incr part} {
      set sinks [lindex $groups $part]
      set sum_x 0
      set sum_y 0
      foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
      set index [tap_index [expr {double([lindex $centre 0]) / $dbu}] \
        $strip_west $strip_east $clock_taps]
      set tap [lindex $taps $index]
      if {$first} {
        $gate setLocation {*}$centre
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $tap
        set net $gated
        set first 0
      } else {
        set copy [odb::dbInst_create $block $gate_master [$gate getName]_${column}_$part]
        foreach pin {GATE SCE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm CLK] connect $tap
        set net [odb::dbNet_create $block [$gated getName]_${column}_$part]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        $copy setLocation {*}$centre
        $copy setPlacementStatus PLACED
        incr gate_copies
      }
      foreach sink $sinks {
        if {[$sink getNet] ne $net} {
          $sink disconnect
          $sink connect $net
        }
      }
    }
  }
}
puts [format "%d clock gate copies, heaviest estimate %.1f fF" $gate_copies $load_peak]

# Each memory's clock pins hang on the tap of their stretch, and the tree
# builder balances them with the registers.
foreach {iterm root} $memory_clocks {
  set x [expr {double([[$iterm getBBox] xCenter]) / $dbu}]
  $iterm connect [lindex $taps [tap_index $x $strip_west $strip_east $clock_taps]]
}

# AXI clock: a trunk from the east port to the middle of its registers,
# which stand by the AXI pins in the south band's middle channel.
set axi_net [[$block findBTerm $axi_clock_port] getNet]
set axi_sinks [$axi_net getITerms]
set xs {}
set ys {}
foreach iterm $axi_sinks {
  lassign [[$iterm getInst] getLocation] x y
  lappend xs [expr {double($x) / $dbu}]
  lappend ys [expr {double($y) / $dbu}]
}
set port_box [[lindex [[$block findBTerm $axi_clock_port] getBPins] 0] getBBox]
set axi_origin [list [expr {double([$port_box xCenter]) / $dbu - $clock_root_inset}] \
  [expr {double([$port_box yCenter]) / $dbu}]]
set axi_taps [build_htree $block axi_clk_tree $master $axi_net $axi_origin \
  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}] 1 $clock_tree_span CLOCK]
lappend trunk_nets {*}$::tree_nets
lappend trunk_buffers {*}$::tree_insts
# Its delay cells go on the port net ahead of the root, so the AXI trunk
# keeps its sites but not a mark against edits.
detailed_placement
foreach inst $::tree_insts {
  $inst setPlacementStatus FIRM
}
foreach iterm $axi_sinks {
  $iterm disconnect
  $iterm connect [lindex $axi_taps 0]
}
puts "AXI clock trunk: [llength $::tree_insts] buffers"

# The trunks get double spacing on the clock layers. A wider wire would
# lower their resistance, which hardly counts on these lengths, and add to
# the load that each inverter drives.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
global_connect
release_strays $block
detailed_placement

estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -clk_nets [lmap net [concat $taps $axi_taps] {$net getName}] \
  {*}$cts_args

# Each tap's tree is built on its own, and a tap with more registers gets
# a deeper tree. The other taps wait for the latest. The AXI clock's
# registers wait for the core clock's too, so that both clocks reach their
# registers at the same time and the reset crossings and port budgets
# count from one arrival.
set tap_nets [clock_taps $block]
balance_taps $block $tap_nets [lsearch -all -inline -not [dict keys $tap_nets] axi_*] \
  $clock_delay_cells $clock_tap_tolerance {estimate_parasitics -placement}
detailed_placement

global_connect

# Port delays now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
release_strays $block
detailed_placement
check_placement -verbose

estimate_parasitics -placement
file mkdir $report_dir
timing_summary $report_dir/cts.rpt $corners
report_clock_skew -digits 3 >> $report_dir/cts.rpt
report_checks -path_delay max -group_path_count $path_count -digits 3 \
  -fields {slew capacitance fanout} > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count $path_count -digits 3 \
  -fields {slew capacitance fanout} > $report_dir/cts_hold.rpt

write_db $layout_dir/$stage.odb
