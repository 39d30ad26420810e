# CLOCK
create_clock -name clk -period 693 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# clock-path slew, every corner
set_max_transition 80 -clock_path [get_clocks clk]

# SCAN ENABLE
# Held low so that functional and capture paths are timed at 693 ps and the shift paths are left to the shift mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get 10% where the flat layout holds them.
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_256x32}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# DRIVERS AND LOADS
# Timing views are written with NO_DRIVING_CELL=1, because the driver names a cell of the slow library.
if {![info exists ::env(NO_DRIVING_CELL)] || !$::env(NO_DRIVING_CELL)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [get_ports {tower_* sc_*}]
set_load 10 [get_ports {clk rst_n sb_* scan_*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# link layer, tower stream
set_input_delay {*}$outside -max 245 [get_ports tower_*]
set_input_delay {*}$outside -min 0 [get_ports tower_*]

# link layer, supercluster stream
set_output_delay {*}$outside -max 245 [get_ports sc_*]
set_output_delay {*}$outside -min 0 [get_ports sc_*]

# sideband
set_input_delay {*}$outside -max 350 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 350 [get_ports sb_*]
set_output_delay {*}$outside -min 0 [get_ports sb_*]

# scan ports
set_input_delay {*}$outside -max 350 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]

# With scan_en held low no scan flop selects its scan input, so the scan inputs' setup is not timed in this
# mode; their hold is. The final netlist is proved equal, with scan_en low, to the RTL, which never reads
# scan_in (make equiv-supercluster_builder).
set_false_path -setup -from [get_ports scan_in*]
set_output_delay {*}$outside -max 350 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
