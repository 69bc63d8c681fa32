# ff_b about 8 ps under the 20 ps hold margin, which ff_a as RVT alone does
# not make up and ff_a and u_buf as RVT together do. Ports are unconstrained.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 15.5 [get_clocks clk]
