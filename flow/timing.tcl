# Helena-CHN timing repair after the clock trees

# Name the functional mode before the corners are defined, so that its
# scenes stay with it once the shift mode is created
set_mode func
set hold_corners 1
source flow/load.tcl
read_db $flow_dir/cts.odb

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints constraints/helena_chn.flow.sdc
set_propagated_clock [all_clocks]

# Leave the east lanes out of repair. With two corners in one session the
# generated east_clk takes a latency that mixes them, so hold repair would
# pad every lane with buffers. The matched delay sets the east window, and
# sign-off judges it one corner at a time.
set east_lanes [get_ports {east_i[*] east_q[*] east_chan[*] east_valid east_frame}]
set_false_path -to $east_lanes

# Read the shift constraints as a second mode with its own slow and fast
# scenes. The scenes must exist before the first parasitics estimate, which
# sizes its tables by scene, and they need their clocks before any repair,
# or the clock nets count as data there. The port budget helper keeps one
# list of delays set against a reference pin for the whole session, so it
# is emptied first: the shift mode sets its own delays.
set library_names [lmap library [get_libs *] {$library name}]
set_mode shift
define_scene shift_slow -mode shift -liberty [lsearch -all -inline -regexp $library_names {ss_100C_1v60|sram}]
define_scene shift_fast -mode shift -liberty [lsearch -all -inline -regexp $library_names {ff_n40C_1v95|sram}]
set ::clock_arrival::referenced {}
read_constraints constraints/helena_chn.shift.sdc
set_propagated_clock [all_clocks]
set_mode func
set func_scenes [get_scenes -modes func]
set shift_scenes [get_scenes -modes shift]
puts "Scenes: func $func_scenes, shift $shift_scenes"

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
estimate_parasitics -placement

