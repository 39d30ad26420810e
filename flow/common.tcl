set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# The chain counts are the package's, as are the scan port widths.
proc package_constant {name} {
  set package [open [file join $::flow_dir .. rtl supercluster_pkg.sv]]
  set text [read $package]
  close $package
  if {![regexp "localparam int $name = (\[0-9\]+);" $text -> value]} {
    error "supercluster_pkg has no $name"
  }
  return $value
}

set level $::env(LEVEL)
set scan_chains [package_constant $scan_chain_constant($level)]
set clock_wire_layer $clock_wire_layer_of($level)
set layout_dir $::env(LAYOUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set partitions {cluster_tile cluster_merger}
file mkdir $layout_dir
set_thread_count $::env(THREADS)

# LIBRARIES
array set vt_tag {R RVT L LVT SL SLVT}

# The partitions' views are those of their placed layouts, or of their routed ones (abstract_routed).
proc read_physical_libraries {{partition_views abstract}} {
  global platform_dir level partitions
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_VTS) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform_dir/lef/$macro.lef
  }
  if {$level eq "supercluster_builder"} {
    foreach partition $partitions {
      read_lef $::env(BUILD_DIR)/$partition/$partition_views/$partition.lef
    }
  }
}

# The routing layers of the level, with the layer adjustments up to its top layer
proc set_level_routing_layers {} {
  global bottom_routing_layer top_routing_layer routing_adjustment level clock_routing_range
  set_routing_layers -signal $bottom_routing_layer-$top_routing_layer($level) -clock $clock_routing_range($level)
  set top_level [[[ord::get_db_tech] findLayer $top_routing_layer($level)] getRoutingLevel]
  foreach layer [array names routing_adjustment] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_level} {
      set_global_routing_layer_adjustment $layer $routing_adjustment($layer)
    }
  }
}

# One corner a session: SS for placement and repair, and each corner once for a partition's views.
proc read_timing_libraries {corner} {
  global platform_dir vt_tag level partitions
  foreach vt $::env(ASAP7_VTS) {
    set tag $vt_tag($vt)
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_211120.lib.gz
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  if {$level eq "supercluster_builder"} {
    foreach partition $partitions {
      read_liberty $::env(BUILD_DIR)/$partition/abstract/${partition}_$corner.lib
    }
  }
}

proc read_stage {name} {
  global layout_dir
  read_timing_libraries SS
  read_db $layout_dir/$name.odb
}

proc save_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# GEOMETRY HELPERS
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Flip-flops without scan get the scan twin of the same drive; the swap grows the area.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    return SDFHx4_ASAP7_75t_$vt
  }
  return ""
}

# Standard cells as placed after the scan swap, in square microns.
proc cell_area_after_scan {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc block_instances {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  set blocks {}
  foreach name [lsort -dictionary $names] {
    lappend blocks [$block findInst $name]
  }
  return $blocks
}
