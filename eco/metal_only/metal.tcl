source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]
source $flow_dir/corners.tcl
set metal_dir [file dirname [file normalize [info script]]]
source $metal_dir/netlist.tcl
source $metal_dir/revision.tcl

# START
# The released routed top, with its finish stage's extracted wires for the slack before the change.
read_corner_libraries
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
foreach corner $timing_corners {
  read_spef -corner $corner $::env(START_SPEF)
}
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set stage_name $::env(STAGE_NAME)
file mkdir $stage_dir

set start_connections [dict create]
foreach net [$block getNets] {
  dict set start_connections [$net getName] [net_connections $net]
}

# The change's own script names the nets that it taps (change_taps) and then takes spares into use (change_gates).
source $::env(CHANGE_SCRIPT)
change_taps

# SLACK BEFORE
set tapped_nets {}
foreach name [signal_names] {
  lappend tapped_nets [[signal $name] getName]
}
set slack_file [open $stage_dir/slack_before.txt w]
foreach name $tapped_nets {
  set loads [net_load_pins $name]
  foreach corner $timing_corners {
    puts $slack_file [list $name $corner [through_slack $loads $corner max] [through_slack $loads $corner min] $loads]
  }
}
close $slack_file
puts "$stage_name slack before:"
report_corners

# SPARES TAKEN INTO USE
change_gates

# REVISION
set target_revision [rtl_revision $::env(REVISION_RTL)]
set start_revision [read_revision]
puts "revision before: $start_revision, target $target_revision"
set_revision $target_revision

# CHANGED NETS
# Every net whose connections differ from the start's loses its wires; the router lays them again with every other
# net held.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_connections $name] || [dict get $start_connections $name] ne [net_connections $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set changed [lsort $changed]
set list_file [open $stage_dir/changed_nets.txt w]
puts $list_file [join $changed \n]
close $list_file
puts "$stage_name changed nets: [llength $changed]"

set used_file [open $stage_dir/spares_used.txt w]
foreach entry [used_spares] {
  puts $used_file $entry
}
close $used_file

# A DEF carries no dont_touch flags, so the final session sets them again from this list.
set kept [open $stage_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $kept [list instance [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $kept [list net [$net getName]]
  }
}
close $kept

write_def $stage_dir/metal_patched.def
