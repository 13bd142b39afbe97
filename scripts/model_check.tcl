# Helena-CHN timing model check

# Both sides time the same ports against the same clocks, with every port
# delay zero and counted from the clock edge at the block's pin, so the
# two slacks differ only by the model's error. The flat side writes its
# slacks and a wrapper around the model; the model side compares.

set failures {}

proc bus {name width} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

# Ports checked in each mode: {direction clock kind names}. The east lanes
# are timed against east_clk in func and against clk in shift, as the
# constraints time them.
set east_bus [concat [bus east_i 16] [bus east_q 16] [bus east_chan 4] east_valid east_frame]
set checked(func) [list \
  [list in fe_clk data [concat [bus fe_i 10] [bus fe_q 10] fe_frame]] \
  [list out east_clk data $east_bus] \
  [list in ring_clk data [concat [bus ring_in 8] ring_in_valid]] \
  [list out ring_clk data [concat [bus ring_out 8] ring_out_valid]] \
  [list out clk data irq]]
set checked(shift) [list \
  [list in fe_clk data {scan_in[0]}] \
  [list in ring_clk data {scan_in[1]}] \
  [list in clk data [lrange [bus scan_in 8] 2 end]] \
  [list out fe_clk data {scan_out[0]}] \
  [list out ring_clk data {scan_out[1]}] \
  [list out clk data [lrange [bus scan_out 8] 2 end]] \
  [list out clk data $east_bus] \
  [list in fe_clk reset fe_rst_n] \
  [list in ring_clk reset ring_rst_n] \
  [list in clk reset rst_n]]

# Clock periods of each mode, held against the hand-off constraints
set periods(func) {clk 12.5 fe_clk 12.5 ring_clk 50.0}
set periods(shift) {clk 40.0 fe_clk 40.0 ring_clk 40.0}

# Constraints that both sides share
proc shared_constraints {mode} {
  if {$::side eq "model"} {
    dict for {clock period} $::periods($mode) {
      create_clock -name $clock -period $period [get_ports $clock]
    }
    create_generated_clock -name east_clk -source [get_ports clk] -divide_by 1 [get_ports east_clk]
    set_clock_uncertainty -setup 0.4 [all_clocks]
    set_clock_uncertainty -hold 0.05 [all_clocks]
    set_load 0.020 [all_outputs]
    if {$mode eq "func"} {
      set east_lanes [get_ports {east_i[*] east_q[*] east_chan[*] east_valid east_frame}]
      set_multicycle_path 0 -setup -to $east_lanes
      set_multicycle_path -1 -hold -to $east_lanes
    }
  }
  set_propagated_clock [all_clocks]
  foreach group $::checked($mode) {
    lassign $group direction clock kind names
    if {$direction eq "in"} {
      set_input_delay 0.0 -clock $clock [get_ports $names]
    } else {
      set_output_delay 0.0 -clock $clock [get_ports $names]
    }
  }
}

# Worst slack of the paths from an input or to an output, or "-". A reset
# is judged at the flops of its own clock, where its recovery and removal
# checks are.
proc worst_slack {direction port side {clock ""}} {
  if {$clock ne ""} {
    set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] \
      -path_delay $side -group_path_count 1]
  } elseif {$direction eq "in"} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "-"
  }
  return [format %.4f $worst]
}

