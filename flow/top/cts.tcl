# ============================================================================
# cts.tcl : vsw_top clock trees and setup repair at SS
# ============================================================================
source flow/top/corners.tcl
open_top_corner place SS
read_top_constraints func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro and partition clocks off the tree
# ----------------------------------------------------------------------------
# The tree builder gives register files and partitions a macro tree of their
# own, clocked well apart from the registers. Their clock pins are taken off
# here. The register files join the register trees once these are built, and
# the partitions get a branch of their own.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

set partition_pins {}
foreach name {u_vp0 u_vp1 u_vp2 u_vp3} {
  set iterm [[$block findInst $name] findITerm clk_core]
  lappend partition_pins $iterm
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The link divider's gate and buffer stay untouched by repair, but the tree
# builder must move the gate's clock pin onto a tree net.
unset_dont_touch [get_cells {u_clk_div2.u_clock_gate.u_cell u_clk_div2.u_clock_buf.u_cell}]

clock_tree_synthesis \
  -root_buf $::env(TOP_CTS_ROOT_BUFFER) \
  -buf_list $::env(TOP_CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_UM) \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Leaf drivers beside their registers
# ----------------------------------------------------------------------------
# Where a leaf cluster straddles a register-file column, its centre falls on
# the macro and legalization puts the driver in the next channel. In run T18
# such drivers stood up to 25 um from their registers, and 75 link FIFO clock
# pins missed the 60 ps slew limit at TT. A driver farther than
# TOP_CTS_LEAF_REACH_UM from its registers' centre is moved onto the register
# nearest that centre, and legalized there with the rest of the tree.
set leaf_reach [expr {$::env(TOP_CTS_LEAF_REACH_UM) * $dbu}]
set moved_leaves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {![string match clknet_* [$net getName]] || $driver eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && [$master isSequential] && ![$master isBlock]
        && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  lassign [[$driver getInst] getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) <= $leaf_reach} {
    continue
  }
  set nearest [lindex [lsort -integer -index 2 [lmap sink $sinks {
    list {*}$sink [expr {abs([lindex $sink 0] - $centre_x) + abs([lindex $sink 1] - $centre_y)}]
  }]] 0]
  [$driver getInst] setLocation [lindex $nearest 0] [lindex $nearest 1]
  incr moved_leaves
}
puts "Leaf drivers moved to their registers: $moved_leaves"

# ----------------------------------------------------------------------------
# Root buffer at the port
# ----------------------------------------------------------------------------
# The port's driver is a BUFx4, too weak for the wire to the tree's first
# buffer, so a root buffer is placed beside the port.
set port     [$block findBTerm clk_core]
set port_box [$port getBBox]
set port_net [$port getNet]
set loads    [lmap iterm [$port_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  set iterm
}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CTS_ROOT_BUFFER)] clkbuf_port]
set root_net [odb::dbNet_create $block clk_core_root]
$root_net setSigType CLOCK
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root_net
}
$root setLocation [$port_box xMin] [expr {[$port_box yMin] - 4 * $dbu}]
$root setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# Divider clock gate at the port
# ----------------------------------------------------------------------------
# The tree builder sees the divider's gate as a clock gate with no tree below
# it and delays it like the other gates, which puts clk_link about 600 ps
# behind clk_core. The gate is moved to the port net ahead of the root buffer
# and placed beside it, and the delay chain left without a load is removed.
# Its buffer is upsized and placed beside it to drive the clk_link trunk, and
# a repeater halfway to the trunk's loads replaces about 250 um of bare wire.
proc add_clock_buffer {name master input x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

set divider_gate   [$block findInst u_clk_div2.u_clock_gate.u_cell]
set divider_buffer [$block findInst u_clk_div2.u_clock_buf.u_cell]
set link_net       [[$divider_buffer findITerm Y] getNet]

set gate_pin [$divider_gate findITerm CLK]
set feed     [$gate_pin getNet]
$gate_pin disconnect
$gate_pin connect $port_net

lassign [$root getLocation] root_x root_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$divider_gate   setLocation [expr {$root_x - 3 * $dbu}] [expr {$root_y - $row_height}]
$divider_buffer swapMaster [[ord::get_db] findMaster $::env(TOP_CTS_ROOT_BUFFER)]
$divider_buffer setLocation [expr {$root_x - 1 * $dbu}] [expr {$root_y - $row_height}]

set trunk_loads {}
set x 0
set y 0
foreach iterm [$link_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lassign [[$iterm getInst] getLocation] u v
    set x [expr {$x + $u}]
    set y [expr {$y + $v}]
    lappend trunk_loads $iterm
  }
}
set x [expr {($x / [llength $trunk_loads] + $root_x) / 2}]
set y [expr {($y / [llength $trunk_loads] + $root_y) / 2}]
set trunk [add_clock_buffer clkbuf_link_trunk $::env(TOP_CTS_ROOT_BUFFER) $link_net $x $y]
foreach iterm $trunk_loads {
  $iterm disconnect
  $iterm connect $trunk
}

