# ============================================================================
# floorplan_check.tcl : placed floorplan, pin and scan rules
# ============================================================================
set_thread_count 4

set failures 0
set rules    0

proc rule {level passed name figure {offenders {}}} {
  incr ::rules
  if {$passed} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr ::failures
  }
  puts [format "%-4s  %-9s  %-30s  %s" $verdict $level $name $figure]
  if {!$passed} {
    foreach offender [lrange $offenders 0 4] {
      puts [format "%47s%s" "" $offender]
    }
    if {[llength $offenders] > 5} {
      puts [format "%47s%s" "" "and [expr {[llength $offenders] - 5}] more"]
    }
  }
}

# Anything that cannot be read ends the check as a failure.
proc stop {level name message} {
  rule $level 0 $name $message
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop settings $name "not set"
  }
  return [string trim $::env($name)]
}

proc layer_span {name} {
  if {![regexp {^M([0-9]+)-M([0-9]+)$} [setting $name] -> low high]} {
    stop settings $name "unreadable layer range [setting $name]"
  }
  return [list $low $high]
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Boxes that only touch do not overlap.
proc overlap {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  return [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
}

proc port_edge {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  }
  return inside
}

proc placed_ports {block} {
  set ports {}
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      lappend unplaced [$bterm getName]
    } else {
      lappend ports $bterm
    }
  }
  return [list $ports $unplaced]
}

# ----------------------------------------------------------------------------
# Partition database
# ----------------------------------------------------------------------------
set vpair_db [setting CHECK_VPAIR_DB]
if {![file readable $vpair_db]} {
  stop vsw_vpair database "cannot read $vpair_db"
}
read_db $vpair_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The target counts the tree and hold buffers, which come after placement:
# run V3 went from 52.3% placed to 60.5% after its tree and hold repair. So
# the placed figure may not exceed the target, and may sit up to 10 points
# under it. The routed figure is held to the target by own-utilization.
set util_target 0.54
set util_below  0.10

set fp_util [setting FP_UTIL]
rule settings [expr {$fp_util == $util_target}] "FP_UTIL" "$fp_util (target $util_target)"

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set util [expr {$used / ([$core dx] * double([$core dy]))}]
rule vsw_vpair [expr {$util <= $util_target && $util >= $util_target - $util_below}] "utilization at placement" \
  [format "%.1f%% (target %.0f%% after hold repair, %.0f%% to %.0f%% accepted placed)" [expr {100 * $util}] \
    [expr {100 * $util_target}] [expr {100 * ($util_target - $util_below)}] [expr {100 * $util_target}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_master [setting MACRO_MASTER]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
rule vsw_vpair [expr {[llength $macros] > 0}] "macros found" "[llength $macros] $macro_master"

set outside {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside "[$macro getName] at [um [$box xMin]] [um [$box yMin]]"
  }
}
rule vsw_vpair [expr {[llength $macros] > 0 && [llength $outside] == 0}] "macros inside core" \
  "[llength $outside] of [llength $macros] outside" $outside

set overlaps {}
foreach macro $macros {
  foreach other [lrange $macros [expr {[lsearch $macros $macro] + 1}] end] {
    if {[overlap [corners [$macro getBBox]] [corners [$other getBBox]]]} {
      lappend overlaps "[$macro getName] and [$other getName]"
    }
  }
}
rule vsw_vpair [expr {[llength $macros] > 0 && [llength $overlaps] == 0}] "macros apart" \
  "[llength $overlaps] overlapping pairs" $overlaps

# A macro is on the grid when every signal pin lies on a routing track of
# its layer, which is where place_macro snaps it.
set off_track {}
set pin_count 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set name  [$layer getName]
    if {![info exists tracks($name)]} {
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        stop vsw_vpair "macros on grid" "no $name tracks"
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks($name) [dict create axis y]
        foreach y [$grid getGridY] {
          dict set tracks($name) $y 1
        }
      } else {
        set tracks($name) [dict create axis x]
        foreach x [$grid getGridX] {
          dict set tracks($name) $x 1
        }
      }
    }
    set box [$iterm getBBox]
    if {[dict get $tracks($name) axis] eq "y"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    incr pin_count
    if {![dict exists $tracks($name) $centre]} {
      lappend off_track "[$macro getName]/[[$iterm getMTerm] getName] at [um $centre] off $name"
    }
  }
}
rule vsw_vpair [expr {$pin_count > 0 && [llength $off_track] == 0}] "macros on grid" \
  "[expr {$pin_count - [llength $off_track]}] of $pin_count pins on tracks" $off_track

