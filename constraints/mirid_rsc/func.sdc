# Functional mode: every clock at speed, scan and memory BIST off

set core_period 1000
set fab_period 2000
set tck_period 10000
source constraints/mirid_rsc/clocks.sdc

# Scan and test control are tied off in the system, so their logic is timed in its functional state.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The chains carry data only in shift mode, so their inputs are held here to keep the chain heads out of at-speed timing.
set_case_analysis 0 [get_ports scan_in*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
source constraints/mirid_rsc/ports.sdc

# chain outputs
# The tester reads scan_out only in shift mode. Here they follow functional flops that nothing outside reads, so
# we bound them to half the shift period, as the flow does: the far lanes' chains end 600 um from the west edge.
set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
