source [file dirname [info script]]/../../../constraints/func.sdc

# A fifth of the period as setup uncertainty, which no repair of a routed
# layout can make up, so the ECO must end with an error.
set_clock_uncertainty -setup 180 [get_clocks core_clk]
