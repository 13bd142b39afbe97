# Helena-CHN placement

source flow/load.tcl
read_db $flow_dir/scan.odb
read_constraints constraints/helena_chn.flow.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep new cells off the probe cells, which carry metal on every layer up to
# met5, and off the low-power cells, whose extra supplies the block lacks
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
check_macros
check_supplies
check_constrained

# Move the west capture flops and the east output flops next to their
# pins, so that every lane has the same short wire, and hold them there
# through global placement so that their logic is drawn to them.
# Legalization then puts them on the nearest free sites.
proc port_of {inst} {
  foreach pin {D Q X} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    foreach other [$net getITerms] {
      set buffer [$other getInst]
      if {$buffer eq $inst || ![string match sky130_fd_sc_hd__*buf_* [[$buffer getMaster] getName]]} continue
      foreach next [$buffer getITerms] {
        if {[$next getNet] ne "NULL" && [$next getNet] ne $net} {
          foreach bterm [[$next getNet] getBTerms] {
            return $bterm
          }
        }
      }
    }
  }
  error "[$inst getName] reaches no port"
}

proc pull_to_pins {cells side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inset [expr {round($::port_flop_inset * $dbu)}]
  set count 0
  foreach cell [get_cells $cells] {
    set inst [sta::sta_to_db_inst $cell]
    set y [[[port_of $inst] getBBox] yCenter]
    set width [[$inst getMaster] getWidth]
    if {$side eq "west"} {
      set x [expr {[$core xMin] + $inset}]
    } else {
      set x [expr {[$core xMax] - $inset - $width}]
    }
    $inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
    incr count
  }
  puts "Moved $count cells to the $side pins"
}
set port_flops [concat [get_cells {u_fe_capture/word*}] [get_cells {u_east/east_* u_east/u_east_clk_buf}]]
pull_to_pins {u_fe_capture/word*} west
pull_to_pins {u_east/east_* u_east/u_east_clk_buf} east
foreach cell $port_flops {
  [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}

# Spread each module of the data flow over its box in the band before
# global placement, and start the other cells in the middle of the band.
# Global placement from this start keeps the modules in stream order.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match u_spec_* [$inst getName]]} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set band [list [$core xMin] $band_bottom [$core xMax] $band_top]
proc band_point {band fx fy} {
  lassign $band x0 y0 x1 y1
  return [list [expr {round($x0 + $fx * ($x1 - $x0))}] [expr {round($y0 + $fy * ($y1 - $y0))}]]
}
expr {srand(1)}
set seeded 0
foreach {module box} $place_plan {
  lassign $box west south east north
  foreach inst [[[$block findModInst $module] getMaster] getLeafInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    $inst setLocation {*}[band_point $band [expr {$west + rand() * ($east - $west)}] \
      [expr {$south + rand() * ($north - $south)}]]
    $inst setPlacementStatus PLACED
    incr seeded
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE"} continue
  $inst setLocation {*}[band_point $band [expr {0.45 + 0.1 * rand()}] [expr {0.3 + 0.4 * rand()}]]
  $inst setPlacementStatus PLACED
}
puts "Seeded $seeded cells of [expr {[llength $place_plan] / 2}] modules along the data flow"

# Place globally, then stitch the scan chains by location
global_placement -density $place_density -pad_left 1 -pad_right 1 -skip_initial_place
foreach cell $port_flops {
  [sta::sta_to_db_inst $cell] setPlacementStatus PLACED
}
check_macros
source flow/stitch.tcl
check_constrained

# Buffer the ports
source flow/ports.tcl

# Buffer every macro input beside its pin, so that no long wire ends at
# the macro's own gate and the slew at the pin stays within its limit.
# Pins on the far and side edges get their buffer in the repeater rows,
# and the port 1 pins on the near edge get it at the edge of the band.
# Clock pins are left to the tree.
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match clk* [[$iterm getMTerm] getName]]} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match *__conb_* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set step [expr {$macro_halo + 2.0}]
    if {[$pin xMin] <= [$box xMin]} {
      set x [expr {[$box xMin] / double($dbu) - $step}]
    } elseif {[$pin xMax] >= [$box xMax]} {
      set x [expr {[$box xMax] / double($dbu) + $step}]
    } elseif {[$pin yMax] >= [$box yMax]} {
      set y [expr {[$box yMax] / double($dbu) + $step}]
    } else {
      set y [expr {[$box yMin] / double($dbu) - $step}]
    }
    insert_buffer -buffer_cell $macro_input_buffer -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
      -location [list $x $y] -buffer_name macro_input_buffer -net_name macro_input
    incr buffered
  }
}
puts "Buffered $buffered macro inputs beside their pins"

# Move the port clock gates into the band at its edge nearest their macro's
# clock pin. Placement leaves those of the far-edge clk0 pins in the macro
# rows, which hold only repeaters, and the tree stage places every gate again.
set band_margin [expr {round(($macro_halo + 5.0) * $dbu)}]
set port_gates 0
foreach inst [$block getInsts] {
  if {![regexp {^u_s(nap|pec)_[0-3]/u_(write|read)_gate/u_icg$} [$inst getName]]} continue
  set pin ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin [$iterm getBBox]
    }
  }
  if {$pin eq ""} {
    error "[$inst getName] drives no macro clock pin"
  }
  set height [[$inst getMaster] getHeight]
  if {[$pin yMin] > ($band_bottom + $band_top) / 2} {
    set y [expr {$band_top - $band_margin - $height}]
  } else {
    set y [expr {$band_bottom + $band_margin}]
  }
  $inst setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
  incr port_gates
}
if {$port_gates != 16} {
  error "moved $port_gates port clock gates into the band, 16 expected"
}
puts "Moved $port_gates port clock gates into the band"

# Repair slew, capacitance and fanout with resizing and buffers, with a
# margin because legalization lengthens some wires afterwards
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
report_design_area

# Legalize, with room beside tie cells for the npc.2 rule. Repair puts the
# buffers of the macro write inputs on straight lines across the macros,
# and legalization moves them up to half a macro into the repeater rows.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {500 450}

# Check the result, and keep a failing database for diagnosis. The cells
# are mirrored afterwards in a session of their own (flow/mirror.tcl).
if {[catch {
  check_placement -verbose
  check_macros
  global_connect
  check_supplies
} message]} {
  write_db $flow_dir/place.failed.odb
  error $message
}

write_db $flow_dir/place.legal.odb

# Report functional timing at the slow corner, before mirroring
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
