# Helena-CHN floorplan and scan check

source flow/settings.tcl

set database build/flow/place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
set floorplan_database build/flow/floorplan.odb
if {[info exists ::env(CHECK_FLOORPLAN)]} {
  set floorplan_database $::env(CHECK_FLOORPLAN)
}
puts "Checking $database and $floorplan_database against the floorplan and scan targets"
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok message} {
  if {$ok} {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Measure standard-cell and macro area against the core area in um2. Cells
# whose pins are all supply pins (taps, fill, decap) are left out and listed.
proc measure_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create]
  foreach inst [$block getInsts] {
    dict incr counts [$inst getMaster]
  }
  set measured [dict create cells 0.0 macros 0.0 left_out {}]
  dict for {master count} $counts {
    set kind left_out
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set kind [expr {[$master isBlock] ? "macros" : "cells"}]
      }
    }
    if {$kind eq "left_out"} {
      dict lappend measured left_out "$count [regsub {^sky130_fd_sc_hd__} [$master getName] {}]"
      continue
    }
    set area [expr {$count * double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict set measured $kind [expr {[dict get $measured $kind] + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  dict set measured core $core_area
  dict set measured utilization [expr {$core_area > 0 ? ([dict get $measured cells] + [dict get $measured macros]) / $core_area : 0}]
  return $measured
}

# List the core corners and macro places, which placement must leave as the floorplan set them
proc frame {block} {
  set core [$block getCoreArea]
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend places [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] [lsort $places]]
}

# Utilization: the window holds at the floorplan only, since scan flops
# and repair buffers add area in the later stages
puts "Utilization"
lassign $utilization_window low high
if {![file readable $floorplan_database]} {
  result 0 "no floorplan database $floorplan_database"
} else {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_database
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set start [measure_area $floorplan_block]
  set utilization [dict get $start utilization]
  result [expr {$utilization >= $low && $utilization <= $high}] \
    [format "at the floorplan %.2f%% within %.0f to %.0f%%: cells %.0f um2 and macros %.0f um2 in a core of %.0f um2" \
      [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}] \
      [dict get $start cells] [dict get $start macros] [dict get $start core]]
  puts "  note  left out at the floorplan: [join [dict get $start left_out] {, }]"
  result [expr {[frame $floorplan_block] eq [frame $block]}] "core and macro places in $database as in $floorplan_database"

  set now [measure_area $block]
  puts [format "  note  in %s %.2f%%, %+.2f points from the floorplan: cells %.0f um2 and macros %.0f um2" \
    $database [expr {100 * [dict get $now utilization]}] [expr {100 * ([dict get $now utilization] - $utilization)}] \
    [dict get $now cells] [dict get $now macros]]
  puts "  note  left out in $database: [join [dict get $now left_out] {, }]"
}

puts "Outline"
set core [$block getCoreArea]
set die [$block getDieArea]
foreach {name box setting} [list core $core $core_area die $die $die_area] {
  set fixed [lmap value $setting {expr {round($value * $dbu)}}]
  result [expr {$fixed eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}] \
    [format "%s (%.2f, %.2f) to (%.2f, %.2f) um, fixed at (%s)" $name [um [$box xMin]] [um [$box yMin]] \
      [um [$box xMax]] [um [$box yMax]] [join $setting ", "]]
  set aspect [expr {double([$box dx]) / [$box dy]}]
  result [expr {abs($aspect / 1.6 - 1) <= 0.02}] \
    [format "%s %.1f x %.1f um, aspect %.3f within 2%% of 1.6, long from west to east" \
      $name [um [$box dx]] [um [$box dy]] $aspect]
}

# Macros
puts "Macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 8}] "[llength $macros] macros, 8 expected"
set row_height [expr {round(2.72 * $dbu)}]
set strip [expr {$repeater_rows * $row_height + round($macro_halo * $dbu)}]
set grid [expr {round($macro_grid * $dbu)}]
set grid_offset [expr {round($macro_grid_offset * $dbu)}]
set north {}
set south {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[string match u_snap_* $name]} {
    lappend north $inst
    result [expr {$orient eq "MX"}] "$name orientation $orient, MX expected (north row)"
    set setback [expr {[$core yMax] - [$box yMax]}]
  } elseif {[string match u_spec_* $name]} {
    lappend south $inst
    result [expr {$orient eq "R0"}] "$name orientation $orient, R0 expected (south row)"
    set setback [expr {[$box yMin] - [$core yMin]}]
  } else {
    result 0 "$name belongs to neither macro row"
    continue
  }
  result [expr {$setback >= $strip && $setback < $strip + $grid}] \
    [format "%s %.2f um from the core edge, room for %d repeater rows and the halo" $name [um $setback] $repeater_rows]
  set offset [expr {([$box yMax] - $grid_offset) % $grid}]
  set column [expr {([$box xMin] - $grid_offset) % $grid}]
  result [expr {$offset == 0 && $column == 0}] [format "%s top edge %.2f um and west edge %.2f um on the %.1f um grid plus %.1f um" \
    $name [um [$box yMax]] [um [$box xMin]] $macro_grid $macro_grid_offset]
}

