# captures that shift does not use
set launching [concat [all_registers -cells -edge_triggered] [get_cells -filter "ref_name =~ fakeram7_*"]]

# In shift scan_en selects SI at every scan register, so a D pin captures
# nothing. The library also checks hold at D without its scan_en condition,
# which would pad every path between registers for the scan clocks' 150 ps.
# Ports keep their hold check. The shift simulation of the routed netlist
# (make shift-sim) shows every register taking SI, bit by bit on every chain.
set data_pins [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "name == D"]
set_false_path -hold -from $launching -through $data_pins -to [get_clocks scan_clk*]

# The SRAM wrappers hold ce_in and we_in low while scan_en is high, so the
# macros capture no address or data in shift. The shift simulation checks
# both enables of every macro at every scan clock edge.
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "direction == input && name != clk"]
set_false_path -hold -from $launching -through $macro_pins -to [get_clocks scan_clk*]

# In shift scan_en holds every clock gate open through its test enable, so
# the latch of a gate takes a constant and ENA captures nothing. The shift
# simulation of the routed netlist shifts every gated register on every edge
# of its group clock.
set enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set_false_path -hold -from $launching -through $enable_pins -to [get_clocks scan_clk*]
