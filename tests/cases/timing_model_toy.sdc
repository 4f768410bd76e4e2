create_clock -name clk -period 8 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [all_outputs]
