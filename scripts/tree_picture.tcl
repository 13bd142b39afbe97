# Helena-CHN core clock tree outline

foreach variable {TREE_DATABASE TREE_TEXT PDK_ROOT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "usage: TREE_DATABASE=DB.odb TREE_TEXT=OUT.txt openroad -exit scripts/tree_picture.tcl"
    error "$variable is not set"
  }
}

# The cell functions come from the typical library, which is read only to
# tell buffers, inverters and clock gates from the sinks.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
puts "Reading $::env(TREE_DATABASE)"
read_db $::env(TREE_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Convert database units to microns
proc um {value} {
  return [format %.2f [expr {$value / $::dbu}]]
}

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}]
}

proc centre_um {box} {
  return [list [um [$box xCenter]] [um [$box yCenter]]]
}

# Find what a cell does with the clock at one of its inputs: pass it on
# through a combinational arc (buffers, inverters and a clock gate's CLK to
# GCLK), stop it (flops, latches, macros) or ignore it (an antenna diode,
# whose pin has no arc).
proc clock_role {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return sink
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell eq ""} {
    error "[$master getName] of [[$iterm getInst] getName] has no library cell"
  }
  set input [[$iterm getMTerm] getName]
  set role none
  foreach arcs [$cell timing_arc_sets] {
    if {[[$arcs from] name] ne $input && [[$arcs to] name] ne $input} continue
    if {[[$arcs from] name] eq $input && [$arcs role] eq "combinational"} {
      return [list through [[$arcs to] name]]
    }
    set role sink
  }
  return $role
}

# Name the level of a cell from its function and the level of its driver.
# Inverters from the port on are the entry and the H-tree, the first buffer
# after them is a tap and any further buffer ahead of a gate a trim cell. A
# clock gate is told by the setup check on its enable.
proc level_of {inst parent inverters} {
  if {$parent eq "gate"} {
    return leaf
  }
  if {$parent in {leaf past_leaf}} {
    return past_leaf
  }
  set cell [get_lib_cells */[[$inst getMaster] getName]]
  if {[get_property $cell is_inverter]} {
    return [expr {$inverters == 0 ? "entry" : "H$inverters"}]
  }
  if {[get_property $cell is_buffer]} {
    return [expr {$parent eq "port" || $parent eq "entry" || [string match H* $parent] ? "tap" : "trim"}]
  }
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] eq "setup"} {
      return gate
    }
  }
  return logic
}

# Write the outlines
set file [open $::env(TREE_TEXT) w]
puts $file "die [box_um [$block getDieArea]]"
puts $file "core [box_um [$block getCoreArea]]"
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $file "macro [box_um [$inst getBBox]]"
    incr macros
  }
}

# Walk the tree from the clk port
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no net on the clk port"
}
set queue [list [list [$port getNet] port [centre_um [$port getBBox]] 0]]
set seen {}
set counts {}
set sinks 0
set ignored 0
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net level driver inverters
  if {[dict exists $seen [$net getName]]} {
    error "[$net getName] is reached twice, so the clock network has a loop"
  }
  dict set seen [$net getName] 1
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [clock_role $iterm] role output
    if {$role eq "none"} {
      incr ignored
      continue
    }
    lappend loads {*}[centre_um [$iterm getBBox]]
    if {$role eq "sink"} {
      incr sinks
      continue
    }
    set inst [$iterm getInst]
    set cell_level [level_of $inst $level $inverters]
    set output_net [[$inst findITerm $output] getNet]
    puts $file [list cell $cell_level {*}[box_um [$inst getBBox]]]
    dict incr counts $cell_level
    if {$output_net eq "NULL"} continue
    set cell [get_lib_cells */[[$inst getMaster] getName]]
    set next [expr {$inverters + [get_property $cell is_inverter]}]
    lappend queue [list $output_net $cell_level [centre_um [[$inst findITerm $output] getBBox]] $next]
  }
  foreach bterm [$net getBTerms] {
    if {$bterm ne $port} {
      lappend loads {*}[centre_um [$bterm getBBox]]
    }
  }
  puts $file [list net $level {*}$driver {*}$loads]
}
close $file

# Report the levels
if {![dict exists $counts gate]} {
  error "the walk from the clk port found no clock gate"
}
puts "Die, core and $macros macros"
dict for {level count} $counts {
  puts [format "Level %-10s %4d cells" $level $count]
}
puts "[dict size $seen] nets, $sinks sinks, pins without timing arcs left out: $ignored"
puts "Wrote $::env(TREE_TEXT)"
