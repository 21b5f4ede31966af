# Utilization case: a floorplan core a tenth shorter

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Raise the core's south edge by a tenth of its height and remove the rows below it,
# so the same cells fill a smaller core
set core [$block getCoreArea]
set cut [expr {[$core yMin] + ([$core yMax] - [$core yMin]) / 10}]
$block setCoreArea [odb::new_Rect [$core xMin] $cut [$core xMax] [$core yMax]]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= $cut} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "case: core south edge raised to [ord::dbu_to_microns $cut] um, $removed rows removed"
write_db $::env(CASE_OUTPUT)
