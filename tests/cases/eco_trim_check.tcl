# Cases for the ECO stage's crossing-mean trim: tables that need no swap, two swaps, too few
# buffers, an unfinished measurement and an unparsed line
# Run by make check-eco-trim with tclsh; prints PASS or FAIL for each case.

source [file join [file dirname [info script]] .. .. flow eco_check.tcl]
source [file join [file dirname [info script]] run_cases.tcl]

set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] eco_trim_check_[pid]]
file mkdir $folder

# Write one table for each corner, with the register domain's means given for SS
# Each register buffer moves the means by 7 ps at SS and 3 ps at FF, the first and third faster.
proc write_tables {register_slow {extra {}}} {
    set files {}
    foreach {corner register scale} [list slow $register_slow 7.0 fast 5.0 3.0] {
        set lines {}
        foreach mode {func shift} {
            lappend lines [list base $mode [list clk_port 5.0 clk_reg $register]]
            lappend lines [list swap $mode clk_port clk_port_delay_0 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL [expr {-$scale}]]
            foreach {index master other sign} {0 L SL -1 1 SL L 1 2 L SL -1} {
                lappend lines [list swap $mode clk_reg clk_reg_delay_$index BUFx4_ASAP7_75t_$master \
                    BUFx4_ASAP7_75t_$other [expr {$sign * $scale}]]
            }
        }
        set path [file join $::folder $corner.txt]
        set file [open $path w]
        puts $file [join [concat $lines $extra] \n]
        close $file
        lappend files $corner $path
    }
    return $files
}

# name, tables, expected outcome (the swaps, or a pattern of the error)
set cases {
    centred    {set files [write_tables 10.0]} {}
    late       {set files [write_tables 25.0]} {{clk_reg_delay_0 BUFx4_ASAP7_75t_SL} {clk_reg_delay_2 BUFx4_ASAP7_75t_SL}}
    too_late   {set files [write_tables 40.0]} {*cannot come within 17.0 ps*}
    unfinished {set files [write_tables 10.0 {{6_1_eco_trim_slow: not finished}}]} {*unparsed line*}
    unknown    {set files [write_tables 10.0 {{offset func clk_reg 3.0}}]} {*unparsed line*}
}

run_cases "eco trim check" $cases {} {choose_trim [read_trim_tables $files] 12.0 17.0}
file delete -force $folder
