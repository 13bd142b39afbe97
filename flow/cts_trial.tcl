# Helena-CHN trial clock tree

source flow/load.tcl
read_db build/flow/place.odb
read_constraints constraints/helena_chn.flow.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep new cells off the probe cells, which carry metal on every layer up to
# met5, and off the low-power cells, whose extra supplies the block lacks
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]

# Build the tree on the placed design
estimate_parasitics -placement
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set_propagated_clock [all_clocks]

# Legalize the tree buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {500 450}
check_placement -verbose
global_connect
check_supplies
write_db build/flow/cts_trial.odb

# Read the functional constraints again with the tree built, so that port
# budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints constraints/helena_chn.func.sdc
estimate_parasitics -placement

# Report insertion delay and skew at the slow corner, at register and macro
# clock pins apart, since the plan's limits are the registers'
foreach clock {clk fe_clk ring_clk} {
  foreach kind {registers macros} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
      if {$macro == ($kind eq "macros")} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if {![llength $arrivals]} continue
    set arrivals [lsort -real $arrivals]
    puts [format "Clock %-8s %-9s %5d pins, insertion %.2f to %.2f ns, skew %.2f ns" $clock $kind \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
