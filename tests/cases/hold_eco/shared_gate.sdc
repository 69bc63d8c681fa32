# ff_b and ff_e need more than one buffer to reach the 20 ps hold margin. Their
# D pins have little setup slack, and the AND gate's input from ff_a plenty.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 40 [get_clocks clk]
set_input_delay -clock clk -max 950 [get_ports d_slow]
set_input_delay -clock clk -min 200 [get_ports d_slow]
