# Helena-CHN lane skew

set failures {}

proc miss {text} {
  lappend ::failures $text
  puts "  MISS  $text"
}

proc bus {name width} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

proc worst_slack {port side} {
  set paths [find_timing_paths -to [get_ports $port] -path_delay $side]
  if {[llength $paths] != 1} {
    error "$port has [llength $paths] $side paths, one expected"
  }
  get_property [lindex $paths 0] slack
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_full_name $clock}
}

# List the nets along a path, for the parasitics check
proc path_nets {path} {
  lsort -unique [lmap point [get_property $path points] {db_net [get_property $point pin]}]
}

if {[catch {
  source scripts/clock_session.tcl

  set west_band 1.0
  set east_early -0.75
  set east_late 0.40

  # Time the west lanes from the pins themselves
  set west_names [concat [bus fe_i 10] [bus fe_q 10] fe_frame]
  set west_ports [get_ports -quiet $west_names]
  if {[llength $west_ports] != [llength $west_names]} {
    error "found [llength $west_ports] of the [llength $west_names] west lane ports"
  }
  set_input_delay 0.0 -clock fe_clk $west_ports

  # Measure each west lane at its capture flop. With OCV the lane spans
  # early data against the late clock to late data against the early
  # clock. The lanes start from the ideal fe_clk edge, so they share no
  # clock path with the flops and earn no credit.
  puts ""
  puts "West lanes: data minus fe_clk at the capture flops"
  puts [format "  %-12s %9s %9s   %9s   %s" lane "OCV early" "OCV late" "OCV-free" "capture flop"]
  set lane_nets {}
  set ocv_early {}
  set ocv_late {}
  set nominal {}
  foreach name $west_names {
    set ends {}
    foreach pin [get_fanout -from [get_ports $name] -endpoints_only -flat] {
      if {![string match *__diode_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend ends $pin
      }
    }
    if {[llength $ends] != 1} {
      error "$name reaches [llength $ends] endpoints, one capture flop expected"
    }
    set data_pin [lindex $ends 0]
    set flop [get_cells -of_objects $data_pin]
    set clock_pin [get_pins -of_objects $flop -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1 || [clock_names $clock_pin] ne "fe_clk"} {
      error "$name is captured at [get_full_name $data_pin], which fe_clk alone does not clock"
    }
    lappend lane_nets {*}[path_nets [find_timing_paths -from [get_ports $name] -to $data_pin]]
    set early [expr {[arrival $data_pin min both] - [arrival $clock_pin max rise]}]
    set late [expr {[arrival $data_pin max both] - [arrival $clock_pin min rise]}]
    set free [expr {[arrival $data_pin max both] - [arrival $clock_pin max rise]}]
    lappend ocv_early [list $early $name]
    lappend ocv_late [list $late $name]
    lappend nominal [list $free $name]
    puts [format "  %-12s %+9.3f %+9.3f   %+9.3f   %s" $name $early $late $free [get_full_name $flop]]
  }
  lassign [lindex [lsort -real -index 0 $ocv_early] 0] low low_name
  lassign [lindex [lsort -real -index 0 $ocv_late] end] high high_name
  set band [expr {$high - $low}]
  set nominal [lsort -real -index 0 $nominal]
  set free_band [expr {[lindex $nominal end 0] - [lindex $nominal 0 0]}]
  puts [format "  west band with OCV %.3f ns, from %+.3f (%s) to %+.3f ns (%s), limit %.1f ns" \
    $band $low $low_name $high $high_name $west_band]
  puts [format "  west band OCV-free %.3f ns, late data minus late clock, %+.3f to %+.3f ns" \
    $free_band [lindex $nominal 0 0] [lindex $nominal end 0]]
  if {$band > $west_band} {
    miss [format "west band with OCV %.3f ns over %.1f ns" $band $west_band]
  }

  # Measure each east lane at the pins against east_clk. The setup side is
  # late data against the early clock, the hold side early data against the
  # late clock, each with the credit for the clock path that the lane's flop
  # shares with east_clk, which the timer finds by comparing its slack with
  # and without common path pessimism removal.
  set east_names [concat [bus east_i 16] [bus east_q 16] [bus east_chan 4] east_valid east_frame]
  set east_clock_pin [sta::get_port_pin [get_ports east_clk]]
  set clock_late [arrival $east_clock_pin max rise]
  set clock_early [arrival $east_clock_pin min rise]
  set slacks {}
  foreach name $east_names {
    set starts [get_fanin -to [get_ports $name] -startpoints_only -flat]
    if {[llength $starts] != 1} {
      error "$name is driven from [llength $starts] startpoints, one flop expected"
    }
    if {[clock_names [lindex $starts 0]] ne "clk"} {
      error "$name leaves from [get_full_name [lindex $starts 0]], which clk alone does not clock"
    }
    lappend lane_nets {*}[path_nets [find_timing_paths -to [get_ports $name] -path_delay max]]
    dict set slacks $name [list [worst_slack $name max] [worst_slack $name min]]
  }
  sta::set_crpr_enabled 0
  foreach name $east_names {
    dict lappend slacks $name [worst_slack $name max] [worst_slack $name min]
  }
  sta::set_crpr_enabled 1

  puts ""
  puts [format "East lanes: data minus east_clk at the pins, window %+.2f to %+.2f ns" $east_early $east_late]
  puts [format "  east_clk pin at %.3f ns late, %.3f ns early" $clock_late $clock_early]
  puts [format "  %-12s %9s %9s  %8s %8s  %7s   %9s %9s" lane "hold side" "setup" \
    "budget" "budget" credit "OCV-free" "OCV-free"]
  puts [format "  %-12s %9s %9s  %8s %8s  %7s   %9s %9s" "" "with OCV" "with OCV" hold setup "" early late]
  set hold_sides {}
  set setup_sides {}
  set free_early {}
  set free_late {}
  foreach name $east_names {
    set pin [sta::get_port_pin [get_ports $name]]
    lassign [dict get $slacks $name] setup_slack hold_slack bare_setup bare_hold
    set setup_credit [expr {$setup_slack - $bare_setup}]
    set hold_credit [expr {$hold_slack - $bare_hold}]
    set setup_side [expr {[arrival $pin max both] - $clock_early - $setup_credit}]
    set hold_side [expr {[arrival $pin min both] - $clock_late + $hold_credit}]
    set setup_budget [expr {$east_late - $setup_side}]
    set hold_budget [expr {$hold_side - $east_early}]

    # Stop when the window and the SDC's timing of the lane disagree
    if {abs($setup_budget - $setup_slack) > 0.002 || abs($hold_budget - $hold_slack) > 0.002} {
      error [format "%s: budgets %.3f and %.3f ns against slacks %.3f and %.3f ns, so the window is not the SDC's" \
        $name $hold_budget $setup_budget $hold_slack $setup_slack]
    }
    lappend hold_sides [list $hold_side $name]
    lappend setup_sides [list $setup_side $name]
    lappend free_early [expr {[arrival $pin min both] - $clock_early}]
    lappend free_late [expr {[arrival $pin max both] - $clock_late}]
    puts [format "  %-12s %+9.3f %+9.3f  %8.3f %8.3f  %7.3f   %+9.3f %+9.3f" $name $hold_side $setup_side \
      $hold_budget $setup_budget $setup_credit [lindex $free_early end] [lindex $free_late end]]
    if {$hold_budget < 0.0} {
      miss [format "east lane %s at %+.3f ns with OCV, before %+.2f ns" $name $hold_side $east_early]
    }
    if {$setup_budget < 0.0} {
      miss [format "east lane %s at %+.3f ns with OCV, after %+.2f ns" $name $setup_side $east_late]
    }
  }
  lassign [lindex [lsort -real -index 0 $hold_sides] 0] low low_name
  lassign [lindex [lsort -real -index 0 $setup_sides] end] high high_name
  puts [format "  east with OCV from %+.3f (%s) to %+.3f ns (%s), budget left %.3f ns hold side, %.3f ns setup side" \
    $low $low_name $high $high_name [expr {$low - $east_early}] [expr {$east_late - $high}]]
  puts [format "  east OCV-free from %+.3f to %+.3f ns, early data minus early clock to late minus late" \
    [tcl::mathfunc::min {*}$free_early] [tcl::mathfunc::max {*}$free_late]]

  # Stop on a lane net whose wires would count as zero
  require_parasitics [lsort -unique $lane_nets] "lane net"

} message]} {
  puts $::errorInfo
  miss "stopped: $message"
}

if {[llength $failures]} {
  puts "LANE SKEW FAIL: [join $failures {; }]"
  exit 1
}
puts "LANE SKEW PASS"
exit 0
