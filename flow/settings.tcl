# floorplan
# The core was sized at RTL freeze (commit c67c4d0), when the scan netlist's
# cells and the macros filled 46% of it, and stays at that size.
set core_width 295.38
set core_height 147.96
set core_aspect 2.0
set core_margin 2.16

# macros
set macro_halo 5.0
set pin_keepout 10.0
set pin_keepout_density 0.5
set staging_channel 18.0
set source_west_offset 20.0
set output_east_offset 20.0
set table_channel 20.0

# pins
set gather_pin_span {0.40 0.97}
set descriptor_pin_span {0.16 0.36}
set packet_pin_span {0.20 0.95}
set clock_pin_span {2.0 12.0}
set test_pin_span {12.0 30.0}
set ahb_pin_span {30.0 78.0}
set southwest_limit 0.30

# layers
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M6
set max_clock_layer M7
set supply_only_layers {M8 M9}

# bumps
set bump_pitch 50.0
set bump_pad 16.0

# placement
set place_density 0.55
set tap_distance 25.0

# scan
set shift_groups 4
set chains_per_group 4
set chain_balance 0.05
set group_share_limit 0.28

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set macro_clock_pin clk
set macro_clock_buffer BUFx4_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set macro_clock_lead 25.0
set macro_clock_reach 90.0
set clock_balance_tolerance 15.0

# port buffers: data ports, and the two functional clock ports
set port_buffer_cell BUFx4_ASAP7_75t_R
set clock_port_buffer_cell BUFx8_ASAP7_75t_L
set setup_margin 10.0
set hold_margin 15.0
set scan_hold_cell HB4xp67_ASAP7_75t_SRAM
set scan_hold_delay 47.0
set scan_head_cell BUFx2_ASAP7_75t_SL
set scan_head_delay 10.0
set scan_head_margin 15.0
set final_hold_margin 5.0

# ECO on the routed layout
set eco_setup_margin 5.0
set eco_hold_margin 5.0

# finish
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
