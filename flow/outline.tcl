# Frozen outline

# Return the utilization of a core of the given rows with these areas, and stop if it lies more
# than a point from the target
proc frozen_outline_utilization {cell_area macro_area rows row_height target} {
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {2.0 * $core_height}]
    set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    if {abs($utilization - $target) > 0.01} {
        error [format "the frozen outline gives %.1f%% utilization, more than a point from %.0f%%" \
            [expr {100.0 * $utilization}] [expr {100.0 * $target}]]
    }
    return [format %.3f $utilization]
}
