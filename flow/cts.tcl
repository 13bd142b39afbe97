# Helena-CHN clock trees

source flow/load.tcl
read_db $flow_dir/place.odb
read_constraints constraints/helena_chn.flow.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Place a clock cell at a point inside the core
proc place_cell {master name x y} {
  set core $::core
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set x [expr {min(max(round($x - [[$inst getMaster] getWidth] / 2), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(round($y - [[$inst getMaster] getHeight] / 2), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Move a cell's centre to a point
proc move_cell {inst x y} {
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] \
    [expr {round($y - [[$inst getMaster] getHeight] / 2)}]
}

# Give a cell's output pin a clock net of its own
proc drive {inst pin net_name} {
  set net [odb::dbNet_create $::block $net_name]
  $net setSigType CLOCK
  [$inst findITerm $pin] connect $net
  return $net
}

# Move pins onto a net
proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Find the centre of a list of pins
proc pin_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Find the centre of a placed cell
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Keep a point inside the band, so that gates and taps stay out of the macro rows
proc in_band {x y} {
  set margin [expr {5 * $::dbu}]
  return [list [expr {min(max($x, $::band_x0 + $margin), $::band_x1 - $margin)}] \
    [expr {min(max($y, $::band_y0 + $margin), $::band_y1 - $margin)}]]
}

# Input capacitance of a clock pin in pF, by the kind of cell
proc pin_cap {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return $::macro_pin_cap
  }
  switch [$master getName] \
    $::clock_gate_cell {return $::gate_pin_cap} \
    $::tree_buffer {return $::buffer_pin_cap} \
    $::trunk_inverter {return $::inverter_pin_cap} \
    default {return $::sink_pin_cap}
}

# Estimate the load of a net from its pins and a star of wires to their
# centre, which is about 1.5 times the length of the routed tree
proc estimated_load {iterms} {
  lassign [pin_centre $iterms] x y
  set wire 0.0
  set pins 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set wire [expr {$wire + abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    set pins [expr {$pins + [pin_cap $iterm]}]
  }
  return [expr {$wire / 1.5 / $::dbu * $::tree_wire_cap + $pins}]
}

# Split items {x y weight kind payload} into groups of equal weight by
# cutting the longer side of their bounding box again and again
proc split_items {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set items [lsort -real -index $axis $items]
  set total 0
  foreach item $items {
    incr total [lindex $item 2]
  }
  set first_count [expr {$count / 2}]
  set target [expr {double($total) * $first_count / $count}]
  set sum 0
  set cut 0
  foreach item $items {
    if {$sum + [lindex $item 2] / 2.0 > $target} break
    incr sum [lindex $item 2]
    incr cut
  }
  set cut [expr {min(max($cut, 1), [llength $items] - 1)}]
  return [concat [split_items [lrange $items 0 [expr {$cut - 1}]] $first_count] \
    [split_items [lrange $items $cut end] [expr {$count - $first_count}]]]
}

# Split pins into groups of at most a load and a count, cutting the
# heaviest group first until only single pins stay over the limit
proc split_by_load {iterms limit max_count} {
  set groups [list [lmap iterm $iterms {list {*}[pin_centre [list $iterm]] 1 pin $iterm}]]
  while {1} {
    set heavy {}
    foreach group $groups {
      set load [estimated_load [lmap item $group {lindex $item 4}]]
      if {($load > $limit || [llength $group] > $max_count) && [llength $group] > 1} {
        lappend heavy [list $load $group]
      }
    }
    if {![llength $heavy]} break
    set heaviest [lindex [lsort -real -decreasing -index 0 $heavy] 0 1]
    set index [lsearch -exact $groups $heaviest]
    set groups [lreplace $groups $index $index {*}[split_items $heaviest 2]]
  }
  return [lmap group $groups {lmap item $group {lindex $item 4}}]
}

# Cut items into clusters of at most a weight and a half-perimeter span
proc cluster_items {items max_weight max_span} {
  set total 0
  foreach item $items {
    incr total [lindex $item 2]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ($total <= $max_weight && $span <= $max_span)} {
    return [list $items]
  }
  set count [expr {max(2, int(ceil(double($total) / $max_weight)))}]
  set clusters {}
  foreach group [split_items $items $count] {
    lappend clusters {*}[cluster_items $group $max_weight $max_span]
  }
  return $clusters
}

# Band and regions
#
# The band lies between the macro rows, less their halo, across the core.
# It is cut into tree_columns by tree_rows regions, one H3 branch each.
set north_bottom [$core yMax]
set south_top [$core yMin]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $core_middle} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set band_x0 [$core xMin]
set band_x1 [$core xMax]
set band_y0 [expr {$south_top + $halo}]
set band_y1 [expr {$north_bottom - $halo}]
set column_width [expr {($band_x1 - $band_x0) / double($tree_columns)}]
set row_height [expr {($band_y1 - $band_y0) / double($tree_rows)}]
proc column_x {column} {
  return [expr {$::band_x0 + ($column + 0.5) * $::column_width}]
}
proc row_y {row} {
  return [expr {$::band_y0 + ($row + 0.5) * $::row_height}]
}
proc region_of {x y} {
  set column [expr {min(max(int(floor(($x - $::band_x0) / $::column_width)), 0), $::tree_columns - 1)}]
  set row [expr {min(max(int(floor(($y - $::band_y0) / $::row_height)), 0), $::tree_rows - 1)}]
  return [list $column $row]
}
puts [format "Band %.2f to %.2f um by %.2f to %.2f um, regions %.2f by %.2f um" \
  [expr {$band_x0 / double($dbu)}] [expr {$band_x1 / double($dbu)}] \
  [expr {$band_y0 / double($dbu)}] [expr {$band_y1 / double($dbu)}] \
  [expr {$column_width / $dbu}] [expr {$row_height / $dbu}]]

# Core clock sinks
#
# Every pin on the clk port net is a sink, and so is every pin behind a
# clock gate. The 38 east flops and the east_clk buffer form one group of
# their own. Each sink goes to the region that holds it, grouped by its
# gate; an empty gate name means an ungated sink.
set port_net [[$block findBTerm clk] getNet]
set east_clock_buffer [$block findInst u_east/u_east_clk_buf]
set east_pins [list [$east_clock_buffer findITerm A]]
foreach cell [get_cells {u_east/east_*}] {
  lappend east_pins [[sta::sta_to_db_inst $cell] findITerm CLK]
}
set gates {}
set groups {}
foreach iterm [$port_net getITerms] {
  if {$iterm in $east_pins} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    set gate [$inst getName]
    dict set gates $gate $inst
    foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$pin isOutputSignal]} continue
      dict lappend groups [list {*}[region_of {*}[pin_centre [list $pin]]] $gate] $pin
    }
    continue
  }
  dict lappend groups [list {*}[region_of {*}[pin_centre [list $iterm]]] {}] $iterm
}
puts "Core clock: [llength [$port_net getITerms]] pins on the port net, [dict size $gates] clock gates"