# ----------------------------------------------------------------------------
# clk_link register tree delay
# ----------------------------------------------------------------------------
# The tree builder holds the ungated clk_link registers and register files
# behind a chain of delay buffers, to meet the gated ones. The last
# TOP_CTS_LINK_TRIM of them are bypassed, which pulls those sinks about 15 ps
# each towards clk_core and keeps every crossing within 80 ps.
set chain {}
set net   $trunk
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match delaybuf_* [[$iterm getInst] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    break
  }
  lappend chain $next
  set net [[$next findITerm Y] getNet]
}
foreach buffer [lrange $chain end-[expr {$::env(TOP_CTS_LINK_TRIM) - 1}] end] {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads  [lmap iterm [$output getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set iterm
  }]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

set removed 0
while {$feed ne $root_net && $feed ne $port_net && [llength [$feed getITerms]] == 1} {
  set driver [[$feed getFirstOutput] getInst]
  set input  [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $feed
  set feed $input
  incr removed
}

# ----------------------------------------------------------------------------
# Test clock mux without its delay chain
# ----------------------------------------------------------------------------
# In shift mode clk_fab is clk_core through the test clock mux. The tree
# builder took the mux's clk_core input for a sink and put a chain of delay
# buffers ahead of it (20 in run T18, about 230 ps at FF), so the fabric
# registers clocked about 220 ps after the clk_core registers, and shift
# mode took 137 hold cells at 195 ps each. The chain is removed, and the
# repair buffers on the wire to the mux stay.
set sink [[$block findInst u_fab_mux.u_cell] findITerm B1]
set mux_removed 0
while {1} {
  set net    [$sink getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    break
  }
  set inst [$driver getInst]
  if {[string match delaybuf_* [$inst getName]]} {
    set input [[$inst findITerm A] getNet]
    $sink disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $sink connect $input
    incr mux_removed
  } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && ![string match clkbuf_* [$inst getName]]} {
    set sink [$inst findITerm A]
  } else {
    break
  }
}

# ----------------------------------------------------------------------------
# Partition branch
# ----------------------------------------------------------------------------
# A partition's registers sit about 200 ps behind its clk_core pin, so the
# pins get the fastest branch the floorplan allows. It leaves the port net by
# a buffer of its own, so that it does not wait on the root net's load, and
# drops to the band above the partitions. There each pin gets a line of its
# own, driven by its own buffer, with repeaters spaced evenly wherever the
# pin lies farther than TOP_CTS_REPEATER_UM from the drop. One buffer that
# drove all four lines (run T14) carried 250 um of wire and put the near pins
# at 147 ps; with a line each they arrive at about 136 ps (tree stage,
# placement estimates). Each pin loads its leaf with about 24 fF, so it gets
# a leaf buffer of its own.
set pins   {}
set band_y 0
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pins [list $x $y $iterm]
  set band_y [expr {max($band_y, $y + 3 * $dbu)}]
}

