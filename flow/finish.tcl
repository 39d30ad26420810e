source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

read_corner_stage 6_route
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# FILL
# Rows of each threshold voltage take fillers of their own, decaps first and plain fillers in the gaps left.
set fill_cells {}
foreach vt $::env(ASAP7_VTS) {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
connect_supplies
check_placement

# NET NAMES
# The scan stages name a buffer and the net that it drives alike, which a Verilog reader refuses,
# so each such net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$inst getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from their cells: $renamed"

# A net named as a bit of a port bus that it is not on (a tile's scan output at the top) would be
# renamed by the Verilog writer alone, and the netlist would then disagree with the SPEF.
set port_buses {}
foreach bterm [$block getBTerms] {
  if {[regexp {^([^\[]+)\[} [$bterm getName] -> bus]} {
    dict set port_buses $bus 1
  }
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {[regexp {^([^\[]+)\[(\d+)\]$} $name -> bus index] && [dict exists $port_buses $bus]
      && ($bterm eq "NULL" || [[$bterm getNet] getName] ne $name)} {
    $net rename "${bus}_${index}_link"
    incr renamed
  }
}
puts "nets renamed apart from the ports: $renamed"

# FINAL VIEWS
# The DEF and database are written before extraction, which drops the router's patches.
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v
save_stage 7_final

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef
foreach corner $timing_corners {
  read_spef -corner $corner $final_dir/$level.spef
}
report_corners
report_insertion
report_hold_buffers
report_clock_skew
report_tns
report_design_area
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