# Gaps: the nets to port 0 and to the side edges of a macro cross the gap
# beside them, the far-edge pins through the nearer one. Count them against
# the vertical signal tracks that the power straps leave in each gap.
set tech [ord::get_db_tech]
lassign [lmap name [split $signal_layers -] {[$tech findLayer $name] getRoutingLevel}] lowest highest
set vertical_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} continue
  if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
  lappend vertical_layers $layer
}
proc free_tracks {layer left right bottom top} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid $layer]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set count 0
  foreach x [$grid getGridX] {
    if {$x <= $left || $x >= $right} continue
    set blocked 0
    foreach strap $straps {
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      incr count
    }
  }
  return $count
}
foreach {side row} [list north $north south $south] {
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  set edges [list [$core xMin]]
  foreach inst $sorted {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
  lappend edges [$core xMax]
  set bottom [[[lindex $sorted 0] getBBox] yMin]
  set top [[[lindex $sorted 0] getBBox] yMax]
  set crossing [lrepeat [expr {[llength $sorted] + 1}] {}]
  foreach inst $sorted index [lsearch -all $sorted *] {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      set pin [$iterm getBBox]
      if {[$pin xMin] <= [$box xMin] + 1000} {
        set gap $index
      } elseif {[$pin xMax] >= [$box xMax] - 1000} {
        set gap [expr {$index + 1}]
      } elseif {($side eq "north" && [$pin yMax] >= [$box yMax] - 1000) ||
                ($side eq "south" && [$pin yMin] <= [$box yMin] + 1000)} {
        set gap [expr {[$pin xMin] < $middle ? $index : $index + 1}]
      } else {
        continue
      }
      lset crossing $gap [lsort -unique [concat [lindex $crossing $gap] [list [$net getName]]]]
    }
  }
  foreach {left right} $edges nets $crossing {
    set gap_width [um [expr {$right - $left}]]
    result [expr {$gap_width >= $macro_gap_min}] [format "%s gap at %.2f um %.2f um wide, %.0f um at least" \
      $side [um $left] $gap_width $macro_gap_min]
    set supply 0.0
    set parts {}
    foreach layer $vertical_layers {
      set count [free_tracks $layer $left $right $bottom $top]
      set adjustment 0.0
      if {[dict exists $route_adjustments [$layer getName]]} {
        set adjustment [dict get $route_adjustments [$layer getName]]
      }
      set supply [expr {$supply + $count * (1 - $adjustment)}]
      lappend parts "$count [$layer getName]"
    }
    result [expr {[llength $nets] <= $gap_track_share * $supply}] \
      [format "%s gap at %.2f um: %d macro nets on %.0f of %s tracks after adjustment, %.0f%% at most" \
        $side [um $left] [llength $nets] $supply [join $parts " and "] [expr {100 * $gap_track_share}]]
  }
}