set master    $::env(TOP_CTS_ROOT_BUFFER)
set reach     [expr {$::env(TOP_CTS_REPEATER_UM) * $dbu}]
set tap_x     [$port_box xMin]
set head      [add_clock_buffer clkbuf_partitions $master $port_net $tap_x [expr {[$port_box yMin] - 8 * $dbu}]]
set repeaters 0
set line_nets [list $head]
foreach pin $pins {
  lassign $pin x y iterm
  set name [[$iterm getInst] getName]
  set net  [add_clock_buffer clkbuf_${name}_band $master $head $tap_x $band_y]
  lappend line_nets $net
  set stages [expr {int(ceil(abs($x - $tap_x) / double($reach))) - 1}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [add_clock_buffer clkbuf_partitions_[incr repeaters] $master $net \
               [expr {$tap_x + ($x - $tap_x) * $stage / ($stages + 1)}] $band_y]
    lappend line_nets $net
  }
  set leaf [add_clock_buffer clkbuf_$name $::env(TOP_CTS_LEAF_BUFFER) $net $x [expr {$y + 2 * $dbu}]]
  $iterm connect $leaf
  lappend line_nets $leaf
}

# The line's wires, not its buffers, set its delay: in run T22 the drop and
# the two band segments to u_vp0 took 63 of its pin's 186.8 ps (routed, SS),
# and u_vp0 and u_vp3 set the clock's span across the hierarchy (107.7 ps
# against 100). The line's nets keep twice the spacing on the clock layers,
# which cuts their coupling capacitance. They keep the default width: the
# kit allows on M4 to M7 only the widths of its width table (0.024, then
# 0.12 um and up on M4 and M5), and at twice the width (run T23's first
# detailed route) the line's bends broke the rectangle-only rule and the
# wide-metal spacing in 48 of the router's 59 violations after five passes.
set ndr_spaces {}
foreach layer [split $::env(TOP_CTS_LINE_NDR_LAYERS)] {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend ndr_spaces $layer [expr {2 * [$tech_layer getSpacing] / double($dbu)}]
}
create_ndr -name partition_line -spacing $ndr_spaces
foreach net $line_nets {
  assign_ndr -ndr partition_line -net [$net getName]
}
puts "Partition line nets at twice the spacing: [llength $line_nets]"

# ----------------------------------------------------------------------------
# Register file clocks on the register trees
# ----------------------------------------------------------------------------
# Each clock pin gets a leaf buffer of its own beside the macro, driven from
# the same net as the nearest leaf of its clock's register tree, so that it is
# clocked with the registers that feed it or read it (flow/common/sinks.tcl).
source flow/common/sinks.tcl
set macro_buffers {}
set hung [open $reports/cts_macro_clocks.txt w]
foreach entry $macro_clocks {
  lassign $entry iterm root
  if {$root eq $root_net || [$root getName] eq "clk_core"} {
    set root $root_net
  } else {
    set root $link_net
  }
  set name "clkbuf_macro_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  regsub -all {[.\[\]]} $name _ name
  lassign [add_macro_clock_buffer $iterm $root $name ${name}_net] buffer leaf parent
  lappend macro_buffers $buffer
  puts $hung [format "%-44s %-10s %-28s %s" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
    [$root getName] [$leaf getName] [$parent getName]]
}
puts $hung "\nDelay buffers removed ahead of the divider's clock gate: $removed"
puts $hung "Delay buffers removed ahead of the test clock mux: $mux_removed"
puts $hung "Leaf drivers moved to their registers: $moved_leaves"
close $hung
set_dont_touch [get_cells {u_clk_div2.u_clock_gate.u_cell u_clk_div2.u_clock_buf.u_cell}]
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
read_top_built_constraints func
check_top_constraints

