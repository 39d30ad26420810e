source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

# Each corner and mode is timed in two sessions. Flat, a partition pin is hierarchical and the timer gives
# it no arrival of its own, so the top's delay is measured in the top as sign-off reads it, with the
# partitions as their routed timing views. Only the flat session sees the partitions' registers, so it
# gives their mean clock arrivals and the slack of the whole paths, and passes them on in a file.
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set session $::env(BUDGETS_SESSION)
set build_dir $::env(BUILD_DIR)
set flat_path $::env(BUDGETS_FLAT)
set instances {u_tile_0 cluster_tile u_tile_1 cluster_tile u_tile_2 cluster_tile u_tile_3 cluster_tile u_merger cluster_merger}
array set level_of $instances
set tag [expr {$session eq "flat" ? "$corner $mode flat" : "$corner $mode"}]
set failures {}
set started [clock seconds]

proc fail {text} {
  global failures tag
  lappend failures $text
  puts "check_budgets: $tag FAIL $text"
}

proc finish {} {
  global failures tag started
  puts "check_budgets: $tag took [expr {[clock seconds] - $started}] s"
  if {[llength $failures]} {
    puts "check_budgets: $tag FAIL ([llength $failures] findings)"
    exit 1
  }
  puts "check_budgets: $tag PASS"
  exit 0
}

proc cell_of {pin_name} {
  return [string range $pin_name 0 [string last / $pin_name]-1]
}

# The partition instance that a pin or port belongs to, or top
proc owner {name} {
  global level_of
  if {[regexp {^([^/]+)/} $name -> head] && [info exists level_of($head)]} {
    return $head
  }
  return top
}

proc require {paths} {
  foreach path $paths {
    if {![file exists $path]} {
      fail "no $path"
    }
  }
}

# An unconnected output has no wire in the SPEF and is let through, as in the flat timing.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [sta::redirect_string_end] "\n"]
  set missing 0
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr missing
    }
  }
  if {$missing} {
    fail "$missing driven nets lack parasitics in full or in part"
  }
}

