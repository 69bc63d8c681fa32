# ff_g 3 ps under the 20 ps hold margin. u_second as RVT makes that up and
# u_first as RVT does not, and the setup slack pays for one of the two swaps
# but not for both.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay -clock clk -max 931 [get_ports d_two]
set_input_delay -clock clk -min 19 [get_ports d_two]
