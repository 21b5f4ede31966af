# Frozen outline

# Return the utilization of a core of the given rows with these areas. Stop if it lies more than a
# point from the target, unless the miss is listed as open; then say so and go on.
proc frozen_outline_utilization {cell_area macro_area rows row_height target {listed 0}} {
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {2.0 * $core_height}]
    set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    if {abs($utilization - $target) > 0.01} {
        set message [format "the frozen outline gives %.1f%% utilization, more than a point from %.0f%%" \
            [expr {100.0 * $utilization}] [expr {100.0 * $target}]]
        if {!$listed} {
            error $message
        }
        puts "outline: OPEN $message, listed in signoff/pending as utilization"
    }
    return [format %.3f $utilization]
}

# Return 1 if the pending list in the file holds a row for the given item
proc pending_row {path item} {
    if {![file exists $path]} {
        return 0
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
        if {[lindex [split [string trim $line]] 0] eq $item} {
            return 1
        }
    }
    return 0
}
