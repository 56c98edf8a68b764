# ============================================================================
# cts.tcl : vsw_vpair clock tree and setup repair at SS
# ============================================================================
source flow/common/corners.tcl
open_corner place SS
read_constraints func

set block [ord::get_db_block]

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
# that it is clocked with the registers that feed it.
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

set macro_buffers {}
set hung [open $reports/cts_macro_clocks.txt w]
foreach entry $macro_clocks {
  lassign $entry iterm root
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
  set name   "clkbuf_macro_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  regsub -all {[.\[\]]} $name _ name
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  # The net takes its own name: a net named like an instance loses its
  # SPEF annotation in OpenSTA (STA-1652).
  set net    [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend macro_buffers $buffer
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts $hung [format "%-44s %-10s %-28s %s" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
    [$root getName] [$leaf getName] [$parent getName]]
}
puts $hung "\nDelay buffers removed ahead of the divider's clock gate: $removed"
close $hung
detailed_placement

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
