# Functional mode: core_clk at speed, scan and memory BIST off

set core_period 1000
source constraints/rsc_lane/clocks.sdc

# Scan and test control are tied off in the system, so their logic is timed in its functional state.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
source constraints/rsc_lane/ports.sdc
