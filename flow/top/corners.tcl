# ============================================================================
# corners.tcl : vsw_top one-corner sessions and clock figures
# ============================================================================
source flow/common/corners.tcl
source flow/top/open.tcl
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Corner sessions
# ----------------------------------------------------------------------------
# From the clock tree on, each session loads exactly one corner, with the
# partition's timing view of that corner.
proc read_top_corner {corner} {
  read_corner_libraries $corner
  read_liberty $::env(VPAIR_TIMING)/vsw_vpair_[string tolower $corner].lib
}

proc open_top_corner {stage corner} {
  read_db $::build/$stage.odb
  read_top_corner $corner
  set_parasitics
  set_dont_use $::env(FLOW_DONT_USE)
}

proc read_top_built_constraints {mode} {
  set ::clock_tree_built 1
  read_top_constraints $mode
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Partition clock latency
# ----------------------------------------------------------------------------
# The partition's view gives its own clock latency, from the clk_core pin to
# its registers, as clock tree path arcs. A view without them is refused.
proc partition_latency {corner} {
  set file [open $::env(VPAIR_TIMING)/vsw_vpair_[string tolower $corner].lib r]
  set text [read $file]
  close $file
  if {![regexp {pin\("clk_core"\) \{(.*?)\n    \}} $text -> pin]} {
    error "partition view has no clk_core pin"
  }
  set latency [dict create]
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"}]
    if {![regexp $pattern $pin -> value]} {
      error "partition view has no $side clock tree path on clk_core: it was written before the partition's tree"
    }
    dict set latency $side $value
  }
  return $latency
}

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------
# Launch and capture registers are matched by instance, because a path end's
# clock pin property crashes the timer on clock gating checks.
proc instance_latencies {latencies clock} {
  set found [dict create]
  foreach group [list $clock "$clock macros"] {
    if {[dict exists $latencies $group]} {
      dict for {pin latency} [dict get $latencies $group] {
        dict set found [file dirname $pin] $latency
      }
    }
  }
  return $found
}

proc top_crossing_skew {latencies from to} {
  set launch_of  [instance_latencies $latencies $from]
  set capture_of [instance_latencies $latencies $to]
  set skews {}
  foreach side {max min} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                    -group_path_count 2000 -endpoint_path_count 1] {
      set launch  [file dirname [get_full_name [get_property $path startpoint]]]
      set capture [file dirname [get_full_name [get_property $path endpoint]]]
      if {[dict exists $launch_of $launch] && [dict exists $capture_of $capture]} {
        lappend skews [expr {[dict get $capture_of $capture] - [dict get $launch_of $launch]}]
      }
    }
  }
  return $skews
}

# Partition rows add the view's clock tree path to the arrival at each
# partition's clk_core pin, which the top's clk_core row leaves out. Crossing rows give capture less launch latency
# over the worst paths between clk_core and clk_link in the top.
proc write_top_clock_report {file corner} {
  set latencies [clock_latencies]
  set out [open $file w]
  puts $out [format "%-26s %8s %8s %8s %8s %7s" clock sinks min mean max skew]
  dict for {clock pins} $latencies {
    set values [dict values [dict filter $pins script {pin latency} {
      expr {![regexp {^u_vp[0-9]+/clk_core$} $pin]}
    }]]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    puts $out [format "%-26s %8d %8.1f %8.1f %8.1f %7.1f" $clock [llength $values] $low $mean $high [expr {$high - $low}]]
  }

  set inside [partition_latency $corner]
  foreach inst [get_cells -filter "ref_name == vsw_vpair" *] {
    set pin    [get_pins -of_objects $inst -filter "name == clk_core"]
    set vertex [lindex [$pin vertices] 0]
    set arrival [expr {1e12 * [lindex [dict values [dict get [::clock_arrival::at_vertex $vertex rise 1] clk_core]] 0]}]
    puts $out [format "%-26s %8s %8.1f %8s %8.1f %7.1f" "clk_core [get_full_name $inst]" pin+view \
      [expr {$arrival + [dict get $inside min]}] [format %.1f $arrival] [expr {$arrival + [dict get $inside max]}] \
      [expr {[dict get $inside max] - [dict get $inside min]}]]
  }

  foreach {from to} {clk_core clk_link clk_link clk_core} {
    set skews [top_crossing_skew $latencies $from $to]
    if {[llength $skews]} {
      puts $out [format "%-26s %8d %8.1f %8s %8.1f %7.1f" "$from to $to" [llength $skews] \
        [tcl::mathfunc::min {*}$skews] "" [tcl::mathfunc::max {*}$skews] \
        [tcl::mathfunc::max {*}[lmap skew $skews {expr {abs($skew)}}]]]
    }
  }
  puts $out "\nPartition rows give the pin arrival in the mean column and the view's"
  puts $out "clock tree path added to it in the min and max columns. Crossing rows give"
  puts $out "capture less launch latency, and the largest magnitude in the skew column."
  close $out
}

