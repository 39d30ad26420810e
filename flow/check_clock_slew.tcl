source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set final_dir $::env(FINAL_DIR)
set sdc_path $::env(SDC)
set failures {}
set lines {}

proc fail {text} {
  global failures level corner mode
  lappend failures $text
  puts "clock_slew: $level $corner $mode FAIL $text"
}

# A line of the log and of the report
proc note {text} {
  global lines
  lappend lines $text
  puts "clock_slew: $text"
}

proc finish {} {
  global failures lines level corner mode
  set report [open $::env(CLOCK_SLEW_REPORT) a]
  puts $report "$level $corner $mode"
  foreach line $lines {
    puts $report "  $line"
  }
  foreach text $failures {
    puts $report "  FAIL $text"
  }
  if {[llength $failures]} {
    puts $report "  $level $corner $mode FAIL ([llength $failures] findings)\n"
    close $report
    puts "clock_slew: $level $corner $mode FAIL ([llength $failures] findings)"
    exit 1
  }
  puts $report "  $level $corner $mode PASS\n"
  close $report
  puts "clock_slew: $level $corner $mode PASS"
  exit 0
}

# INPUTS
set inputs [list $final_dir/$level.odb $final_dir/$level.spef $sdc_path]
if {$level eq "supercluster_builder"} {
  foreach partition $partitions {
    lappend inputs $::env(BUILD_DIR)/$partition/abstract_routed/${partition}_$corner.lib
  }
}
foreach path $inputs {
  if {![file exists $path]} {
    fail "no $path"
  }
}
if {[llength $failures]} {
  finish
}

# LIMIT
# The value is the first bare number on the line once the bracketed object lists are dropped, so
# options may stand on either side of it. With several such lines the smallest value is taken.
set limits {}
set file [open $sdc_path]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*set_max_transition\s.*-clock_path\M} $line]} {
    continue
  }
  regsub -all {\[[^]]*\]} $line {} bare
  set value ""
  foreach word [lrange [regexp -all -inline {\S+} $bare] 1 end] {
    if {[string is double -strict $word]} {
      set value $word
      break
    }
  }
  if {$value eq ""} {
    fail "no value in the SDC line: [string trim $line]"
  } else {
    lappend limits $value
  }
}
close $file
if {![llength $limits]} {
  fail "$sdc_path sets no set_max_transition -clock_path"
}
if {[llength $failures]} {
  finish
}
set limit [tcl::mathfunc::min {*}$limits]
note "limit $limit ps from $sdc_path"

# DESIGN
define_corners $corner
read_cell_libraries $corner
if {$level eq "supercluster_builder"} {
  foreach partition $partitions {
    read_liberty -corner $corner $::env(BUILD_DIR)/$partition/abstract_routed/${partition}_$corner.lib
  }
}
read_db $final_dir/$level.odb
read_spef -corner $corner $final_dir/$level.spef
set ::clock_tree_built 1
read_sdc $sdc_path

# An ideal clock gives the registers the clock's own slew and not the tree's.
set clocks [all_clocks]
if {![llength $clocks]} {
  fail "the SDC defines no clock"
  finish
}
foreach clk $clocks {
  if {![get_property $clk is_propagated]} {
    fail "clock [get_name $clk] is not propagated"
  }
}

# PIN KINDS
proc pin_kind {pin} {
  global partitions
  if {[get_property $pin is_port]} {
    return port
  }
  set port [get_property $pin liberty_port]
  if {$port eq ""} {
    return other
  }
  set cell [get_property $port lib_cell]
  set clock_input [get_property $port is_clock]
  set output [expr {[get_property $pin direction] eq "output"}]
  if {[get_property $cell is_memory]} {
    return [expr {$clock_input ? "sram" : "other"}]
  }
  if {[get_name $cell] in $partitions} {
    return [expr {$clock_input ? "partition" : "other"}]
  }
  if {[get_property $cell is_clock_gate]} {
    return [expr {$clock_input || $output ? "clock_gate" : "other"}]
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  if {[get_property $cell is_sequential]} {
    return [expr {$clock_input ? "register" : "other"}]
  }
  return other
}

# CLOCK NETWORK
# The pins that the timer counts as clock pins, from each clock source through the tree and the gates.
set network {}
foreach clk $clocks {
  foreach source [get_property $clk sources] {
    if {![sta::is_clock $source]} {
      fail "clock source [get_full_name $source] is not on the clock network"
    }
  }
}
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    dict set network [get_full_name $pin] $pin
  }
}
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    dict set network [get_full_name $pin] $pin
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    dict set network [get_full_name $pin] $pin
  }
}
if {![dict size $network]} {
  fail "no pin is on the clock network"
  finish
}
set kind_of {}
dict for {name pin} $network {
  dict set kind_of $name [pin_kind $pin]
}

