# Helena-CHN ECO on the routed design

set hold_corners 1
source flow/load.tcl
read_db $flow_dir/route.odb
read_guides $flow_dir/route.guide
set ::clock_tree_built 1
read_constraints constraints/helena_chn.flow.sdc
set_propagated_clock [all_clocks]

# Leave the east lanes out of repair, as in the repair stage
set_false_path -to [get_ports {east_i[*] east_q[*] east_chan[*] east_valid east_frame}]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
set block [ord::get_db_block]

# Extract the routed wires of a database in a session of its own and
# annotate both corners. Extraction encodes every wire again, and the
# detailed router misreads the new encoding where a path turns (DRT-1010,
# an unsupported non-orthogonal wire), so this session's wires stay as
# routed.
proc annotate_routing {database name} {
  set script $::flow_dir/$name.tcl
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel "extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules"
  puts $channel "write_spef $::flow_dir/$name.spef"
  close $channel
  exec openroad -no_init -no_splash -exit -log $::flow_dir/$name.log $script
  read_spef -corner slow $::flow_dir/$name.spef
  read_spef -corner fast $::flow_dir/$name.spef
}

# Report slew, capacitance, timing, routing and antenna figures
proc report_eco {label} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set violators [regexp -all {\(VIOLATED\)} [utl::teeStringEnd]]
  puts "ECO $label: $violators slew and capacitance violations"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  set drc [$::block findMarkerCategory DRC]
  puts "ECO $label: [expr {$drc eq "NULL" ? 0 : [$drc getMarkerCount]}] routing violations"
}

puts "ECO: extracting the routed design"
annotate_routing $flow_dir/route.odb eco_before
report_eco before

# Find the nets of the violations of some types, or of every type (*), in
# a router's report
proc violation_nets {report types kinds} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set wanted 0
  foreach line [split [read [set channel [open $report]]] \n] {
    if {[regexp {violation type: (\S+)} $line -> type]} {
      set wanted [expr {$types eq "*" || $type in $types}]
    } elseif {$wanted && [regexp {srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set net [$::block findNet [string range $source 4 end]]
        if {$net ne "NULL" && [$net getSigType] in $kinds && $net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  close $channel
  return $nets
}

# Collect the nets of every short that detailed routing left
set short_nets [violation_nets $flow_dir/reports/route_drc.rpt Short SIGNAL]
puts "ECO: [llength $short_nets] net(s) in shorts: [lmap net $short_nets {$net getName}]"

# Record every cell, so that only new and resized cells are legalized
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Balance the core clock tree on the extracted parasitics
source flow/balance.tcl
balance_clock_tree

# Repair slew and capacitance, then hold, on the extracted parasitics
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.02 -allow_setup_violations

# A read pin of the SRAM may drive only the view's max_capacitance. Its
# load cells stand where the placer and legalization left them, and where
# they stand far off the pin the net's wire can break the limit: in the
# closure run u_spec_1/u_macro/dout1[11] drove 29.02 fF against 27.56 fF
# through a buffer 65 um along the edge from its pin. Every load of a macro
# output net that comes within cap_share of the limit on this stage's
# parasitics moves over its pin, diodes too, and is legalized below.
set cap_share 0.8
set channel [open $sram_lib]
regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $channel] -> macro_cap_limit
close $channel
set macro_cap_limit [expr {$macro_cap_limit * 1e-12}]
set slow_corner [sta::find_scene slow]
set moved_loads 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set load [[get_nets [$net getName]] capacitance $slow_corner max]
    if {$load < $cap_share * $macro_cap_limit} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    puts [format "ECO: %s/%s drives %.2f fF against %.2f fF; moving its loads to the pin" \
      [$inst getName] [[$iterm getMTerm] getName] [expr {$load * 1e15}] [expr {$macro_cap_limit * 1e15}]]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $pin_y
      incr moved_loads
    }
  }
}
puts "ECO: $moved_loads load cell(s) of macro outputs moved to their pins"

# Sort the cells into added, resized, moved and untouched
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [dict get $cells_before $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend locked $inst
  }
}
puts "ECO: [llength $added] cells added, [llength $resized] resized"

# Legalize the new and resized cells only
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {100 50}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Collect the nets whose pins changed or moved
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched_nets [$net getName] $net
    }
  }
}

