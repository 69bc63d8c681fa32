# The clock of trim.sdc, which leaves the chain far over the hold margin and
# under 100 ps of setup slack
create_clock -name clk -period 320 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 32 [get_clocks clk]
