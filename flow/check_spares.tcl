source [file join [file dirname [info script]] common.tcl]

proc report {text} {
  puts "check_spares: $text"
}

set failures {}
proc fail {reason} {
  global failures
  lappend failures $reason
}

set database $::env(SPARES_ODB)
if {![file readable $database]} {
  report "$level FAIL (no database $database)"
  exit 1
}
read_physical_libraries
read_db $database
set block [ord::get_db_block]
report "$level reads $database"

# LIMITS
# A value given in the environment wins over the flow's settings, and the default stands in where the settings
# have none.
proc limit {name default} {
  global level
  set variable [string toupper $name]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  upvar #0 $name value
  if {[array exists value]} {
    if {[info exists value($level)]} {
      return $value($level)
    }
  } elseif {[info exists value]} {
    return $value
  }
  return $default
}
set island_pitch [limit spare_island_pitch ""]
set distance_limit [limit spare_distance_limit 25.0]
set share_min [limit spare_share_min 0.9]
set pair_distance_limit [limit revision_pair_distance 3.0]
set revision_expected [limit revision_expected 5]
set partition_level [expr {$level ne "supercluster_builder"}]

# SPARE KINDS
# kind, master and the inputs held on the island's tie net
set kind_table {
  invx1     INVx1   {A}
  invx3     INVx3   {A}
  bufx2     BUFx2   {A}
  bufx4     BUFx4   {A}
  nand2x1   NAND2x1 {A B}
  nor2x1    NOR2x1  {A B}
  and2x2    AND2x2  {A B}
  or2x2     OR2x2   {A B}
  xor2x2    XOR2x2  {A B}
  ao22x1    AO22x1  {A1 A2 B1 B2}
  aoi22x1   AOI22x1 {A1 A2 B1 B2}
  oai22x1   OAI22x1 {A1 A2 B1 B2}
  tiehix1   TIEHIx1 {}
  tielox1   TIELOx1 {}
  flop_0    SDFHx1  {D}
  flop_1    SDFHx1  {D}
  input_tie TIELOx1 {}
}
set kinds {}
foreach {kind master inputs} $kind_table {
  lappend kinds $kind
  set kind_master($kind) ${master}_ASAP7_75t_R
  set kind_inputs($kind) $inputs
}
set flop_kinds {flop_0 flop_1}
set gate_kinds {}
foreach kind $kinds {
  if {$kind ni $flop_kinds && $kind ne "input_tie"} {
    lappend gate_kinds $kind
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# SPARES IN USE
# A metal-only change lists the spares that it took into use. They are the level's logic from then on, and the
# island rules below leave them out.
set spares_in_use [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {![file readable $::env(SPARES_USED)]} {
    report "$level FAIL (no list of used spares $::env(SPARES_USED))"
    exit 1
  }
  set list [open $::env(SPARES_USED)]
  while {[gets $list line] >= 0} {
    if {[llength $line]} {
      dict set spares_in_use [lindex $line 0] $line
    }
  }
  close $list
}
set used_found {}

# CELLS
# Fill, decap and tap cells and the blocks are not the level's cells. Every other instance is one, the spare
# cells and their ties included.
set cells 0
set logic_cells {}
set logic_x {}
set logic_y {}
set stray {}
array unset members
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  incr cells
  set name [$inst getName]
  if {[dict exists $spares_in_use $name]} {
    lappend used_found $name
  } elseif {[regexp {^spare_([0-9]+)_(.+)$} $name -> island kind]} {
    set members($island,$kind) $inst
    lappend island_kinds($island) $kind
    continue
  } elseif {[string match spare_* $name]} {
    lappend stray $name
    continue
  }
  lassign [centre $inst] x y
  lappend logic_cells $inst
  lappend logic_x $x
  lappend logic_y $y
}
set used_missing [lmap name [dict keys $spares_in_use] {expr {$name in $used_found ? [continue] : $name}}]
report "spares in use: [llength $used_found] [lrange [lsort $used_found] 0 3]; listed but absent: [llength $used_missing] [lrange $used_missing 0 3]"
if {[llength $used_missing]} {
  report "$level FAIL ([llength $used_missing] spares in use not found)"
  exit 1
}
set islands [lsort -integer [array names island_kinds]]
if {[llength $islands] == 0} {
  report "no spare cells (spare_<k>_<kind>) among $cells cells"
  report "$level FAIL (no spare cells)"
  exit 1
}

# ISLANDS
set missing_indices {}
for {set index 0} {$index <= [lindex $islands end]} {incr index} {
  if {![info exists island_kinds($index)]} {
    lappend missing_indices $index
  }
}
set incomplete {}
set unknown {}
set wrong_masters {}
# Repair may size a spare flop for the wire to its next chain link, and it stays a scan flop of the same kind.
set resized_flops {}
foreach kind $kinds {
  set kind_count($kind) 0
}
foreach island $islands {
  set absent {}
  foreach kind $kinds {
    if {[info exists members($island,$kind)]} {
      incr kind_count($kind)
      set master [[$members($island,$kind) getMaster] getName]
      if {$kind in $flop_kinds && $master ne $kind_master($kind) && [regexp {^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$} $master]} {
        lappend resized_flops "spare_${island}_$kind:$master"
      } elseif {$master ne $kind_master($kind)} {
        lappend wrong_masters "spare_${island}_$kind:$master"
      }
    } elseif {![dict exists $spares_in_use spare_${island}_$kind]} {
      lappend absent $kind
    }
  }
  if {[llength $absent]} {
    lappend incomplete "$island:[join $absent ,]"
  }
  foreach kind $island_kinds($island) {
    if {$kind ni $kinds} {
      lappend unknown spare_${island}_$kind
    }
  }
}
set unknown [concat $unknown $stray]
report "[llength $islands] islands, indices 0 to [lindex $islands end], missing indices: [llength $missing_indices] [lrange $missing_indices 0 7]"
report "cells by kind: [join [lmap kind $kinds {format {%s %d} $kind $kind_count($kind)}] {, }]"
report "spare flops sized by repair: [llength $resized_flops] [lrange $resized_flops 0 3]"
report "islands without every kind: [llength $incomplete] [lrange $incomplete 0 3]; other spare names: [llength $unknown] [lrange $unknown 0 3]; wrong masters: [llength $wrong_masters] [lrange $wrong_masters 0 3]"
if {[llength $missing_indices]} {
  fail "[llength $missing_indices] island indices missing"
}
if {[llength $incomplete] || [llength $unknown]} {
  fail "islands without exactly the kinds of the table"
}
if {[llength $wrong_masters]} {
  fail "[llength $wrong_masters] spare cells of the wrong master"
}

# Island centres, each the mean of its cells' centres
set island_x {}
set island_y {}
set widest_spread 0.0
foreach island $islands {
  set points {}
  foreach kind $island_kinds($island) {
    lappend points [centre $members($island,$kind)]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lappend island_x $x
  lappend island_y $y
  foreach point $points {
    set widest_spread [expr {max($widest_spread, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
  }
}
report [format "cells of an island at most %.2f um from its centre" [microns $widest_spread]]

# SHARE
# Spares are the island kinds, flops and spare ties included, without the island's own input tie. The level's
# cells include every spare cell and input tie.
set spare_cells 0
set spare_instances 0
foreach kind $kinds {
  incr spare_instances $kind_count($kind)
  if {$kind ne "input_tie"} {
    incr spare_cells $kind_count($kind)
  }
}
set share [expr {100.0 * $spare_cells / $cells}]
set share_all [expr {100.0 * $spare_instances / $cells}]
set bound [expr {$partition_level ? [format "at least %.2f%%" $share_min] : "no limit at the top"}]
report [format "share: %d spare cells of %d cells, %.2f%% (%s), %d with the input ties, %.2f%%" $spare_cells $cells \
  $share $bound $spare_instances $share_all]
report "share: the cells count spares and input ties, not fill, decap, tap cells or blocks"
if {$partition_level && $share < $share_min} {
  fail [format "spare share %.2f%% under %.2f%%" $share $share_min]
}

# PLACEMENT, SUPPLY AND DONT_TOUCH
# The flow keeps every spare gate and tie from optimization, but not the spare flops, whose chain links hold
# repair must be free to buffer. Their rules follow under SPARE FLOPS.
set unplaced {}
set unpowered {}
set touchable {}
set touchable_flops {}
foreach island $islands {
  foreach kind $island_kinds($island) {
    set inst $members($island,$kind)
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unpowered [$inst getName]
        break
      }
    }
    if {![$inst isDoNotTouch]} {
      if {$kind in $flop_kinds} {
        lappend touchable_flops [$inst getName]
      } else {
        lappend touchable [$inst getName]
      }
    }
  }
  set tie_net [$block findNet spare_${island}_low]
  if {$tie_net ne "NULL" && ![$tie_net isDoNotTouch]} {
    lappend touchable spare_${island}_low
  }
}
report "unplaced: [llength $unplaced] [lrange $unplaced 0 3]; without supply: [llength $unpowered] [lrange $unpowered 0 3]"
report "not dont_touch (instances and tie nets): [llength $touchable] [lrange $touchable 0 3]"
report "spare flops free for repair: [llength $touchable_flops]"
if {[llength $unplaced]} {
  fail "[llength $unplaced] spare cells unplaced"
}
if {[llength $unpowered]} {
  fail "[llength $unpowered] spare cells without supply"
}
if {[llength $touchable]} {
  fail "[llength $touchable] spare instances or tie nets not dont_touch"
}

# TIES
# Every input of the island's gates and flops' D is on spare_<k>_low, which holds nothing else but its TIELO
# driver. No spare gate or spare tie has a net on its output.
set off_tie {}
set floating {}
set bad_tie_nets {}
set driven_outputs {}
set undeclared_inputs {}
foreach island $islands {
  set tie_net [$block findNet spare_${island}_low]
  if {$tie_net eq "NULL"} {
    lappend bad_tie_nets "spare_${island}_low missing"
    continue
  }
  set expected {}
  foreach kind [concat $gate_kinds $flop_kinds] {
    if {![info exists members($island,$kind)]} {
      continue
    }
    set inst $members($island,$kind)
    set tied_pins $kind_inputs($kind)
    if {$kind ni $flop_kinds} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $tied_pins} {
          lappend undeclared_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    foreach pin $tied_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        lappend off_tie "[$inst getName]/$pin absent"
        continue
      }
      lappend expected $iterm
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend floating "[$inst getName]/$pin"
        lappend off_tie "[$inst getName]/$pin floating"
      } elseif {$net ne $tie_net} {
        lappend off_tie "[$inst getName]/$pin on [$net getName]"
      }
    }
    if {$kind ni $flop_kinds} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend driven_outputs "[$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
        }
      }
    }
  }
  set drivers {}
  set others {}
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend drivers "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {$iterm ni $expected} {
      lappend others "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[info exists members($island,input_tie)]} {
    set tie_pin "[$members($island,input_tie) getName]/L"
  } else {
    set tie_pin "spare_${island}_input_tie/L"
  }
  if {$drivers ne [list $tie_pin]} {
    lappend bad_tie_nets "spare_${island}_low driven by [join $drivers ,], not $tie_pin alone"
  }
  if {[llength $others] || [llength [$tie_net getBTerms]]} {
    lappend bad_tie_nets "spare_${island}_low also on [lrange $others 0 3] [llength [$tie_net getBTerms]] ports"
  }
}
report "spare inputs off the tie net: [llength $off_tie] [lrange $off_tie 0 3] (floating [llength $floating])"
report "tie nets wrong: [llength $bad_tie_nets] [lrange $bad_tie_nets 0 1]; spare outputs with a net: [llength $driven_outputs] [lrange $driven_outputs 0 3]"
if {[llength $undeclared_inputs]} {
  report "spare inputs that the table does not name: [llength $undeclared_inputs] [lrange $undeclared_inputs 0 3]"
}
if {[llength $off_tie] || [llength $undeclared_inputs]} {
  fail "[expr {[llength $off_tie] + [llength $undeclared_inputs]}] spare inputs off the tie net"
}
if {[llength $bad_tie_nets]} {
  fail "[llength $bad_tie_nets] tie nets not spare_<k>_low from the input tie to the island's inputs alone"
}
if {[llength $driven_outputs]} {
  fail "[llength $driven_outputs] spare outputs with a net"
}

