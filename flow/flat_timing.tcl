source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set build_dir $::env(BUILD_DIR)
set report [open $::env(FLAT_REPORT) a]
set instances {u_tile_0 cluster_tile u_tile_1 cluster_tile u_tile_2 cluster_tile u_tile_3 cluster_tile u_merger cluster_merger}
set failures {}

proc fail {text} {
  global failures corner mode
  lappend failures $text
  puts "flat_timing: $corner $mode FAIL $text"
}

# A line of the report, and a PASS or FAIL line where a limit is given
proc figure {name value {limit ""}} {
  global report corner mode
  puts $report [format "%s_%s_%s %.1f" $corner $mode $name $value]
  if {$limit eq ""} {
    puts [format "flat_timing: %s %s %s %.1f ps" $corner $mode $name $value]
  } elseif {$value > $limit} {
    fail [format "%s %.1f ps, over %s ps" $name $value $limit]
  } else {
    puts [format "flat_timing: %s %s PASS %s %.1f ps, at most %s ps" $corner $mode $name $value $limit]
  }
}

proc finish {} {
  global failures corner mode report
  close $report
  if {[llength $failures]} {
    puts "flat_timing: $corner $mode FAIL ([llength $failures] findings)"
    exit 1
  }
  puts "flat_timing: $corner $mode PASS"
  exit 0
}

proc cell_of {pin_name} {
  return [string range $pin_name 0 [string last / $pin_name]-1]
}

# INPUTS
foreach name [list {*}$partitions $level] {
  foreach kind {v spef} {
    set input($name.$kind) $build_dir/$name/final/$name.$kind
    if {![file exists $input($name.$kind)]} {
      fail "no $input($name.$kind)"
    }
  }
}
if {[llength $failures]} {
  finish
}

# LIBRARIES
define_corners $corner
read_cell_libraries $corner

