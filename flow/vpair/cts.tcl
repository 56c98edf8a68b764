# ============================================================================
# cts.tcl : vsw_vpair clock tree and setup repair at SS
# ============================================================================
source flow/common/corners.tcl
open_corner place SS
read_constraints func

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gates sized for the tree
# ----------------------------------------------------------------------------
# Synthesis maps every clock gate to SYNTH_CLOCK_GATE (ICGx1, RVT). Behind
# those weak gates the gated branches set the tree's insertion delay, and
# the tree builder delays the ungated registers to meet them. Upsized ahead
# of the tree, a trial on run V12's placement read clk_core at 229 to 265 ps
# (from 248 to 296) and the core-to-vault crossing skew at 62 ps (from 87)
# at SS on placement estimates, with ICGx4 SLVT; ICGx6p67DC read 85 ps. The
# divider's own gate stays as the RTL instantiates it.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set sized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SYNTH_CLOCK_GATE) && ![string match *.u_cell [$inst getName]]} {
    $inst swapMaster $gate_master
    incr sized
  }
}
puts "Clock gates sized to $::env(CTS_GATE_CELL): $sized"

# ----------------------------------------------------------------------------
# Register file clocks off the tree
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers that feed them. Their clock pins are taken off here
# and joined to the register tree once it is built.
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

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The divider's clock gate and buffer stay untouched by repair, but the tree
# builder must move the gate's clock pin onto a tree net.
unset_dont_touch [get_cells *.u_cell]

clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_UM) \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Divider clock gate at the root
# ----------------------------------------------------------------------------
# The tree builder sees the divider's gate as a clock gate with no tree below
# it and delays it like the other gates, which puts clk_vault about 600 ps
# behind clk_core. The gate is moved to the clk_core port net, the delay
# chain left without a load is removed, and the gate and its buffer are
# placed at the centre of the clk_vault tree's first buffers. The clk_vault
# tree then lands within the crossing skew limit of clk_core.
set root_net [[$block findBTerm clk_core] getNet]
set divider_gate   [$block findInst [get_full_name [get_cells -filter "ref_name =~ ICG*" *.u_cell]]]
set divider_buffer [$block findInst [get_full_name [get_cells -filter "ref_name =~ BUF*" *.u_cell]]]
set vault_net      [[$divider_buffer findITerm Y] getNet]
set gate_pin       [$divider_gate findITerm CLK]
set feed     [$gate_pin getNet]
$gate_pin disconnect
$gate_pin connect $root_net

set loads 0
set x 0
set y 0
foreach iterm [$vault_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lassign [[$iterm getInst] getLocation] u v
    set x [expr {$x + $u}]
    set y [expr {$y + $v}]
    incr loads
  }
}
set x [expr {$x / $loads}]
set y [expr {$y / $loads}]
$divider_gate   setLocation $x $y
$divider_buffer setLocation [expr {$x + [[$divider_gate getMaster] getWidth]}] $y

set removed 0
while {$feed ne $root_net && [llength [$feed getITerms]] == 1} {
  set driver [[$feed getFirstOutput] getInst]
  set input  [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $feed
  set feed $input
  incr removed
}
set_dont_touch [get_cells *.u_cell]

# ----------------------------------------------------------------------------
# Register file clocks on the register tree
# ----------------------------------------------------------------------------
# Each clock pin gets a leaf buffer of its own beside the macro, driven from
# the same net as the nearest leaf of its clock's ungated register tree, so
# that it is clocked with the registers that feed it (flow/common/sinks.tcl).
source flow/common/sinks.tcl
set macro_buffers {}
set hung [open $reports/cts_macro_clocks.txt w]
foreach entry $macro_clocks {
  lassign $entry iterm root
  set name "clkbuf_macro_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  regsub -all {[.\[\]]} $name _ name
  # The net takes its own name: a net named like an instance loses its
  # SPEF annotation in OpenSTA (STA-1652).
  lassign [add_macro_clock_buffer $iterm $root $name clknet_[string range $name 7 end]] buffer leaf parent
  lappend macro_buffers $buffer
  puts $hung [format "%-44s %-10s %-28s %s" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
    [$root getName] [$leaf getName] [$parent getName]]
}
puts $hung "\nDelay buffers removed ahead of the divider's clock gate: $removed"
close $hung

# ----------------------------------------------------------------------------
# Far registers onto the nearest leaf
# ----------------------------------------------------------------------------
# The rule and its reason are in flow/common/sinks.tcl (run V15: the
# clk_vault reset synchronizer 74 um from its leaf driver, 63.1 ps of clock
# pin slew at TT against 60).
move_far_registers $::env(CTS_SINK_REACH_UM) $reports/cts_sink_moves.txt

# ----------------------------------------------------------------------------
# Leaf buffers beside their registers
# ----------------------------------------------------------------------------
# The tree builder puts a branch's buffers on the branch points of its tree,
# which for a small gated branch can lie across a register file from the
# registers. In run V11 a BUFx12 at the foot of u_vault_b's register files
# drove ten registers 30 to 40 um away through the channel between them, and
# their clock pins saw 205 ps of slew at TT, where 60 is allowed. A buffer
# that drives registers alone and stands more than CTS_LEAF_REACH_UM outside
# the box of their clock pins is moved to the box's centre and legalized.
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}

