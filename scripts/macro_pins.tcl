# Helena-CHN macro pin report

set failures {}

proc miss {text} {
  lappend ::failures $text
  puts "  MISS  $text"
}

# Read a figure, and stop on one that the timer left empty or infinite
proc figure {value what} {
  if {![string is double -strict $value] || abs($value) > 1000.0} {
    error "no $what (read '$value')"
  }
  return $value
}

# Group a macro pin by its bus, addr1[3] under addr1
proc pin_group {pin} {
  regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} group
  return $group
}

# Return the worst setup slack at or through some pins, and the least
# that the macro's arc at those pins may grow to, each with its pin. The
# path ends are read at once, as the next search frees them.
proc tolerance {pins kind} {
  set worst {}
  set least {}
  foreach pin $pins {
    if {$kind eq "setup"} {
      set ends [find_timing_paths -to $pin -path_delay max]
    } else {
      set ends [find_timing_paths -through $pin -path_delay max]
    }
    foreach end $ends {
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || abs($slack) > 1000.0} continue
      if {$kind eq "setup"} {
        set arc [expr {[$end margin] * 1e9}]
      } else {
        set arc [arc_delay $end $pin]
      }
      set name [get_full_name $pin]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $arc $name]
      }
      if {![llength $least] || $arc + $slack < [lindex $least 0]} {
        set least [list [expr {$arc + $slack}] $name]
      }
    }
  }
  return [concat $worst $least]
}

# Find the worst slack and its pin among the paths to some pins
proc worst_slack {pins way what} {
  set worst ""
  foreach end [find_timing_paths -to $pins -path_delay $way -group_path_count 1] {
    set slack [get_property $end slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_pin [get_full_name [get_property $end endpoint]]
    }
  }
  if {$worst eq ""} {
    error "no $what"
  }
  return [list $worst $worst_pin]
}

# Return the delay from the falling edge at clk1 to a read data pin on a
# path that starts there. An ideal clock falls at half its period. The path
# is read before the clock pin, whose arrival query frees it.
proc arc_delay {end pin} {
  set first [lindex [get_property $end points] 0]
  if {[get_full_name [get_property $first pin]] ne [get_full_name $pin]} {
    error "the path through [get_full_name $pin] does not start there"
  }
  set arrival [get_property $first arrival]
  if {$::routed} {
    regsub {/[^/]+$} [get_full_name $pin] /clk1 clock
    set edge [figure [get_property [get_pins $clock] arrival_max_fall] "arrival at $clock"]
  } else {
    set edge [expr {[get_property [get_clocks clk] period] / 2.0}]
  }
  return [expr {$arrival - $edge}]
}

