source [file dirname [info script]]/../../../constraints/shift.sdc

# More hold uncertainty than the scan clocks' own 150 ps, so that the scan
# links nearest their margin miss it and the ECO pads them.
set_clock_uncertainty -hold 157 [get_clocks scan_clk*]
