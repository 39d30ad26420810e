source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_db $::env(FINAL_DIR)/$level.odb

# CELL COUNTS
# Fill, decap and tap cells are no logic, so they count in neither share.
set cells 0
set area 0.0
set slvt_cells 0
set hold_cells 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
    continue
  }
  incr cells
  set cell_area [master_area $master]
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {!$cells || $area <= 0.0} {
  puts "check_shares: $level FAIL (no standard cells read)"
  exit 1
}

# LIMITS
set hold_share [expr {100.0 * $hold_area / $area}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
puts [format "check_shares: hold buffers %d cells, %.1f of %.1f um2, %.2f%% (under 7%%)" $hold_cells $hold_area $area $hold_share]
puts [format "check_shares: SLVT %d of %d cells, %.1f%% (at most 35%%)" $slvt_cells $cells $slvt_share]
set failed 0
if {$hold_share >= 7.0} {
  puts "check_shares: FAIL hold buffers take 7% or more of the cell area"
  set failed 1
}
if {$slvt_share > 35.0} {
  puts "check_shares: FAIL SLVT cells are more than 35% of the cells"
  set failed 1
}
if {$failed} {
  puts "check_shares: $level FAIL"
  exit 1
}
puts "check_shares: $level PASS"
