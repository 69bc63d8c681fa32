# As under_margin.sdc, but ff_d has room for one buffer above the setup margin
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_input_delay -clock clk -max 953 [get_ports d_late]
set_input_delay -clock clk -min 60 [get_ports d_late]
