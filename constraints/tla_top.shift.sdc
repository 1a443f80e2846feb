# tla_top, scan shift mode (ps, fF)

# Clocks
# Both clock pins shift at 10 ns. They stay two clocks because no chain
# crosses between them, and the APB crossings keep their bounds below.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Mode
# Scan shift is on in shift mode
set_case_analysis 1 [get_ports scan_en]
# Resets come straight from the pins in shift mode
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads and OCV
source [file join [file dirname [info script]] common.sdc]

# The event macros have a typical view only, so they get 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Every port at 2.5 ns, APB and chain 20 on pclk
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]
set pclk_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in[20]}]
set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[20]}]
set clk_inputs {}
foreach port [all_inputs -no_clocks] {
    if {$port ni $pclk_inputs} { lappend clk_inputs $port }
}
set clk_outputs {}
foreach port [all_outputs] {
    if {$port ni $pclk_outputs} { lappend clk_outputs $port }
}
set_input_delay {*}$clk_arrival -max 2500 $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set_output_delay {*}$clk_arrival -max 2500 $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs
set_input_delay {*}$pclk_arrival -max 2500 $pclk_inputs
set_input_delay {*}$pclk_arrival -min 0 $pclk_inputs
set_output_delay {*}$pclk_arrival -max 2500 $pclk_outputs
set_output_delay {*}$pclk_arrival -min 0 $pclk_outputs

# Crossings between clk and pclk
# No chain crosses between the clocks. The functional APB crossings, which
# carry no data while the flops load SI, keep a bound of one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 10000
# Flops load SI in shift, so these D paths need no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and read data paths are bounded the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 10000
# Flops load SI in shift, so these D paths need no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
