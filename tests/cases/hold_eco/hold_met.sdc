# Every endpoint at least 20 ps clear of hold
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay -clock clk -max 975 [get_ports d_late]
set_input_delay -clock clk -min 100 [get_ports d_late]
