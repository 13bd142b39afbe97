# Placed database with layers off the required ones

read_db build/flow/place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set met5 [[$tech findLayer met5] getRoutingLevel]

# Raise the highest signal and clock routing layers to met5
$block setMaxRoutingLayer $met5
$block setMaxLayerForClock $met5

# Add a 1.6 um met3 strap to VSS across the middle of the core
set core [$block getCoreArea]
set net [$block findNet VSS]
set swire [odb::dbSWire_create $net ROUTED]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set half [expr {round(0.8 * $dbu)}]
odb::dbSBox_create $swire [$tech findLayer met3] [$core xMin] [expr {$middle - $half}] \
  [$core xMax] [expr {$middle + $half}] STRIPE

# Write the copy beside the other bad inputs
file mkdir build/cases/floorplan_layers
write_db build/cases/floorplan_layers/place_layers.odb
puts "Wrote build/cases/floorplan_layers/place_layers.odb, layers up to met5 and a met3 strap on VSS"
