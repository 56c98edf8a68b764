# ============================================================================
# pin_eco.tcl : vsw_top pins off strap tracks on the routed database
# ============================================================================
# A pin that lies on a strap's track cannot leave the edge on its own layer,
# and the router then turns its wire on the layer above, beside that layer's
# last strap. Each port whose net the routed repair's report lists with a
# violation, and whose pin lies on a strap's track, moves to the nearest free
# track of its edge's pin layers, and its wire is redrawn to the new pin.
source flow/top/open.tcl
source flow/top/pins.tcl
read_db $build/eco.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set reach [expr {round(2.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Ports with violations
# ----------------------------------------------------------------------------
# The router writes no report when it leaves no violation, as eco.tcl counts.
set report $reports/eco_drc.rpt
set text ""
if {[file exists $report]} {
  set text [exec cat $report]
}
set nets [dict create]
foreach line [split $text \n] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
      dict set nets $name 1
    }
  }
}

set tech   [ord::get_db_tech]
set sites  [dict create]
set sizes  [dict create]
set straps [dict create]
foreach name [concat $::env(TOP_PIN_LAYERS_NS) $::env(TOP_PIN_LAYERS_EW)] {
  dict set sites  $name [dict create]
  dict set straps $name [layer_straps [$tech findLayer $name]]
}
foreach {bterm box} [signal_pins] {
  set name [[$box getTechLayer] getName]
  if {![dict exists $sites $name]} continue
  dict set sites $name [$bterm getName] \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set sizes $name [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
}

set moves {}
foreach {bterm box} [signal_pins] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![dict exists $nets [$net getName]]} continue
  set layer [$box getTechLayer]
  set name  [$layer getName]
  if {$name ni $::env(TOP_PIN_STRAP_LAYERS)} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {![pin_on_strap [dict get $straps $name] $vertical $x $y [expr {1.5 * [$layer getPitch]}] $reach]} continue
  # The pins are packed along the edges, so a pin that finds no free track
  # of its own layer takes the edge's other pin layer.
  set layers [expr {$vertical ? $::env(TOP_PIN_LAYERS_NS) : $::env(TOP_PIN_LAYERS_EW)}]
  set site {}
  foreach target [concat $name [lsearch -all -inline -not $layers $name]] {
    set site [free_pin_site [$bterm getName] [$tech findLayer $target] $x $y \
                [dict get $straps $target] [dict get $sites $target] $reach]
    if {$site ne ""} break
  }
  if {$site eq ""} {
    error "pin [$bterm getName] on $name lies on a strap and has no free track within 20 pitches on [join $layers {, }]"
  }
  lappend moves $bterm $box $target $site
  dict set sites $target [$bterm getName] $site
}

# ----------------------------------------------------------------------------
# Move and redraw
# ----------------------------------------------------------------------------
# A router started afresh on this database kept the routes but reported 949
# spacing violations on M1 and M2 that its passes did not clear, so the nets
# are redrawn here. Each net's wire must already run on the new pin's
# layer and track up to the band beside the edge (run T31: on M7, whose
# wire turned onto M6 above the M6 strap to reach the M5 pin). The shapes
# in that band go, and the wire on the new track runs on to the pin.
proc def_net_paths {def name} {
  set file [open $def r]
  set paths {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*- (\S+) } $line -> net] && $net eq $name && [gets $file next] >= 0
          && [string match *ROUTED* $next]} {
        set inside 1
        set line $next
      } else {
        continue
      }
    }
    set body [string trim [regsub {^\s*(\+ ROUTED|NEW)\s+} $line {}]]
    set done [regexp {;\s*$} $body]
    set body [string trim [regsub {;\s*$} $body {}]]
    if {$body ne ""} {
      lappend paths $body
    }
    if {$done} break
  }
  close $file
  if {!$inside} {
    error "pin repair: no routed net $name in $def"
  }
  return $paths
}

