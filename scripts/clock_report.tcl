# Helena-CHN clock report

set failures {}

proc miss {text} {
  lappend ::failures $text
  puts "  MISS  $text"
}

proc short_name {master} {
  string map {sky130_fd_sc_hd__ {}} $master
}

proc range_text {values format} {
  set values [lsort -real $values]
  set low [format $format [lindex $values 0]]
  set high [format $format [lindex $values end]]
  if {$low eq $high} {
    return $low
  }
  return "$low-$high"
}

proc count_text {names} {
  set counts {}
  foreach name $names {
    dict incr counts $name
  }
  join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    set text "$name x$count"
  }] {, }
}

# Find the timer's net on a pin. A port's pin has none of its own.
proc pin_net {pin} {
  if {[$pin is_top_level_port]} {
    return [get_nets [[db_net $pin] getName]]
  }
  get_nets -of_objects $pin
}

# Walk one tree from its port through buffers, inverters and clock gates.
# Every driver pin becomes a node with its depth and children; a register
# or macro clock pin, an output port or a cell with its output open (a
# dummy load that balances a net) ends a branch.
proc walk_tree {port_name} {
  set root [sta::get_port_pin [get_ports $port_name]]
  set nodes [dict create [get_full_name $root] [dict create pin $root depth 0 children {} inverted 0]]
  set queue [list [get_full_name $root]]
  set sinks {}
  set ports {}
  set dummies {}
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set node [dict get $nodes $driver]
    set net [pin_net [dict get $node pin]]
    set children {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[string match *__diode_* [get_property $lib_cell name]]} {
        continue
      }
      if {[dict exists $::sink_names $name]} {
        lappend children $name
        dict set sinks $name [dict create pin $pin depth [dict get $node depth]]
        continue
      }
      set inverter [get_property $lib_cell is_inverter]
      if {!$inverter && ![get_property $lib_cell is_buffer] && ![get_property $pin is_clock]} {
        error "$name loads the $port_name tree as data"
      }
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $outputs] != 1} {
        error "[get_full_name $cell] in the $port_name tree has [llength $outputs] outputs"
      }
      set output [lindex $outputs 0]
      if {[$output net] eq "NULL"} {
        lappend dummies [get_full_name $cell]
        continue
      }
      dict set nodes [get_full_name $output] [dict create pin $output input $pin \
        cell [get_full_name $cell] master [short_name [get_property $lib_cell name]] \
        depth [expr {[dict get $node depth] + 1}] children {} inverter $inverter \
        inverted [expr {[dict get $node inverted] ^ $inverter}]]
      lappend children [get_full_name $output]
      lappend queue [get_full_name $output]
    }
    foreach bterm [[db_net [dict get $node pin]] getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    dict set nodes $driver children $children
  }
  list $nodes $sinks $ports $dummies
}

# Find the input pin of a child in the tree
proc load_pin {nodes sinks child} {
  if {[dict exists $sinks $child]} {
    return [dict get $sinks $child pin]
  }
  dict get $nodes $child input
}

# Find the worst pair of sinks with OCV: the latest late arrival against the
# earliest early one, less the credit for their common path. Their paths part
# at the driver pin that they share last, so each node takes the best pair
# from two different children, less the late minus early arrival at itself.
proc ocv_skew {nodes sinks} {
  set latest {}
  set earliest {}
  dict for {name sink} $sinks {
    set pin [dict get $sink pin]
    dict set latest $name [list [arrival $pin max] $name]
    dict set earliest $name [list [arrival $pin min] $name]
  }
  set worst [list -1e9 {} {} 0.0 {}]
  foreach driver [lreverse [dict keys $nodes]] {
    set node [dict get $nodes $driver]
    set children [lmap child [dict get $node children] {
      if {![dict exists $latest $child]} continue
      set child
    }]
    if {![llength $children]} continue
    set lates [lsort -real -decreasing -index 0 [lmap child $children {
      concat [dict get $latest $child] $child
    }]]
    set earlies [lsort -real -index 0 [lmap child $children {
      concat [dict get $earliest $child] $child
    }]]
    dict set latest $driver [lrange [lindex $lates 0] 0 1]
    dict set earliest $driver [lrange [lindex $earlies 0] 0 1]
    if {[llength $children] < 2} continue
    set edge [expr {[dict get $node inverted] ? "fall" : "rise"}]
    set pin [dict get $node pin]
    set credit [expr {[arrival $pin max $edge] - [arrival $pin min $edge]}]
    foreach late [lrange $lates 0 1] {
      foreach early [lrange $earlies 0 1] {
        if {[lindex $late 2] eq [lindex $early 2]} continue
        set skew [expr {[lindex $late 0] - [lindex $early 0] - $credit}]
        if {$skew > [lindex $worst 0]} {
          set worst [list $skew [lindex $late 1] [lindex $early 1] $credit $driver]
        }
      }
    }
  }
  return $worst
}

