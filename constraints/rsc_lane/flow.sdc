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

# register-file inputs
# Extraction reads hold at the register files' inputs about 7 ps worse than the estimate on global routes, because
# each file's clock pin sits at the end of its own leaf wire. The flow repairs them with 8 ps more in hand.
set_clock_uncertainty -hold 18 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] -filter "name == wclk || name == rclk"]