# Find each gate's sink nearest to the gate, whose copy the original serves
set nearest_sink {}
dict for {key pins} $groups {
  set gate [lindex $key 2]
  if {$gate eq ""} continue
  lassign [cell_centre [dict get $gates $gate]] gate_x gate_y
  foreach pin $pins {
    lassign [pin_centre [list $pin]] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {![dict exists $nearest_sink $gate] || $distance < [dict get $nearest_distance $gate]} {
      dict set nearest_sink $gate $pin
      dict set nearest_distance $gate $distance
    }
  }
}

# Leaves, each at the centre of its sinks within the band. A macro clock
# pin's leaf stands at the band edge and drives the wire out to the pin.
set levels {entry {} h1 {} h2 {} h3 {} tap {} gate {} leaf {} pad {}}
proc make_leaf {pins} {
  set name clk_leaf_[llength [dict get $::levels leaf]]
  set leaf [place_cell $::tree_buffer $name {*}[in_band {*}[pin_centre $pins]]]
  move_pins $pins [drive $leaf X ${name}_out]
  dict lappend ::levels leaf $leaf
  return $leaf
}
proc leaves_for {pins} {
  set items [lmap pin $pins {
    set weight [expr {[[[$pin getInst] getMaster] isBlock] ? $::macro_sink_weight : 1}]
    list {*}[pin_centre [list $pin]] $weight sink $pin
  }]
  set leaves {}
  foreach cluster [cluster_items $items $::leaf_sinks [expr {$::leaf_span * $::dbu}]] {
    lappend leaves [make_leaf [lmap item $cluster {lindex $item 4}]]
  }
  return $leaves
}

