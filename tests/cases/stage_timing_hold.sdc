# Bad input for the stage timing check: a hold uncertainty that no path meets
set_clock_uncertainty -hold 300 [all_clocks]
