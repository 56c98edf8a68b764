# ============================================================================
# eco_guard.tcl : vsw_top nets that the routed hold repair may not delay
# ============================================================================
# Run from the repair on the routes (eco.tcl) as a process of its own, since a
# session holds one corner: it loads the routed database at SS with the
# repair's extraction and lists every net whose driver's worst setup slack
# in func mode is under TOP_ECO_SETUP_GUARD_PS. The repair at FF marks those
# nets dont_touch, so that its delay cells go nearer the hold-failing loads.
# In run T24 the repair at FF put an HB4xp67 (108 ps at SS) on the output of
# u_lnk_rx3.rd_ptr[0] ahead of a 39-load buffer, and setup at SS missed by
# 68.7 ps on 73 endpoints behind it.
#
# GUARD_DB, GUARD_SPEF and GUARD_OUT name the database, its parasitics and
# the list written, one net a line, in the timer's names.
source flow/top/corners.tcl
read_db $::env(GUARD_DB)
read_top_corner SS
set_parasitics
set_dont_use $::env(FLOW_DONT_USE)
read_spef $::env(GUARD_SPEF)
read_top_built_constraints func
check_top_constraints

set guard $::env(TOP_ECO_SETUP_GUARD_PS)
# A port's net bears the port's name.
set guarded [dict create]
set timed 0
foreach kind {pin port} {
  if {$kind eq "pin"} {
    set drivers [get_pins -of_objects [get_cells *] -filter "direction == output"]
  } else {
    set drivers [get_ports -filter "direction == input"]
  }
  if {[llength $drivers] == 0} {
    error "no driver ${kind}s found"
  }
  foreach driver $drivers {
    set slack [get_property $driver slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    incr timed
    if {$slack < $guard} {
      set net [expr {$kind eq "pin" ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet [get_full_name $driver]]}]
      if {$net ne ""} {
        dict set guarded [get_full_name $net] $slack
      }
    }
  }
}
if {$timed == 0} {
  error "no driver pin has a setup slack: the constraints or parasitics did not load"
}
set out [open $::env(GUARD_OUT) w]
foreach name [dict keys $guarded] {
  puts $out $name
}
close $out
puts [format "Setup guard at SS: %d of %d timed driver pins' nets under %.1f ps (worst %.1f ps)" \
  [dict size $guarded] $timed $guard [sta::time_sta_ui [sta::worst_slack_cmd max]]]