# ----------------------------------------------------------------------------
# Register file clocks raised
# ----------------------------------------------------------------------------
# A macro's buffer pulls a long wire from its parent net, and the first tree
# put the register files 90 ps behind the registers that feed them, which
# showed as hold misses at their data pins. A buffer later than its clock's
# mean by more than a buffer delay is driven one level higher, twice at most.
set raised 0
for {set round 0} {$round < 2} {incr round} {
  set latencies [clock_latencies]
  foreach buffer $macro_buffers {
    set macro [lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      set iterm
    }] 0]
    set pin [string map {\\ ""} "[[$macro getInst] getName]/[[$macro getMTerm] getName]"]
    foreach clock {clk_core clk_link} {
      if {![dict exists $latencies "$clock macros" $pin]} {
        continue
      }
      set values [dict values [dict get $latencies $clock]]
      set mean   [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      set late   [expr {[dict get $latencies "$clock macros" $pin] - $mean}]
      set feed   [[[$buffer findITerm A] getNet] getFirstOutput]
      if {$late > 20 && $feed ne "NULL" && [string match clkbuf_* [[$feed getInst] getName]]} {
        set above [[[$feed getInst] findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $above
        incr raised
      }
    }
  }
  estimate_parasitics -placement
}
set hung [open $reports/cts_macro_clocks.txt a]
puts $hung "Macro clock buffers driven one level higher: $raised"
close $hung

# ----------------------------------------------------------------------------
# Far registers onto a nearer leaf
# ----------------------------------------------------------------------------
# A leaf's far registers see the slew of its long wire: in run T24 a trim
# buffer, which stands at its leaf's driver and takes the leaf's registers
# wherever they lie, drove u_lnk_tx0.rd_ptr_seen[5] 57 um away, and 12 clock
# pins saw up to 69.3 ps of slew at TT against 60. The partition's rule
# (flow/common/sinks.tcl) hangs each register further than
# TOP_CTS_SINK_REACH_UM from its leaf's driver on a nearer leaf of the same
# root and depth, or moves it beside its driver. It runs on the built leaves
# before the trim rounds, so that the trim buffers take only near registers
# and the rounds judge each register where it stays: run T26 ran it after
# them, and the two registers that it moved beside their trim buffer
# (u_rs_xbar.rs_crd[3] and u_rs_xbar.g_link[0].space[3], beside
# clkbuf_trim_694) became the top's earliest at 295.6 ps, with that leaf's
# other registers about 11 ps earlier than in run T24, which took clk_core
# across the hierarchy to 104.4 ps at SS.
set hung [open $reports/cts_macro_clocks.txt a]
puts $hung "Registers moved to a nearer leaf: [move_far_registers $::env(TOP_CTS_SINK_REACH_UM) $reports/cts_sink_moves.txt]"
close $hung
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early clk_core leaves delayed
# ----------------------------------------------------------------------------
# The tree builder spread the top's clk_core registers over 274 to 341 ps
# (run T14), while the partitions' registers lie about 200 ps behind their
# pins at 136 to 178 ps, so the skew across the hierarchy was about 180 ps
# and the clk_link-to-clk_core crossings 85 ps. Each leaf net with a top
# clk_core register earlier than TOP_CTS_TRIM_MIN_PS gets a buffer between
# its driver and its registers, unless its latest register is already later
# than TOP_CTS_TRIM_CEILING_PS; the loads that are not top clk_core registers
# stay on the driver. Each round adds at most one buffer to a net. With the
# leaf drivers moved to their registers, three rounds left 1,050 registers
# under 340 ps (run T20's first tree), so TOP_CTS_TRIM_ROUNDS are run.
set trimmed 0
for {set round 0} {$round < $::env(TOP_CTS_TRIM_ROUNDS)} {incr round} {
  set core [dict get [clock_latencies] clk_core]
  set early [dict create]
  set late  [dict create]
  dict for {pin latency} $core {
    if {[regexp {^u_vp[0-9]+/} $pin]} {
      continue
    }
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {$latency < $::env(TOP_CTS_TRIM_MIN_PS)} {
      dict set early $net 1
    }
    if {![dict exists $late $net] || [dict get $late $net] < $latency} {
      dict set late $net $latency
    }
  }
  set count 0
  foreach name [dict keys $early] {
    if {[dict get $late $name] > $::env(TOP_CTS_TRIM_CEILING_PS)} {
      continue
    }
    set net    [$block findNet $name]
    set driver [$net getFirstOutput]
    set loads  [lmap iterm [$net getITerms] {
      set pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm getIoType] ne "INPUT" || ![dict exists $core $pin]} continue
      set iterm
    }]
    if {$driver eq "NULL" || [llength $loads] == 0} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set buffer_net [add_clock_buffer clkbuf_trim_[incr trimmed] $::env(TOP_CTS_TRIM_BUFFER) $net $x $y]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    incr count
  }
  puts "Early clk_core leaves delayed, round $round: $count"
  if {$count == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set hung [open $reports/cts_macro_clocks.txt a]
puts $hung "Early clk_core leaf nets delayed: $trimmed"
close $hung

# ----------------------------------------------------------------------------
# Partition reset registers delayed
# ----------------------------------------------------------------------------
# The registers that drive the partitions' rst_core_n launch the only top
# clk_core paths into the partitions' clk_vault domain, the release of each
# vault reset synchronizer. Those sinks lie about 450 ps behind the top's
# pin, so in run T16 this crossing spanned 146.6 ps at SS against 100 with
# the registers at about 300 ps. Each register whose clock arrives earlier
# than TOP_CTS_LATE_MIN_PS gets a delay buffer of its own.
# Instance names in the database escape their brackets; the timer's don't.
proc late_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $::env(TOP_CTS_LATE_REGISTERS) {
      if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend found [list "$name/[[$iterm getMTerm] getName]" $iterm]
          }
        }
      }
    }
  }
  return $found
}