# ----------------------------------------------------------------------------
# Setup guard for hold repair at FF
# ----------------------------------------------------------------------------
# A session holds one corner, so hold repair at FF weighs its delay cells
# against setup at FF alone. In runs T24 and T25 it put an HB4xp67 (109 ps
# at SS) on the output of u_lnk_rx3.rd_ptr[0], ahead of the 39-load buffer
# that also feeds a clock gate's enable, and setup at SS then missed by 53.7
# to 68.7 ps. write_setup_guard, in an SS session with the func constraints
# loaded, lists each net whose driver's worst setup slack is under the
# largest of TOP_CTS_SETUP_GUARD_PS, with that slack in ps; a port's net
# bears the port's name.
proc write_setup_guard {file} {
  set limit [tcl::mathfunc::max {*}$::env(TOP_CTS_SETUP_GUARD_PS)]
  set guarded [dict create]
  set timed 0
  foreach kind {pin port} {
    if {$kind eq "pin"} {
      set drivers [get_pins -of_objects [get_cells *] -filter "direction == output"]
    } else {
      set drivers [get_ports -filter "direction == input"]
    }
    if {[llength $drivers] == 0} {
      error "setup guard: no driver ${kind}s found"
    }
    foreach driver $drivers {
      set slack [get_property $driver slack_max]
      if {![string is double -strict $slack]} {
        continue
      }
      incr timed
      if {$slack < $limit} {
        set net [expr {$kind eq "pin" ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet [get_full_name $driver]]}]
        if {$net ne ""} {
          dict set guarded [get_full_name $net] $slack
        }
      }
    }
  }
  if {$timed == 0} {
    error "setup guard: no driver has a setup slack, the constraints or parasitics did not load"
  }
  set out [open $file w]
  dict for {name slack} $guarded {
    puts $out [list $name $slack]
  }
  close $out
  puts [format "Setup guard: %d of %d timed drivers' nets under %.1f ps at SS" [dict size $guarded] $timed $limit]
}

# guarded_hold_repair runs hold repair once for each figure of
# TOP_CTS_SETUP_GUARD_PS, the largest first: the listed nets under that
# figure are dont_touch during the pass, so that delay goes where setup at
# SS has room, and a hold miss behind nets with little room is repaired in
# the later pass nearer its load. A net under the smallest figure takes no
# delay cell at FF. The timer's names are the database's without the escapes
# before brackets. Returns the number of listed nets not in the database.
proc guarded_hold_repair {file margin args} {
  set by_name [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set by_name [string map {\\ ""} [$net getName]] $net
  }
  set listed [dict create]
  set missing 0
  set in [open $file r]
  foreach line [split [string trim [read $in]] \n] {
    if {$line eq ""} continue
    lassign $line name slack
    if {[dict exists $by_name $name]} {
      dict set listed [dict get $by_name $name] $slack
    } else {
      incr missing
    }
  }
  close $in
  foreach guard [lsort -real -decreasing $::env(TOP_CTS_SETUP_GUARD_PS)] {
    set held {}
    dict for {net slack} $listed {
      if {$slack < $guard && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    puts "Hold repair with [llength $held] nets under $guard ps of SS setup held ($missing listed nets not found)"
    if {[catch {repair_timing -hold -hold_margin $margin {*}$args -verbose} message]} {
      puts "hold repair stopped: $message"
    }
    foreach net $held {
      $net setDoNotTouch 0
    }
  }
  return $missing
}

# ----------------------------------------------------------------------------
# Inputs of dont_touch cells
# ----------------------------------------------------------------------------
# The resizer cannot put a buffer ahead of a dont_touch pin and stops on it
# (RSZ-3006): run T25's first route stage did so on link_phase, the enable
# of the link divider's clock gate, at a 60 um wire limit. Such nets are held
# dont_touch around repair_design; returns the nets held.
proc hold_dont_touch_inputs {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
      }
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "Nets into dont_touch cells held: [join [lmap net $held {$net getName}] {, }]"
  return $held
}

proc release_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