# NETLISTS
# No LEF is read, so the partitions are linked from their netlists and not from their abstracts. Only
# fill, decap and tap cells may stay without a Liberty cell.
foreach name [list {*}$partitions $level] {
  read_verilog $input($name.v)
}
if {![link_design $level]} {
  fail "$level does not link"
  finish
}
set library_cells {}
foreach cell [get_lib_cells */*] {
  dict set library_cells [get_name $cell] 1
}
set unlinked {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical==false"] {
  set master [get_property $cell ref_name]
  if {![dict exists $library_cells $master] && ![regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
    dict incr unlinked $master
  }
}
if {[dict size $unlinked]} {
  fail "[tcl::mathop::+ {*}[dict values $unlinked]] cells of [dict size $unlinked] masters have no library view, [lindex $unlinked 0] among them"
  finish
}

# PARASITICS
foreach {instance partition} $instances {
  read_spef -path $instance $input($partition.spef)
}
read_spef $input($level.spef)

# An unconnected output (a spare SRAM read bit, a half adder's carry) has no wire in the SPEF and is let
# through. Any other driver without parasitics, in full or in part, fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [sta::redirect_string_end] "\n"]
set missing 0
set unconnected 0
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr missing
    if {$missing <= 5} {
      puts "flat_timing: no parasitics on the net of $name"
    }
  } else {
    incr unconnected
  }
}
puts "flat_timing: $unconnected unconnected outputs without parasitics"
if {$missing} {
  fail "$missing driven nets lack parasitics in full or in part"
}

# CONSTRAINTS
# The SDC is read after the parasitics, as sign-off reads it, so that the port budgets count from the
# register nearest the mean of the extracted clock arrivals. Flat, that mean takes in the partitions'
# registers too.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Sign-off's OCV of 5% on every cell and wire. The SDCs set the same, and it is repeated here so that
# the check never times without it.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TRIAL
# A trial of the check itself gives one clock pin's wire FLAT_TRIAL_DELAY ps in place of its extracted delay.
if {[info exists ::env(FLAT_TRIAL_PIN)]} {
  set trial_pin [get_pins -quiet $::env(FLAT_TRIAL_PIN)]
  if {[llength $trial_pin] != 1} {
    fail "the trial pin $::env(FLAT_TRIAL_PIN) is not found"
    finish
  }
  set trial_driver [get_pins -of_objects [get_nets -of_objects $trial_pin] -filter "direction==output"]
  if {[llength $trial_driver] != 1} {
    fail "the trial pin's net has [llength $trial_driver] drivers"
    finish
  }
  set_assigned_delay -net -from $trial_driver -to $trial_pin $::env(FLAT_TRIAL_DELAY)
  puts "flat_timing: $corner $mode trial: $::env(FLAT_TRIAL_DELAY) ps on the wire from [get_full_name $trial_driver] to\
    $::env(FLAT_TRIAL_PIN)"
}

# SLACK
# Paths are told apart by where they start and end: in a partition instance, or in the top's own
# cells and ports.
set partition_cells {}
foreach {instance partition} $instances {
  set cells_of($instance) [get_cells $instance/*]
  lappend partition_cells {*}$cells_of($instance)
}
set top_cells [concat [get_cells * -filter "is_hierarchical==false"] [all_inputs -no_clocks] [all_outputs]]

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

proc slack_figure {name delay slacks} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  if {![llength $slacks]} {
    fail "no $check path is timed for $name"
    return
  }
  figure ${check}_$name [tcl::mathfunc::min {*}$slacks]
}

foreach delay {max min} {
  slack_figure all $delay [worst $delay]
  set crossing {}
  foreach {instance partition} $instances {
    set others {}
    foreach {other partition} $instances {
      if {$other ne $instance} {
        lappend others {*}$cells_of($other)
      }
    }
    slack_figure $instance $delay [concat [worst $delay -from $cells_of($instance)] [worst $delay -to $cells_of($instance)]]
    lappend crossing {*}[worst $delay -from $cells_of($instance) -to $others]
  }
  slack_figure top_to_partition $delay [worst $delay -from $top_cells -to $partition_cells]
  slack_figure partition_to_top $delay [worst $delay -from $partition_cells -to $top_cells]
  slack_figure partition_to_partition $delay $crossing
}

# A miss fails unless signoff/pending lists it, as flat-timing-supercluster_builder.
set pending_text ""
set pending_path [file join $flow_dir .. signoff pending]
if {[file exists $pending_path]} {
  set file [open $pending_path]
  set pending_text [read $file]
  close $file
}
set flat_listed [regexp -line {^flat-timing-supercluster_builder\s} $pending_text]
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set listed 0
  set unlisted 0
  foreach timing_path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $timing_path slack]
    set start [get_full_name [get_property $timing_path startpoint]]
    set end [get_full_name [get_property $timing_path endpoint]]
    if {$slack >= 0} {
      continue
    }
    if {$flat_listed} {
      incr listed
      continue
    }
    incr unlisted
    if {$unlisted <= 10} {
      puts [format "flat_timing: %s %.1f ps from %s to %s" $check $slack $start $end]
    }
  }
  if {$unlisted} {
    fail "$unlisted endpoints miss $check, beside $listed that signoff/pending lists"
  } elseif {$listed} {
    puts "flat_timing: $corner $mode PASS $check, $listed endpoints miss and signoff/pending lists them"
  } else {
    puts "flat_timing: $corner $mode PASS $check, no endpoint misses"
  }
}

# CLOCK ARRIVALS
# The late arrival, derates included, at every flip-flop and SRAM clock pin. Clock gates are latches
# and are left out. The timer's register clock pins hold an SRAM clock pin only where it starts an output
# arc, which leaves out the tower store's write clock, so the sinks are every clock pin of every register.
set sinks {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set name [get_full_name $pin]
  set owner top
  regexp {^(u_tile_\d|u_merger)/} $name -> owner
  set arrival [get_property $pin arrival_max_rise]
  set arrival_of([cell_of $name]) $arrival
  dict lappend sinks $owner $arrival
}
set all [concat {*}[dict values $sinks]]
if {![llength $all]} {
  fail "no register clock pin is found"
  finish
}
figure insertion_max [tcl::mathfunc::max {*}$all] $::env(FLAT_INSERTION_LIMIT)
figure insertion_min [tcl::mathfunc::min {*}$all]
# Every mean arrival, the top's own registers with its spare flops and each partition instance, must lie within the
# specification's spread of the corner's target.
set mean_target $::env(FLAT_MEAN_TARGET_$corner)
set mean_spread $::env(FLAT_MEAN_SPREAD)
dict for {owner arrivals} $sinks {
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%s_%s_insertion_mean_%s %.1f" $corner $mode $owner $average]
  if {abs($average - $mean_target) > $mean_spread} {
    fail [format "insertion_mean_%s %.1f ps, outside %s +/- %s ps" $owner $average $mean_target $mean_spread]
  } else {
    puts [format "flat_timing: %s %s PASS insertion_mean_%s %.1f ps, within %s +/- %s ps" $corner $mode $owner \
      $average $mean_target $mean_spread]
  }
  if {$owner eq "top"} {
    figure skew_$owner $skew
  } else {
    figure skew_$owner $skew $::env(FLAT_PARTITION_SKEW_LIMIT)
  }
}

# PORT REGISTERS
# A port register is one that a partition's data pin reaches, or is reached from, through logic alone,
# on either side of the pin. The clock, reset and scan pins fan out to far more than port registers
# and are left out.
set inputs {}
set outputs {}
foreach {instance partition} $instances {
  foreach pin [get_pins $instance/*] {
    if {[regexp {^(clk|rst_n|scan_en|scan_in|scan_out)(\[|$)} [get_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}
set port_registers {}
foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $inputs -endpoints_only] \
  [get_fanin -to $outputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
  set cell [cell_of [get_full_name $pin]]
  if {[info exists arrival_of($cell)]} {
    dict set port_registers $cell $arrival_of($cell)
  }
}
set arrivals [dict values $port_registers]
if {![llength $arrivals]} {
  fail "no port register is found"
  finish
}
puts "flat_timing: [llength $arrivals] port registers"
puts $report "${corner}_${mode}_port_registers [llength $arrivals]"
figure skew_port_registers [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
  $::env(FLAT_PORT_SKEW_LIMIT)

finish
