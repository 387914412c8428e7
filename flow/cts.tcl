# Clock trees, then setup and hold repair at both corners
set previous_stage 10_scan_chains
set stage 11_cts
set corners {slow fast}
source flow/load.tcl
source flow/query.tcl

# The tree builder would put the memories on a tree of their own, clocked
# well ahead of the registers. They leave their clock nets until the
# register tree stands, and then join its nearest leaf.
set memories [memory_instances $block $macro_inner_name]
set memory_clocks {}
dict for {wrapper inst} $memories {
  foreach pin $memory_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend memory_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# A gate whose registers spread along the spine would need a tree of its
# own across the strip behind the main one. Each gate is copied for every
# stretch of the spine that holds its registers, and each copy drives the
# registers of its stretch.
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match $clock_gate_master [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set stretches [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend stretches [expr {int($x / ($gate_copy_span * $dbu))}] $iterm
    }
  }
  set first 1
  dict for {stretch sinks} $stretches {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    if {$first} {
      $gate setLocation {*}$centre
      set first 0
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$stretch]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_$stretch]
    [$copy findITerm GCLK] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}$centre
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "$gate_copies clock gate copies"
global_connect
release_strays $block
detailed_placement

estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_args

# Leaves: nets of tree buffers that reach the root through buffers alone,
# not through a clock gate, and that clock flops. A net that feeds clock
# gates sits a gate and its tree earlier, which would clock the memory about
# a nanosecond ahead of the flops.
proc tree_root {net} {
  set inverted 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return [expr {$inverted % 2 ? "" : $net}]
    }
    set name [[$driver getMaster] getName]
    if {[regexp {__(clk)?inv_} $name]} {
      incr inverted
    } elseif {![regexp {__(clk)?buf_} $name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] \
      && ![string match $clock_gate_master [$master getName]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  set root [tree_root $net]
  if {$root ne ""} {
    dict lappend leaves [$root getName] [list $inst $net]
  }
}

foreach {iterm root} $memory_clocks {
  if {![dict exists $leaves [$root getName]]} {
    error "no register leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  set pin_box [$iterm getBBox]
  set x [$pin_box xCenter]
  set y [$pin_box yCenter]
  set best {}
  set best_distance 0
  foreach leaf [dict get $leaves [$root getName]] {
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # A buffer beside the pin drives the memory's clock input, whose load
  # and the wire from the leaf would otherwise slow the leaf's edge.
  set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] ${name}_buffer]
  [$buffer findITerm A] connect [lindex $best 1]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s through %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[lindex $best 1] getName] [$buffer getName] \
    [expr {double($best_distance) / $dbu}]]
}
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
