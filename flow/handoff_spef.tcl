source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

# One corner a session, from the final database as the finish stage left it. The kit has one
# extraction rule set with a single model, so every corner's wires come from the same rules.
set corner $::env(CORNER)
define_corners $corner
read_cell_libraries $corner
if {$level eq "supercluster_builder"} {
  foreach partition $partitions {
    read_liberty -corner $corner $::env(BUILD_DIR)/$partition/abstract_routed/${partition}_$corner.lib
  }
}
read_db $::env(FINAL_DIR)/$level.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "handoff_spef: $level $corner written"
