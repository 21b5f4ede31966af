# Clock tree report case: an ideal divided clock

# An ideal clk_reg has no latency to measure, so the clock tree report must stop on it.
unset_propagated_clock [get_clocks clk_reg]
