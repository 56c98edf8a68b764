# ============================================================================
# vault_derivation.tcl : partition vault budgets from the top's timing
# ============================================================================
source flow/signoff_own/session.tcl

file delete $results/derivation_$corner.txt
if {$::env(OWN_BLOCK_LIB) eq ""} {
  error "no timing view of vsw_vpair at $corner"
}
lassign [open_level $::env(OWN_DB) $::env(OWN_SPEF) $::env(OWN_BLOCK_LIB)] stage parasitics
if {![info exists ::clock_tree_built]} {
  error "$::env(OWN_DB) has no clock tree, so Lp cannot be measured"
}
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port delays of both levels' constraints
# ----------------------------------------------------------------------------
# Each file is evaluated in a child interpreter whose design commands only
# record what they are given, as in port_budgets.tcl, so the partition's
# budgets are read without its design.
proc record_delay {direction args} {
  set clock ""
  set sides {min max}
  set values {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -clock         { set clock [lindex $args [incr i]] }
      -reference_pin { incr i }
      -min           { set sides min }
      -max           { set sides max }
      -add_delay - -clock_fall - -rise - -fall - -network_latency_included - -source_latency_included {}
      default        { lappend values [lindex $args $i] }
    }
  }
  lassign $values delay objects
  if {[lindex $objects 0] eq "ports"} {
    foreach side $sides {
      lappend ::recorded [list $direction $clock $side $delay [lindex $objects 1]]
    }
  }
}

proc recorded_delays {sdc} {
  if {![file readable $sdc]} {
    error "constraints $sdc are missing"
  }
  set ::recorded {}
  set child [interp create]
  $child alias set_input_delay  record_delay input
  $child alias set_output_delay record_delay output
  $child eval {
    proc get_ports {args}  { return [list ports [lindex $args end]] }
    proc get_clocks {args} { return [lindex $args end] }
    proc all_inputs {args} { return [list ports *] }
    proc all_outputs {args} { return [list ports *] }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc source {args} {}
    proc unknown {args} {}
  }
  set in [open $sdc]
  set text [read $in]
  close $in
  if {[catch {$child eval $text} message]} {
    error "$sdc does not evaluate: $message"
  }
  interp delete $child
  return $::recorded
}

