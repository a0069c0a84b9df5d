# Layout flow: core_clk at speed with scan_en and test_mode left free, so that repair sees the shift paths too

set core_period 1000
source constraints/rsc_lane/clocks.sdc

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
source constraints/rsc_lane/ports.sdc

# scan and test control
# Sign-off holds scan_en and test_mode by case analysis and times the chains in shift mode alone, at 10 ns. Here
# they keep the budget of the other lane ports for hold, and their setup is bounded to half the shift period,
# because they never switch at the functional period and their trees reach every flop and clock gate.
set shift_bound 5000
set_input_delay {*}$core -max 350 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_max_delay $shift_bound -from [get_ports {scan_en test_mode scan_in*}]
set_max_delay $shift_bound -to [get_ports scan_out*]