# Worst slack of some endpoints, or of all, over some scenes
proc worst_slack {side scenes {pins {}}} {
  set worst INF
  foreach scene $scenes {
    if {[llength $pins]} {
      set paths [find_timing_paths -to $pins -path_delay $side -scenes $scene \
        -group_path_count [llength $pins] -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Report setup and hold in each scene
proc report_scenes {label scenes} {
  foreach scene $scenes {
    puts [format "%s %-10s setup %s  hold %s" $label $scene \
      [worst_slack max $scene] [worst_slack min $scene]]
  }
}

# Put delay cells on some load pins until every listed endpoint meets the
# margin in the given scenes. Each group of loads on one net gets one cell
# a stage, and every cell of a stage is the same, the smallest that does.
proc pad_loads {label prefix groups endpoints scenes margin} {
  set candidates {
    sky130_fd_sc_hd__buf_1
    sky130_fd_sc_hd__dlygate4sd1_1
    sky130_fd_sc_hd__dlygate4sd2_1
    sky130_fd_sc_hd__dlygate4sd3_1
    sky130_fd_sc_hd__dlymetal6s6s_1
  }
  set worst [worst_slack min $scenes $endpoints]
  set added {}
  for {set stage 1} {$worst ne "INF" && $worst < $margin && $stage <= 3} {incr stage} {
    set stage_cells {}
    foreach {net loads} $groups {
      set names [list -buffer_name ${prefix}_$stage -net_name ${prefix}_net_$stage]
      if {[llength $loads] > 1} {
        insert_buffer -buffer_cell [lindex $candidates 0] -load_pins $loads {*}$names \
          -net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
      } else {
        insert_buffer -buffer_cell [lindex $candidates 0] -load_pins $loads {*}$names
      }
      lappend stage_cells [get_cells -of_objects [get_pins -of_objects \
        [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
    }
    foreach cell $candidates {
      foreach instance $stage_cells {
        replace_cell $instance $cell
      }
      estimate_parasitics -placement
      set worst [worst_slack min $scenes $endpoints]
      puts [format "%s: stage %d of %s on %d nets, worst slack %.3f ns" \
        $label $stage $cell [llength $stage_cells] $worst]
      if {$worst >= $margin} {
        break
      }
    }
    lappend added {*}$stage_cells
  }
  if {$worst ne "INF" && $worst < $margin} {
    puts [format "%s: worst slack %.3f ns after %d cells, short of the %.3f ns margin" \
      $label $worst [llength $added] $margin]
  }
  return $added
}

# Report before repair
report_scenes "Before repair:" [concat $func_scenes $shift_scenes]
report_tns

# Repair slew and capacitance, then setup. The setup margin covers the
# wires that routing adds over the estimate.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Find the 21 west lane capture pins
set west_ends {}
foreach port [get_ports {fe_i[*] fe_q[*] fe_frame}] {
  lappend west_ends {*}[get_fanout -from $port -endpoints_only -flat]
}
puts "West lanes: [llength $west_ends] capture pins, func setup slack [worst_slack max $func_scenes $west_ends],\
  shift hold slack [worst_slack min $shift_scenes $west_ends] before it is set aside"

# Keep the capture pins out of the shift hold repair. The sdfxtp hold arc
# on D has no condition on SCE, so the timer checks D in shift mode,
# where scan_en holds SCE at 1 and the flop takes SCD. A change on D then
# never reaches the flop, and padding the lanes for it only adds delay.
# On the release 1.0 layout the lanes still meet that check without pads
# (+0.032 ns at ff on sign-off's parasitics), and in functional mode the
# 5.0 ns input delay leaves over 4 ns of hold.
set_mode shift
set_false_path -hold -to $west_ends
set_mode func

# Repair hold at both corners in both modes. The hold margin covers the
# fast corner's extraction. The west lane nets are held out, so that every
# lane keeps the same cells.
set west_nets [get_nets -of_objects $west_ends]
set_dont_touch $west_nets
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
unset_dont_touch $west_nets
report_scenes "Functional after hold repair:" $func_scenes
report_scenes "Shift after hold repair:" $shift_scenes
report_check_types -removal -scenes $shift_scenes -violators -format end

# Pad the resets where removal still misses after the hold repair. In
# shift mode test_mode sends the raw resets straight to the synchronizer
# flops, so the port budget alone sets their removal slack.
set reset_groups {}
set reset_ends {}
foreach scene $shift_scenes {
  foreach path [find_timing_paths -from [get_ports {rst_n fe_rst_n ring_rst_n}] -path_delay min \
      -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set end [get_property $path endpoint]
    if {$end in $reset_ends} continue
    lappend reset_ends $end
    dict lappend reset_groups [get_full_name [get_nets -of_objects $end]] $end
  }
}
puts "Resets: [llength $reset_ends] endpoints under the margin: [lmap pin $reset_ends {get_full_name $pin}]"
set reset_pads [pad_loads "Resets" reset_pad $reset_groups $reset_ends $shift_scenes $hold_margin]

# Check that the functional repair still holds
estimate_parasitics -placement
report_scenes "Functional after shift repair:" $func_scenes
report_scenes "Shift after repair:" $shift_scenes
puts "West lanes: func setup slack [worst_slack max $func_scenes $west_ends], no delay cells"
puts "Resets: [llength $reset_pads] delay cells"

# Legalize the repair buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {500 450}
check_placement -verbose
global_connect
check_supplies
write_db $flow_dir/timing.legal.odb

# Report after repair at both corners in both modes, before mirroring
# (flow/mirror.tcl)
estimate_parasitics -placement
report_scenes "Functional final:" $func_scenes
report_scenes "Shift final:" $shift_scenes
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes $func_scenes -group_path_count 5 -format end
report_checks -path_delay min -scenes $func_scenes -group_path_count 5 -format end
report_checks -path_delay min -scenes $shift_scenes -group_path_count 5 -format end
report_check_types -removal -recovery -scenes $shift_scenes -violators -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
