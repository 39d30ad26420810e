# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# clock-path slew, every corner
set_max_transition 80 -clock_path [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tower store has a typical view only, so it gets 10%.
set typical_only [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# DRIVERS AND LOADS
# Timing views are written with NO_DRIVING_CELL=1, because the driver names a cell of the slow library.
if {![info exists ::env(NO_DRIVING_CELL)] || !$::env(NO_DRIVING_CELL)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port takes 6.0 ns in shift: the test controller's 3.0 ns at the top's ports and up to 3.0 ns of the top's
# wiring, so that two partitions and the top between them add up to the 10 ns period. The scan enable is left free and
# timed from its input delay, so that its buffer tree gets setup and hold checks to every scan flop and clock gate.
# Data outputs keep their 30 ps hold guarantee, as in the functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 6000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 6000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -min -30 [get_ports {xchg_*_out* cluster_*}]
