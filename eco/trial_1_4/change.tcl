# NAMES AND KINDS
set new_net_prefix odd_check_
set change_kinds {invx1 invx3 bufx2 bufx4 nand2x1 nor2x1 and2x2 or2x2 xor2x2 ao22x1 aoi22x1 oai22x1}

# Bit 14 of each tower of the ingest's word
set tower_check_bits {14 30 46 62 78 94 110 126}

# The status write and its inverse, which synthesis names; the fingerprint gate pins the names with the netlist.
# The inverter's input is the AND of the packet decoder's registers that the masked flag's clear also takes.
set status_write_net {_07241_ INVx*}
set status_write_true {_07240_ AND5x*}

proc change_taps {} {
  global tower_check_bits status_write_net status_write_true
  set index 0
  foreach bit $tower_check_bits {
    set_signal tower_${index}_n [output_net "u_ingest.word_data\[$bit\]\$_DFF_P_"]
    incr index
  }
  set_signal written_n [output_net u_ingest.word_written\$_SDFF_PP0_]
  set_signal in_reset [output_net u_reset.core_rst_n\$_DFF_P_]
  set_signal data_7_n [output_net "u_packet_decoder.header_item\[7\]\$_DFF_P_"]
  set_signal status_write_n [checked_net {*}$status_write_net [checked_net {*}$status_write_true {}]]
  set_signal address_0_n [output_net "u_readback.item_address\[0\]\$_DFFE_PP_"]
  set_signal address_1_n [output_net "u_readback.item_address\[1\]\$_DFFE_PP_"]
  set_signal waiting_n [output_net u_readback.waiting\$_SDFFE_PP0P_]

  # The readback register of bit 7 takes its data inverted on A2 of the gate in front of it.
  set readback_d [input_net "u_readback.word_data\[7\]\$_DFFE_PP_" D]
  set_signal read_bit_7_n [driver_input $readback_d OAI22x* A2]
  single_load [signal read_bit_7_n] OAI22x* A2
}

proc change_gates {} {
  global change_kinds used_spares spare_anchor spare_ring

  # PARITY OF THE WORD
  # The towers' QN outputs are all inverted, and eight inversions leave the parity as it is. Each pair of towers is
  # made by other kinds, and the parity is registered beside the tower registers, cleared in reset.
  set tower_cells {}
  for {set index 0} {$index < 8} {incr index} {
    lappend tower_cells [net_driver [signal tower_${index}_n]]
  }
  set tower_anchor [centre_of_cells $tower_cells]
  set spare_anchor $tower_anchor
  set parity_flop [spare_flop parity_n $spare_anchor]
  spare_gate pair_01 xor2x2 {tower_0_n tower_1_n}
  spare_gate both_23_n nand2x1 {tower_2_n tower_3_n}
  spare_gate either_23 or2x2 {tower_2_n tower_3_n}
  spare_gate pair_23 and2x2 {either_23 both_23_n}
  spare_gate none_45 nor2x1 {tower_4_n tower_5_n}
  spare_gate pair_45 aoi22x1 {tower_4_n tower_5_n none_45 none_45}
  spare_gate none_67 nor2x1 {tower_6_n tower_7_n}
  spare_gate pair_67_n ao22x1 {tower_6_n tower_7_n none_67 none_67}

  # The second level comes from the ring of islands 30 to 45 um from the tower registers on purpose, to try the access
  # and timing of spares beyond the nearest islands.
  set spare_ring {30 45}
  spare_gate quad_0 xor2x2 {pair_01 pair_23}
  spare_gate both_4567_n nand2x1 {pair_45 pair_67_n}
  spare_gate quad_1 oai22x1 {pair_45 pair_67_n both_4567_n both_4567_n}
  set spare_ring {}
  spare_gate parity xor2x2 {quad_0 quad_1} [point_um [cell_centre $parity_flop]]
  spare_gate running invx1 {in_reset} [point_um [cell_centre $parity_flop]]

  # STATUS BIT 7
  # The bit's register goes beside the status write and the word_written register. The word's parity comes to it
  # through a buffer.
  set spare_anchor [centre_of_cells [list [net_driver [signal status_write_n]] [net_driver [signal data_7_n]] \
    [net_driver [signal written_n]]]]
  set odd_flop [spare_flop odd_check_n $spare_anchor]
  set near_flop [point_um [cell_centre $odd_flop]]
  spare_gate parity_late_n bufx2 {parity_n} $near_flop
  spare_gate clear nor2x1 {status_write_n data_7_n} $near_flop
  spare_gate next oai22x1 {odd_check_n clear written_n parity_late_n} $near_flop
  spare_gate odd_check_d and2x2 {next running} $near_flop
  connect_spare_pin $odd_flop D odd_check_d

  # The parity's reset gate comes after the bit's, whose path from the status write is the tighter.
  set spare_anchor $tower_anchor
  spare_gate parity_d and2x2 {parity running} [point_um [cell_centre $parity_flop]]
  connect_spare_pin $parity_flop D parity_d

  # READBACK OF BIT 7
  # The bit joins the readback register's data while the status register is addressed and no response is waiting.
  # The last gate goes beside the readback register's gate, and a buffer carries the bit to it.
  set readback_pin [single_load [signal read_bit_7_n] OAI22x* A2]
  set spare_anchor [centre_of_cells [list [net_driver [signal address_0_n]] [net_driver [signal address_1_n]] \
    [net_driver [signal waiting_n]]]]
  spare_gate odd_check invx3 {odd_check_n} $near_flop
  spare_gate ready and2x2 {odd_check waiting_n}
  spare_gate address_1 invx1 {address_1_n}
  spare_gate status_selected nor2x1 {address_0_n address_1}
  spare_gate read_n nand2x1 {status_selected ready}
  spare_gate read_far_n bufx4 {read_n}
  spare_gate read_bit_7_new_n and2x2 {read_bit_7_n read_far_n} [point_um [cell_centre [$readback_pin getInst]]]
  move_load $readback_pin read_bit_7_new_n

  # Every kind of spare gate and a spare flop must be among those taken.
  set kinds {}
  dict for {name entry} $used_spares {
    lappend kinds [lindex $entry 1]
  }
  foreach kind [concat $change_kinds flop] {
    if {$kind ni $kinds} {
      error "no spare of kind $kind taken into use"
    }
  }
}
