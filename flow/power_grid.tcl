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
# M7 joins the partitions' M6 pins, and M8 and M9 carry the bump current over the die. Each
# rail's bump columns stand 50 um apart and the other rail's sit half a pitch east, so three M9
# straps of a rail run under every column of its bumps (VDD at x = 13.86 + 50k um on the die).
# The cut pitches keep the V6 and V8 arrays at the deck's spacing.
if {$level eq "supercluster_builder"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.35
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 1.0
  set strap_spacing [expr {$bump_pitch / 2 - 1.6}]
  foreach shift {-6.25 0.0 6.25} {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing $strap_spacing -pitch $bump_pitch \
      -offset [expr {$bump_pitch / 4 + $shift - 0.8}]
  }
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
