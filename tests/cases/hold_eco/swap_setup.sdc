# ff_t a few ps under the 20 ps hold margin, which u_tight as RVT would make
# up, but u_tight has under 5 ps of setup slack above the 15 ps margin, less
# than its swap costs
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay -clock clk -max 973 [get_ports d_tight]
set_input_delay -clock clk -min 41.5 [get_ports d_tight]
