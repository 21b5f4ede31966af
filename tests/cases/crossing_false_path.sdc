# Crossing report case: core-to-register pairs left untimed

# A false path between the two clocks hides every core-to-register pair from the timer,
# so the crossing report must list them as untimed.
set_false_path -from [get_clocks clk_core] -to [get_clocks clk_reg]
