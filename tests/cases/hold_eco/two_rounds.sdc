# ff_d needs two buffers to reach the 20 ps hold margin and has setup slack for both
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_input_delay -clock clk -max 925 [get_ports d_late]
set_input_delay -clock clk -min 46 [get_ports d_late]
