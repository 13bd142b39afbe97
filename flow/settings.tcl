# Helena-CHN flow settings

# Floorplan
set core_utilization 0.46
set core_aspect 1.6
set outer_channel 60.0
set macro_gap_min 60.0
set macro_halo 2.0

# SRAM rows: a top edge 0.8 um above a multiple of 6.9 um routes
set macro_grid 6.9
set macro_grid_offset 0.8

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set supply_top_layer met5

# Scan: flops are replaced now, chains are stitched in a later stage
set scan_chains_stitched 0

# Placement
set place_density 0.55