# Keep-outs: the macro rows hold only repeaters, the macros' tie cells,
# diodes, taps and fill, so no flop or clock gate, and no cell lies outside
# the core
puts "Keep-outs"
set north_bottom [$core yMax]
foreach inst $north {
  set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
}
set south_top [$core yMin]
foreach inst $south {
  set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
}
set repeater_pattern {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf|conb|diode|fill|decap)[a-z0-9]*_[0-9]+$}
set repeaters 0
set in_rows 0
set outside 0
set unplaced 0
set first {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    incr outside
    lappend first [$inst getName]
  } elseif {[$box yMax] > $north_bottom || [$box yMin] < $south_top} {
    if {[regexp $repeater_pattern [$master getName]]} {
      incr repeaters
    } else {
      incr in_rows
      lappend first "[$inst getName] ([$master getName])"
    }
  }
}
result [expr {$unplaced == 0}] "$unplaced cells not placed"
result [expr {$outside == 0}] "$outside cells outside the core (outer channels)"
result [expr {$in_rows == 0}] "$in_rows other cells beside the macros, $repeaters repeaters and tie cells [lrange $first 0 4]"

# Pins
puts "Pins"
set groups {
  west {fe_clk fe_i* fe_q* fe_frame}
  east {east_*}
  north {clk rst_n fe_rst_n ring_clk ring_rst_n ring_in* ring_out* irq}
  south {scan_en test_mode scan_in* scan_out*}
}
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
proc centre_of {bterm side} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$side eq "west" || $side eq "east"} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set supply_pins 0
set placed [dict create]
set clock_at [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_top_layer} {
          result 0 "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    incr supply_pins
    continue
  }
  set expected ""
  foreach {side patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {![llength [$bterm getBPins]]} {
    result 0 "$name has no pin shape"
    continue
  }
  set side [side_of $bterm]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$side ne $expected || $layer ni {met3 met4}} {
    result 0 "$name on the $side edge in $layer, $expected edge on met3 or met4 expected"
  }
  dict lappend placed $expected [centre_of $bterm $side]
  if {$name in {fe_clk east_clk clk}} {
    dict set clock_at $expected [centre_of $bterm $side]
  }
}
result [expr {$supply_pins == 2}] "$supply_pins supply nets with pins on $supply_top_layer"
foreach {side patterns} $groups {
  set positions [lsort -integer [dict get $placed $side]]
  set low [lindex $positions 0]
  set high [lindex $positions end]
  if {$side eq "west" || $side eq "east"} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set edge [$die dy]
  } else {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set edge [$die dx]
  }
  set centre [expr {($low + $high) / 2}]
  result [expr {abs($centre - $middle) < 0.05 * $edge}] \
    [format "%d %s pins from %.1f to %.1f um, centred on the edge" [llength $positions] $side [um $low] [um $high]]
  if {[dict exists $clock_at $side]} {
    set clock [dict get $clock_at $side]
    set before 0
    foreach position $positions {
      if {$position < $clock} { incr before }
    }
    set after [expr {[llength $positions] - 1 - $before}]
    result [expr {abs($before - $after) <= 1}] "$side clock pin with $before pins on one side and $after on the other"
  }
}

# Routing layers
puts "Routing layers"

# Allow signals and clocks on met1 to met4, and grid straps on met4 and met5
set signal_allowed {met1 met2 met3 met4}
set grid_layers {met4 met5}

# List the routing layers of a setting such as met1-met4, or none if a name is no routing layer
proc layer_range {setting} {
  set tech [ord::get_db_tech]
  set ends [split $setting -]
  if {[llength $ends] == 1} {
    lappend ends [lindex $ends 0]
  }
  if {[llength $ends] != 2} {
    return {}
  }
  set levels {}
  foreach name $ends {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      return {}
    }
    lappend levels [$layer getRoutingLevel]
  }
  lassign [lsort -integer $levels] low high
  set names {}
  for {set level $low} {$level <= $high} {incr level} {
    lappend names [[$tech findRoutingLayer $level] getName]
  }
  return $names
}