# SPARE FLOPS
# Clock nets are those reached from the clk port through buffers, inverters and clock gates, and the scan enable
# tree those reached from scan_en through buffers and inverter pairs.
proc nets_through {start pattern} {
  set reached [dict create]
  set queue [list $start]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    if {$net eq "NULL" || [dict exists $reached $net]} {
      continue
    }
    dict set reached $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp $pattern [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}

set clock_nets [nets_through [port_net clk] {^(BUF|INV|CKINV|ICG)}]
set ungated_clock_nets [nets_through [port_net clk] {^(BUF|INV|CKINV)}]
# Repair may split a long scan enable net with an inverter pair, so inverters are followed and only nets of the
# port's own polarity count.
proc even_nets_from {start} {
  set reached [dict create]
  set queue [list [list $start 0]]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net odd
    if {$net eq "NULL" || [dict exists $reached $net]} {
      continue
    }
    dict set reached $net $odd
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$odd : $odd}]]
      }
    }
  }
  set even [dict create]
  dict for {net odd} $reached {
    if {!$odd} {
      dict set even $net 1
    }
  }
  return $even
}
set scan_enable_nets [even_nets_from [port_net scan_en]]

# The chain link into an SI pin, back through buffers, hold delay cells and inverters: a scan flop's QN, a port,
# or something else.
proc link_source {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return {none floating}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none "[$net getName] undriven"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list other "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none "too many buffers"}
}

