source [file join [file dirname [info script]] common.tcl]

# One corner a session, so that each view carries only its own corner's delays.
set corner $::env(CORNER)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

read_timing_libraries $corner
read_db $layout_dir/4_place.odb
read_sdc $::env(ABSTRACT_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