# Gate copies
#
# Every group of at most gate_leaves leaves gets one sdlclkp_4 at the
# centre of their inputs: its own gate's original or a copy of it, or for
# ungated sinks a copy whose enable a tie cell holds high.
set clone_count 0
set open_count 0
set gate_copies {}
set region_gates {}
proc open_gate {x y} {
  set name clk_open_gate_$::open_count
  incr ::open_count
  set gate [place_cell $::clock_gate_cell $name $x $y]
  set tie [place_cell $::tie_cell clk_open_tie_[expr {$::open_count - 1}] $x $y]
  foreach {pin output} {GATE HI SCE LO} {
    set net [odb::dbNet_create $::block ${name}_[string tolower $pin]]
    [$tie findITerm $output] connect $net
    [$gate findITerm $pin] connect $net
  }
  return $gate
}
dict for {key pins} $groups {
  lassign $key column row gate
  set leaves [leaves_for $pins]
  foreach group [split_by_load [lmap leaf $leaves {$leaf findITerm A}] $gate_load $gate_leaves] {
    lassign [in_band {*}[pin_centre $group]] x y
    if {$gate eq ""} {
      set inst [open_gate $x $y]
      set output [drive $inst GCLK [$inst getName]_out]
    } else {
      set original [dict get $gates $gate]
      set inst ""
      foreach input $group {
        foreach iterm [[[[$input getInst] findITerm X] getNet] getITerms] {
          if {$iterm eq [dict get $nearest_sink $gate]} {
            set inst $original
          }
        }
      }
      if {$inst eq $original} {
        set output [[$inst findITerm GCLK] getNet]
        move_cell $inst $x $y
      } else {
        set inst [place_cell $clock_gate_cell ${gate}_clone_$clone_count $x $y]
        incr clone_count
        foreach pin_name {GATE SCE} {
          [$inst findITerm $pin_name] connect [[$original findITerm $pin_name] getNet]
        }
        set output [drive $inst GCLK [$inst getName]_gclk]
      }
      dict lappend gate_copies $gate $inst
    }
    move_pins $group $output
    dict lappend levels gate $inst
    dict lappend region_gates [list $column $row] [$inst findITerm CLK]
  }
}

# East group: one leaf for the east flops and the east_clk buffer
lassign [pin_centre $east_pins] east_x east_y
set east_leaf [place_cell $tree_buffer clk_east_leaf $east_x $east_y]
move_pins $east_pins [drive $east_leaf X clk_east_leaf_out]
dict lappend levels leaf $east_leaf
set east_gate [open_gate $east_x $east_y]
[$east_leaf findITerm A] connect [drive $east_gate GCLK [$east_gate getName]_out]
dict lappend levels gate $east_gate
dict lappend region_gates [region_of $east_x $east_y] [$east_gate findITerm CLK]
puts "Gates: [llength [dict get $levels gate]] ($clone_count copies of [dict size $gate_copies] gates, $open_count always enabled), [llength [dict get $levels leaf]] leaves"

# Enables of the gate copies
#
# Every copy shares its original's GATE and SCE nets, which then reach
# across several regions. Each group of copies gets a buffer of its own on
# both nets. The enable's own driver is left to the timing stage's repair,
# which finds it overloaded by these buffers.
set enable_count 0
dict for {gate copies} $gate_copies {
  if {[llength $copies] < 2} continue
  set original [dict get $gates $gate]
  foreach pin_name {GATE SCE} {
    set net [[$original findITerm $pin_name] getNet]
    set pins [lmap inst $copies {$inst findITerm $pin_name}]
    set count [expr {int(ceil(double([llength $pins]) / $enable_fanout))}]
    foreach group [split_items [lmap iterm $pins {list {*}[pin_centre [list $iterm]] 1 pin $iterm}] $count] {
      set loads [lmap item $group {lindex $item 4}]
      set name gate_enable_$enable_count
      incr enable_count
      set buffer [place_cell $enable_buffer $name {*}[pin_centre $loads]]
      [$buffer findITerm A] connect $net
      set output [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm X] connect $output
      move_pins $loads $output
    }
  }
}
puts "Buffered the enables of the gate copies with $enable_count buffers"

