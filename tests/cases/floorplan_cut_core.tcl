# Floorplan with a cut core

# Cut 50 rows (136 um) off the north edge of the core, which leaves the same
# cells and macros on 92.9% of the core area
read_db build/flow/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set top [expr {[$core yMax] - round(136 * $dbu)}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]

# Write the copy beside the other bad inputs
file mkdir build/cases
write_db build/cases/floorplan_cut_core.odb
puts [format "Wrote build/cases/floorplan_cut_core.odb, core top edge moved to %.2f um" [expr {$top / double($dbu)}]]
