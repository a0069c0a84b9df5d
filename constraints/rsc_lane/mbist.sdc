# Memory BIST at speed: test_mode high, scan_en low, the engine driving all nine register files

set core_period 1000
source constraints/rsc_lane/clocks.sdc

# BIST runs with test_mode high and scan_en low, which opens every clock gate and hands the register files to the engine.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
source constraints/rsc_lane/ports.sdc
