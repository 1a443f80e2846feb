# Stand-in lane constraints for the hand-off self-test (ps)
create_clock -name clk -period 1111 [get_ports clk]
set_input_delay 0 -clock clk [get_ports a]
set_output_delay 0 -clock clk [get_ports y]
