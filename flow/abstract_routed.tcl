source [file join [file dirname [info script]] common.tcl]

# One corner a session, so that each view carries only its own corner's delays. The clock is
# propagated through the built tree and the wires are extracted.
set corner $::env(CORNER)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

read_timing_libraries $corner
read_db $::env(FINAL_DIR)/$level.odb
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $abstract_dir/${level}_$corner.spef
read_spef $abstract_dir/${level}_$corner.spef
report_clock_latency

write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/${level}_$corner.lib
# The LEF, and the mean insertion from the clock pin at SS, which the top balances against its own registers. The
# early one at FF gives the top's route stage the partition's mean arrival for its hold shares.
source $flow_dir/corners.tcl
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
  set insertion [open $abstract_dir/${level}_insertion.txt w]
  puts $insertion [format %.1f [mean [clock_arrivals]]]
  close $insertion
} elseif {$corner eq "FF"} {
  set insertion [open $abstract_dir/${level}_insertion_FF.txt w]
  puts $insertion [format %.1f [mean [clock_arrivals min]]]
  close $insertion
}
