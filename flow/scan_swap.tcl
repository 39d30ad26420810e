source [file join [file dirname [info script]] common.tcl]

read_stage 2_power_grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}
set inverter [$db findMaster INVx2_ASAP7_75t_[lindex $::env(ASAP7_VTS) 0]]

# FLOP SWAP
# SDFH captures and drives QN exactly as DFFHQN does, so the swap keeps the function. The Q
# flop (DFFHQx4) has no scan twin and gets SDFHx4 with an inverter behind QN.
array set swapped {}
set inverters 0
set flops {}
foreach inst [$block getInsts] {
  set twin_name [scan_twin [[$inst getMaster] getName]]
  if {$twin_name ne ""} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  set twin [$db findMaster [scan_twin $master_name]]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output_term [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
  set output [[$inst findITerm $output_term] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output_term eq "QN"} {
    if {$output ne "NULL"} {
      [$scan_flop findITerm QN] connect $output
    }
  } else {
    set inverted [odb::dbNet_create $block ${name}_qn]
    set restore [odb::dbInst_create $block $inverter ${name}_q_inverter]
    [$scan_flop findITerm QN] connect $inverted
    [$restore findITerm A] connect $inverted
    if {$output ne "NULL"} {
      [$restore findITerm Y] connect $output
    }
    incr inverters
  }
  incr swapped($master_name)
}

connect_supplies

# SUMMARY
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
foreach master_name [lsort [array names swapped]] {
  puts "scan swap: $swapped($master_name) $master_name"
}
puts "scan swap: [llength $flops] flops swapped, $inverters inverters added, [llength $plain] sequential cells left without scan"
if {[llength $plain] > 0} {
  error "sequential cells without a scan twin: [lrange $plain 0 10]"
}

save_stage 3_scan_swap
