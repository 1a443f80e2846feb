# Stand-in constraints for the flat timing self-test, with a 20 ps clock that no path meets (ps)
create_clock -name clk -period 20 [get_ports clk]
set_input_delay 0 -clock clk [get_ports in]
set_output_delay 0 -clock clk [get_ports out]