# The last delay that names a port wins, as in the timer. Every port must
# have one on vclk_vault, and all ports of a direction must agree.
proc vault_budgets {sdc ports} {
  set delays [recorded_delays $sdc]
  set found [dict create]
  foreach {name direction} $ports {
    set base [regsub {\[\d+\]$} $name ""]
    foreach side {min max} {
      set value ""
      foreach delay $delays {
        lassign $delay kind clock delay_side delay_value patterns
        if {$kind ne $direction || $delay_side ne $side} {
          continue
        }
        foreach pattern $patterns {
          if {[string match $pattern $base] || [string match $pattern $name]} {
            set value [list $clock $delay_value]
          }
        }
      }
      if {$value eq ""} {
        error "$sdc: $name has no $side $direction delay"
      }
      if {[lindex $value 0] ne "vclk_vault"} {
        error "$sdc: $name has its $side $direction delay on [lindex $value 0], not vclk_vault"
      }
      dict set found $direction $side [lindex $value 1] 1
    }
  }
  foreach direction {input output} {
    foreach side {min max} {
      if {![dict exists $found $direction $side]} {
        error "$sdc: no vault $direction carries a $side delay"
      }
      set values [dict keys [dict get $found $direction $side]]
      if {[llength $values] != 1} {
        error "$sdc: vault ${direction}s have differing $side delays ([join $values {, }])"
      }
      dict set found $direction $side [lindex $values 0]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Partition pins and their top ports
# ----------------------------------------------------------------------------
# Vault a of u_vpN is the top's vault 2N and vault b is vault 2N+1.
set instances [lsort [lmap cell [get_cells -filter "ref_name == vsw_vpair" *] {get_full_name $cell}]]
if {[llength $instances] != 4} {
  error "expected four vsw_vpair instances, found [llength $instances]"
}

set top_ports [dict create]
foreach port [get_ports vlt*] {
  dict set top_ports [get_full_name $port] $port
}

set pairs [dict create]
set partition_ports {}
set top_names {}
set partition_pins [dict create input {} output {}]
set top_objects    [dict create input {} output {}]
foreach instance $instances {
  if {![regexp {^u_vp(\d+)$} $instance -> index]} {
    error "partition instance $instance does not follow u_vpN"
  }
  set pins [get_pins -of_objects [get_cells $instance] -filter "name =~ vlt*"]
  if {![llength $pins]} {
    error "$instance has no vault pins"
  }
  foreach pin $pins {
    set name [string range [get_full_name $pin] [string length $instance/] end]
    set direction [get_property $pin direction]
    if {![regexp {^vlt([ab])_} $name -> letter]} {
      error "$instance/$name is not a vault a or b pin"
    }
    set vault [expr {2 * $index + ($letter eq "b")}]
    set top_name [regsub {^vlt[ab]_} $name vlt${vault}_]
    if {![dict exists $top_ports $top_name]} {
      error "$instance/$name has no top port $top_name"
    }
    dict set pairs $instance/$name [list $instance $direction $top_name]
    dict lappend partition_pins $direction $pin
    dict lappend top_objects $direction [dict get $top_ports $top_name]
    if {$instance eq [lindex $instances 0]} {
      lappend partition_ports $name $direction
    }
    lappend top_names $top_name $direction
  }
}

set top_budgets       [vault_budgets $::env(OWN_SDC) $top_names]
set partition_budgets [vault_budgets $::env(OWN_VAULT_SDC) $partition_ports]

# ----------------------------------------------------------------------------
# Lp at each partition clock pin
# ----------------------------------------------------------------------------
# The clk_core port's driving cell is counted in Lp, as the top's own timing
# counts it in every clock arrival against the ideal vclk_vault. Its delay is
# printed alongside.
sink_latencies
set driver [port_drive_delay clk_core]

set latency [dict create]
foreach instance $instances {
  set vertex [lindex [[get_pins $instance/clk_core] vertices] 0]
  foreach side {min max} {
    set times [::clock_arrival::edges $vertex rise $side]
    set found [dict filter $times script {key time} {
      expr {[lindex $key 0] eq "clk_core" && [lindex $key 2] eq "rise"}
    }]
    if {[dict size $found] != 1} {
      error "clk_core reaches $instance/clk_core with [dict size $found] $side arrivals"
    }
    dict set latency $instance $side [expr {1e12 * [lindex [dict values $found] 0]}]
  }
}

# ----------------------------------------------------------------------------
# d of every vault pin
# ----------------------------------------------------------------------------
# d is taken along each path between the partition pin and its top port, for
# both edges at the port: late arrivals for the maximum, early for the minimum.
set path_options [list -unique_edges_to_endpoint -endpoint_path_count 2 -group_path_count 100000]

# Each search's paths are read before the next search, which frees them.
set searches [list \
  [list -from [dict get $top_objects input] -to [dict get $partition_pins input]] \
  [list -through [dict get $partition_pins output] -to [dict get $top_objects output]]]

set delays [dict create]
foreach side {max min} {
  foreach search $searches {
    foreach end [find_timing_paths {*}$search -path_delay $side {*}$path_options] {
      set points [get_property $end points]
      set first [get_full_name [get_property [lindex $points 0] pin]]
      set last  [get_full_name [get_property [lindex $points end] pin]]
      if {[dict exists $pairs $last]} {
        set pin $last
        set port $first
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      } else {
        set pin ""
        foreach point $points {
          set name [get_full_name [get_property $point pin]]
          if {[dict exists $pairs $name]} {
            set pin $name
            set delay [expr {[get_property [lindex $points end] arrival] - [get_property $point arrival]}]
            break
          }
        }
        set port $last
      }
      if {$pin eq ""} {
        error "a path to $last passes no partition vault pin"
      }
      if {$port ne [lindex [dict get $pairs $pin] 2]} {
        error "$pin is timed with $port, not its own port [lindex [dict get $pairs $pin] 2]"
      }
      if {[dict exists $delays $pin $side]} {
        set delay [expr {$side eq "max" ? max($delay, [dict get $delays $pin $side]) : min($delay, [dict get $delays $pin $side])}]
      }
      dict set delays $pin $side $delay
    }
  }
}

set unmeasured [lmap pin [dict keys $pairs] {
  expr {[dict exists $delays $pin max] && [dict exists $delays $pin min] ? [continue] : $pin}
}]
if {[llength $unmeasured]} {
  error "[llength $unmeasured] vault pins have no path to or from their top port, first [lindex $unmeasured 0]"
}

# ----------------------------------------------------------------------------
# Budgets by the rule
# ----------------------------------------------------------------------------
# Output budgets follow the partition's launch, late for setup and early for
# hold. Input budgets follow its capture, early for setup and late for hold.
set rows  {}
set worst {}
foreach instance $instances {
  set spans [dict create]
  dict for {pin data} $pairs {
    lassign $data owner direction
    if {$owner eq $instance} {
      dict lappend spans $direction [list $pin [dict get $delays $pin min] [dict get $delays $pin max]]
    }
  }
  set in_low   [tcl::mathfunc::min {*}[lmap entry [dict get $spans input] {lindex $entry 1}]]
  set out_low  [tcl::mathfunc::min {*}[lmap entry [dict get $spans output] {lindex $entry 1}]]
  lassign [lindex [lsort -real -decreasing -index 2 [dict get $spans input]] 0] in_pin - in_high
  lassign [lindex [lsort -real -decreasing -index 2 [dict get $spans output]] 0] out_pin - out_high
  lappend worst [format "%-8s %-20s %6.1f   %-20s %6.1f" $instance [file tail $in_pin] $in_high \
    [file tail $out_pin] $out_high]
  set early [dict get $latency $instance min]
  set late  [dict get $latency $instance max]

  set derived [dict create \
    input,min  [expr {[dict get $top_budgets input min]  + $in_low   - $late}] \
    input,max  [expr {[dict get $top_budgets input max]  + $in_high  - $early}] \
    output,min [expr {[dict get $top_budgets output min] + $early + $out_low}] \
    output,max [expr {[dict get $top_budgets output max] + $late + $out_high}]]

  set cells {}
  set verdict PASS
  dict for {key figure} $derived {
    lassign [split $key ,] direction side
    set limit [dict get $partition_budgets $direction $side]
    if {$side eq "max" ? $figure > $limit : $figure < $limit} {
      fail [format "%s %s %s %s delay derived %.1f ps, constrained %s ps" $instance $corner $side $direction $figure $limit]
      set verdict FAIL
    }
    lappend cells [format "%7.1f %6s" $figure $limit]
  }
  lappend rows [format "%-8s %7.1f %7.1f  %6.1f %6.1f  %6.1f %6.1f  %s  %s" $instance $early $late \
    $in_low $in_high $out_low $out_high [join $cells "  "] $verdict]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $results/derivation_$corner.txt w]
puts $report "Partition vault budgets derived from vsw_top at $corner, $stage database, parasitics: $parasitics"
puts $report [format "The top's budgets are %s/%s ps in and %s/%s ps out (min/max). Figures are in ps. Lp" \
  [dict get $top_budgets input min] [dict get $top_budgets input max] \
  [dict get $top_budgets output min] [dict get $top_budgets output max]]
puts $report [format "holds the %.1f ps of the clk_core port's driving cell, and d starts at the top port.\n" $driver]
puts $report [format "%-8s %15s  %13s  %13s  %s" "" Lp "d in" "d out" \
  [join [lmap label {"input min" "input max" "output min" "output max"} {format %14s $label}] "  "]]
puts $report [format "%-8s %7s %7s  %6s %6s  %6s %6s  %s  result" instance early late min max min max \
  [join [lrepeat 4 [format "%7s %6s" derived limit]] "  "]]
puts $report [join $rows \n]
puts $report [format "\n%-8s %-27s   %s" instance "largest d in" "largest d out"]
puts $report [join $worst \n]
close $report
puts [exec cat $results/derivation_$corner.txt]

finish "vault derivation $corner"
