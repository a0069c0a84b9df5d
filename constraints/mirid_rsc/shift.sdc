# Scan shift: every chain at 100 MHz, functional paths relaxed by the period alone

set core_period 10000
set fab_period 10000
set tck_period 10000
source constraints/mirid_rsc/clocks.sdc

# Shift holds scan_en and test_mode high, which selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
source constraints/mirid_rsc/ports.sdc

# scan chains
source constraints/mirid_rsc/chains.sdc
