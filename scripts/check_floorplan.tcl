# Helena-CHN floorplan and scan check

source flow/settings.tcl

set database build/flow/place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
puts "Checking $database against the floorplan and scan targets"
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

# Utilization
puts "Utilization"
result [expr {$core_utilization >= 0.44 && $core_utilization <= 0.48}] \
  [format "flow setting %.1f%% within 44 to 48%%" [expr {100 * $core_utilization}]]
set property [odb::dbDoubleProperty_find $block floorplan_utilization]
if {$property eq "NULL"} {
  result 0 "the database records no utilization at the floorplan"
} else {
  set utilization [$property getValue]
  result [expr {$utilization >= 0.44 && $utilization <= 0.48}] \
    [format "at the floorplan %.1f%% within 44 to 48%%" [expr {100 * $utilization}]]
}

# Outline
puts "Outline"
set core [$block getCoreArea]
set die [$block getDieArea]
foreach {name box} [list core $core die $die] {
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
set north {}
set south {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[string match u_snap_* $name]} {
    lappend north $inst
    result [expr {$orient eq "MX"}] "$name orientation $orient, MX expected (north row)"
    result [expr {[$core yMax] - [$box yMax] < $row_height}] \
      [format "%s flush with the north core edge (%.2f um below)" $name [um [expr {[$core yMax] - [$box yMax]}]]]
  } elseif {[string match u_spec_* $name]} {
    lappend south $inst
    result [expr {$orient eq "R0"}] "$name orientation $orient, R0 expected (south row)"
    result [expr {[$box yMin] - [$core yMin] < $row_height}] \
      [format "%s flush with the south core edge (%.2f um above)" $name [um [expr {[$box yMin] - [$core yMin]}]]]
  } else {
    result 0 "$name belongs to neither macro row"
  }
  set offset [expr {([$box yMax] - round($macro_grid_offset * $dbu)) % round($macro_grid * $dbu)}]
  result [expr {$offset == 0}] [format "%s top edge %.2f um on the %.1f um grid plus %.1f um" \
    $name [um [$box yMax]] $macro_grid $macro_grid_offset]
}
foreach row [list $north $south] {
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set west [lindex $sorted [expr {$i - 1}]]
    set east [lindex $sorted $i]
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    result [expr {$gap >= $macro_gap_min}] [format "gap %.2f um between %s and %s, %.0f um at least" \
      $gap [$west getName] [$east getName] $macro_gap_min]
  }
}

# Keep-outs: the macro rows hold nothing but macros and taps, and no cell
# lies outside the core
puts "Keep-outs"
set north_bottom [$core yMax]
foreach inst $north {
  set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
}
set south_top [$core yMin]
foreach inst $south {
  set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
}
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
    incr in_rows
    lappend first [$inst getName]
  }
}
result [expr {$unplaced == 0}] "$unplaced cells not placed"
result [expr {$outside == 0}] "$outside cells outside the core (outer channels)"
result [expr {$in_rows == 0}] "$in_rows cells between or beside the macros [lrange $first 0 4]"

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

# Routing layers
puts "Routing layers"
result [expr {$signal_layers eq "met1-met4"}] "signal layers $signal_layers, met1-met4 expected"
lassign [split $clock_layers -] low high
result [expr {$low in {met1 met2 met3 met4} && $high in {met1 met2 met3 met4}}] "clock layers $clock_layers within met1-met4"
result [expr {$supply_top_layer eq "met5"}] "supply top layer $supply_top_layer, met5 expected"
set tech [ord::get_db_tech]
set highest [$block getMaxRoutingLayer]
if {$highest > 0} {
  set layer [[$tech findRoutingLayer $highest] getName]
  result [expr {$layer in {met1 met2 met3 met4}}] "database routing layers end at $layer"
}

if {$failures} {
  puts "Floorplan check FAILED: $failures item(s)"
  exit 1
}
puts "Floorplan check passed"