if {[catch {
  source scripts/clock_session.tcl

  # Read the limits on clock net transitions
  foreach variable {CLOCK_SINK_SLEW CLOCK_TRUNK_SLEW} {
    if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
      error "$variable is not set to a transition in ns"
    }
  }
  set sink_slew_limit $::env(CLOCK_SINK_SLEW)
  set trunk_slew_limit $::env(CLOCK_TRUNK_SLEW)

  # Report each tree
  set limits {clk {0.7 3.5} fe_clk {0.5 3.0} ring_clk {}}
  set delay_masters {clkdlybuf4s* dlygate* dlymetal*}
  dict for {clock limit} $limits {
    lassign [walk_tree $clock] nodes sinks ports dummies
    set entry 0.0
    foreach child [dict get $nodes [lindex [dict keys $nodes] 0] children] {
      set pin [load_pin $nodes $sinks $child]
      set entry [expr {max($entry, [arrival $pin max])}]
    }
    puts ""
    puts [format "Clock %s: %d sinks, %.3f ns late at the port net's loads from the SDC's buf_4 driver, not counted" \
      $clock [dict size $sinks] $entry]
    if {![dict size $sinks]} {
      error "$clock reaches no sink"
    }

    # Tabulate the levels
    set levels {}
    dict for {driver node} $nodes {
      if {[dict get $node depth] == 0} continue
      set pin [dict get $node pin]
      set edge [expr {[dict get $node inverted] ? "fall" : "rise"}]
      set input_edge [expr {[dict get $node inverted] ^ [dict get $node inverter] ? "fall" : "rise"}]
      set load [sta::capacitance_sta_ui [[pin_net $pin] capacitance [sta::cmd_scene] max]]
      dict lappend levels [dict get $node depth] [list [dict get $node master] $load \
        [get_property $pin slew_max] \
        [expr {[arrival $pin max $edge] - [arrival [dict get $node input] max $input_edge]}]]
    }
    puts [format "  %-5s %5s  %-12s %-12s %-12s  %s" level cells "load pF" "slew ns" "delay ns" types]
    foreach depth [lsort -integer [dict keys $levels]] {
      set cells [dict get $levels $depth]
      puts [format "  %-5d %5d  %-12s %-12s %-12s  %s" $depth [llength $cells] \
        [range_text [lmap cell $cells {lindex $cell 1}] %.3f] \
        [range_text [lmap cell $cells {lindex $cell 2}] %.3f] \
        [range_text [lmap cell $cells {lindex $cell 3}] %.3f] \
        [count_text [lmap cell $cells {lindex $cell 0}]]]
    }
    set sink_depths [lmap {name sink} $sinks {dict get $sink depth}]
    puts [format "  sinks at levels %s, delays late with the SDC's derate" [range_text $sink_depths %d]]
    if {[llength $ports]} {
      puts "  the tree also drives the port(s) [join $ports {, }]"
    }
    if {[llength $dummies]} {
      puts "  [llength $dummies] dummy load(s) with open outputs, first [lindex $dummies 0]"
    }

    # Count the delay cells
    set pads {}
    dict for {driver node} $nodes {
      if {[dict get $node depth] == 0} continue
      set padding [string match clk_pad_* [dict get $node cell]]
      foreach pattern $delay_masters {
        if {[string match $pattern [dict get $node master]]} {
          set padding 1
        }
      }
      if {$padding} {
        lappend pads [dict get $node master]
      }
    }
    puts [format "  delay cells %d%s" [llength $pads] \
      [expr {[llength $pads] ? " ([count_text $pads])" : ""}]]

    # Read insertion and skew, nominal and with OCV
    set late_arrivals [lsort -real -index 0 [lmap {name sink} $sinks {
      list [arrival [dict get $sink pin] max] $name
    }]]
    lassign [lindex $late_arrivals 0] first_late first_name
    lassign [lindex $late_arrivals end] last_late last_name
    set nominal_skew [expr {$last_late - $first_late}]
    puts [format "  insertion   %.3f to %.3f ns late from the pin" \
      [expr {$first_late - $entry}] [expr {$last_late - $entry}]]
    puts [format "  skew        %.3f ns nominal, latest late minus earliest late" $nominal_skew]
    puts "              latest   $last_name"
    puts "              earliest $first_name"
    lassign [ocv_skew $nodes $sinks] skew late_name early_name credit split
    puts [format "  skew        %.3f ns with OCV, latest late minus earliest early less %.3f ns of common path at %s" \
      $skew $credit $split]
    puts "              late     $late_name"
    puts "              early    $early_name"
    if {[llength $limit]} {
      lassign $limit skew_limit insertion_limit
      puts [format "  limits      skew %.1f ns in both readings, insertion %.1f ns" $skew_limit $insertion_limit]
      if {$nominal_skew > $skew_limit} {
        miss [format "%s nominal skew %.3f ns over %.1f ns" $clock $nominal_skew $skew_limit]
      }
      if {$skew > $skew_limit} {
        miss [format "%s skew with OCV %.3f ns over %.1f ns" $clock $skew $skew_limit]
      }
      if {$last_late - $entry > $insertion_limit} {
        miss [format "%s insertion %.3f ns over %.1f ns" $clock [expr {$last_late - $entry}] $insertion_limit]
      }
    } else {
      puts "  limits      none on skew and insertion, reported only"
    }

    # Check the transition at the loads of every net in the tree. A net with
    # a sink on it is held to the sink limit, any other to the trunk limit.
    set worst {sink {0.0 -} trunk {0.0 -}}
    set over {sink 0 trunk 0}
    set net_count 0
    dict for {driver node} $nodes {
      set children [dict get $node children]
      if {![llength $children]} continue
      incr net_count
      set kind trunk
      set slew 0.0
      foreach child $children {
        if {[dict exists $sinks $child]} {
          set kind sink
        }
        set slew [expr {max($slew, [get_property [load_pin $nodes $sinks $child] slew_max])}]
      }
      set limit [expr {$kind eq "sink" ? $sink_slew_limit : $trunk_slew_limit}]
      if {$slew > $limit} {
        dict incr over $kind
      }
      if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew [[db_net [dict get $node pin]] getName]]
      }
    }
    foreach kind {sink trunk} {
      lassign [dict get $worst $kind] slew net
      set limit [expr {$kind eq "sink" ? $sink_slew_limit : $trunk_slew_limit}]
      puts [format "  transition  %-5s nets worst %.3f ns on %s, limit %.2f ns, %d over" \
        $kind $slew $net $limit [dict get $over $kind]]
      if {[dict get $over $kind]} {
        miss [format "%s: %d %s net(s) over %.2f ns of transition, worst %.3f ns on %s" \
          $clock [dict get $over $kind] $kind $limit $slew $net]
      }
    }
    puts "  $net_count nets checked"
  }

} message]} {
  puts $::errorInfo
  miss "stopped: $message"
}

if {[llength $failures]} {
  puts "CLOCK REPORT FAIL: [join $failures {; }]"
  exit 1
}
puts "CLOCK REPORT PASS"
exit 0
