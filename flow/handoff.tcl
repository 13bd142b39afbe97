# Helena-CHN hand-off views

source flow/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)
set parasitics_dir $::env(HANDOFF_PARASITICS)
set step $::env(HANDOFF_STEP)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib_dir $kit/sky130_fd_sc_hd/lib
file mkdir $handoff_dir

# Load one corner: cell views, the flow's SRAM view and sign-off's parasitics
proc read_corner {corner} {
  set sram_view $::views_dir/sky130_sram_2kbyte_1rw1r_32x512_8_$corner.lib
  if {![file isfile $sram_view]} {
    error "missing SRAM view $sram_view (make views)"
  }
  read_liberty $::cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  read_liberty $sram_view
  read_db $::flow_dir/final.odb
  read_spef $::parasitics_dir/$corner.spef
  puts "Read $corner with $sram_view"
}

# Write the layout views of the routed database
if {$step eq "database"} {
  read_db $flow_dir/final.odb
  write_def $handoff_dir/helena_chn.def
  write_verilog $handoff_dir/helena_chn.v
  puts "Wrote the DEF and the netlist"

  # Write the abstract, with met5 open beside the core
  #
  # The bloated obstruction covers the whole die on every layer. The chip
  # joins the met5 straps at their ends on the core's west and east edges,
  # so the met5 obstruction is cut back to the core's width to let its
  # straps in.
  set abstract $handoff_dir/helena_chn.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set west [format %.3f [expr {double([$core xMin]) / $units}]]
  set east [format %.3f [expr {double([$core xMax]) / $units}]]
  set input [open $abstract]
  set lines [split [read $input] \n]
  close $input
  set layer ""
  set obstruction 0
  set cut 0
  set edited {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    }
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {$obstruction && $layer eq "met5" && [regexp {^(\s*RECT\s+)\S+ (\S+) \S+ (\S+) ;$} $line -> head low high]} {
      set line "$head$west $low $east $high ;"
      incr cut
    }
    lappend edited $line
  }
  if {$cut != 1} {
    error "cut back $cut met5 obstructions, 1 expected"
  }
  set output [open $abstract w]
  puts -nonewline $output [join $edited \n]
  close $output
  puts "Wrote the abstract with met5 open from x = $west to $east um"
}

# Render one mode's constraints at one corner
#
# The constraints take their reference registers from the sign-off tool's
# at_mean_arrival, and sign-off evaluates it in a session of its own for
# each corner, so the pin can differ by corner. Load the corner alone, as
# sign-off does, and write the SDC with the pin that the call chose in
# place of each call.
if {$step eq "constraints"} {
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  read_corner $corner
  set ::clock_tree_built 1
  set source_sdc constraints/helena_chn.$mode.sdc
  read_sdc $source_sdc

  # Collect the pin chosen for each clock
  set pins {}
  foreach choice [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $choice ,] clock pin
    if {[dict exists $pins $clock]} {
      error "$mode at $corner: two reference pins for $clock"
    }
    dict set pins $clock $pin
  }

  # Replace the calls and drop the line that sources sdc.tcl
  set input [open $source_sdc]
  set text [string trimright [read $input] \n]
  close $input
  set words {}
  set notes {}
  dict for {clock pin} $pins {
    lappend words "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    lappend notes [format "# %s: %s, mean arrival %.3f ns" $clock $pin [mean_clock_arrival $clock]]
  }
  set lines [split [string map $words $text] \n]
  set sourcing [lsearch -all -regexp $lines {^source \S+/sdc\.tcl$}]
  if {[llength $sourcing] != 1} {
    error "$source_sdc sources sdc.tcl [llength $sourcing] times, once expected"
  }
  set lines [lreplace $lines $sourcing $sourcing]
  set left [lsearch -all -inline -regexp $lines {at_mean_arrival|mean_clock_arrival}]
  if {[llength $left]} {
    error "$mode at $corner: unresolved line: [lindex $left 0]"
  }

  # Write the copy
  set output [open $handoff_dir/helena_chn_${mode}_$corner.sdc w]
  puts $output "[lindex $lines 0], hand-off copy at $corner"
  puts $output ""
  puts $output "# Rendered by flow/handoff.tcl (make release) from $source_sdc on"
  puts $output "# $flow_dir/final.odb with sign-off's $corner parasitics. Each reference pin"
  puts $output "# is the register that at_mean_arrival chose at this corner alone, as in"
  puts $output "# sign-off's own session for the corner:"
  puts $output [join $notes \n]
  puts $output [join [lrange $lines 1 end] \n]
  puts $output ""
  puts $output "# Routed clock trees"
  puts $output "set_propagated_clock \[all_clocks\]"
  close $output
  puts "Wrote the $mode constraints at $corner with [dict size $pins] reference pins"
}

