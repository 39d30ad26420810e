lassign $argv level rtl_dir out_dir threads
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# RVT comes first and sets the units (ps, fF). The SRAMs are in ns and pF, so their views come last.
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  lappend cell_libs $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend cell_libs $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [dict get {
  supercluster_builder {}
  cluster_tile fakeregfile_128x64.lib
  cluster_merger fakeram7_256x32.lib
} $level]
read_liberty {*}$cell_libs
foreach macro $macro_libs {
  read_liberty $libs/$macro
}

# CELLS
# Every flop must have a scan twin of the same polarity for the swap after the floorplan. DFFHQx4 and DFFLQx4 have Q
# where their twins have only QN, the set-reset flop and the latches have none, and the scan flops themselves are
# placed by the swap. The fractional-drive cells are barred as in the platform, for pin access.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*
}

# SETTINGS
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The price of leakage holds SLVT cells under 35%, as it favours their LVT and RVT twins.
if {[info exists ::env(SYNTH_LEAK_PRICE)]} {
  set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
}

# DESIGN
set sources [list $rtl_dir/supercluster_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {$file ni $sources} { lappend sources $file }
}
if {$level eq "supercluster_builder"} {
  read_rtl -top $level -blackbox cluster_tile -blackbox cluster_merger {*}$sources
} else {
  read_rtl -top $level {*}$sources
}
link_design

# Instantiated clock gates stay, also one whose enable synthesis finds constant.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The revision's tie cells stay, so that a metal-only change can move a bit from one to the other.
set ties [get_cells -hierarchical -quiet {*u_revision*u_high *u_revision*u_low}]
if {[llength $ties]} {
  set_dont_touch $ties
}

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Port budgets count from the mean clock arrival at the registers, not from the clock port, so the estimate takes the
# clock as arriving at every register at once.
set_clock_latency 0 [get_clocks clk]

# SYNTHESIS
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -digits 1 > $out_dir/setup.rpt
report_wns -max -digits 1 >> $out_dir/setup.rpt
report_tns -max -digits 1 >> $out_dir/setup.rpt

# CELL SUMMARY
set total 0
set flops 0
set gates 0
set macros 0
set boxes 0
set area 0.0
array set flavour {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {$name in {cluster_tile cluster_merger}} {
    incr boxes
    continue
  }
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {^DFF} $name]} { incr flops }
  if {[regexp {^ICG} $name]} { incr gates }
  if {[regexp {^fake} $name]} { incr macros }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { incr flavour($vt) }
}
set summary [open $out_dir/cells.rpt w]
puts $summary [format "%-12s %s" level $level]
puts $summary [format "%-12s %d" cells $total]
puts $summary [format "%-12s %d" flops $flops]
puts $summary [format "%-12s %d" clock_gates $gates]
puts $summary [format "%-12s %d" macros $macros]
puts $summary [format "%-12s %d" partitions $boxes]
puts $summary [format "%-12s %.1f" area_um2 $area]
foreach vt {L R SL} {
  puts $summary [format "%-12s %d (%.1f%%)" ${vt}VT $flavour($vt) [expr {$total ? 100.0 * $flavour($vt) / $total : 0}]]
}
puts $summary [format "%-12s %.1f" wns_ps [worst_slack -max]]
close $summary
if {$total && 100.0 * $flavour(SL) / $total > 35.0} {
  flow_warning "SLVT cells are [format %.1f [expr {100.0 * $flavour(SL) / $total}]]% of $level, above 35%: raise the leakage price"
}

write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$level.v