# Taps, at most tap_load pF each, at the centre of their gates
set region_taps {}
dict for {region loads} $region_gates {
  set tap_groups [split_by_load $loads $tap_load [llength $loads]]
  foreach group $tap_groups {
    set name clk_tap_[llength [dict get $levels tap]]
    set tap [place_cell $tree_buffer $name {*}[in_band {*}[pin_centre $group]]]
    move_pins $group [drive $tap X ${name}_out]
    dict lappend levels tap $tap
    dict lappend region_taps $region [$tap findITerm A]
  }
  puts [format "Region %-4s %3d gates, %d taps" [join $region ,] [llength $loads] [llength $tap_groups]]
}

# H-tree
#
# Entry, H1, H2 and H3 are inverters, which at ss are about twice as fast
# as a buffer of the same drive; their four inversions leave the clock true
# at the taps. H3 inverters stand at the ends of H2, at the middle of their
# quarter's column pair and in their row, one for every h3_taps taps of a
# region. H2 inverters stand at the centres of the halves and H1 inverters
# at the centre of the band. A branch with no sinks is left out.
set centre_y [expr {($band_y0 + $band_y1) / 2.0}]
set h2_inputs {}
dict for {region taps} $region_taps {
  lassign $region column row
  set quarter [expr {$column / 2}]
  set count [expr {int(ceil([llength $taps] / double($h3_taps)))}]
  set index 0
  foreach group [split_items [lmap tap $taps {list {*}[pin_centre [list $tap]] 1 pin $tap}] $count] {
    set name clk_h3_${column}_${row}_$index
    incr index
    set buffer [place_cell $trunk_inverter $name [column_x [expr {2 * $quarter + 0.5}]] [row_y $row]]
    move_pins [lmap item $group {lindex $item 4}] [drive $buffer Y ${name}_out]
    dict lappend levels h3 $buffer
    dict lappend h2_inputs $quarter [$buffer findITerm A]
  }
}
set h1_inputs {}
dict for {quarter inputs} $h2_inputs {
  set half [expr {$quarter / 2}]
  set name clk_h2_$quarter
  set buffer [place_cell $trunk_inverter $name [column_x [expr {4 * $half + 1.5}]] $centre_y]
  move_pins $inputs [drive $buffer Y ${name}_out]
  dict lappend levels h2 $buffer
  dict lappend h1_inputs $half [$buffer findITerm A]
}
set spine_inputs {}
dict for {half inputs} $h1_inputs {
  set name clk_h1_$half
  set buffer [place_cell $trunk_inverter $name [expr {($band_x0 + $band_x1) / 2.0}] $centre_y]
  move_pins $inputs [drive $buffer Y ${name}_out]
  dict lappend levels h1 $buffer
  lappend spine_inputs [$buffer findITerm A]
}

# Entry beside the clk pin, driving the spine down the centre gap
set pin_box [[$block findBTerm clk] getBBox]
set entry [place_cell $trunk_inverter clk_entry [$pin_box xCenter] [expr {[$core yMax] - 10 * $dbu}]]
[$entry findITerm A] connect $port_net
move_pins $spine_inputs [drive $entry Y clk_spine]
dict lappend levels entry $entry
dict for {level cells} $levels {
  puts [format "Level %-6s %4d cells" $level [llength $cells]]
}

# Front-end and ring clocks
#
# Each gets an entry buffer at its pin, so that the port's driver sees one
# short wire, and the tree builder grows a local tree below it.
set tree_nets {}
foreach clock {fe_clk ring_clk} {
  set bterm [$block findBTerm $clock]
  set box [$bterm getBBox]
  set loads [[$bterm getNet] getITerms]
  set entry [place_cell $tree_buffer ${clock}_entry [$box xCenter] [$box yCenter]]
  [$entry findITerm A] connect [$bterm getNet]
  set entry_net [drive $entry X ${clock}_entry_out]
  move_pins $loads $entry_net
  lappend tree_nets [$entry_net getName]
}
estimate_parasitics -placement
# The tree builder takes the names as one string: list quoting of escaped
# names hides them from it.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $leaf_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Put the front-end and ring entries back at their pins, since the tree
# builder moves a root buffer to the middle of its sinks
foreach clock {fe_clk ring_clk} {
  set box [[$block findBTerm $clock] getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu)}]
  move_cell [$block findInst ${clock}_entry] $x $y
}

# Legalize the tree cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {500 450}

