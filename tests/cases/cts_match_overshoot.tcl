# Case for the clock-tree matching's overshoot stop: the register root is asked to reach a
# target 40 ps below its crossing mean, which a root already that late overshoots.
# Sourced by flow/cts_match.tcl through CTS_MATCH_CASE on a tree database (make cts-match-cases).

set match_cell BUFx4_ASAP7_75t_[lindex [split [lindex $::env(CTS_BUFFERS) 0] _] end]
set root_driver [dict create clk_core clocks.core_mux.select_gate clk_port clocks.port_mux.select_gate \
    clk_reg clocks.reg_mux.select_gate]
set added_buffers [dict create clk_core 0 clk_port 0 clk_reg 0]
set pins [dict get [crossing_registers] clk_reg]
set mean [mean_latency $pins]
set target [expr {$mean - 40.0}]
puts [format "case: clk_reg crossing mean %.1f ps, target %.1f ps" $mean $target]
if {[catch {raise_mean clk_reg $pins $target} result]} {
    puts "case: stopped: $result"
    exit [expr {[string match {*overshot the target*} $result] ? 0 : 1}]
}
puts "case: not stopped, mean $result ps"
exit 1