# The chain link out of a QN pin: exactly one load at every step, through buffers and hold delay cells, to a
# scan flop's SI or a port.
proc link_sink {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return {none "no net"}
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set ports [$net getBTerms]
    if {[llength $loads] + [llength $ports] != 1} {
      return [list fanout "[$net getName] has [expr {[llength $loads] + [llength $ports]}] loads"]
    }
    if {[llength $ports]} {
      return [list port [[lindex $ports 0] getName]]
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list other "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    set net [[$inst findITerm Y] getNet]
  }
  return {none "too many buffers"}
}

# The level's own chains, walked back from every scan_out port; a chain that meets a partition is not its own.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
array unset chain_place
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set chain {}
  lassign [link_source [$bterm getNet]] kind item
  while {$kind eq "flop" && [llength $chain] <= $scan_flops} {
    lappend chain $item
    lassign [link_source [[$item findITerm SI] getNet]] kind item
  }
  if {$kind ne "port" || ![string match scan_in* $item]} {
    continue
  }
  incr chain_count
  set length [llength $chain]
  for {set index 0} {$index < $length} {incr index} {
    set flop [lindex $chain $index]
    set chain_place($flop) [list [$bterm getName] [expr {$length - $index}] $length]
  }
}

set flop_faults {}
set flop_count 0
set gated 0
foreach island $islands {
  foreach kind $flop_kinds {
    if {![info exists members($island,$kind)]} {
      continue
    }
    set flop $members($island,$kind)
    set name [$flop getName]
    incr flop_count
    set clock [[$flop findITerm CLK] getNet]
    if {![dict exists $clock_nets $clock]} {
      lappend flop_faults "$name CLK not on a clock net"
    } elseif {![dict exists $ungated_clock_nets $clock]} {
      incr gated
    }
    if {![dict exists $scan_enable_nets [[$flop findITerm SE] getNet]]} {
      lappend flop_faults "$name SE not on the scan_en tree"
    }
    lassign [link_source [[$flop findITerm SI] getNet]] source_kind source
    switch $source_kind {
      flop {}
      port {
        lappend flop_faults "$name first of a chain (SI from $source)"
      }
      default {
        lappend flop_faults "$name SI from $source"
      }
    }
    lassign [link_sink [[$flop findITerm QN] getNet]] sink_kind sink
    switch $sink_kind {
      flop {}
      port {
        lappend flop_faults "$name last of a chain (QN to $sink)"
      }
      default {
        lappend flop_faults "$name QN to $sink"
      }
    }
    if {![info exists chain_place($flop)]} {
      lappend flop_faults "$name in no chain from scan_in to scan_out"
    } else {
      lassign $chain_place($flop) chain position length
      if {$position == 1 || $position == $length} {
        lappend flop_faults "$name at $position of $length in the chain of $chain"
      }
    }
  }
}
report "spare flops: $flop_count, $chain_count own chains walked ($scan_chain_constant($level) $scan_chains), [expr {$flop_count - $gated}] on ungated clock nets, $gated behind clock gates"
report "spare flop faults: [llength $flop_faults] [lrange $flop_faults 0 3]"
if {[llength $flop_faults]} {
  fail "[llength $flop_faults] spare flop faults"
}

