# ============================================================================
# hold.tcl : vsw_top hold repair at one corner, one mode
# ============================================================================
source flow/top/corners.tcl
set mode   $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set tag    [expr {$corner eq "FF" ? "" : "_[string tolower $corner]"}]
open_top_corner $::env(HOLD_FROM) $corner

# The kit's delay cells (HB*xp67) fall under the flow's bar on weak cells,
# but give hold repair two to three times a buffer's delay for its area.
unset_dont_use $::env(TOP_CTS_HOLD_CELLS)

estimate_parasitics -placement
read_top_built_constraints $mode
# In shift mode OpenSTA passes no edge through the link divider's gate with
# its enable held by test_mode, so check_setup reports the clk_link
# registers' paths as unclocked; sign-off's constrained check judges the
# shift constraints.
if {$mode eq "func"} {
  check_top_constraints
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# FF is repaired first. At FF repair cannot see setup at SS; the SS report
# that follows shows what the delay cells cost there. SS is repaired next,
# with its own setup in view: the link inputs' registers sit about 350 ps
# behind the clk_core pin at SS, against a minimum input delay of 250 ps on
# the ideal vclk_link, so run T16's global routes missed hold at SS on 511
# of them while FF passed. Shift mode is repaired after func, at FF and then
# SS: in shift mode clk_fab is clk_core through the test clock mux and
# arrives far behind the clk_core registers, and run T16 missed hold by up to
# 229.4 ps at SS on 41 clk_core-to-clk_fab endpoints (u_cfg_ctl.fab_ack into
# ahb_if's synchronizer the worst), which func mode does not time. That
# repair leaves the clk_link registers untimed (see below); sign-off times
# them.
# In shift mode the paths from clk_fab's registers (the test clock mux's
# branch, TOP_CTS_SHIFT_FAB_REGISTERS) into the clk_core tree take
# TOP_CTS_SHIFT_FAB_HOLD_PS more hold margin, as extra hold uncertainty at
# their capture clock pins, since the repair on the routes reads func mode
# alone (see TOP_CTS_SHIFT_FAB_HOLD_PS in flow/top.mk).
set margin $::env(TOP_CTS_HOLD_MARGIN_PS)
if {$mode eq "shift"} {
  set fab_registers {}
  foreach cell [all_registers -cells] {
    foreach pattern $::env(TOP_CTS_SHIFT_FAB_REGISTERS) {
      if {[string match $pattern [get_full_name $cell]]} {
        lappend fab_registers $cell
        break
      }
    }
  }
  if {![llength $fab_registers]} {
    error "no register matches TOP_CTS_SHIFT_FAB_REGISTERS ($::env(TOP_CTS_SHIFT_FAB_REGISTERS))"
  }
  set capture_pins {}
  foreach path [find_timing_paths -from $fab_registers -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
    set inst [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$inst eq "" || [lsearch -exact $fab_registers $inst] >= 0} {
      continue
    }
    lappend capture_pins {*}[get_pins -of_objects $inst -filter "is_clock == 1"]
  }
  set capture_pins [lsort -unique $capture_pins]
  set sdc [read [set file [open constraints/vsw_top.shift.sdc r]]]
  close $file
  if {![regexp -line {^set_clock_uncertainty -hold\s+([0-9.]+)\s+\[get_clocks clk_core\]} $sdc -> uncertainty]} {
    error "no clk_core hold uncertainty found in constraints/vsw_top.shift.sdc"
  }
  set_clock_uncertainty -hold [expr {$uncertainty + $::env(TOP_CTS_SHIFT_FAB_HOLD_PS)}] $capture_pins
  puts "Shift mode: [llength $capture_pins] capture clock pins of [llength $fab_registers] clk_fab registers take $::env(TOP_CTS_SHIFT_FAB_HOLD_PS) ps more hold margin"
}
# At FF the tree stage's setup guard (written at SS by cts.tcl, see
# guarded_hold_repair) keeps delay cells off nets with little setup room at
# SS; at SS repair sees its own setup.
write_slack_summary $reports/cts_hold_${mode}${tag}_before.txt "$corner $mode, before"
if {$corner eq "FF"} {
  set missing [guarded_hold_repair $reports/cts_guard_nets.txt $margin \
                 -max_buffer_percent $::env(TOP_CTS_HOLD_BUFFER_PCT)]
  if {$missing} {
    error "$missing nets of the setup guard are not in the database"
  }
} elseif {[catch {repair_timing -hold -hold_margin $margin \
                    -max_buffer_percent $::env(TOP_CTS_HOLD_BUFFER_PCT) -verbose} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_slack_summary $reports/cts_hold_${mode}${tag}_after.txt "$corner $mode, repaired"
puts [exec cat $reports/cts_hold_${mode}${tag}_before.txt $reports/cts_hold_${mode}${tag}_after.txt]

write_db $build/$::env(HOLD_TO).odb
