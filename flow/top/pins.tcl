# ============================================================================
# pins.tcl : vsw_top pins beside power straps
# ============================================================================
# The same test as the grid stage's (flow/top/pdn.tcl), for the repair of
# pins on the routed database.
proc layer_straps {layer} {
  set boxes {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# Distance from a point to a box along one axis, 0 inside it.
proc axis_gap {value low high} {
  if {$value < $low} { return [expr {$low - $value}] }
  if {$value > $high} { return [expr {$value - $high}] }
  return 0
}

# True if a pin centred at (x, y) on an upright (vertical) layer, or a
# sideways one, sits within keep of a strap that ends within reach of it.
proc pin_on_strap {straps vertical x y keep reach} {
  foreach box $straps {
    lassign $box x0 y0 x1 y1
    if {$vertical} {
      if {[axis_gap $y $y0 $y1] > $reach} continue
      if {[axis_gap $x $x0 $x1] < $keep} { return 1 }
    } else {
      if {[axis_gap $x $x0 $x1] > $reach} continue
      if {[axis_gap $y $y0 $y1] < $keep} { return 1 }
    }
  }
  return 0
}

# The signal pins, each with its one shape, and their sites by layer.
proc signal_pins {} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      error "pin [$bterm getName] has [llength $bpins] pins or more than one shape"
    }
    lappend pins $bterm [lindex [[lindex $bpins 0] getBoxes] 0]
  }
  return $pins
}

# Nearest track of a layer to (x, y), along the pin's edge and within 20
# pitches, that lies clear of the layer's straps and two pitches from every
# other pin of the layer. Returns the site, or an empty list.
proc free_pin_site {pin layer x y straps sites reach} {
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set pitch    [$layer getPitch]
  set keep     [expr {1.5 * $pitch}]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set here [expr {$vertical ? $x : $y}]
  set tracks [lsort -command [list apply {{here a b} {
    expr {abs($a - $here) - abs($b - $here)}
  }} $here] [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
  set others [dict remove $sites $pin]
  foreach track $tracks {
    if {abs($track - $here) > 20 * $pitch} break
    set tx [expr {$vertical ? $track : $x}]
    set ty [expr {$vertical ? $y : $track}]
    if {[pin_on_strap $straps $vertical $tx $ty $keep $reach]} continue
    set clear 1
    dict for {other site} $others {
      lassign $site ox oy
      set along  [expr {$vertical ? abs($ox - $tx) : abs($oy - $ty)}]
      set across [expr {$vertical ? abs($oy - $ty) : abs($ox - $tx)}]
      if {$along < 2 * $pitch && $across < $reach} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $tx $ty]
    }
  }
  return {}
}
