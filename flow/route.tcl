# Helena-CHN detailed routing

source flow/load.tcl
read_db build/flow/grt.odb
read_guides build/flow/route.guide
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail
detailed_route -output_drc build/flow/reports/route_drc.rpt \
  -or_seed 1 -droute_end_iter 64 -verbose 1
write_db build/flow/route.odb

# Count the antenna violations. A repair round here placed 2,690 diodes,
# and the detailed router then had 3,500 violations left after 20 minutes,
# so the violations stay for a repair of their own.
check_antennas -report_file build/flow/reports/route_antennas.rpt