# EXPECTED PINS
# Every register clock pin that the timer lists, every clock pin of an SRAM and a partition, and both
# clock pins of every clock gate must lie on the network. SRAM write clocks are not among the
# register clock pins, so macros are counted from their Liberty clock pins.
set expected {}
set register_pins [all_registers -clock_pins]
foreach pin $register_pins {
  dict set expected [get_full_name $pin] [pin_kind $pin]
}
set macro_cells {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_memory] || [get_property $cell is_clock_gate] || [get_name $cell] in $partitions} {
    dict set macro_cells [get_name $cell] 1
  }
}
foreach inst [get_cells -hierarchical *] {
  if {![dict exists $macro_cells [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    set kind [pin_kind $pin]
    if {$kind ne "other"} {
      dict set expected [get_full_name $pin] $kind
    }
  }
}
if {![dict size $expected]} {
  fail "the design has no register clock pin"
}
set missing {}
dict for {name kind} $expected {
  if {![dict exists $network $name]} {
    lappend missing "$name ($kind)"
  }
}
if {[llength $missing]} {
  fail "[llength $missing] clock pins are off the clock network: [lrange [lsort -dictionary $missing] 0 19]"
}
set uncounted {}
dict for {name kind} $kind_of {
  if {$kind in {register sram partition clock_gate} && ![dict exists $expected $name]} {
    lappend uncounted "$name ($kind)"
  }
}
if {[llength $uncounted]} {
  fail "[llength $uncounted] network pins are not counted as clock pins: [lrange [lsort -dictionary $uncounted] 0 19]"
}

# A buffer or inverter of the tree has both its pins on the network.
set half_cells {}
dict for {name kind} $kind_of {
  if {$kind ni {buffer inverter}} {
    continue
  }
  set inst [get_cells -of_objects [dict get $network $name]]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] in {input output} && ![dict exists $network [get_full_name $pin]]} {
      dict set half_cells [get_full_name $inst] 1
    }
  }
}
if {[dict size $half_cells]} {
  fail "[dict size $half_cells] tree cells have one pin off the network: [lrange [lsort -dictionary [dict keys $half_cells]] 0 19]"
}

# PARASITICS
# A clock net without extracted wires would show the slew of a bare pin load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] "\n"] {
  set word [string map {\\ ""} [string trim $line]]
  if {$word ne "" && ![string match Found* $word]} {
    dict set unannotated $word 1
  }
}
set bare_nets {}
dict for {name pin} $network {
  if {([dict get $kind_of $name] eq "port" && [get_property $pin direction] eq "input")
      || ([dict get $kind_of $name] ne "port" && [get_property $pin direction] eq "output")} {
    if {[dict exists $unannotated $name]} {
      lappend bare_nets $name
    }
  }
}
if {[llength $bare_nets]} {
  fail "[llength $bare_nets] clock nets have no parasitics, driven by [lrange [lsort -dictionary $bare_nets] 0 19]"
}

# SLEWS
set kinds {port buffer inverter clock_gate register sram partition other}
foreach kind $kinds {
  set count($kind) 0
  set worst($kind) -1.0
  set worst_pin($kind) ""
}
set over {}
set unread {}
dict for {name pin} $network {
  set kind [dict get $kind_of $name]
  incr count($kind)
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    lappend unread $name
    continue
  }
  set slew [expr {max($rise, $fall)}]
  set edge [expr {$rise >= $fall ? "rise" : "fall"}]
  if {$slew > $worst($kind)} {
    set worst($kind) $slew
    set worst_pin($kind) "$name $edge"
  }
  if {$slew > $limit} {
    lappend over [list $name $slew $edge]
  }
}
if {[llength $unread]} {
  fail "no slew at [llength $unread] pins: [lrange [lsort -dictionary $unread] 0 19]"
}

set all_worst -1.0
set all_worst_pin ""
foreach kind $kinds {
  if {!$count($kind)} {
    continue
  }
  note [format "%-10s %6d pins, worst %5.1f ps at %s" $kind $count($kind) $worst($kind) $worst_pin($kind)]
  if {$worst($kind) > $all_worst} {
    set all_worst $worst($kind)
    set all_worst_pin $worst_pin($kind)
  }
}
note [format "%d pins on the clock network, %d of %d expected clock pins on it (%d register clock pins)" \
  [dict size $network] [expr {[dict size $expected] - [llength $missing]}] [dict size $expected] [llength $register_pins]]
foreach kind {sram clock_gate} {
  if {$count($kind)} {
    note [format "worst at %s pins %.1f ps (%s)" $kind $worst($kind) $worst_pin($kind)]
  } else {
    note "worst at $kind pins: none in the design"
  }
}
note [format "worst %.1f ps at %s, limit %s ps" $all_worst $all_worst_pin $limit]

if {[llength $over]} {
  foreach item [lrange [lsort -dictionary -index 0 $over] 0 19] {
    note [format "over: %s %.1f ps %s" {*}$item]
  }
  fail [format "%d clock pins over %s ps, worst %.1f ps" [llength $over] $limit $all_worst]
}
finish