# Give each net of a moved cell, resized or not, guides over the span from
# the cell's old place to its new one, on every routing layer and on the
# global-route grid, so that the router reaches the new place from the old
# guides.
set grid [expr {round($macro_grid * [$block getDbUnitsPerMicron])}]
set guide_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]} {
    lappend guide_layers $layer
  }
}
set moved_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] master old_location
  if {$old_location eq [$inst getLocation]} continue
  set box [$inst getBBox]
  lassign $old_location old_x old_y
  set x0 [expr {min($old_x, [$box xMin]) / $grid * $grid}]
  set y0 [expr {min($old_y, [$box yMin]) / $grid * $grid}]
  set x1 [expr {(max($old_x + [$box getDX], [$box xMax]) + $grid - 1) / $grid * $grid}]
  set y1 [expr {(max($old_y + [$box getDY], [$box yMax]) + $grid - 1) / $grid * $grid}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach layer $guide_layers {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr moved_nets
  }
}
puts "ECO: guides added to $moved_nets net(s) of moved cells"

# Reroute the nets of the shorts as well
foreach net $short_nets {
  dict set touched_nets [$net getName] $net
}
puts "ECO: [dict size $touched_nets] nets to reroute"

# Destroy the old wires and route the touched nets again
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Give every new net the guides of the net that feeds its buffer. The
# other nets keep the guides of the routing stage.
foreach pass {1 2} {
  foreach inst $added {
    set source_net NULL
    set new_nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal]} {
        set source_net $net
      } elseif {[$iterm isOutputSignal]} {
        lappend new_nets $net
      }
    }
    if {$source_net eq "NULL"} continue
    foreach net $new_nets {
      if {[llength [$net getGuides]]} continue
      foreach guide [$source_net getGuides] {
        odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0
      }
    }
  }
}

# Route in detail. The router can stop on a pin of a net that this stage
# left alone (DRT-1231, no access point) while that net keeps its old wire,
# so the wires of those nets are destroyed too and the route is run again.
proc route_detail {label} {
  set start [clock seconds]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::flow_dir/reports/eco_drc.rpt -or_seed 1 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt == 4 || ![llength $blocked]} {
      error "detailed route failed: $message"
    }
    foreach {line pin} $blocked {
      set split [string last / $pin]
      set iterm [[$::block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
      set net [$iterm getNet]
      dict set ::touched_nets [$net getName] $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO: routing $pin again on [$net getName]"
    }
  }
  puts "ECO: $label detailed route took [expr {([clock seconds] - $start) / 60.0}] min in $attempt attempt(s)"
}

if {[dict size $touched_nets]} {
  route_detail repair
} else {
  puts "ECO: nothing to reroute"
}

# Antenna rounds. Detailed routing's own wiring breaks the rule on nets that
# the stage after global routing left clean (45 nets in the closure run),
# and rerouted nets can break it again. Each round gives the offending nets
# diodes, legalizes only the new cells and routes again, until no net breaks
# the rule or the rounds run out; a net left is reported, and sign-off's
# antenna check judges the layout. On the closure run's routed database the
# rounds went 45, 4, 2, 1, 0 nets at about 8 minutes each, mostly the
# router's fixed start, so six rounds leave room.
set antenna_rounds 6
for {set round 1} {1} {incr round} {
  set antenna_count [check_antennas -report_file $flow_dir/reports/eco_antennas.rpt]
  puts "ECO: $antenna_count net(s) break an antenna rule before antenna round $round"
  if {$antenna_count == 0 || $round > $antenna_rounds} break
  set names_before [lmap inst [$block getInsts] {$inst getName}]
  set locked [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set inst
  }]
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  repair_antennas -iterations 1 -ratio_margin 10
  detailed_placement -max_displacement {100 50}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "ECO: antenna round $round added [expr {[llength [$block getInsts]] - [llength $names_before]}] cell(s)"
  route_detail "antenna round $round"
}

# Clean-up rounds. A detailed route after the antenna rounds can stop with
# violations that its own iterations do not clear: 32 spacing violations
# and shorts beside the front-end and ring root nets on the first run of
# the H-tree. Every signal and clock net in a violation loses its wires and
# is routed again, and the antennas are checked once more after each round.
for {set round 1} {$round <= 3} {incr round} {
  set drc [$block findMarkerCategory DRC]
  set drc_count [expr {$drc eq "NULL" ? 0 : [$drc getMarkerCount]}]
  if {$drc_count == 0} break
  set nets [violation_nets $flow_dir/reports/eco_drc.rpt * {SIGNAL CLOCK}]
  puts "ECO: $drc_count routing violation(s) on [llength $nets] net(s) before clean-up round $round"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_detail "clean-up round $round"
  puts "ECO: [check_antennas -report_file $flow_dir/reports/eco_antennas.rpt] net(s) break an antenna rule after clean-up round $round"
}
global_connect
check_supplies
write_db $flow_dir/eco.odb

# Report after the ECO on fresh parasitics
annotate_routing $flow_dir/eco.odb eco_after
report_eco after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