set reach [expr {int($::env(CTS_LEAF_REACH_UM) * [$block getDbUnitsPerMicron])}]
set leaf_moves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box {}
  set only_registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkload* [$inst getName]]} {
      continue
    }
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      set only_registers 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    if {![llength $box]} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  if {!$only_registers || ![llength $box]} {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] u v
  set before [box_distance $u $v $box]
  if {$before > $reach} {
    lassign $box x0 y0 x1 y1
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    lappend leaf_moves [list $inst $net $box $before]
  }
}

# ----------------------------------------------------------------------------
# Reset synchronizer branch
# ----------------------------------------------------------------------------
# rst_core_n clears the clk_vault reset synchronizer asynchronously, and its
# release must follow clk_vault's edge there by the removal time. clk_vault
# reaches the synchronizer about 100 ps after clk_core, so the release missed
# removal by 74 ps at SS in run V10; in run V11 hold repair padded the port's
# net ahead of the whole reset tree instead, which cost 135 ps of setup on the
# synchronous resets. The synchronizer's two pins get a branch of their own
# through a delay cell, spending some of their 600 ps of recovery slack.
set sync_pins [get_pins u_vault_reset_sync.*/RESETN]
if {[llength $sync_pins] != 2} {
  error "found [llength $sync_pins] reset synchronizer pins, not 2"
}
insert_buffer -buffer_cell $::env(CTS_RESET_DELAY_CELL) -net [get_nets -of_objects [lindex $sync_pins 0]] \
  -load_pins $sync_pins -buffer_name reset_sync_delay -net_name reset_sync_delay_net
detailed_placement

set moved [open $reports/cts_leaf_moves.txt w]
puts $moved [format "%-36s %-36s %10s %10s" buffer net "before um" "after um"]
foreach move $leaf_moves {
  lassign $move inst net box before
  lassign [$inst getLocation] u v
  puts $moved [format "%-36s %-36s %10.1f %10.1f" [$inst getName] [$net getName] \
    [expr {$before / double([$block getDbUnitsPerMicron])}] \
    [expr {[box_distance $u $v $box] / double([$block getDbUnitsPerMicron])}]]
}
puts $moved "\n[llength $leaf_moves] leaf buffers moved"
close $moved

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
read_built_constraints func
check_constraints

# ----------------------------------------------------------------------------
# Delay chains trimmed
# ----------------------------------------------------------------------------
# The tree builder delays each clock's ungated registers by a chain of
# buffers to meet its gated ones. On clk_vault the chain overshoots by about
# 70 ps, which would open the crossing skew. Each chain is shortened until
# the registers below it sit within half a buffer of the clock's other
# registers.
proc sinks_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        lappend found [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set trimmed [open $reports/cts_delay_chains.txt w]
puts $trimmed [format "%-10s %6s %8s %10s %10s" clock chain removed "below (ps)" "other (ps)"]
foreach clock {clk_core clk_vault} root [list $root_net $vault_net] {
  set chain {}
  set net $root
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match delaybuf_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || ($net ne $root && [llength [$net getITerms]] != 2)} {
      break
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  if {![llength $chain]} {
    continue
  }

  set latencies [dict get [clock_latencies] $clock]
  set below     [lmap pin [sinks_below $net] {
    if {![dict exists $latencies $pin]} continue
    set pin
  }]
  set below_ps  [mean_of [lmap pin $below {dict get $latencies $pin}]]
  set other_ps  [mean_of [lmap {pin latency} $latencies {
    if {$pin in $below} continue
    set latency
  }]]
  set remove    [expr {min([llength $chain], max(0, int(round(($below_ps - $other_ps) / $::env(CTS_DELAY_STEP_PS)))))}]
  if {$remove > 0} {
    set keep [lindex $chain $remove]
    set head [expr {$keep eq "" ? $net : [[$keep findITerm A] getNet]}]
    foreach iterm [$head getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $root
      }
    }
    foreach inst [lrange $chain 0 [expr {$remove - 1}]] {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
  }
  puts $trimmed [format "%-10s %6d %8d %10.1f %10.1f" $clock [llength $chain] $remove $below_ps $other_ps]
}
close $trimmed
detailed_placement
estimate_parasitics -placement

# A macro buffer pulls a long wire from its parent net and can land a buffer
# delay behind the registers. Such a buffer is driven one level higher.
set latencies [clock_latencies]
set raised 0
foreach buffer $macro_buffers {
  set macro [lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    set iterm
  }] 0]
  set pin   [string map {\\ ""} "[[$macro getInst] getName]/[[$macro getMTerm] getName]"]
  foreach clock {clk_core clk_vault} {
    if {![dict exists $latencies "$clock macros" $pin]} {
      continue
    }
    set mean [mean_of [dict values [dict get $latencies $clock]]]
    set late [expr {[dict get $latencies "$clock macros" $pin] - $mean}]
    set feed [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$late > $::env(CTS_DELAY_STEP_PS) && $feed ne "NULL" && [[$feed getInst] findITerm A] ne "NULL"} {
      set above [[[$feed getInst] findITerm A] getNet]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $above
      incr raised
    }
  }
}
set hung [open $reports/cts_macro_clocks.txt a]
puts $hung "Macro clock buffers driven one level higher: $raised"
close $hung
estimate_parasitics -placement

write_clock_report $reports/cts_tree_clocks.txt
write_slack_summary $reports/cts_tree_slack.txt "SS, tree"

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_slack_summary $reports/cts_setup_slack.txt "SS, repaired"
puts [exec cat $reports/cts_tree_clocks.txt $reports/cts_setup_slack.txt]

write_db $build/cts_setup.odb