# ISLAND GRID
# The standard-cell area is cut into squares as the spare script cuts it: the core's width and height, each divided
# into a whole number of squares nearest to the pitch. Every square that holds logic cells needs an island, whose
# centre may lie up to a quarter of a square outside it after legalization.
if {$island_pitch eq ""} {
  report "island grid not checked: no spare_island_pitch for $level"
  fail "no island pitch"
} else {
  set core [$block getCoreArea]
  lassign $island_pitch pitch_x pitch_y
  if {$pitch_y eq ""} {
    set pitch_y $pitch_x
  }
  set columns [expr {max(1, int(round(double([$core dx]) / [dbu $pitch_x])))}]
  set rows [expr {max(1, int(round(double([$core dy]) / [dbu $pitch_y])))}]
  set square_width [expr {double([$core dx]) / $columns}]
  set square_height [expr {double([$core dy]) / $rows}]
  array unset square_logic
  foreach x $logic_x y $logic_y {
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $square_width)))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $square_height)))}]
    incr square_logic($column,$row)
  }
  set empty_squares {}
  foreach square [lsort -dictionary [array names square_logic]] {
    lassign [split $square ,] column row
    set x_min [expr {[$core xMin] + ($column - 0.25) * $square_width}]
    set x_max [expr {[$core xMin] + ($column + 1.25) * $square_width}]
    set y_min [expr {[$core yMin] + ($row - 0.25) * $square_height}]
    set y_max [expr {[$core yMin] + ($row + 1.25) * $square_height}]
    set covered 0
    foreach x $island_x y $island_y {
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend empty_squares [format "%d,%d at %.1f %.1f um with %d cells" $column $row \
        [microns [expr {[$core xMin] + ($column + 0.5) * $square_width}]] \
        [microns [expr {[$core yMin] + ($row + 0.5) * $square_height}]] $square_logic($square)]
    }
  }
  report [format "grid: %d x %d squares of %.2f x %.2f um (pitch %s um), %d with logic cells, %d of them without an island %s" \
    $columns $rows [microns $square_width] [microns $square_height] $island_pitch [array size square_logic] \
    [llength $empty_squares] [lrange $empty_squares 0 2]]
  if {[llength $empty_squares]} {
    fail "[llength $empty_squares] squares with logic cells without an island"
  }
}