# A delay buffer adds about 25 ps at once, which put the register at 396 ps
# in run T21's first tree, past the ceiling. So the buffer's input is then
# moved to the top clk_core leaf within TOP_CTS_LATE_REACH_UM whose registers
# arrive that much earlier than the middle of TOP_CTS_LATE_MIN_PS to
# TOP_CTS_LATE_MAX_PS, among the leaves of the same root: the net above the
# buffers, the port's or a clock gate's. In run T24 the leaf chosen lay
# behind a clock gate, so that rst_part_n[0] (which synthesis merged with the
# top's rst_core_n) took only the gate's enabled edges; sign-off's equiv and
# rtl checks and every gate-level run failed on it.
proc clock_root {net} {
  return [lindex [leaf_root $net] 0]
}
proc leaf_latest {core} {
  set latest [dict create]
  dict for {pin latency} $core {
    if {[regexp {^u_vp[0-9]+/} $pin]} {
      continue
    }
    set name [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {![dict exists $latest $name] || [dict get $latest $name] < $latency} {
      dict set latest $name $latency
    }
  }
  return $latest
}

# Since the trim rounds put the top's clk_core leaves at TOP_CTS_TRIM_MIN_PS
# or later, a leaf near the register often arrives within the window by
# itself, while a delay buffer on any leaf overshoots it: in the first tree
# with the far-register rule ahead of the trim rounds, rst_part_n[0] read
# 386.0 ps behind a delay buffer on the best leaf within reach, and 363.6 ps
# hung directly on a leaf 2 um away. So a register outside the window is
# first hung on the nearest leaves of its own root within
# TOP_CTS_LATE_REACH_UM whose latest register lies in the window, up to
# three of them tried and measured, and only a register still earlier than
# the window gets a delay buffer.
set late_direct 0
set core [dict get [clock_latencies] clk_core]
foreach entry [late_registers] {
  lassign $entry pin iterm
  if {![dict exists $core $pin]} {
    continue
  }
  set latency [dict get $core $pin]
  if {$latency >= $::env(TOP_CTS_LATE_MIN_PS) && $latency <= $::env(TOP_CTS_LATE_MAX_PS)} {
    continue
  }
  set home   [$iterm getNet]
  set root   [clock_root $home]
  set reach  [expr {$::env(TOP_CTS_LATE_REACH_UM) * $dbu}]
  lassign [[$iterm getInst] getLocation] x y
  set near {}
  dict for {name arrival} [leaf_latest $core] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq $home || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    if {$arrival < $::env(TOP_CTS_LATE_MIN_PS) || $arrival > $::env(TOP_CTS_LATE_MAX_PS)} {
      continue
    }
    if {[string match clkbuf_late_* [[[$net getFirstOutput] getInst] getName]] || [clock_root $net] ne $root} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$distance <= $reach} {
      lappend near [list $net $distance]
    }
  }
  set placed 0
  foreach candidate [lrange [lsort -integer -index 1 $near] 0 2] {
    $iterm disconnect
    $iterm connect [lindex $candidate 0]
    estimate_parasitics -placement
    set latency [dict get [clock_latencies] clk_core $pin]
    puts [format "Partition reset register %s on %s: %.1f ps" $pin [[lindex $candidate 0] getName] $latency]
    if {$latency >= $::env(TOP_CTS_LATE_MIN_PS) && $latency <= $::env(TOP_CTS_LATE_MAX_PS)} {
      set placed 1
      incr late_direct
      break
    }
  }
  if {!$placed} {
    $iterm disconnect
    $iterm connect $home
    estimate_parasitics -placement
  }
}