set halo_um  [setting FP_HALO_UM]
set halo     [expr {round($halo_um * $dbu)}]
set keepouts {}
foreach macro $macros {
  lassign [corners [$macro getBBox]] x0 y0 x1 y1
  lappend keepouts $macro \
    [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [corners [$inst getBBox]]
  foreach {macro keepout} $keepouts {
    if {[overlap $cell $keepout]} {
      lappend intruders "[$inst getName] at [um [lindex $cell 0]] [um [lindex $cell 1]] near [$macro getName]"
    }
  }
}
rule vsw_vpair [expr {[llength $macros] > 0 && [llength $intruders] == 0}] "macro keep-out" \
  "[llength $intruders] cells within $halo_um um" $intruders

# The pin edge is read from the placed pins. It faces the logic when the
# core reaches further beyond that edge than beyond the opposite one.
set facing {}
set turned {}
foreach macro $macros {
  set box   [$macro getBBox]
  set edges {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    foreach {edge touches} [list \
        west  [expr {[$pin xMin] == [$box xMin]}] east  [expr {[$pin xMax] == [$box xMax]}] \
        south [expr {[$pin yMin] == [$box yMin]}] north [expr {[$pin yMax] == [$box yMax]}]] {
      if {$touches && $edge ni $edges} {
        lappend edges $edge
      }
    }
  }
  set room [dict create \
    west  [expr {[$box xMin] - [$core xMin]}] east  [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
  set opposite [dict create west east east west south north north south]
  lappend facing "[$macro getOrient] [join $edges /]"
  if {[llength $edges] != 1} {
    lappend turned "[$macro getName] [$macro getOrient] has pins on [llength $edges] edges"
  } elseif {[dict get $room $edges] <= [dict get $room [dict get $opposite $edges]]} {
    lappend turned "[$macro getName] [$macro getOrient] faces $edges toward the core edge"
  }
}
if {[llength $facing] == 0} {
  set facing [list "no macros"]
}
rule vsw_vpair [expr {[llength $macros] > 0 && [llength $turned] == 0}] "macro pins face the logic" \
  [join [lsort -unique $facing] ", "] $turned

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------
lassign [placed_ports $block] ports unplaced
rule vsw_vpair [expr {[llength $ports] > 0 && [llength $unplaced] == 0}] "ports placed" \
  "[llength $ports] of [expr {[llength $ports] + [llength $unplaced]}]" $unplaced

set pin_plan {
  north {clk_core rq_* rs_* cfg_* rst_* div_sync_core scan_* test_mode}
  south {vlta_*}
  east  {vltb_*}
}
set sides   [dict create north 0 south 0 east 0]
set strays  {}
foreach bterm $ports {
  set name     [$bterm getName]
  set expected ""
  dict for {edge patterns} $pin_plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set edge [port_edge $bterm $die]
  if {$expected eq ""} {
    lappend strays "$name has no edge in the pin plan"
  } elseif {$edge ne $expected} {
    lappend strays "$name on $edge, expected $expected"
  } else {
    dict incr sides $edge
  }
}
set figure "[dict get $sides north] north, [dict get $sides south] south, [dict get $sides east] east"
rule vsw_vpair [expr {[llength $ports] > 0 && [llength $strays] == 0}] "pin sides" \
  "$figure, [llength $strays] misplaced" $strays

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The next link of a stitched chain, found through buffers and inverters, is
# the SI pin of a scan flop, the D pin of a lock-up latch or a scan_out port.
proc scan_next {net} {
  set found {}
  set queue [list $net]
  set seen  {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$master eq $::env(SCAN_LOCKUP) && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# The clock root of a flop is the port or cell that drives its clock ahead
# of any clock gate, so each divided clock is a root of its own.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      return [$gate getName]
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return unclocked
}

set chain_count 4
set scan_chains [setting SCAN_CHAINS]
setting SCAN_LOCKUP
set chain_limit [setting CHECK_CHAIN_LIMIT]

set inputs  [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set outputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*\]}]]
rule vsw_vpair [expr {$scan_chains == $chain_count && $inputs == $chain_count && $outputs == $chain_count}] \
  "scan chains" "$inputs scan_in, $outputs scan_out, SCAN_CHAINS $scan_chains (expected $chain_count)"

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set on_chain  {}
set on_latch  {}
set shared    {}
set sync_ends {}
set longest   0
set too_long  {}
set changes   0
set unlatched {}
for {set chain 0} {$chain < $inputs} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    rule vsw_vpair 0 "chain $chain" "no scan_in\[$chain\]"
    continue
  }
  set net      [$port getNet]
  set flops    {}
  set latches  0
  set ending   ""
  set previous ""
  set latched  0
  while {$ending eq ""} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      set ending "[llength $next] successors on net [expr {$net eq {NULL} ? {none} : [$net getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      port {
        set ending [$object getName]
      }
      latch {
        if {[dict exists $on_latch $object]} {
          set ending "a lock-up latch already on a chain"
          break
        }
        dict set on_latch $object $chain
        incr latches
        set latched 1
        set net [[$object findITerm Q] getNet]
      }
      flop {
        if {[dict exists $on_chain $object]} {
          lappend shared "[$object getName] on chains [dict get $on_chain $object] and $chain"
          set ending "a flop already on a chain"
          break
        }
        dict set on_chain $object $chain
        set root [clock_root $object]
        if {$previous ne "" && $root ne $previous} {
          incr changes
          if {!$latched} {
            lappend unlatched "chain $chain at [$object getName] ($previous to $root)"
          }
        }
        set previous $root
        set latched  0
        lappend flops $object
        set output [$object getFirstOutput]
        set net    [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      }
    }
  }
  rule vsw_vpair [expr {$ending eq "scan_out\[$chain\]" && [llength $flops] > 0}] "chain $chain" \
    "scan_in\[$chain\] to $ending, [llength $flops] flops, $latches lock-up"

  # The first stage of a synchronizer is its register named meta.
  foreach end [list [lindex $flops 0] [lindex $flops end]] {
    if {$end ne "" && [regexp {(^|\.)meta(\$|_reg|\[|$)} [$end getName]]} {
      lappend sync_ends "chain $chain ends on [$end getName]"
    }
  }
  set longest [expr {max($longest, [llength $flops])}]
  if {[llength $flops] > $chain_limit} {
    lappend too_long "chain $chain holds [llength $flops]"
  }
}
rule vsw_vpair [expr {$scan_flops > 0 && [dict size $on_chain] == $scan_flops && [llength $shared] == 0}] \
  "scan flops on one chain each" "[dict size $on_chain] of $scan_flops SDFH" $shared
