# Bad constraints: the core clock alone, with reg_clk left out
create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [all_clocks]
