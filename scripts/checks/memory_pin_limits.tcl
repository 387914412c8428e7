# Slew limits at the memories' input pins, as the timer reads them
#
# Each memory is placed alone in a netlist with every input on a port of its
# own, under the constraints' design limit of 1.5 ns, and every input is given
# 1.0 ns of slew. The pins that then miss must be exactly the data, select and
# write-enable inputs at 0.5 ns, and in the sign-off copies also the address
# and mask inputs at the views' 0.04 ns.
#
# CHECK_LIBS: the memory views to read, CHECK_DIR: a scratch folder,
# CHECK_ADDRESS_LIMIT: 1 where the address and mask pins keep 0.04 ns

set held_pins {din0 csb0 web0 csb1}
set address_pins {addr0 addr1 wmask0}
set clock_pins {clk0 clk1}
set keep_address_limit [expr {[info exists env(CHECK_ADDRESS_LIMIT)] && $env(CHECK_ADDRESS_LIMIT) eq "1"}]
file mkdir $env(CHECK_DIR)

foreach lib $env(CHECK_LIBS) {
  read_liberty $lib
}

# one netlist per memory
set failures {}
set checked 0
foreach lib $env(CHECK_LIBS) {
  set macro [regsub {_TT_1p8V_25C\.lib$} [file tail $lib] ""]
  set widths [dict create]
  set directions [dict create]
  foreach pin [get_lib_pins $macro/*] {
    if {[$pin is_bus]} {
      continue
    }
    set name [get_full_name $pin]
    set base [regsub {\[[0-9]+\]$} $name ""]
    set bit 0
    regexp {\[([0-9]+)\]$} $name -> bit
    if {![dict exists $widths $base] || [dict get $widths $base] < $bit + 1} {
      dict set widths $base [expr {$bit + 1}]
    }
    dict set directions $base [get_property $pin direction]
  }

  set ports {}
  set declarations {}
  set connections {}
  dict for {base width} $widths {
    set direction [dict get $directions $base]
    if {$direction ne "input" && $direction ne "output"} {
      continue
    }
    set range [expr {$width > 1 || [llength [get_lib_pins -quiet "$macro/$base\[0\]"]] > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend ports $base
    lappend declarations "  $direction $range$base;"
    lappend connections ".$base\($base\)"
  }
  set netlist [file join $env(CHECK_DIR) $macro.v]
  set out [open $netlist w]
  puts $out "module pins_$macro ([join $ports {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  $macro u_macro ([join $connections {, }]);"
  puts $out "endmodule"
  close $out

  read_verilog $netlist
  link_design pins_$macro
  set_max_transition 1.5 [current_design]
  set_input_transition 1.0 [all_inputs]
  set_load 0.0 [all_outputs]

  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]

  # expected misses and their limits
  set expected [dict create]
  foreach pin [get_lib_pins $macro/*] {
    if {[$pin is_bus] || [get_property $pin direction] ne "input"} {
      continue
    }
    set name [get_full_name $pin]
    set base [regsub {\[[0-9]+\]$} $name ""]
    if {[lsearch -exact $held_pins $base] >= 0} {
      dict set expected "u_macro/$name" 0.50
    } elseif {[lsearch -exact $address_pins $base] >= 0} {
      if {$keep_address_limit} {
        dict set expected "u_macro/$name" 0.04
      }
    } elseif {[lsearch -exact $clock_pins $base] < 0} {
      lappend failures "$macro: input $name of no known kind"
    }
  }

  set seen [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(u_macro/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set seen $pin $limit
    } elseif {[regexp {^\S+\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+} $line]} {
      lappend failures "$macro: unread report line: $line"
    }
  }
  dict for {pin limit} $expected {
    if {![dict exists $seen $pin]} {
      lappend failures "$macro: $pin has no limit under 1.0 ns (expected $limit)"
    } elseif {[dict get $seen $pin] ne $limit} {
      lappend failures "$macro: $pin limit [dict get $seen $pin] ns, expected $limit"
    }
    incr checked
  }
  dict for {pin limit} $seen {
    if {![dict exists $expected $pin]} {
      lappend failures "$macro: $pin limit $limit ns, expected none under 1.0 ns"
    }
  }
  puts "$macro: [dict size $expected] input pins expected under 1.0 ns, [dict size $seen] seen"
}

if {$checked == 0} {
  lappend failures "no pin checked"
}
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "memory pin limits: FAIL, [llength $failures] items"
  exit 1
}
puts "memory pin limits: PASS, $checked pins"