rule vsw_vpair [expr {[dict size $on_chain] > 0 && [llength $sync_ends] == 0}] "chain ends" \
  "[llength $sync_ends] on a synchronizer first stage" $sync_ends
rule vsw_vpair [expr {[dict size $on_chain] > 0 && [llength $too_long] == 0}] "chain length" \
  "longest $longest, limit $chain_limit" $too_long
rule vsw_vpair [expr {[dict size $on_chain] > 0 && [llength $unlatched] == 0}] "chain clock domains" \
  "$changes domain changes, [llength $unlatched] without lock-up latch" $unlatched

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set vpair_top_layer 6
set top_top_layer   7

foreach {name top_layer exact} [list \
    ROUTE_LAYERS $vpair_top_layer 1 CLOCK_LAYERS $vpair_top_layer 0 \
    TOP_ROUTE_LAYERS $top_top_layer 1 TOP_CLOCK_LAYERS $top_top_layer 0] {
  lassign [layer_span $name] low high
  set passed [expr {$low >= 1 && $low <= $high && ($exact ? $high == $top_layer : $high <= $top_layer)}]
  rule settings $passed $name "[setting $name] (M1 to M$top_layer)"
}

set max_layer [$block getMaxRoutingLayer]
rule vsw_vpair [expr {$max_layer >= 1 && $max_layer <= $vpair_top_layer}] "database routing layers" \
  "[$block getMinRoutingLayer] to $max_layer (M1 to M$vpair_top_layer)"

