source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Estimated by hand at about 4 uA/um2 (40 mW in a tile): M1 and M2 rails fed every 10.8 um, M5 fed
# every 5.4 um by M6, and M6 fed every 10.8 um by the top's M7 drop about 0.4% of the supply on
# both rails, within the 1% a partition is given. Every level has this part.
if {$level eq "supercluster_builder"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins $partition_supply_pin_layer -starts_with POWER
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The tile's rows run from its SRAM column's halo to the core's east edge. With the straps laid
# from the core's west edge, the rows' west ends lay 9 um from a VSS strap and their east ends
# 8.4 um from a VDD strap, and the sign-off drop was 2.4% on VSS at the SRAMs' clock buffers and
# 1.1% on VDD at the clock root (runs/signoff_cluster_tile.rst). The tile's pattern therefore
# starts with a VSS strap just east of the halo, which puts a strap within 1 um of both ends.
set m5_offset 2.7
if {$level eq "cluster_tile"} {
  set core [[ord::get_db_block] getCoreArea]
  set row_start 0
  foreach macro [block_instances] {
    set row_start [expr {max($row_start, [[$macro getBBox] xMax] + [dbu $macro_halo_x])}]
  }
  set first_vss [expr {[microns [expr {$row_start - [$core xMin]}]] + 0.2}]
  set m5_offset [expr {fmod($first_vss - 5.4 + 10.8, 10.8)}]
  puts [format "tile M5 straps: first VSS at %.3f um from the core's west edge, offset %.3f" $first_vss $m5_offset]
}
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 5.184 -pitch 10.8 -offset $m5_offset

# The SRAMs' clock buffers at the rows' west ends still dropped 1.5% on VDD with the nearest VDD strap 5 um away,
# so a VDD strap is added beside the first VSS strap, and another beside the last one at the east edge.
if {$level eq "cluster_tile"} {
  set last_vss [expr {$first_vss + 10.8 * floor(([microns [$core dx]] - $first_vss - 0.216) / 10.8)}]
  foreach vdd [list [expr {$first_vss + 0.616}] [expr {$last_vss - 0.6}]] {
    add_pdn_stripe -grid core -layer M5 -width 0.216 -pitch 10.8 -offset $vdd -nets VDD -number_of_straps 1
  }
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# TOP MESH
# M7 joins the partitions' M6 pins on a 5.4 um pitch, and M8 and M9 carry the bump current over the die. Each
# rail's bump columns stand 50 um apart and the other rail's sit half a pitch east (VDD at
# x = 13.86 + 50k um on the die). M8 and M9 are dense straps of the deck's widest width, 2 um:
# with three 1.6 um M9 straps a column and M8 on a 12.5 um pitch the top dropped 4.5% at its
# partitions' pins. Seven M9 pairs a bump pitch put three straps of a rail under each pad.
# The cut pitches keep the V6 and V8 arrays at the deck's spacing.
if {$level eq "supercluster_builder"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
  set m9_pitch [expr {$bump_pitch / 7}]
  set first_column [expr {$bump_column_x - [microns [[[ord::get_db_block] getCoreArea] xMin]]}]
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$m9_pitch / 2 - 2.0}] -pitch $m9_pitch \
    -offset [expr {fmod($first_column, $m9_pitch)}]
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cluster_tile cluster_merger}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
}

# SRAM GRID
# The core's M5 pitch is wider than an SRAM, so each gets straps of its own over its M4 rails.
if {$level ne "supercluster_builder"} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [list $macro_halo_x $macro_halo_y]
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 1.08 -pitch 2.4 -offset 0.6
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power_grid