# DISTANCE
set worst 0.0
set worst_cell ""
set worst_island ""
foreach inst $logic_cells x $logic_x y $logic_y {
  set nearest ""
  foreach island $islands centre_x $island_x centre_y $island_y {
    set gap [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
      set nearest_island $island
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $inst
    set worst_island $nearest_island
  }
}
set worst_um [microns $worst]
if {$worst_cell ne ""} {
  report [format "distance: %d logic cells, farthest %s (%s) %.2f um from island %d at %.2f %.2f um (limit %.1f um)" \
    [llength $logic_cells] [$worst_cell getName] [[$worst_cell getMaster] getName] $worst_um $worst_island \
    [microns [lindex $island_x [lsearch $islands $worst_island]]] [microns [lindex $island_y [lsearch $islands $worst_island]]] \
    $distance_limit]
}
if {$worst_um > $distance_limit} {
  fail [format "logic cell %.2f um from its nearest island" $worst_um]
}

# REVISION TIE CELLS
# Per bit the pair of bit_tie[b]: the one of the bit's value drives the readback logic and the other has no load.
# The database escapes the brackets of the names, and the lookup takes the plain form too.
proc tie_loads {tie} {
  set loads {}
  foreach iterm [$tie getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink getInst] ne $tie} {
        lappend loads [list pin $sink]
      }
    }
    foreach port [[$iterm getNet] getBTerms] {
      lappend loads [list port $port]
    }
  }
  return $loads
}

