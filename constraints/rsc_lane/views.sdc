# Timing views of the lane for the top, one session a corner: the flow's constraints without a driving cell

set core_period 1000
source constraints/rsc_lane/clocks.sdc

# The top drives core_clk through its own tree. A driving cell here would be counted into every arc of the views.
source constraints/rsc_lane/ports.sdc

# scan and test control, with the budget of the other lane ports
set_input_delay {*}$core -max 350 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
