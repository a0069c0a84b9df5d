# Layout flow: core_clk at speed with scan_en and test_mode left free, so that repair sees the shift paths too

set core_period 1000
source constraints/rsc_lane/clocks.sdc

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
source constraints/rsc_lane/ports.sdc

# scan and test control, with the budget of the other lane ports
set_input_delay {*}$core -max 350 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
