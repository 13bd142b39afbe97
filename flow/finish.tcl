# Helena-CHN finishing

source flow/load.tcl
read_db build/flow/route.odb

# Fill the empty sites and connect their supplies
filler_placement $fill_cells
global_connect
check_supplies
write_db build/flow/final.odb

# Write the netlist, the DEF for streaming and the parasitics
write_verilog build/flow/final.v
write_def build/flow/final.def
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef build/flow/final.spef