set high_shapes {}
set highest 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set highest [expr {max($highest, $level)}]
      if {$level > $vpair_top_layer} {
        lappend high_shapes "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      set highest [expr {max($highest, [$layer getRoutingLevel])}]
      if {[$layer getRoutingLevel] > $vpair_top_layer} {
        lappend high_shapes "[$net getName] strap on [$layer getName]"
      }
    }
  }
}
rule vsw_vpair [expr {$highest > 0 && [llength $high_shapes] == 0}] "pins and straps" \
  "highest M$highest (at most M$vpair_top_layer)" $high_shapes

# ----------------------------------------------------------------------------
# Top pins
# ----------------------------------------------------------------------------
set top_db ""
if {[info exists ::env(CHECK_TOP_DB)]} {
  set top_db [string trim $::env(CHECK_TOP_DB)]
}
if {$top_db ne ""} {
  if {![file readable $top_db]} {
    stop vsw_top database "cannot read $top_db"
  }
  set top_database [odb::dbDatabase_create]
  odb::read_db $top_database $top_db
  set top [[$top_database getChip] getBlock]
  set top_die [$top getDieArea]

  # The notch is the placement blockage in the north-east corner.
  set notch ""
  foreach blockage [$top getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$top_die xMax] && [$box yMax] == [$top_die yMax]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    stop vsw_top notch "no blockage in the north-east corner"
  }
  set notch_x [$notch xMin]
  set notch_y [$notch yMin]

  lassign [placed_ports $top] ports unplaced
  rule vsw_top [expr {[llength $ports] > 0 && [llength $unplaced] == 0}] "ports placed" \
    "[llength $ports] of [expr {[llength $ports] + [llength $unplaced]}]" $unplaced

  set sides  [dict create links 0 vaults 0 north 0]
  set strays {}
  set notched {}
  foreach bterm $ports {
    set name [$bterm getName]
    set edge [port_edge $bterm $top_die]
    set box  [$bterm getBBox]
    if {($edge eq "north" && [$box xMax] > $notch_x) || ($edge eq "east" && [$box yMax] > $notch_y)} {
      lappend notched "$name on the notch's $edge edge"
    }
    if {[string match lnk* $name]} {
      set group links
      set passed [expr {$edge eq "west" && [$box yMin] >= $notch_y}]
    } elseif {[string match vlt* $name]} {
      set group vaults
      set passed [expr {$edge eq "south" || ($edge eq "east" && [$box yMax] <= $notch_y)}]
    } else {
      set group north
      set passed [expr {$edge eq "north" && [$box xMax] <= $notch_x}]
    }
    if {$passed} {
      dict incr sides $group
    } else {
      lappend strays "$name ($group) on $edge at [um [$box xMin]] [um [$box yMin]]"
    }
  }
  set figure "[dict get $sides links] link west, [dict get $sides vaults] vault south or east"
  rule vsw_top [expr {[llength $ports] > 0 && [llength $strays] == 0}] "pin sides" \
    "$figure, [dict get $sides north] north, [llength $strays] misplaced" $strays
  rule vsw_top [expr {[llength $notched] == 0}] "notch edges" "[llength $notched] pins" $notched
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "floorplan check: $failures of $rules rules failed"
  exit 1
}
puts "floorplan check: all $rules rules pass"
exit 0
