# ============================================================================
# sinks.tcl : clock sinks on the built trees, at either level
# ============================================================================
# Register files on the register trees (add_macro_clock_buffer), and
# registers far from their leaf driver onto a nearer leaf
# (move_far_registers).

# ----------------------------------------------------------------------------
# Register file clocks on the register trees
# ----------------------------------------------------------------------------
# Each clock pin gets a leaf buffer of its own beside the macro, driven from
# the same net as the nearest leaf of its clock's register tree, so that it is
# clocked with the registers that feed it or read it.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
                && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The buffer is named name and its output net net_name; returns the buffer,
# the leaf whose master it copies and the net that drives both.
proc add_macro_clock_buffer {iterm root name net_name} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best    ""
  foreach net [leaf_nets $root] {
    lassign [[[$net getFirstOutput] getInst] getLocation] u v
    set distance [expr {abs($x - $u) + abs($y - $v)}]
    if {$best eq "" || $distance < $best} {
      set best    $distance
      set nearest $net
    }
  }
  set leaf   [[$nearest getFirstOutput] getInst]
  set parent [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set net    [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return [list $buffer $leaf $parent]
}

# ----------------------------------------------------------------------------
# Far registers onto a nearer leaf
# ----------------------------------------------------------------------------
# The tree builder can hang a register on a leaf whose other registers lie
# far away, and its clock pin then sees the leaf's wire across the distance.
# In the partition's run V15 the clk_vault reset synchronizer's two flops, at
# (30.7, 87.2) um, shared a leaf with ten registers 60 to 77 um south of
# them, and their clock pins saw 63.1 ps of slew at TT against 60; in the
# top's run T24 a trim buffer drove 20 registers, one of them 57 um away, and
# 12 clock pins saw up to 69.3 ps. move_far_registers moves a register
# farther than the reach from its leaf's driver to the leaf of the same root
# and depth (the same clock gate or divider, the same number of buffers)
# whose driver is nearest, if that one is within the reach; otherwise the
# register moves beside its driver and is legalized with the tree.

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return $driver
}

# The clock net above a leaf's buffers and inverters, and their number.
proc leaf_root {net} {
  set depth 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return [list [$net getName] $depth]
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [list [$net getName] $depth]
    }
    set net $input
    incr depth
  }
}

# A leaf's register clock pins, or none if it drives anything else.
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkload* [$inst getName]]} continue
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      return {}
    }
    lappend pins $iterm
  }
  return $pins
}

# Moves the far registers and writes one line for each to the report.
# Returns the number moved.
proc move_far_registers {reach_um report} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {int($reach_um * $dbu)}]
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
    if {![llength [register_clock_pins $net]]} continue
    lassign [$driver getAvgXY] found x y
    dict lappend leaves [leaf_root $net] [list $net $x $y]
  }

  set moves {}
  dict for {key nets} $leaves {
    foreach entry $nets {
      lassign $entry net dx dy
      foreach iterm [register_clock_pins $net] {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance <= $reach} continue
        set best ""
        set best_distance $distance
        foreach other $nets {
          lassign $other other_net ox oy
          set d [expr {abs($x - $ox) + abs($y - $oy)}]
          if {$d < $best_distance} {
            set best $other_net
            set best_distance $d
          }
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$best eq "" || $best_distance > $reach} {
          [$iterm getInst] setLocation [expr {int($dx)}] [expr {int($dy)}]
          [$iterm getInst] setPlacementStatus PLACED
          lappend moves [format "%-48s %-36s %8.1f -> beside the driver" $name [$net getName] \
            [expr {$distance / double($dbu)}]]
          continue
        }
        $iterm disconnect
        $iterm connect $best
        lappend moves [format "%-48s %-36s %8.1f -> %-36s %8.1f" $name [$net getName] \
          [expr {$distance / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
      }
    }
  }
  set out [open $report w]
  puts $out "Registers moved to a nearer leaf of the same root and depth, or beside their driver: [llength $moves]"
  puts $out [join $moves \n]
  close $out
  puts "Registers moved to a nearer leaf: [llength $moves]"
  return [llength $moves]
}
