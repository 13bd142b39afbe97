# Helena-CHN detailed routing

source flow/load.tcl
read_db build/flow/grt.odb
read_guides build/flow/route.guide
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail, then repair antennas that the final wires break
detailed_route -output_drc build/flow/reports/route_drc.rpt \
  -or_seed 1 -droute_end_iter 64 -verbose 1
set round 0
while {[check_antennas -report_file build/flow/reports/route_antennas.rpt] && $round < 3} {
  repair_antennas -ratio_margin $antenna_margin
  check_placement -verbose
  detailed_route -output_drc build/flow/reports/route_drc.rpt \
      -or_seed 1 -droute_end_iter 64 -verbose 1
  incr round
}
write_db build/flow/route.odb
