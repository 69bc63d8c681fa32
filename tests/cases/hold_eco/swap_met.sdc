# Every endpoint at least 20 ps clear of hold, each with LVT cells on its path
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay -clock clk -max 900 [get_ports {d_tight d_two d_bond}]
set_input_delay -clock clk -min 70 [get_ports {d_tight d_two d_bond}]