# Find the latest arrival of the clock's rising edge on a net of the tree,
# which is the falling edge on the nets after an odd number of inverters
proc net_arrival {net} {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set edge [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set latest [expr {max($latest, $edge)}]
  }
  return $latest
}

# Find the worst slew on a net of the tree
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Find the net that a cell's clock output drives, and its clock input pin
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}
proc input_pin {inst} {
  set pin [$inst findITerm CLK]
  return [expr {$pin eq "NULL" ? [$inst findITerm A] : $pin}]
}

# Print the cells from the clk port down to a leaf with their output arrivals
proc report_chain {leaf} {
  set steps {}
  set inst $leaf
  while {$inst ne "NULL"} {
    set net [output_net $inst]
    set steps [linsert $steps 0 [format "%s (%s, %d loads) %.3f" [$inst getName] \
      [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] \
      [expr {[$net getITermCount] - 1}] [net_arrival $net]]]
    set driver "NULL"
    foreach iterm [[[input_pin $inst] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    set inst $driver
  }
  puts "  [join $steps "\n  "]"
}

# Print the arrival range at the outputs of each level
proc report_levels {} {
  dict for {level cells} $::levels {
    if {![llength $cells]} continue
    set arrivals [lmap inst $cells {net_arrival [output_net $inst]}]
    puts [format "Level %-6s %4d cells, outputs from %.3f to %.3f ns" $level [llength $cells] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# Find the latest leaf output behind a gate
proc gate_latency {gate} {
  set latest 0.0
  foreach iterm [[output_net $gate] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set latest [expr {max($latest, [net_arrival [output_net [$iterm getInst]]])}]
  }
  return $latest
}

# Find the leaves below a cell of the tree
proc leaves_below {inst} {
  if {$inst in [dict get $::levels leaf]} {
    return [list $inst]
  }
  set leaves {}
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend leaves {*}[leaves_below [$iterm getInst]]
    }
  }
  return $leaves
}

# Size a level by delay
#
# Each cell of a level takes the slowest candidate that keeps the latest
# leaf output below it within the latest of the whole tree at ss, and the
# slew of its net within the limit, so that light branches slow down to
# the heavy ones and the latest branch keeps the strongest cell.
proc size_level {level candidates slew_limit} {
  set cells [dict get $::levels $level]
  set below {}
  foreach inst $cells {
    dict set below $inst [leaves_below $inst]
  }
  set arrivals {}
  set slews {}
  foreach master $candidates {
    foreach inst $cells {
      $inst swapMaster [$::db findMaster $master]
    }
    estimate_parasitics -placement
    set leaf_arrivals {}
    foreach leaf [dict get $::levels leaf] {
      dict set leaf_arrivals $leaf [net_arrival [output_net $leaf]]
    }
    foreach inst $cells {
      set latest 0.0
      foreach leaf [dict get $below $inst] {
        set latest [expr {max($latest, [dict get $leaf_arrivals $leaf])}]
      }
      dict set arrivals $inst $master $latest
      dict set slews $inst $master [net_slew [output_net $inst]]
    }
  }
  set strongest [lindex $candidates 0]
  set target 0.0
  foreach inst $cells {
    set target [expr {max($target, [dict get $arrivals $inst $strongest])}]
  }
  set counts {}
  foreach inst $cells {
    set best $strongest
    foreach master $candidates {
      set arrival [dict get $arrivals $inst $master]
      if {[dict get $slews $inst $master] <= $slew_limit && $arrival <= $target &&
          $arrival > [dict get $arrivals $inst $best]} {
        set best $master
      }
    }
    $inst swapMaster [$::db findMaster $best]
    dict incr counts [string map {sky130_fd_sc_hd__ {}} $best]
  }
  estimate_parasitics -placement
  set outputs [lmap leaf [dict get $::levels leaf] {net_arrival [output_net $leaf]}]
  puts [format "Sized %-5s to %.3f ns: leaf outputs from %.3f to %.3f ns, %s" $level $target \
    [tcl::mathfunc::min {*}$outputs] [tcl::mathfunc::max {*}$outputs] $counts]
}
size_level h3 $h3_cells $clock_slew_limit
size_level tap $tap_cells $clock_slew_limit

# Trim the gates
#
# Every branch has the same stages, so what is left comes from loads and
# wire lengths. Each gate's latest leaf is measured at ss, and a gate whose
# leaves arrive more than trim_window before the latest gets the trim cell
# ahead of its clock input that brings it nearest the middle of the window.
# Trimming cannot speed up the latest gate. Later passes settle the cells,
# since each lightens the tap net above it.
proc remove_trim {gate} {
  set trim [dict get $::trims $gate]
  set input [[$trim findITerm A] getNet]
  set output [[$trim findITerm X] getNet]
  [input_pin $gate] disconnect
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $output
  [input_pin $gate] connect $input
  dict unset ::trims $gate
}
proc insert_trim {gate cell} {
  set name clk_pad_[incr ::trim_count]
  set trim [place_cell $cell $name {*}[cell_centre $gate]]
  [$trim findITerm A] connect [[input_pin $gate] getNet]
  move_pins [list [input_pin $gate]] [drive $trim X ${name}_out]
  dict set ::trims $gate $trim
}
set trims {}
set trim_count 0
set trim_delays $trim_cells
for {set pass 1} {$pass <= $trim_passes} {incr pass} {
  estimate_parasitics -placement
  set latencies {}
  set target 0.0
  foreach gate [dict get $levels gate] {
    set latency [gate_latency $gate]
    dict set latencies $gate $latency
    if {![dict exists $trims $gate]} {
      set target [expr {max($target, $latency)}]
    }
  }
  if {$pass == 1} {
    set histogram {}
    dict for {gate latency} $latencies {
      dict incr histogram [expr {int($latency * 20)}]
    }
    foreach bin [lsort -integer [dict keys $histogram]] {
      puts [format "  %.2f ns: %d gates" [expr {$bin / 20.0}] [dict get $histogram $bin]]
    }
  }
  set changes 0
  foreach gate [dict get $levels gate] {
    set present ""
    set present_delay 0.0
    if {[dict exists $trims $gate]} {
      set present [[[dict get $trims $gate] getMaster] getName]
      set present_delay [dict get $trim_delays $present]
    }
    set untrimmed [expr {[dict get $latencies $gate] - $present_delay}]
    set best ""
    if {$untrimmed < $target - $trim_window} {
      set aim [expr {$target - $trim_window / 2.0}]
      set best_error [expr {$aim - $untrimmed}]
      dict for {cell delay} $trim_delays {
        set arrival [expr {$untrimmed + $delay}]
        if {$arrival <= $target && abs($aim - $arrival) < $best_error} {
          set best $cell
          set best_error [expr {abs($aim - $arrival)}]
        }
      }
    }
    if {$best eq $present} continue
    if {$present ne ""} {
      remove_trim $gate
    }
    if {$best ne ""} {
      insert_trim $gate $best
    }
    incr changes
  }
  puts [format "Trim pass %d: latest untrimmed gate %.3f ns, %d trimmed gates, %d changed" \
    $pass $target [dict size $trims] $changes]
  if {!$changes} break
}
dict set levels pad [dict values $trims]

# Size the gates and then the leaves, as the finer steps
size_level gate $gate_cells $clock_slew_limit
size_level leaf $leaf_cells $sink_slew_limit
estimate_parasitics -placement
report_levels
set ranked [lsort -real -index 1 [lmap leaf [dict get $levels leaf] {
  list $leaf [net_arrival [output_net $leaf]]
}]]
puts "Earliest leaf"
report_chain [lindex $ranked 0 0]
puts "Latest leaf"
report_chain [lindex $ranked end 0]

# East leaf and matched delay
source flow/east.tcl

# Legalize the trim cells and the matched delay
detailed_placement -max_displacement {500 450}
check_placement -verbose
global_connect
check_supplies
write_db $flow_dir/cts.odb

# Report insertion delay and skew at the slow corner, counted from each
# clock pin. The port's driver in the SDC comes ahead of the pin.
estimate_parasitics -placement
report_levels
foreach clock {clk fe_clk ring_clk} {
  set entry 1e9
  foreach pin [get_pins -of_objects [get_nets [[[$block findBTerm $clock] getNet] getName]]] {
    set entry [expr {min($entry, [get_property $pin arrival_max_rise])}]
  }
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [expr {[get_property $pin arrival_max_rise] - $entry}]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "Clock %-8s %5d pins, insertion %.2f to %.2f ns, skew %.2f ns, port driver %.2f ns ahead" \
    $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $entry]
}
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -to $east_lanes -path_delay max
report_checks -to $east_lanes -path_delay min