set late_buffers 0
set core [dict get [clock_latencies] clk_core]
foreach entry [late_registers] {
  lassign $entry pin iterm
  if {![dict exists $core $pin] || [dict get $core $pin] >= $::env(TOP_CTS_LATE_MIN_PS)} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set buffer_net [add_clock_buffer clkbuf_late_[incr late_buffers] $::env(TOP_CTS_TRIM_BUFFER) [$iterm getNet] $x $y]
  $iterm disconnect
  $iterm connect $buffer_net
}
detailed_placement
estimate_parasitics -placement

set late_reach [expr {$::env(TOP_CTS_LATE_REACH_UM) * $dbu}]
set late_middle [expr {($::env(TOP_CTS_LATE_MIN_PS) + $::env(TOP_CTS_LATE_MAX_PS)) / 2.0}]
set late_moved 0
for {set round 0} {$round < 3} {incr round} {
  set core   [dict get [clock_latencies] clk_core]
  set latest [leaf_latest $core]
  set count  0
  foreach entry [late_registers] {
    lassign $entry pin iterm
    set driver [[$iterm getNet] getFirstOutput]
    if {![dict exists $core $pin] || $driver eq "NULL" || ![string match clkbuf_late_* [[$driver getInst] getName]]} {
      continue
    }
    set latency [dict get $core $pin]
    if {$latency >= $::env(TOP_CTS_LATE_MIN_PS) && $latency <= $::env(TOP_CTS_LATE_MAX_PS)} {
      continue
    }
    set input  [[$driver getInst] findITerm A]
    set source [get_full_name [get_nets -of_objects [get_pins [string map {\\ {}} "[[$driver getInst] getName]/A"]]]]
    if {![dict exists $latest $source]} {
      continue
    }
    set wanted [expr {[dict get $latest $source] - ($latency - $late_middle)}]
    set root   [clock_root [$input getNet]]
    lassign [[$driver getInst] getLocation] x y
    set best ""
    set best_error 0
    dict for {name arrival} $latest {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || $net eq [$iterm getNet]} {
        continue
      }
      if {[clock_root $net] ne $root} {
        continue
      }
      lassign [[[$net getFirstOutput] getInst] getLocation] u v
      set error [expr {abs($arrival - $wanted)}]
      if {abs($u - $x) + abs($v - $y) <= $late_reach && ($best eq "" || $error < $best_error)} {
        set best       $net
        set best_error $error
      }
    }
    if {$best ne "" && $best ne [$input getNet]} {
      $input disconnect
      $input connect $best
      incr count
      incr late_moved
    }
  }
  puts "Partition reset register buffers moved, round $round: $count"
  if {$count == 0} {
    break
  }
  estimate_parasitics -placement
}
set core  [dict get [clock_latencies] clk_core]
set found 0
set hung  [open $reports/cts_macro_clocks.txt a]
foreach entry [late_registers] {
  lassign $entry pin iterm
  if {[dict exists $core $pin]} {
    puts $hung [format "Delayed register %-36s %7.1f ps" $pin [dict get $core $pin]]
    incr found
  }
}
foreach entry [late_registers] {
  lassign $entry pin iterm
  if {[clock_root [$iterm getNet]] ne [clock_root [[$block findBTerm clk_core] getNet]]} {
    error "$pin is clocked from [clock_root [$iterm getNet]], not from the clk_core port without a gate"
  }
}
puts $hung "Partition reset registers hung on another leaf without a buffer: $late_direct"
puts $hung "Partition reset register buffers moved to another leaf: $late_moved"
puts $hung "Delay buffers of the partition reset registers: $late_buffers"
close $hung
if {$found == 0} {
  error "no clk_core register matches TOP_CTS_LATE_REGISTERS ($::env(TOP_CTS_LATE_REGISTERS))"
}

write_db $build/cts_tree.odb
write_top_clock_report $reports/cts_tree_clocks.txt SS
write_slack_summary $reports/cts_tree_slack.txt "SS, tree"
puts [exec cat $reports/cts_tree_clocks.txt $reports/cts_tree_slack.txt]

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(TOP_CTS_SETUP_MARGIN_PS) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_slack_summary $reports/cts_setup_slack.txt "SS, repaired"
puts [exec cat $reports/cts_setup_slack.txt]
write_setup_guard $reports/cts_guard_nets.txt

write_db $build/cts_setup.odb
