# ff_b a few ps under the 20 ps hold margin with ample setup slack. ff_d under
# it too, with setup slack between the 15 ps margin and that margin plus the
# 30 ps cost of a buffer.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_input_delay -clock clk -max 975 [get_ports d_late]
set_input_delay -clock clk -min 60 [get_ports d_late]
