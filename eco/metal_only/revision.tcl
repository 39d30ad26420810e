# REVISION TIES
# Each bit has a kept high and a kept low tie cell side by side, and only the one of the bit's value drives the
# readback.
set revision_bits 8

proc tie_cell {bit side} {
  return [find_cell "u_control_registers.u_revision.bit_tie\[$bit\].u_$side"]
}

proc tie_output {bit side} {
  foreach iterm [[tie_cell $bit $side] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "tie cell of bit $bit ($side) has no output"
}

proc tie_loads {bit side} {
  set net [[tie_output $bit $side] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[llength [$net getBTerms]]} {
    error "revision bit $bit: the $side tie drives a port"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc read_revision {} {
  global revision_bits
  set value 0
  for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set high [llength [tie_loads $bit high]]
    set low [llength [tie_loads $bit low]]
    if {$high && !$low} {
      set value [expr {$value | (1 << $bit)}]
    } elseif {$high || !$low} {
      error "revision bit $bit: $high loads on the high tie and $low on the low tie"
    }
  }
  return $value
}

proc rtl_revision {path} {
  set source [open $path]
  set text [read $source]
  close $source
  if {![regexp {localparam logic \[7:0\] REVISION = 8'd([0-9]+);} $text -> revision]} {
    error "$path sets no REVISION"
  }
  return $revision
}

# For each bit that differs, every load of the used tie moves to the other tie's output. The tie cells are
# dont_touch, which refuses a new connection on their pins, so the flag is lifted while a tie without a net gets one.
proc set_revision {target} {
  global revision_bits
  set block [ord::get_db_block]
  set start [read_revision]
  for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set have [expr {($start >> $bit) & 1}]
    set want [expr {($target >> $bit) & 1}]
    if {$have == $want} {
      continue
    }
    set from [expr {$have ? "high" : "low"}]
    set to [expr {$have ? "low" : "high"}]
    set new_net [[tie_output $bit $to] getNet]
    if {$new_net eq "NULL"} {
      set new_net [odb::dbNet_create $block "revision_bit_${bit}_$to"]
      set tie [tie_cell $bit $to]
      $tie setDoNotTouch 0
      [tie_output $bit $to] connect $new_net
      $tie setDoNotTouch 1
    }
    set loads [tie_loads $bit $from]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $new_net
    }
    puts "revision bit $bit: [llength $loads] load(s) from the $from tie to the $to tie ([$new_net getName])"
  }
  if {[read_revision] != $target} {
    error "revision reads [read_revision] after the change, not $target"
  }
}