# One DEF path as {layer points via rect}, with '*' resolved.
proc parse_path {path} {
  if {![regexp {^(\S+)\s+(.*)$} $path -> layer rest]} {
    error "pin repair: unparsed path '$path'"
  }
  set points {}
  set via  ""
  set rect {}
  set last_x ""
  set last_y ""
  while {[regexp {^\(\s*(\S+)\s+(\S+)\s*(\S*)\s*\)\s*(.*)$} $rest -> px py ext rest]} {
    if {$px eq "*"} { set px $last_x }
    if {$py eq "*"} { set py $last_y }
    lappend points [list $px $py $ext]
    set last_x $px
    set last_y $py
  }
  set rest [string trim $rest]
  if {[regexp {^RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)$} $rest -> x0 y0 x1 y1]} {
    set rect [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^(\S+)$} $rest -> via]} {
  } elseif {$rest ne ""} {
    error "pin repair: unparsed path '$path'"
  }
  return [list $layer $points $via $rect]
}

set lines {}
if {[llength $moves] > 0} {
  set def $reports/pins_before.def
  write_def $def
  set tech [ord::get_db_tech]
  foreach {bterm box target site} $moves {
    lassign $site tx ty
    set name   [[$box getTechLayer] getName]
    set net    [$bterm getNet]
    set layer  [$tech findLayer $target]
    set die    [$block getDieArea]
    set north  [expr {abs($ty - [$die yMax]) < $reach}]
    set south  [expr {abs($ty - [$die yMin]) < $reach}]
    if {!$north && !$south} {
      error "pin repair: [$bterm getName] is not on the north or south edge"
    }
    # The wire on the new track that reaches nearest the edge, and the band
    # between its end and the edge.
    set paths [lmap path [def_net_paths $def [$bterm getName]] {parse_path $path}]
    set trunk -1
    set reach_y ""
    set index -1
    foreach path $paths {
      incr index
      lassign $path path_layer points via rect
      if {$path_layer ne $target || [llength $points] != 2 || $via ne ""} continue
      lassign [lindex $points 0] x0 y0
      lassign [lindex $points 1] x1 y1
      if {$x0 != $tx || $x1 != $tx} continue
      set end [expr {$north ? max($y0, $y1) : min($y0, $y1)}]
      if {$reach_y eq "" || ($north ? $end > $reach_y : $end < $reach_y)} {
        set trunk $index
        set reach_y $end
      }
    }
    if {$trunk < 0 || abs($reach_y - $ty) > $reach} {
      error "pin repair: [$bterm getName] has no wire on $target at x [expr {$tx / double($dbu)}] near the edge"
    }

    set kept {}
    set dropped 0
    set index -1
    foreach path $paths {
      incr index
      lassign $path path_layer points via rect
      if {$index == $trunk} {
        lassign [lindex $points 0] x0 y0
        lassign [lindex $points 1] x1 y1
        set far [expr {$north ? min($y0, $y1) : max($y0, $y1)}]
        lappend kept [list $target [list [list $tx $far ""] [list $tx $ty ""]] "" {}]
        continue
      }
      set ys [lmap point $points {lindex $point 1}]
      set inner [expr {$north ? [tcl::mathfunc::min {*}$ys] : [tcl::mathfunc::max {*}$ys]}]
      if {$north ? $inner >= $reach_y : $inner <= $reach_y} {
        incr dropped
        continue
      }
      lappend kept $path
    }

    lappend lines [format "%-28s %-3s %10.3f %10.3f -> %-3s %10.3f %10.3f, %d shapes removed" [$bterm getName] $name \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      $target [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] $dropped]
    place_pin -pin_name [$bterm getName] -layer $target \
      -location [list [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}]] \
      -pin_size [dict get $sizes $target] \
      -force_to_die_boundary

    # Redraw
    odb::dbWire_destroy [$net getWire]
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $kept {
      lassign $path path_layer points via rect
      $encoder newPath [$tech findLayer $path_layer] ROUTED
      foreach point $points {
        lassign $point px py ext
        if {$ext eq ""} {
          $encoder addPoint $px $py
        } else {
          $encoder addPoint $px $py $ext
        }
      }
      if {$via ne ""} {
        set tech_via [$tech findVia $via]
        if {$tech_via eq "NULL"} {
          error "pin repair: via $via of [$bterm getName] is not a technology via"
        }
        $encoder addTechVia $tech_via
      }
      if {[llength $rect] == 4} {
        $encoder addRect {*}$rect
      }
    }
    $encoder end
  }
}

set summary [open $reports/pins_summary.txt w]
puts $summary [format "%-26s %10d" "pins moved" [llength $lines]]
puts $summary [format "%-26s %10d" "nets with violations" [dict size $nets]]
puts $summary [join $lines \n]
close $summary
puts [exec cat $reports/pins_summary.txt]
write_db $build/pins.odb
