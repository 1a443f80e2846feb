# tla_lane, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan shift is on in shift mode
set_case_analysis 1 [get_ports scan_en]
# test_mode is unused in the lane and held on like at the top
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads and OCV
source [file join [file dirname [info script]] common.sdc]

# The context macros have a typical view only, so they get 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Every port at 2.5 ns
set clk_arrival [at_mean_arrival clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$clk_arrival -max 2500 $shift_inputs
set_input_delay {*}$clk_arrival -min 0 $shift_inputs
set_output_delay {*}$clk_arrival -max 2500 [all_outputs]
set_output_delay {*}$clk_arrival -min 0 [all_outputs]