if {$level eq "supercluster_builder"} {
  set revision 0
  set pair_faults {}
  set widest_pair 0.0
  set farthest_gate 0.0
  set pairs_found 0
  set undetermined {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set prefix "u_control_registers.u_revision.bit_tie\\\[$bit\\\]"
    set high [$block findInst "$prefix.u_high"]
    set low [$block findInst "$prefix.u_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
      lappend pair_faults "bit $bit pair incomplete"
      lappend undetermined $bit
      continue
    }
    incr pairs_found
    if {[$high getName] ne "$prefix.u_high" || [$low getName] ne "$prefix.u_low"} {
      lappend pair_faults "bit $bit named [$high getName]"
    }
    foreach tie [list $high $low] master {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R} {
      if {[[$tie getMaster] getName] ne $master} {
        lappend pair_faults "[$tie getName] is [[$tie getMaster] getName]"
      }
      if {![$tie isDoNotTouch]} {
        lappend pair_faults "[$tie getName] not dont_touch"
      }
      if {![$tie isPlaced]} {
        lappend pair_faults "[$tie getName] unplaced"
      }
    }
    lassign [centre $high] high_x high_y
    lassign [centre $low] low_x low_y
    set gap [microns [expr {hypot($high_x - $low_x, $high_y - $low_y)}]]
    set widest_pair [expr {max($widest_pair, $gap)}]
    if {$gap > $pair_distance_limit} {
      lappend pair_faults [format "bit %d pair %.2f um apart" $bit $gap]
    }
    set high_loads [tie_loads $high]
    set low_loads [tie_loads $low]
    if {([llength $high_loads] > 0) == ([llength $low_loads] > 0)} {
      lappend pair_faults "bit $bit: [llength $high_loads] loads on u_high, [llength $low_loads] on u_low"
      lappend undetermined $bit
      continue
    }
    set used [expr {[llength $high_loads] ? $high : $low}]
    set loads [expr {[llength $high_loads] ? $high_loads : $low_loads}]
    if {[llength $high_loads]} {
      set revision [expr {$revision | (1 << $bit)}]
    }
    lassign [centre $used] used_x used_y
    foreach load $loads {
      lassign $load load_kind load
      if {$load_kind eq "port"} {
        lappend pair_faults "bit $bit drives port [$load getName]"
        continue
      }
      set gate [$load getInst]
      set name [$gate getName]
      set master [$gate getMaster]
      if {[$master isBlock] || [string match spare_* $name] || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
        lappend pair_faults "bit $bit drives $name, not logic"
        continue
      }
      lassign [centre $gate] gate_x gate_y
      set farthest_gate [expr {max($farthest_gate, [microns [expr {hypot($gate_x - $used_x, $gate_y - $used_y)}]])}]
    }
  }
  report [format "revision ties: %d of 8 pairs, pairs at most %.2f um apart (limit %.1f um), used tie at most %.2f um from its readback gate" \
    $pairs_found $widest_pair $pair_distance_limit $farthest_gate]
  report "revision ties faults: [llength $pair_faults] [lrange $pair_faults 0 3]"
  if {[llength $pair_faults]} {
    fail "[llength $pair_faults] revision tie faults"
  }
  if {[llength $undetermined]} {
    report "revision read from the loaded ties: none, bits $undetermined undetermined (expected $revision_expected)"
  } else {
    report "revision read from the loaded ties: $revision (expected $revision_expected)"
    if {$revision != $revision_expected} {
      fail "revision $revision read from the ties, $revision_expected expected"
    }
  }
}

# TABLE
# Every spare cell and, at the top, every revision tie cell, at its placement origin as the DEF gives it
if {[info exists ::env(SPARES_TABLE)] && $::env(SPARES_TABLE) ne ""} {
  set listed {}
  foreach island $islands {
    foreach kind [concat $kinds $island_kinds($island)] {
      if {[info exists members($island,$kind)] && $members($island,$kind) ni $listed} {
        lappend listed $members($island,$kind)
      }
    }
  }
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match u_control_registers.u_revision.bit_tie* [$inst getName]]} {
      lappend ties [list [$inst getName] $inst]
    }
  }
  foreach tie [lsort -dictionary -index 0 $ties] {
    lappend listed [lindex $tie 1]
  }
  set table [open $::env(SPARES_TABLE).new w]
  puts $table "level\tinstance\tmaster\tx_um\ty_um\torientation"
  foreach inst $listed {
    lassign [$inst getLocation] x y
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $level [$inst getName] [[$inst getMaster] getName] [microns $x] \
      [microns $y] [$inst getOrient]]
  }
  close $table
  file rename -force $::env(SPARES_TABLE).new $::env(SPARES_TABLE)
  report "table of [llength $listed] cells in $::env(SPARES_TABLE)"
}

if {[llength $failures]} {
  report "$level FAIL ([join $failures {, }])"
  exit 1
}
report "$level PASS"
