source [file dirname [info script]]/../../../constraints/func.sdc

# Wider uncertainty than the clock's own, so that the routed layout misses
# setup and hold on some paths and the ECO has work to do.
set_clock_uncertainty -setup 50 [get_clocks core_clk]
set_clock_uncertainty -hold 25 [get_clocks core_clk]