proc set_derates {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# FLAT SESSION
if {$session eq "flat"} {
  foreach name [list {*}$partitions $level] {
    foreach kind {v spef} {
      set input($name.$kind) $build_dir/$name/final/$name.$kind
    }
  }
  require [list {*}[lmap {key path} [array get input] {set path}] $::env(SDC)]
  if {[llength $failures]} {
    finish
  }
  file delete $flat_path

  define_corners $corner
  read_cell_libraries $corner
  foreach name [list {*}$partitions $level] {
    read_verilog $input($name.v)
  }
  if {![link_design $level]} {
    fail "$level does not link"
    finish
  }
  foreach {instance partition} $instances {
    read_spef -path $instance $input($partition.spef)
  }
  read_spef $input($level.spef)
  check_annotation
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_derates

  # CLOCK ARRIVALS
  # Late arrivals serve setup and early ones hold, at every clock pin of every flip-flop and SRAM, the
  # SRAM write clocks among them.
  set flat_file [open $flat_path.part w]
  set late_sinks {}
  set early_sinks {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set pin_owner [owner $name]
    dict lappend late_sinks $pin_owner $late
    dict lappend early_sinks $pin_owner $early
    if {$pin_owner eq "top"} {
      puts $flat_file [join [list clock [cell_of $name] $late $early] "\t"]
    }
  }
  foreach owner_name [list top {*}[dict keys $instances]] {
    if {![dict exists $late_sinks $owner_name]} {
      fail "no register clock pin is found in $owner_name"
      continue
    }
    set late [mean [dict get $late_sinks $owner_name]]
    set early [mean [dict get $early_sinks $owner_name]]
    puts $flat_file [join [list mean $owner_name $late $early] "\t"]
    puts [format "check_budgets: %s mean clock arrival of %s %.1f ps late, %.1f ps early" $tag $owner_name $late $early]
  }

  # SLACK
  # The worst slack through each partition pin, for every side that the paths start on, and into the
  # top's registers and ports from each output pin.
  set slacks 0
  foreach {instance partition} $instances {
    foreach pin [get_pins $instance/*] {
      if {[get_name $pin] eq "clk"} {
        continue
      }
      set name [get_full_name $pin]
      set sides {}
      if {[get_property $pin direction] eq "input"} {
        set option -from
        foreach start [get_fanin -flat -to $pin -startpoints_only] {
          dict lappend sides [owner [get_full_name $start]] $start
        }
      } else {
        set option -to
        foreach end [get_fanout -flat -from $pin -endpoints_only] {
          if {[owner [get_full_name $end]] eq "top"} {
            dict lappend sides top $end
          }
        }
      }
      dict for {side ends} $sides {
        foreach delay {max min} {
          set paths [find_timing_paths -path_delay $delay -through $pin $option $ends -group_path_count 1]
          if {[llength $paths]} {
            puts $flat_file [join [list slack $delay $name $side [get_property [lindex $paths 0] slack]] "\t"]
            incr slacks
          }
        }
      }
    }
  }
  close $flat_file
  puts "check_budgets: $tag $slacks pin slacks written"
  if {![llength $failures]} {
    file rename -force $flat_path.part $flat_path
  }
  finish
}

# TOP SESSION
foreach partition $partitions {
  set input($partition.lib) $build_dir/$partition/abstract_routed/${partition}_$corner.lib
}
foreach kind {odb spef} {
  set input($level.$kind) $build_dir/$level/final/$level.$kind
}
set budgets_path $::env(BUDGETS_FILE)
require [list {*}[lmap {key path} [array get input] {set path}] $::env(SDC) $budgets_path $flat_path]
if {[llength $failures]} {
  finish
}

# FLAT FIGURES
set file [open $flat_path]
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    mean {
      lassign $fields - owner_name mean_at(max,$owner_name) mean_at(min,$owner_name)
    }
    clock {
      lassign $fields - cell clock_at(max,$cell) clock_at(min,$cell)
    }
    slack {
      lassign $fields - delay pin_name side value
      set flat_slack($delay,$pin_name,$side) $value
    }
  }
}
close $file
foreach owner_name [list top {*}[dict keys $instances]] {
  if {![info exists mean_at(max,$owner_name)]} {
    fail "$flat_path has no mean clock arrival of $owner_name"
    finish
  }
}

# BUDGET CLASSES
# A side is top or a list of {level patterns}.
proc parse_side {text} {
  global partitions
  if {$text eq "top"} {
    return top
  }
  set side {}
  foreach part [split $text ";"] {
    if {![regexp {^([A-Za-z_0-9]+):(.+)$} [string trim $part] -> side_level patterns]} {
      error "side '$text' is neither top nor LEVEL:PINS"
    }
    if {[lsearch -exact $partitions $side_level] < 0} {
      error "side '$text' names $side_level, which is no partition"
    }
    lappend side [list $side_level [split $patterns ","]]
  }
  return $side
}

set classes {}
set file [open $budgets_path]
set line_number 0
set header_seen 0
while {[gets $file line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {!$header_seen} {
    if {$fields ne {class mode from to max_ps min_ps}} {
      fail "$budgets_path line $line_number: the header is not class, mode, from, to, max_ps, min_ps"
    }
    set header_seen 1
    continue
  }
  if {[llength $fields] != 6} {
    fail "$budgets_path line $line_number: [llength $fields] columns, not 6"
    continue
  }
  lassign $fields name class_mode from to max_ps min_ps
  set bad 0
  foreach bound [list $max_ps $min_ps] {
    if {$bound ne "-" && ![string is double -strict $bound]} {
      fail "$budgets_path line $line_number: bound '$bound' is neither a number nor a dash"
      set bad 1
    }
  }
  if {[catch {list [parse_side $from] [parse_side $to]} sides]} {
    fail "$budgets_path line $line_number: $sides"
    set bad 1
  } elseif {[lindex $sides 0] eq "top" && [lindex $sides 1] eq "top"} {
    fail "$budgets_path line $line_number: a class from the top to the top is no partition class"
    set bad 1
  }
  if {!$bad} {
    lappend classes [dict create name $name mode $class_mode from [lindex $sides 0] to [lindex $sides 1] \
      max $max_ps min $min_ps line $line_number]
  }
}
close $file
if {!$header_seen} {
  fail "$budgets_path has no header row"
}
set mode_classes {}
foreach class $classes {
  if {[dict get $class mode] eq $mode} {
    lappend mode_classes $class
  }
}
puts "check_budgets: $tag [llength $mode_classes] classes of [llength $classes] in $budgets_path"
if {[llength $failures]} {
  finish
}

# TOP WITH PARTITION VIEWS
# The SDC is read after the parasitics, as sign-off reads it.
define_corners $corner
read_cell_libraries $corner
foreach partition $partitions {
  read_liberty -corner $corner $input($partition.lib)
}
read_db $input($level.odb)
read_spef -corner $corner $input($level.spef)
check_annotation
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_derates

# A top register's clock arrival is taken here for the top's delay, which starts at its clock pin, and
# from the flat session for the clock term.
set clock_gap 0.0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set name [get_full_name $pin]
  if {[owner $name] ne "top"} {
    continue
  }
  set cell [cell_of $name]
  set top_clock_at(max,$cell) [get_property $pin arrival_max_rise]
  set top_clock_at(min,$cell) [get_property $pin arrival_min_rise]
  if {![info exists clock_at(max,$cell)]} {
    fail "the flat session has no clock arrival at $name"
    continue
  }
  foreach delay {max min} {
    set clock_gap [expr {max($clock_gap, abs($top_clock_at($delay,$cell) - $clock_at($delay,$cell)))}]
  }
}
puts [format "check_budgets: %s top register clock arrivals differ by at most %.1f ps between the sessions" $tag $clock_gap]

# A port's delay counts from the top's own mean clock arrival, the mean over its own registers, because
# the top is signed off with its port budgets counted from its own registers. The SDC's reference
# register lies near that mean, and the arrival at a port is moved by the difference.
set reference_at(max) 0.0
set reference_at(min) 0.0
set reference_name "the clock edge"
if {[info exists ::outside] && [set at [lsearch -exact $::outside -reference_pin]] >= 0} {
  set reference [lindex $::outside $at+1]
  set reference_name [get_full_name $reference]
  set reference_at(max) [get_property $reference arrival_max_rise]
  set reference_at(min) [get_property $reference arrival_min_rise]
}
foreach delay {max min} {
  set port_shift($delay) [expr {$mean_at($delay,top) - $reference_at($delay)}]
}
puts [format "check_budgets: %s port delays count from %s, moved by %.1f ps late and %.1f ps early to the top's mean" \
  $tag $reference_name $port_shift(max) $port_shift(min)]

# PARTITION PINS
set receiving_pins {}
set sending_pins {}
foreach {instance partition} $instances {
  foreach pin [get_pins $instance/*] {
    if {[get_name $pin] eq "clk"} {
      continue
    }
    set name [get_full_name $pin]
    set pin_object($name) $pin
    if {[get_property $pin direction] eq "input"} {
      lappend receiving_pins $name
    } else {
      lappend sending_pins $name
    }
  }
}

# MATCHING
proc side_matches {side pin_name} {
  global level_of
  set pin_owner [owner $pin_name]
  if {$side eq "top"} {
    return [expr {$pin_owner eq "top"}]
  }
  if {$pin_owner eq "top"} {
    return 0
  }
  set base [string range $pin_name [string length $pin_owner/] end]
  foreach entry $side {
    lassign $entry side_level patterns
    if {$side_level ne $level_of($pin_owner)} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        return 1
      }
    }
  }
  return 0
}

# Classes of the mode that a path from one pin to another falls in; top stands for the top's own
# registers and ports.
proc classes_for {from_pin to_pin} {
  global mode_classes
  set found {}
  foreach class $mode_classes {
    if {[side_matches [dict get $class from] $from_pin] && [side_matches [dict get $class to] $to_pin]} {
      lappend found $class
    }
  }
  return $found
}

# The tile that a row is reported for: the receiver between two tiles, else the partition side
proc row_instance {sender receiver} {
  global level_of
  foreach side [list $receiver $sender] {
    if {$side ne "top" && $level_of($side) eq "cluster_tile"} {
      return $side
    }
  }
  return [expr {$receiver eq "top" ? $sender : $receiver}]
}

# UNCHECKED PARTITION PINS
# The partitions' views are written from their functional constraints, which hold scan_en low, so they
# have no check at scan_en. A pin that the flat session times but that is no endpoint here is made one
# by a path delay exception. Its value is of no account, because only the arrivals are read.
set flat_timed {}
foreach key [array names flat_slack] {
  dict set flat_timed [lindex [split $key ,] 1] 1
}
set unchecked {}
foreach receiving_pin $receiving_pins {
  if {[dict exists $flat_timed $receiving_pin] && \
    ![llength [find_timing_paths -path_delay min_max -to $pin_object($receiving_pin) -group_path_count 1]]} {
    lappend unchecked $receiving_pin
  }
}
if {[llength $unchecked]} {
  puts "check_budgets: $tag [llength $unchecked] partition pins have no check in their views: [lrange $unchecked 0 9]"
  set_max_delay 0 -to [get_pins $unchecked]
  set_min_delay 0 -to [get_pins $unchecked]
}

# PATH RECORDS
# A record holds the top's delay d, the clock term and the share S = d + clock term, in ps, and the
# flat path's slack. Between partitions d runs from pin to pin and the clock term is the sender's mean
# less the receiver's. From a top register d starts at its clock pin and the clock term is its clock
# arrival less the receiver's mean. From a port d starts at the port, whose arrival (input delay and
# driving cell) goes to the clock term. Into the top the clock term is the sender's mean less the
# capture clock, which is the top's mean at an output port.
set records {}
set unclassified {}
set used_slacks {}
set measured_receiving {}
set measured_sending {}

proc record {delay from_pin to_pin d clock slack_pin slack_side} {
  global records unclassified flat_slack used_slacks
  set found [classes_for $from_pin $to_pin]
  if {![llength $found]} {
    dict set unclassified "$from_pin -> $to_pin" 1
    return
  }
  if {![info exists flat_slack($delay,$slack_pin,$slack_side)]} {
    fail "$delay path from $from_pin to $to_pin is timed at the top but not flat"
    return
  }
  dict set used_slacks $delay,$slack_pin,$slack_side 1
  set sender [owner $from_pin]
  set receiver [owner $to_pin]
  set counted [expr {$receiver eq "top" ? $from_pin : $to_pin}]
  set row [list [row_instance $sender $receiver] $sender $receiver]
  foreach class $found {
    lappend records [list [dict get $class line] $row $delay $counted $d $clock [expr {$d + $clock}] \
      $flat_slack($delay,$slack_pin,$slack_side)]
  }
}

# A path that ends at a partition pin
proc record_into_partition {delay path} {
  global mean_at clock_at top_clock_at port_shift pin_object measured_receiving measured_sending
  lassign $path slack points
  lassign [lindex $points 0] start start_arrival
  lassign [lindex $points end] receiving_pin arrival
  set receiver [owner $receiving_pin]
  set sender [owner $start]
  dict set measured_receiving $receiving_pin 1
  if {$sender ne "top"} {
    if {![info exists pin_object($start)]} {
      fail "a path into $receiving_pin starts at $start, which is no data pin of $sender"
      return
    }
    dict set measured_sending $start 1
    set clock [expr {$mean_at($delay,$sender) - $mean_at($delay,$receiver)}]
    record $delay $start $receiving_pin [expr {$arrival - $start_arrival}] $clock $receiving_pin $sender
  } elseif {[info exists top_clock_at($delay,[cell_of $start])]} {
    set cell [cell_of $start]
    set clock [expr {$clock_at($delay,$cell) - $mean_at($delay,$receiver)}]
    record $delay $start $receiving_pin [expr {$arrival - $top_clock_at($delay,$cell)}] $clock $receiving_pin top
  } elseif {[llength [get_ports -quiet $start]]} {
    set clock [expr {$start_arrival + $port_shift($delay) - $mean_at($delay,$receiver)}]
    record $delay $start $receiving_pin [expr {$arrival - $start_arrival}] $clock $receiving_pin top
  } else {
    fail "a path into $receiving_pin starts at $start, which is neither a port nor an edge-triggered register"
  }
}

# A path from a partition pin into the top's registers or ports
proc record_into_top {delay path} {
  global mean_at clock_at measured_sending
  lassign $path slack points
  lassign [lindex $points 0] sending_pin start_arrival
  lassign [lindex $points end] end arrival
  set cell [cell_of $end]
  if {$cell eq ""} {
    set capture $mean_at($delay,top)
  } elseif {[info exists clock_at($delay,$cell)]} {
    set capture $clock_at($delay,$cell)
  } else {
    fail "a path from $sending_pin ends at $end, which is neither a port nor an edge-triggered register"
    return
  }
  dict set measured_sending $sending_pin 1
  set clock [expr {$mean_at($delay,[owner $sending_pin]) - $capture}]
  record $delay $sending_pin $end [expr {$arrival - $start_arrival}] $clock $sending_pin top
}

# The router's timer can't resolve the points of the 1025th to 2048th path that a session finds (their
# handles have bit 31 set) and stops with an error. Such a search is repeated until its points resolve,
# which takes at most that many searches, and a path whose points don't run from its startpoint to its
# endpoint stops the check.
proc search_paths {args} {
  for {set tries 0} {$tries <= 2048} {incr tries} {
    if {![catch {copy_paths [find_timing_paths {*}$args]} paths]} {
      return $paths
    }
  }
  error "the points of a path through $args can't be read: $paths"
}

# A search frees the paths of the one before, so they are copied out at once.
proc copy_paths {found} {
  set paths {}
  foreach path $found {
    set points {}
    foreach point [get_property $path points] {
      lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[lindex $points 0 0] ne $start || [lindex $points end 0] ne $end} {
      return -code error "points run from [lindex $points 0 0] to [lindex $points end 0], not from $start to $end"
    }
    lappend paths [list [get_property $path slack] $points]
  }
  return $paths
}

# PATHS INTO PARTITIONS
# Each receiving pin is an endpoint of the partition's view. It is timed once for every side that its
# startpoints lie on, so that a path from the top is not hidden behind a worse one from a partition, or
# the other way round.
foreach receiving_pin $receiving_pins {
  set pin $pin_object($receiving_pin)
  set starts {}
  foreach start [get_fanin -flat -to $pin -startpoints_only] {
    dict lappend starts [owner [get_full_name $start]] $start
  }
  if {[dict size $starts] == 1} {
    set starts [dict create any {}]
  }
  dict for {start_owner start_pins} $starts {
    set from [expr {$start_owner eq "any" ? {} : [list -from $start_pins]}]
    foreach delay {max min} {
      foreach to {-rise_to -fall_to} {
        foreach path [search_paths -path_delay $delay {*}$from $to $pin -group_path_count 1] {
          record_into_partition $delay $path
        }
      }
    }
  }
}

# PATHS FROM PARTITIONS
# Every endpoint in the top behind an output pin is timed. An output pin that only reaches partitions
# and was hidden above behind another pin is timed on its own.
foreach sending_pin $sending_pins {
  set pin $pin_object($sending_pin)
  set ends {}
  foreach end [get_fanout -flat -from $pin -endpoints_only] {
    dict lappend ends [expr {[owner [get_full_name $end]] eq "top" ? "top" : "partition"}] $end
  }
  if {![dict size $ends]} {
    if {[llength [search_paths -through $pin]]} {
      fail "$sending_pin has a timed path but no endpoint is found behind it"
    }
    continue
  }
  if {[dict exists $ends top]} {
    foreach delay {max min} {
      foreach through {-rise_through -fall_through} {
        foreach path [search_paths -path_delay $delay $through $pin -to [dict get $ends top] \
          -group_path_count 10000 -endpoint_path_count 1] {
          record_into_top $delay $path
        }
      }
    }
  }
  if {[dict exists $ends partition] && ![dict exists $measured_sending $sending_pin]} {
    foreach delay {max min} {
      foreach through {-rise_through -fall_through} {
        foreach path [search_paths -path_delay $delay $through $pin -to [dict get $ends partition] \
          -group_path_count 10000 -endpoint_path_count 1] {
          record_into_partition $delay $path
        }
      }
    }
  }
}
puts "check_budgets: $tag [dict size $measured_receiving] receiving and [dict size $measured_sending] sending pins timed"

# A flat path through a partition pin that the top does not time would go unchecked.
set unmatched 0
foreach key [array names flat_slack] {
  if {![dict exists $used_slacks $key]} {
    if {[incr unmatched] <= 10} {
      lassign [split $key ,] delay pin_name side
      puts "check_budgets: $tag $delay paths through $pin_name on the side of $side are timed flat but not at the top"
    }
  }
}
if {$unmatched} {
  fail "$unmatched pin and side pairs are timed flat but not at the top"
}

# UNCLASSIFIED PINS
if {[dict size $unclassified]} {
  set unclassified_pins {}
  set listed 0
  foreach pair [dict keys $unclassified] {
    if {[incr listed] <= 40} {
      puts "check_budgets: $tag unclassified $pair"
    }
    foreach pin_name [lmap side [split $pair " "] {string trim $side}] {
      if {[info exists pin_object($pin_name)]} {
        dict set unclassified_pins $pin_name 1
      }
    }
  }
  if {$listed > 40} {
    puts "check_budgets: $tag and [expr {$listed - 40}] more unclassified pairs"
  }
  fail "[dict size $unclassified_pins] partition pins have timed paths in no class of $mode"
}

# TABLE
proc figure_of {values pick} {
  if {![llength $values]} {
    return -
  }
  return [format %.1f [tcl::mathfunc::$pick {*}$values]]
}

set table_path $::env(BUDGETS_TABLE)
set new_table [expr {![file exists $table_path] || [file size $table_path] == 0}]
set table [open $table_path a]
if {$new_table} {
  puts $table [join {class mode instance sender receiver pins d_min_ps d_max_ps clock_min_ps clock_max_ps \
    share_min_ps share_max_ps setup_slack_ps hold_slack_ps} "\t"]
}
set keys {d_max d_min clock_max clock_min share_max share_min slack_max slack_min}
foreach class $mode_classes {
  set name [dict get $class name]
  set line [dict get $class line]
  array unset values
  set pins_of {}
  set largest_at ""
  set smallest_at ""
  foreach record $records {
    lassign $record record_line row delay pin d clock share slack
    if {$record_line != $line} {
      continue
    }
    if {$delay eq "max" && ($largest_at eq "" || $share > $largest)} {
      set largest $share
      set largest_at $pin
    }
    if {$delay eq "min" && ($smallest_at eq "" || $share < $smallest)} {
      set smallest $share
      set smallest_at $pin
    }
    foreach group [list all $row] {
      dict set pins_of $group $pin 1
      foreach key [list d_$delay clock_$delay share_$delay slack_$delay] value [list $d $clock $share $slack] {
        lappend values($group,$key) $value
      }
    }
  }
  if {![dict size $pins_of]} {
    fail "class $name (line $line) has no path"
    continue
  }
  dict for {group pins} $pins_of {
    foreach key $keys {
      if {![info exists values($group,$key)]} {
        set values($group,$key) {}
      }
    }
    set pin_count($group) [dict size $pins]
  }
  set ordered {}
  foreach {instance partition} $instances {
    foreach row [lsort [lsearch -all -inline -not -exact [dict keys $pins_of] all]] {
      if {[lindex $row 0] eq $instance} {
        lappend ordered $row
      }
    }
  }
  foreach row $ordered {
    puts $table [join [list $name $mode {*}$row $pin_count($row) \
      [figure_of $values($row,d_min) min] [figure_of $values($row,d_max) max] \
      [figure_of $values($row,clock_min) min] [figure_of $values($row,clock_max) max] \
      [figure_of $values($row,share_min) min] [figure_of $values($row,share_max) max] \
      [figure_of $values($row,slack_max) min] [figure_of $values($row,slack_min) min]] "\t"]
  }

  # BOUNDS
  set share_max [figure_of $values(all,share_max) max]
  set share_min [figure_of $values(all,share_min) min]
  set setup_slack [figure_of $values(all,slack_max) min]
  set hold_slack [figure_of $values(all,slack_min) min]
  set findings {}
  set max_bound [dict get $class max]
  set min_bound [dict get $class min]
  if {$max_bound eq "-"} {
    set max_text "no setup bound"
  } elseif {$corner ne "SS"} {
    set max_text "setup bound $max_bound ps checked at SS"
  } elseif {$share_max eq "-"} {
    set max_text "no setup path for the bound of $max_bound ps"
    lappend findings $max_text
  } else {
    set max_text "at most $max_bound ps"
    if {$largest > $max_bound} {
      lappend findings [format "largest share %.2f ps over %s ps at %s" $largest $max_bound $largest_at]
    }
  }
  if {$min_bound eq "-"} {
    set min_text "no hold bound"
  } elseif {$share_min eq "-"} {
    set min_text "no hold path for the bound of $min_bound ps"
    lappend findings $min_text
  } else {
    set min_text "at least $min_bound ps"
    if {$smallest < $min_bound} {
      lappend findings [format "smallest share %.2f ps under %s ps at %s" $smallest $min_bound $smallest_at]
    }
  }
  foreach {check slack} [list setup $setup_slack hold $hold_slack] {
    if {$slack ne "-" && $slack < 0} {
      lappend findings "$check slack $slack ps"
    }
  }
  set text "$name: $pin_count(all) pins, d [figure_of $values(all,d_min) min] (hold) to [figure_of $values(all,d_max) max]\
    (setup) ps, clock term [figure_of $values(all,clock_min) min] (hold) and [figure_of $values(all,clock_max) max] (setup) ps,\
    share $share_min to $share_max ps ($min_text, $max_text), slack $setup_slack ps setup and $hold_slack ps hold"
  if {[llength $findings]} {
    fail "$text: [join $findings {, }]"
  } else {
    puts "check_budgets: $tag PASS $text"
  }
}
close $table

finish
