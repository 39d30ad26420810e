source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set final_dir $::env(FINAL_DIR)
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "check_routed: FAIL $text"
}

# One corner a session, as sign-off times it: with both loaded, a partition's view mixes them.
set corner $::env(CHECK_CORNER)
define_corners $corner
read_cell_libraries $corner
if {$level eq "supercluster_builder"} {
  foreach partition $partitions {
    read_liberty -corner $corner $::env(BUILD_DIR)/$partition/abstract_routed/${partition}_$corner.lib
  }
}
read_db $final_dir/$level.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner $corner $final_dir/$level.spef
set block [ord::get_db_block]

# CONSTRAINTS
# check_setup prints nothing on a clean design, so any text it prints is a finding.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_lines {}
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[string trim $line] ne "" && ![string match {\[INFO*} [string trim $line]]} {
    lappend setup_lines $line
  }
}
set setup_text [join $setup_lines "\n"]
if {$setup_text ne ""} {
  fail "check_setup reports: [string range [string map {"\n" " | "} $setup_text] 0 400]"
}

# PLACEMENT AND MACROS
# check_placement raises an error on an illegal cell, which ends the run.
check_placement
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "check_routed: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins are on no net"
}

# ROUTING
set unrouted 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 5} {
      puts "check_routed: unrouted net [$net getName]"
    }
  } else {
    incr routed
  }
}
puts "check_routed: $routed nets routed, $unrouted unrouted"
if {$unrouted || !$routed} {
  fail "$unrouted nets have no wire"
}

# ROUTER VIOLATIONS
# The router writes one line with the violation type for each marker.
set report_path $layout_dir/6_route_drc.rpt
if {![file exists $report_path]} {
  fail "no router violation report $report_path"
} else {
  set report [open $report_path]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "check_routed: $markers router violations"
  if {$markers} {
    fail "$markers router violations"
  }
}

# SLACK
# Negative slack fails unless signoff/pending lists this check's miss for the level (routed-slack-LEVEL).
set pending_text ""
set pending_path [file join $flow_dir .. signoff pending]
if {[file exists $pending_path]} {
  set pending [open $pending_path]
  set pending_text [read $pending]
  close $pending
}
set slack_listed [regexp -line "^routed-slack-$level\\s" $pending_text]
foreach corner [list $corner] {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
      fail "no $delay path is timed at $corner"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "check_routed: %s %s slack %.1f ps" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    if {$slack < 0 && !$slack_listed} {
      fail [format "negative %s slack at %s: %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack]
    }
  }
}

if {[llength $failures]} {
  puts "check_routed: $level $corner FAIL ([llength $failures] findings)"
  exit 1
}
puts "check_routed: $level $corner PASS"
