source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]
source $flow_dir/corners.tcl
source [file join [file dirname [file normalize [info script]]] netlist.tcl]

# START
# The released routed top, with its finish stage's extracted wires for the slack before the change.
read_corner_libraries
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
foreach corner $timing_corners {
  read_spef -corner $corner $::env(START_SPEF)
}
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

set start_connections [dict create]
foreach net [$block getNets] {
  dict set start_connections [$net getName] [net_connections $net]
}

# NETS OF THE RELEASED NETLIST
# Registers are found by name, and most nets are taken from their outputs (QN, so the inverted value). The few
# combinational nets that the change taps have synthesis names, which the fingerprint gate pins; each is checked
# against the cell that drives it and, where one lies in between, the register behind that cell.
set tower_flag_bits {15 31 47 63 79 95 111 127}
foreach bit $tower_flag_bits {
  set_signal tower_${bit}_n [output_net "u_ingest.word_data\[$bit\]\$_DFF_P_"]
}
set_signal mask_n [output_net u_control_registers.mask_enable\$_SDFFE_PP0P_]
set_signal in_reset [output_net u_reset.core_rst_n\$_DFF_P_]
set_signal data_6_n [output_net "u_packet_decoder.header_item\[6\]\$_DFF_P_"]
set_signal address_0_n [output_net "u_readback.item_address\[0\]\$_DFFE_PP_"]
set_signal waiting_n [output_net u_readback.waiting\$_SDFFE_PP0P_]

set_signal spacing_ok [checked_net _07868_ INVx* [output_net u_ingest.spacing_ok\$_SDFFE_PP0P_]]
set_signal address_1 [checked_net _07038_ INVx* [checked_net net31 BUFx* [output_net "u_readback.item_address\[1\]\$_DFFE_PP_"]]]
set_signal continue_word [checked_net _07871_ INVx* {}]
set_signal start_spaced [checked_net _07879_ NOR2x* {}]
set_signal status_write_n [checked_net _07233_ OR5x* {}]
set_signal read_bit_6_n [checked_net _07062_ OA332x* {}]
set read_load [net_load [signal read_bit_6_n] OAI22x* A2]
if {[output_net [[$read_load getInst] getName]] ne [input_net "u_readback.word_data\[6\]\$_DFFE_PP_" D]} {
  error "the readback gate of bit 6 does not drive the readback register"
}

# SLACK BEFORE
set tapped_nets {}
foreach name [signal_names] {
  lappend tapped_nets [[signal $name] getName]
}
set slack_file [open $stage_dir/slack_before.txt w]
foreach name $tapped_nets {
  set loads [net_load_pins $name]
  foreach corner $timing_corners {
    puts $slack_file [list $name $corner [through_slack $loads $corner max] [through_slack $loads $corner min] $loads]
  }
}
close $slack_file
puts "release 1.3 slack before:"
report_corners

# REGISTERS OF THE CHANGE
# The flag's register goes beside the status and readback registers, and the flagged word's beside the ingest's tower
# registers. Its QN is the inverted flag of the word a cycle later.
proc point_um {point} {
  return [list [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]]
}

set flag_point [centre_of_cells [list [net_driver [signal mask_n]] [net_driver [signal waiting_n]] \
  [net_driver [signal status_write_n]]]]
set flag_flop [spare_flop flag_register $flag_point]
set_signal masked_n [[iterm_of $flag_flop QN] getNet]

set tower_cells {}
foreach bit $tower_flag_bits {
  lappend tower_cells [net_driver [signal tower_${bit}_n]]
}
set flagged_flop [spare_flop flagged_register [centre_of_cells $tower_cells]]
set_signal flagged_q_n [[iterm_of $flagged_flop QN] getNet]

# WRITTEN WORD
# The ingest's event_write, built where its framing registers sit on the central channel and registered there. The
# registered value runs to the south strip through a buffer and an inverter on the channel.
set_signal event_write [spare_gate event_write ao22 {continue_word spacing_ok start_spaced start_spaced}]
set write_flop [spare_flop written_register [net_driver [signal event_write]]]
connect_spare_pin $write_flop D event_write
set_signal written_n [[iterm_of $write_flop QN] getNet]
set_signal written_channel_n [spare_gate written_channel bufx4 {written_n} {164.4 138.2}]
set_signal written [spare_gate written_south invx3 {written_channel_n} {164.3 61.0}]

# FLAG
# The registered word meets the present mask_enable, as the tile registers see it. These gates take the spares
# nearest to the flag's register first, because their paths are the tightest of the change.
set_signal masked [spare_gate masked inv {masked_n} [point_um $flag_point]]
set_signal keep [spare_gate keep or2 {status_write_n data_6_n} [point_um $flag_point]]
set_signal masked_set [spare_gate masked_set nor2 {flagged_q_n mask_n} [point_um $flag_point]]
set_signal masked_next_n [spare_gate masked_next aoi22 {masked keep masked_set written} [point_um $flag_point]]
set_signal masked_d [spare_gate masked_d nor2 {in_reset masked_next_n} [point_um $flag_point]]
connect_spare_pin $flag_flop D masked_d

# READBACK OF BIT 6
# The readback register's gate takes bit 6 inverted; the flag joins it while the status register is addressed and
# no response is waiting. The last gate goes beside the readback gate.
set_signal status_selected [spare_gate status_selected nor2 {address_0_n address_1}]
set_signal masked_ready [spare_gate masked_ready and2 {masked waiting_n}]
set_signal masked_read_n [spare_gate masked_read_n nand2 {status_selected masked_ready}]
set_signal read_bit_6_new_n [spare_gate read_bit_6 and2 {read_bit_6_n masked_read_n} \
  [point_um [cell_centre [$read_load getInst]]]]
move_load $read_load [signal read_bit_6_new_n]

# FLAGGED WORD
# Bit 15 of the eight towers of the ingest's word, into the flagged word's register
set_signal pair_0 [spare_gate pair_0 nand2 {tower_15_n tower_31_n}]
set_signal pair_1 [spare_gate pair_1 nand2 {tower_47_n tower_63_n}]
set_signal pair_2 [spare_gate pair_2 nand2 {tower_79_n tower_95_n}]
set_signal pair_3 [spare_gate pair_3 nand2 {tower_111_n tower_127_n}]
set_signal clear_low [spare_gate clear_low nor2 {pair_0 pair_1}]
set_signal clear_high [spare_gate clear_high nor2 {pair_2 pair_3}]
set_signal flagged [spare_gate flagged nand2 {clear_low clear_high}]
connect_spare_pin $flagged_flop D flagged

# REVISION
source [file join [file dirname [file normalize [info script]]] revision.tcl]
set target_revision [rtl_revision $::env(REVISION_RTL)]
set start_revision [read_revision]
puts "revision before: $start_revision, target $target_revision"
set_revision $target_revision

# CHANGED NETS
# Every net whose connections differ from the start's loses its wires; the router lays them again with every other
# net held.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_connections $name] || [dict get $start_connections $name] ne [net_connections $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set changed [lsort $changed]
set list_file [open $stage_dir/changed_nets.txt w]
puts $list_file [join $changed \n]
close $list_file
puts "release 1.3 changed nets: [llength $changed]"

set used_file [open $stage_dir/spares_used.txt w]
foreach entry [used_spares] {
  puts $used_file $entry
}
close $used_file

# A DEF carries no dont_touch flags, so the final session sets them again from this list.
set kept [open $stage_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $kept [list instance [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $kept [list net [$net getName]]
  }
}
close $kept

write_def $stage_dir/metal_patched.def