if {[catch {

  # Read the inputs
  foreach variable {MODEL_SIDE MODEL_MODE MODEL_CORNER MODEL_TABLE PDK_ROOT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      error "$variable is not set"
    }
  }
  set side $::env(MODEL_SIDE)
  set mode $::env(MODEL_MODE)
  set corner $::env(MODEL_CORNER)
  set table $::env(MODEL_TABLE)
  set wrapper [file rootname $table].v

  # Flat side: the routed database with the model's own constraints
  if {$side eq "flat"} {
    set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    set sram_lib build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_$corner.lib
    set database $::env(MODEL_DATABASE)
    set spef $::env(MODEL_SPEF)
    set sdc $::env(MODEL_SDC)
    foreach file [list $cell_lib $sram_lib $database $spef $sdc] {
      if {![file isfile $file]} {
        error "missing $file"
      }
    }
    puts "Flat timing of $database in $mode at $corner"
    read_liberty $cell_lib
    read_liberty $sram_lib
    read_db $database
    read_spef $spef

    # Read the hand-off constraints without drivers, as the model was
    # written, and without port delays, which the model leaves out
    set input [open $sdc]
    set lines [split [read $input] \n]
    close $input
    set stripped [file rootname $table].sdc
    set output [open $stripped w]
    foreach line $lines {
      if {![regexp {^set_(input_delay|output_delay|driving_cell) } $line]} {
        puts $output $line
      }
    }
    close $output
    read_sdc $stripped
    dict for {clock period} $periods($mode) {
      set found [get_property [get_clocks $clock] period]
      if {abs($found - $period) > 1e-3} {
        error "$clock has a period of $found ns in $sdc, $period expected"
      }
    }
    shared_constraints $mode

    # Write the model's wrapper
    set block [ord::get_db_block]
    set widths {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set base $name
      set bit -1
      regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
      set direction [string tolower [$bterm getIoType]]
      set width [expr {[dict exists $widths $base] ? [lindex [dict get $widths $base] 1] : -1}]
      dict set widths $base [list $direction [expr {max($width, $bit)}]]
    }
    set output [open $wrapper w]
    puts $output "module helena_chn_top ([join [dict keys $widths] {, }]);"
    dict for {base entry} $widths {
      lassign $entry direction high
      set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
      puts $output "  ${direction} ${range}$base;"
    }
    set connections {}
    foreach base [dict keys $widths] {
      lappend connections ".$base\($base\)"
    }
    puts $output "  helena_chn u_block ([join $connections {, }]);"
    puts $output "endmodule"
    close $output
  }

  # Model side: the model in its wrapper
  if {$side eq "model"} {
    set model $::env(MODEL_LIB)
    foreach file [list $model $table $wrapper] {
      if {![file isfile $file]} {
        error "missing $file"
      }
    }
    puts "Model $model in $mode at $corner"
    read_liberty $model
    read_verilog $wrapper
    link_design helena_chn_top

    # Derate the model as the chip derates its own cells. Its output arcs
    # are nominal and take this, its input checks carry the block's own.
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    shared_constraints $mode
  }

  # Time every checked port
  set rows {}
  foreach group $checked($mode) {
    lassign $group direction clock kind names
    set own [expr {$kind eq "reset" ? $clock : ""}]
    foreach name $names {
      lappend rows [list $name $clock $kind [worst_slack $direction $name max $own] \
        [worst_slack $direction $name min $own]]
    }
  }

  if {$side eq "flat"} {
    set output [open $table w]
    foreach row $rows {
      puts $output $row
    }
    close $output
    puts "Wrote [llength $rows] ports to $table"
  }

  # Compare with the flat slacks
  if {$side eq "model"} {
    set tolerance $::env(MODEL_TOLERANCE)
    set input [open $table]
    set flat {}
    foreach line [split [string trim [read $input]] \n] {
      dict set flat [lindex $line 0] [lrange $line 3 4]
    }
    close $input
    set worst 0.0
    set compared 0
    set east_errors {}
    puts [format "  %-14s %-8s %-6s %9s %9s %8s   %9s %9s %8s" port clock kind \
      "flat max" "model" "error" "flat min" "model" "error"]
    foreach row $rows {
      lassign $row name clock kind model_max model_min
      if {![dict exists $flat $name]} {
        error "$name is missing from $table"
      }
      lassign [dict get $flat $name] flat_max flat_min
      set cells {}
      foreach flat_slack [list $flat_max $flat_min] model_slack [list $model_max $model_min] {
        if {$flat_slack eq "-" && $model_slack eq "-"} {
          lappend cells [format "%9s %9s %8s" - - -]
          continue
        }
        if {$flat_slack eq "-" || $model_slack eq "-"} {
          lappend ::failures "$name: timed [expr {$flat_slack eq "-" ? "in the model only" : "flat only"}]"
          lappend cells [format "%9s %9s %8s" $flat_slack $model_slack MISSING]
          continue
        }
        set error [expr {$model_slack - $flat_slack}]
        incr compared
        if {$name in $east_bus} {
          lappend east_errors $error
          set east_clock $clock
        }
        if {abs($error) > abs($worst)} {
          set worst $error
        }
        if {abs($error) > $tolerance} {
          lappend ::failures [format "%s: model %+.3f ns from flat" $name $error]
        }
        lappend cells [format "%9.3f %9.3f %+8.3f" $flat_slack $model_slack $error]
      }
      puts [format "  %-14s %-8s %-6s %s   %s" $name $clock $kind {*}$cells]
    }
    puts [format "Compared %d slacks in %s at %s, largest error %+.4f ns, tolerance %.3f ns" \
      $compared $mode $corner $worst $tolerance]
    if {[llength $east_errors]} {
      puts [format "East lanes against %s: model %+.4f to %+.4f ns from flat timing" $east_clock \
        [tcl::mathfunc::min {*}$east_errors] [tcl::mathfunc::max {*}$east_errors]]
    }
  }

} message]} {
  lappend failures "stopped: $message"
}

if {[llength $failures]} {
  puts "MODEL CHECK FAIL: [llength $failures] miss(es), first: [lindex $failures 0]"
  foreach failure [lrange $failures 0 9] {
    puts "  MISS  $failure"
  }
  exit 1
}
if {$side eq "flat"} {
  puts "Flat side done"
  exit 0
}
puts "MODEL CHECK PASS"
exit 0
