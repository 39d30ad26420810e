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

# The calibration SRAM has a typical view only, so it gets 10%.
set typical_only [get_lib_cells -quiet */fakeram7_256x32]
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
# A data output changes no earlier than 30 ps after the mean clock arrival (-min -30), which covers the next
# partition's 30 ps minimum input arrival with no delay in the top's wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# clusters from the tiles
set_input_delay {*}$outside -max 440 [get_ports cluster_*]
set_input_delay {*}$outside -min 50 [get_ports cluster_*]

# table requests and readback
set_input_delay {*}$outside -max 400 [get_ports cfg_*]
set_input_delay {*}$outside -min 25 [get_ports cfg_*]
set_output_delay {*}$outside -max 400 [get_ports rb_*]
set_output_delay {*}$outside -min -30 [get_ports rb_*]

# supercluster words to the output stage
set_output_delay {*}$outside -max 400 [get_ports out_*]
set_output_delay {*}$outside -min -30 [get_ports out_*]

# reset
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 25 [get_ports rst_n]

# scan ports
# scan_out shares the top's 350 ps sideband budget at its port, so the chain's last flop gets 152 ps to the pin.
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 520 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