# Check the flow's settings and the database's layer range
proc check_layers {kind names} {
  if {![llength $names]} {
    result 0 "$kind layers name no range of routing layers"
    return
  }
  set outside [lmap name $names {expr {$name in $::signal_allowed ? [continue] : $name}}]
  result [expr {![llength $outside]}] \
    "$kind layers [lindex $names 0] to [lindex $names end] within met1 to met4"
}
check_layers "signal setting" [layer_range $signal_layers]
check_layers "clock setting" [layer_range $clock_layers]
foreach {kind low high} [list database [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
                           "database clock" [$block getMinLayerForClock] [$block getMaxLayerForClock]] {
  if {$low < 1 || $high < $low} {
    result 0 "$kind layers not recorded in $database (levels $low to $high)"
    continue
  }
  check_layers $kind [layer_range [[$tech findRoutingLayer $low] getName]-[[$tech findRoutingLayer $high] getName]]
}
result [expr {$supply_top_layer eq [lindex $grid_layers end]}] \
  "supply top layer $supply_top_layer, the grid's top layer [lindex $grid_layers end] expected"

# Sort the supply wires into grid straps, met1 rails, the small patches
# that pdngen leaves on met2 and met3 in each via stack, and strays
set patch_limit [expr {round(2.0 * $dbu)}]
set straps [dict create]
set patches 0
set strays [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set shape [$box getWireShapeType]
      if {$shape eq "STRIPE" && $layer in $grid_layers} {
        dict incr straps $layer
      } elseif {$shape eq "FOLLOWPIN" && $layer eq "met1"} {
        continue
      } elseif {$shape eq "DRCFILL" && [$box getDX] <= $patch_limit && [$box getDY] <= $patch_limit} {
        incr patches
      } else {
        dict incr strays "$shape on $layer"
      }
    }
  }
}
foreach layer $grid_layers {
  set count [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : 0}]
  result [expr {$count > 0}] "$count supply straps on $layer"
}
set message "supply wires only as straps on met4 and met5, met1 rails and $patches via-stack patches of 2 um at most"
if {[dict size $strays]} {
  append message ", found [join [lmap {key count} $strays {string cat $count " " $key}] {, }]"
}
result [expr {![dict size $strays]}] $message

# Scan
puts "Scan"
set scan_flops 0
set plain_flops {}
set loose_enable 0
set scan_enable [[$block findBTerm scan_en] getNet]

# Follow a net back through repair buffers to its source net
proc source_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {__(buf|clkbuf|dlygate[0-9a-z]*|dlymetal[0-9a-z]*)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set enable_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__se?df} $master]} {
    incr scan_flops
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
      incr loose_enable
      continue
    }
    if {![dict exists $enable_nets $net]} {
      dict set enable_nets $net [expr {[source_net $net] eq $scan_enable}]
    }
    if {![dict get $enable_nets $net]} {
      incr loose_enable
    }
  } elseif {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
    lappend plain_flops [$inst getName]
  }
}
result [expr {$scan_flops > 0 && ![llength $plain_flops]}] \
  "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"
result [expr {$loose_enable == 0}] "$loose_enable scan flops whose SCE is not driven from scan_en"
if {$scan_chains_stitched} {
  # Walk each chain from scan_in to scan_out. A link may pass repair
  # buffers that also feed functional loads, so each step searches the
  # buffer tree below a net for the next scan input.
  set buffer_pattern {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$}
  proc next_link {net pattern} {
    set nets [list $net]
    set scan_output ""
    for {set index 0} {$index < [llength $nets] && $index < 256} {incr index} {
      set current [lindex $nets $index]
      foreach bterm [$current getBTerms] {
        set scan_output [$bterm getName]
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [list $inst ""]
        }
        if {[regexp $pattern [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
    return [list "" $scan_output]
  }
  set chained 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last "NULL"
    set reaches 0
    while {$length <= $scan_flops} {
      lassign [next_link $net $buffer_pattern] inst port
      if {$inst eq ""} {
        set reaches [expr {$port eq "scan_out\[$chain\]"}]
        break
      }
      set last $inst
      set net [[$inst findITerm Q] getNet]
      incr length
    }
    result [expr {$length > 0 && $reaches}] "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
    incr chained $length
    if {$last ne "NULL"} {
      set module [[$last getModule] getName]
      result [expr {![string match sync_2ff* $module] && ![string match reset_sync* $module]}] \
        "chain $chain ends on [$last getName], outside the synchronizers"
    }
  }
  result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"
} else {
  puts "  note  the flow leaves the chains unstitched (scan_chains_stitched 0), so only the flops are checked"
}

if {$failures} {
  puts "Floorplan check FAILED: $failures item(s)"
  exit 1
}
puts "Floorplan check passed"
