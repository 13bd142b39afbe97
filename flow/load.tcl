# Helena-CHN stage setup

source flow/settings.tcl

# Read the slow corner, or the slow and fast corners where a stage repairs
# hold, each with the SRAM view for its corner
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_view $views_dir/sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lib ${sram_view}_ss_100C_1v60.lib
if {[info exists ::hold_corners] && $::hold_corners} {
  define_corners slow fast
  read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner slow $sram_lib
  read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
  read_liberty -corner fast ${sram_view}_ff_n40C_1v95.lib
} else {
  read_liberty $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty $sram_lib
}

# Read an SDC and stop on any warning, such as a name that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    error "reading $sdc gave [llength $warnings] warning(s), taken as errors:\n[join $warnings \n]"
  }
  puts "Read $sdc with no warning"
}

# Stop on an unconstrained endpoint, an unclocked register, a loop or an
# input that nothing bounds. An input without input delay passes only with a
# bounded path (set_max_delay) or no load yet, and a clock's own source port
# is no data endpoint.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set problems {}
  set section ""
  foreach line [split $log \n] {
    if {[regexp {^Warning: (.*)$} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "*missing set_input_delay*" $section]} {
      set port [get_ports $name]
      set net [[[ord::get_db_block] findBTerm $name] getNet]
      if {$net eq "NULL" || [$net getITermCount] == 0} continue
      set path [find_timing_paths -from $port -path_delay max]
      if {[llength $path] && [get_property [lindex $path 0] slack] ne "INF"} continue
    } elseif {$name in $sources} {
      continue
    }
    lappend problems "$section $name"
  }
  if {[llength $problems]} {
    error "check_setup found [llength $problems] problem(s):\n[join $problems \n]"
  }
  puts "check_setup leaves nothing unconstrained"
}

# Stop on a macro that overlaps another, leaves the core or is off the grid
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    set top [expr {[$box yMax] - round($::macro_grid_offset * $dbu)}]
    if {$top % round($::macro_grid * $dbu)} {
      lappend problems "$name has its top edge off the $::macro_grid um grid (offset $::macro_grid_offset um)"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $problems]} {
    error "illegal macros:\n[join $problems \n]"
  }
  puts "[llength $macros] macros are placed legally"
}

# Stop on a supply pin off its net or a supply net that is not one piece
proc check_supplies {} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are not connected, first: [lrange $loose 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "every supply pin is connected and both grids are whole"
}
