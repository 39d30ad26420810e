source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]
source $flow_dir/corners.tcl
set metal_dir [file dirname [file normalize [info script]]]
source $metal_dir/netlist.tcl
source $metal_dir/revision.tcl

# FINAL LAYOUT
# The spliced DEF: the start's wires for every net outside the change, and the new wiring of the changed nets.
set stage_dir $::env(STAGE_DIR)
set final_dir $::env(FINAL_DIR)
set stage_name $::env(STAGE_NAME)
file mkdir $final_dir
read_physical_libraries abstract_routed
read_corner_libraries
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]
set kept [open $stage_dir/dont_touch.txt]
set kept_count 0
while {[gets $kept line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "dont_touch $kind $name is not in the spliced DEF"
  }
  $object setDoNotTouch 1
  incr kept_count
}
close $kept
puts "$stage_name: dont_touch set again on $kept_count instances and nets"
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef
foreach corner $timing_corners {
  read_spef -corner $corner $final_dir/$level.spef
}
puts "$stage_name slack after:"
report_corners

# SLACK OF THE TAPPED NETS
# Before and after, at both corners, through the loads that each net had at the start, and after through every
# load, the change's own included.
set faults {}
set before [open $stage_dir/slack_before.txt]
set table [open $stage_dir/slack.txt w]
puts $table [format "%-10s %-3s %9s %9s %9s %9s %9s %9s" net corner "setup" "setup" "hold" "hold" "setup" "hold"]
puts $table [format "%-10s %-3s %9s %9s %9s %9s %9s %9s" "" "" before after before after "all" "all"]
while {[gets $before line] >= 0} {
  lassign $line name corner setup hold loads
  set setup_after [through_slack $loads $corner max]
  set hold_after [through_slack $loads $corner min]
  set all [net_load_pins $name]
  set setup_all [through_slack $all $corner max]
  set hold_all [through_slack $all $corner min]
  puts $table [format "%-10s %-3s %9s %9s %9s %9s %9s %9s" $name $corner $setup $setup_after $hold $hold_after \
    $setup_all $hold_all]
  foreach slack [list $setup_after $hold_after $setup_all $hold_all] {
    if {$slack eq "-" || $slack < 0} {
      lappend faults "net $name at $corner: slack $slack"
    }
  }
}
close $before

# PATHS OF THE CHANGE'S REGISTERS
set registers {}
set used [open $stage_dir/spares_used.txt]
while {[gets $used line] >= 0} {
  if {[lindex $line 3] eq "flop"} {
    lappend registers [lindex $line 0] [lindex $line 2]
  }
}
close $used
if {[llength $registers] != 2 * $::env(CHANGE_FLOPS)} {
  error "[expr {[llength $registers] / 2}] registers among the used spares, not $::env(CHANGE_FLOPS)"
}
foreach {flop function} $registers {
  foreach corner $timing_corners {
    foreach {label pins} [list into [list $flop/D] from [list $flop/QN]] {
      set setup [through_slack $pins $corner max]
      set hold [through_slack $pins $corner min]
      puts $table [format "%-4s %-18s %-3s setup %9s hold %9s" $label $function $corner $setup $hold]
      if {$setup eq "-" || $hold eq "-" || $setup < 0 || $hold < 0} {
        lappend faults "$label $function at $corner: setup $setup, hold $hold"
      }
    }
  }
}
close $table
set report [open $stage_dir/slack.txt]
puts [read $report]
close $report

# REVISION
set target_revision [rtl_revision $::env(REVISION_RTL)]
set final_revision [read_revision]
puts "revision after: $final_revision"
if {$final_revision != $target_revision} {
  lappend faults "revision $final_revision, not $target_revision"
}

if {[llength $faults]} {
  error "$stage_name stage: [join $faults {; }]"
}
