# Clocks of the top, with the periods (ps) that the mode file sets

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks {fab_clk tck}]
set_clock_uncertainty -hold 10 [all_clocks]
