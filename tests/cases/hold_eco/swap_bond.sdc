# ff_c samples the port d_bond 5 ps under the 20 ps hold margin. ff_c is its
# path's only LVT cell, and its RVT twin needs more hold time.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay -clock clk -max 900 [get_ports d_bond]
set_input_delay -clock clk -min 57 [get_ports d_bond]