if {[catch {

  # Read the inputs
  foreach variable {MACRO_DATABASE MACRO_CORNER PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      puts "usage: MACRO_DATABASE=DB.odb MACRO_CORNER=CORNER \[MACRO_SPEF=FILE.spef\]\
        \[MACRO_LIMIT=NS\] openroad -exit scripts/macro_pins.tcl"
      error "$variable is not set"
    }
  }
  set database $::env(MACRO_DATABASE)
  set corner $::env(MACRO_CORNER)
  set spef [expr {[info exists ::env(MACRO_SPEF)] ? $::env(MACRO_SPEF) : ""}]
  set trial_limit [expr {[info exists ::env(MACRO_LIMIT)] ? $::env(MACRO_LIMIT) : ""}]
  set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  set sram_lib build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_$corner.lib
  set sdc constraints/helena_chn.func.sdc
  foreach file [concat $cell_lib $sram_lib $database $spef $sdc] {
    if {![file isfile $file]} {
      error "missing $file"
    }
  }
  puts "Macro pin report for $database at $corner"

  # Load one corner only
  puts "Reading $cell_lib"
  read_liberty $cell_lib
  puts "Reading $sram_lib, derived from the typical view"
  read_liberty $sram_lib
  read_db $database

  # Read the functional constraints, with propagated clocks on a routed
  # database and ideal clocks on a placed one
  set routed [expr {$spef ne ""}]
  if {$routed} {
    set ::clock_tree_built 1
  }
  utl::teeStringBegin
  set sdc_failed [catch {read_sdc $sdc} sdc_message]
  set sdc_log [utl::teeStringEnd]
  if {$sdc_failed} {
    error "reading $sdc failed: $sdc_message"
  }
  if {[regexp -line {^.*\[WARNING STA-[0-9]+\].*$} $sdc_log warning]} {
    error "reading $sdc gave a warning: $warning"
  }
  puts "Read $sdc with no warning"

  # Load parasitics after the SDC, so that its loads count
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  if {$routed} {
    set_propagated_clock [all_clocks]
    puts "Reading parasitics from $spef, clocks propagated"
    read_spef $spef
  } else {
    puts "No SPEF given: parasitics estimated from placement, clocks ideal"
    estimate_parasitics -placement
  }

  # Find the macro input pins
  set inputs {}
  foreach cell [get_cells -hierarchical *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      dict lappend inputs [pin_group $pin] $pin
    }
  }
  set expected {addr0 addr1 wmask0 din0 csb0 web0 csb1 clk0 clk1}
  foreach group $expected {
    if {![dict exists $inputs $group]} {
      error "no macro input pin in group $group"
    }
  }
  if {[dict size $inputs] != [llength $expected]} {
    error "macro input groups [dict keys $inputs], expected $expected"
  }

  # Read each input's limit from the view, where a pin without its own
  # takes the library's default
  set channel [open $sram_lib]
  set default_limit ""
  set name ""
  set inputs_seen {}
  set own_limits {}
  while {[gets $channel line] >= 0} {
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> value]} {
      set default_limit $value
    } elseif {[regexp {^\s*(?:bus|pin)\s*\((\w+)\)} $line -> value]} {
      set name $value
    } elseif {[regexp {direction\s*:\s*input} $line]} {
      lappend inputs_seen $name
    } elseif {[regexp {max_transition\s*:\s*([0-9.]+)} $line -> value]} {
      dict set own_limits $name $value
    }
  }
  close $channel
  if {$default_limit eq ""} {
    error "$sram_lib gives no default_max_transition"
  }
  set limits {}
  foreach name $inputs_seen {
    dict set limits $name [expr {[dict exists $own_limits $name] ? [dict get $own_limits $name] : $default_limit}]
  }
  if {$trial_limit ne ""} {
    puts "Limit $trial_limit ns given for a trial, in place of the view's"
  }

  # Check the worst slew of each group against its limit
  puts "  group     pins   worst slew   limit   pin"
  dict for {group pins} $inputs {
    if {$trial_limit ne ""} {
      set limit $trial_limit
    } elseif {[dict exists $limits $group]} {
      set limit [dict get $limits $group]
    } else {
      error "$sram_lib gives no limit for $group"
    }
    set worst -1.0
    foreach pin $pins {
      set slew [figure [get_property $pin slew_max] "slew at [get_full_name $pin]"]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    if {!$routed && [string match clk* $group]} {
      puts [format "  %-8s %5d   no tree      %5.3f   not judged before the clock tree" $group [llength $pins] $limit]
      continue
    }
    puts [format "  %-8s %5d   %7.3f ns   %5.3f   %s" $group [llength $pins] $worst $limit $worst_pin]
    if {$worst > $limit} {
      miss [format "%s %.3f ns over %.3f ns" $worst_pin $worst $limit]
    }
  }

  # Report the setup slack at the macro's own arcs, and what the macro may
  # take before it runs out. A setup arc tolerates its setup plus the slack,
  # and the read data tolerate their clock-to-output delay plus the slack.
  puts "SRAM paths, worst setup slack and the macro's largest tolerated arc"
  puts "  paths                                 slack     arc     tolerated"
  set sides {
    "read address (addr1, csb1)"  {addr1 csb1} setup
    "write inputs (addr0, din0, csb0)" {addr0 din0 csb0 web0 wmask0} setup
    "read data (dout1, half cycle)" {dout1} output
  }
  foreach {label groups kind} $sides {
    set pins {}
    foreach cell [get_cells -hierarchical *] {
      if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
      foreach group $groups {
        set pins [concat $pins [get_pins -quiet [get_full_name $cell]/$group*]]
      }
    }
    set result [tolerance $pins $kind]
    if {![llength $result]} {
      error "no timed path at $label"
    }
    lassign $result slack arc worst_pin tolerated tolerated_pin
    puts [format "  %-36s %+7.3f   %5.3f   %5.3f   worst slack at %s, least tolerance at %s" \
      $label $slack $arc $tolerated $worst_pin $tolerated_pin]
  }

  # Check that setup and hold at the macro inputs leave room for the error
  # of a slew beyond the view's tables, half the limit on either side
  set data_pins {}
  dict for {group pins} $inputs {
    if {![string match clk* $group]} {
      set data_pins [concat $data_pins $pins]
    }
  }
  foreach {side way} {setup max hold min} {
    lassign [worst_slack $data_pins $way "$side check at the macro inputs"] worst worst_pin
    set room [expr {[tcl::mathfunc::max {*}[dict values $limits]] / 2.0}]
    if {$trial_limit ne ""} {
      set room [expr {$trial_limit / 2.0}]
    }
    puts [format "Macro input %s slack %+.3f ns at %s, room needed %.3f ns" $side $worst $worst_pin $room]
    if {!$routed} {
      puts "  not judged before the clock tree"
    } elseif {$worst < $room} {
      miss [format "%s slack %+.3f ns at %s under %.3f ns" $side $worst $worst_pin $room]
    }
  }

  # Report the enables of the port clock gates, which see the clock at the
  # tap, ahead of the gate and leaf stages that the launching flops pass
  set gate_pins [get_pins -quiet -hierarchical {u_snap_?/u_*_gate/u_icg/GATE u_spec_?/u_*_gate/u_icg/GATE}]
  if {[llength $gate_pins] != 16} {
    error "[llength $gate_pins] port clock gate enables found, 16 expected"
  }
  foreach {side way} {setup max hold min} {
    lassign [worst_slack $gate_pins $way "$side check at the port clock gate enables"] worst worst_pin
    puts [format "Port clock gate enable %s slack %+.3f ns at %s" $side $worst $worst_pin]
    if {$worst < 0} {
      miss [format "port clock gate enable %s slack %+.3f ns at %s" $side $worst $worst_pin]
    }
  }

} message]} {
  miss "stopped: $message"
}

if {[llength $failures]} {
  puts "MACRO PINS FAIL: [join $failures {; }]"
  exit 1
}
puts "MACRO PINS PASS"
exit 0
