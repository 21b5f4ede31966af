# Cases for the ECO stage's crossing-mean trim: tables that need no swap, two swaps, too few
# buffers, an unfinished measurement and an unparsed line, and a late port domain that only the
# core root chain can bring in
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

# Write tables with a port domain late by $port_slow at SS, 6 ps less at FF, and the register
# domain centred, in both modes
# The port's own buffer only makes it later. Each core root buffer moves both domains by -6 ps at SS
# and -2 ps at FF, each register buffer its domain by +6 and +2 ps.
proc write_core_tables {port_slow {core_line {}}} {
    set files {}
    foreach {corner port scale} [list slow $port_slow 6.0 fast [expr {$port_slow - 6.0}] 2.0] {
        set lines {}
        foreach mode {func shift} {
            lappend lines [list base $mode [list clk_port $port clk_reg 0.0]]
            lappend lines [list swap $mode clk_port clk_port_delay_0 BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L [expr {$scale / 2}]]
            foreach index {0 1} {
                lappend lines [list swap $mode clk_reg clk_reg_delay_$index BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L $scale]
            }
            foreach name {clk_core_delay clocks_core_mux_select_gate_driver} {
                lappend lines [list core $mode $name BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L \
                    [list clk_port [expr {-$scale}] clk_reg [expr {-$scale}]]]
            }
            if {[llength $core_line]} {
                lappend lines [concat core $mode $core_line]
            }
        }
        set path [file join $::folder $corner.txt]
        set file [open $path w]
        puts $file [join $lines \n]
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
    port_late  {set files [write_core_tables 20.0]} {{clk_core_delay BUFx4_ASAP7_75t_L} {clocks_core_mux_select_gate_driver BUFx4_ASAP7_75t_L} {clk_reg_delay_0 BUFx4_ASAP7_75t_L} {clk_reg_delay_1 BUFx4_ASAP7_75t_L}}
    port_far   {set files [write_core_tables 32.0]} {*clk_port crossing means cannot come within 17.0 ps*}
    core_half  {set files [write_core_tables 20.0 {clk_core_root BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L {clk_port -6.0}}]} {*unparsed line*}
}

run_cases "eco trim check" $cases {} {choose_trim [read_trim_tables $files] 12.0 17.0}
file delete -force $folder
