# Helena-CHN placement

source flow/load.tcl
read_db build/flow/scan.odb
read_constraints constraints/helena_chn.flow.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep new cells off the probe cells, which carry metal on every layer up to
# met5, and off the low-power cells, whose extra supplies the block lacks
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
check_macros
check_supplies
check_constrained

# Place globally
global_placement -density $place_density -pad_left 1 -pad_right 1
check_macros

# Repair slew, capacitance and fanout with resizing and buffers, with a
# margin because legalization lengthens some wires afterwards
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
report_design_area

# Legalize, with room beside tie cells for the npc.2 rule. Cells that
# global placement pulls towards the port 0 pins of a macro row lie up to a
# macro height (417 um) from the band, so they may move that far.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {500 450}
optimize_mirroring

# Check the result, and keep a failing database for diagnosis
if {[catch {
  check_placement -verbose
  check_macros
  global_connect
  check_supplies
} message]} {
  write_db build/flow/place.failed.odb
  error $message
}

write_db build/flow/place.odb

# Report functional timing at the slow corner
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