# Write one timing model
#
# The model is written without port drivers, so that the chip's own
# drivers count once. An SDC with a driving cell on a clock port adds that
# cell's delay to every arc of the model.
if {$step eq "model"} {
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  read_corner $corner

  # Drop the drivers, the port delays and the forwarded clock
  #
  # With east_clk defined on its own port the writer takes that port for a
  # clock source and leaves no arc from clk to it. Without it the port gets
  # its arc from clk, and the chip defines east_clk on the block's pin.
  set name helena_chn_${mode}_$corner
  set input [open $handoff_dir/$name.sdc]
  set lines [split [read $input] \n]
  close $input
  set model_sdc $handoff_dir/$name.model.sdc
  set output [open $model_sdc w]
  foreach line $lines {
    if {![regexp {^(set_driving_cell|create_generated_clock|set_input_delay|set_output_delay) } $line]} {
      puts $output $line
    }
  }
  close $output
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  set model $handoff_dir/$name.lib
  write_timing_model -library_name $name -cell_name helena_chn $model
  set input [open $model]
  set lines [split [read $input] \n]
  close $input

  # List the input checks, their constraint tables and the resets' checks
  set pin ""
  set type ""
  set checks {}
  set tables 0
  set reset_checks 0
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {related_pin : "([^"]+)"} $line -> clock
    if {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    }
    regexp {timing_type : (\w+);} $line -> type
    if {$type ni {setup_rising hold_rising}} continue
    if {[string match "*timing_type*" $line]} {
      dict set checks $pin $clock 1
      if {$pin in {rst_n fe_rst_n ring_rst_n}} {
        incr reset_checks
      }
    }
    if {[regexp {^\s*(rise|fall)_constraint\(} $line]} {
      incr tables
    }
  }

  # Measure what the derates take from each check's worst path
  #
  # The writer sets the SDC's derates aside, so its input checks come from
  # nominal delays. Each check gets the slack that the derates take from the
  # worst path of its port and clock. The clock-to-output arcs stay nominal
  # and take the chip's own derate, as any cell does.
  proc port_slacks {checks} {
    set slacks {}
    dict for {pin clocks} $checks {
      foreach clock [dict keys $clocks] {
        foreach side {max min} {
          set paths [find_timing_paths -from [get_ports $pin] -to [get_clocks $clock] \
            -path_delay $side -group_path_count 1]
          if {[llength $paths]} {
            dict set slacks $pin $clock $side [get_property [lindex $paths 0] slack]
          }
        }
      }
    }
    return $slacks
  }
  dict for {pin clocks} $checks {
    set add {}
    foreach clock [dict keys $clocks] {
      set_input_delay 0.0 -clock $clock {*}$add [get_ports $pin]
      set add -add_delay
    }
  }
  set derated [port_slacks $checks]
  unset_timing_derate
  set nominal [port_slacks $checks]

  # Measure the clock path that the east lanes share with east_clk
  #
  # The east flops and the east_clk path hang on one leaf of the core tree.
  # The chip derates a lane arc late and the east_clk arc early, or the
  # reverse, and so splits the path down to that leaf, which flat timing
  # gives back as common-path credit. In func, where the lanes are timed
  # against east_clk alone, the east arcs therefore start at the leaf. The
  # shift constraints time the lanes against clk, so the shift arcs keep
  # the whole path.
  set east_lanes [get_ports {east_i[*] east_q[*] east_chan[*] east_valid east_frame}]
  set east_names [lmap port $east_lanes {get_full_name $port}]
  set shared 0.0
  if {$mode eq "func"} {
    set leaf_net [get_nets -of_objects [get_pins u_east/u_east_clk_buf/A]]
    set leaf [get_pins -of_objects $leaf_net -filter "direction==output"]
    if {[llength $leaf] != 1} {
      error "$name: [llength $leaf] drivers on the east leaf net, 1 expected"
    }
    foreach port $east_lanes {
      set path [lindex [find_timing_paths -to $port -unconstrained -group_path_count 1] 0]
      set flop [get_cells -of_objects [get_property $path startpoint]]
      set clock_pin [get_pins -of_objects $flop -filter "is_register_clock==1"]
      if {[get_full_name [get_nets -of_objects $clock_pin]] ne [get_full_name $leaf_net]} {
        error "$name: [get_full_name $port] is launched off the east leaf, at [get_full_name $clock_pin]"
      }
    }
    set period [get_property [get_clocks clk] period]
    set shared [get_property $leaf arrival_max_rise]
    if {$shared <= 0.0 || $shared >= $period / 2} {
      error "$name: east leaf rises $shared ns after clk, outside the first half period"
    }
    puts [format "East leaf %s, %.4f ns after clk" [get_full_name $leaf] $shared]
  }

  # Edit the model
  #
  # Every check's scalar value takes its derate cost. In shift the resets
  # bypass their synchronizers and end on the flops' reset pins, so their
  # checks become recovery and removal, the type under which the chip's
  # timer reports them. The forwarded clock's two edge arcs become
  # combinational: the writer gives east_clk clock-to-output arcs, and a
  # generated clock on that pin would then take the falling edge's arc,
  # whose rise has a negative delay. The rise is kept from the rising edge
  # and the fall from the falling edge, so two tables of each arc go. In
  # func every delay table of the east arcs loses the shared path's rise
  # delay. East_clk's fall takes the same amount as its rise, so that it
  # keeps its place against the lanes, and the library's comment gives it.
  set counts {derated 0 retyped 0 combinational 0 dropped 0 shortened 0 noted 0}
  set pin ""
  set type ""
  set group ""
  set dropping 0
  set output [open $model w]
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {related_pin : "([^"]+)"} $line -> clock
    if {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    }
    regexp {timing_type : (\w+);} $line -> type

    # Derate a check
    if {$type in {setup_rising hold_rising} && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);)$} $line -> head value tail]} {
      set side [expr {$type eq "setup_rising" ? "max" : "min"}]
      if {![dict exists $derated $pin $clock $side] || ![dict exists $nominal $pin $clock $side]} {
        error "no $side path from $pin to $clock for its check"
      }
      set taken [expr {[dict get $nominal $pin $clock $side] - [dict get $derated $pin $clock $side]}]
      set line [format "%s%.5f%s" $head [expr {$value + $taken}] $tail]
      dict incr counts derated
    }

    # Retype a reset check
    if {$mode eq "shift" && $pin in {rst_n fe_rst_n ring_rst_n}} {
      if {[regsub {timing_type : setup_rising;} $line {timing_type : recovery_rising;} line] ||
          [regsub {timing_type : hold_rising;} $line {timing_type : removal_rising;} line]} {
        dict incr counts retyped
      }
    }

    # Make a forwarded clock arc combinational
    if {$pin eq "east_clk"} {
      if {[regsub {timing_type : (rising|falling)_edge;} $line {timing_sense : positive_unate;} line]} {
        dict incr counts combinational
      }
      if {[regexp {^\s*(cell|rise|fall)_?(rise|fall)?(_transition)?\(} $line table]} {
        set rising [regexp {rise} $table]
        set dropping [expr {$rising != ($type eq "rising_edge")}]
        dict incr counts dropped $dropping
      }
      if {$dropping} {
        if {[regexp {^\s*\}\s*$} $line]} {
          set dropping 0
        }
        continue
      }
    }

    # Start an east arc at the leaf
    if {$shared > 0.0} {
      if {[regsub {^(\s*comment\s*:\s*)"";$} $line [format {\1"east_* and east_clk arcs start at the east clock leaf, %.4f ns after clk";} $shared] line]} {
        dict incr counts noted
      }
      regexp {^\s*(\w+)\([^)]*\)\s*\{\s*$} $line -> group
      if {($pin eq "east_clk" || $pin in $east_names) && $group in {cell_rise cell_fall}
          && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
        set values [lmap value [split $values ,] {format %.5f [expr {$value - $shared}]}]
        set line $head[join $values ,]$tail
        dict incr counts shortened
      }
    }
    puts $output $line
  }
  close $output

  # Hold every edit to its expected count
  set east_tables [expr {$mode eq "func" ? 2 * [llength $east_names] + 2 : 0}]
  set expected [list derated $tables retyped [expr {$mode eq "shift" ? $reset_checks : 0}] \
    combinational 2 dropped 4 shortened $east_tables noted [expr {$mode eq "func"}]]
  foreach {edit count} $expected {
    if {[dict get $counts $edit] != $count} {
      error "$name: [dict get $counts $edit] edits of kind '$edit', $count expected"
    }
  }
  puts "Wrote the $mode model at $corner, edits: $counts"
}
