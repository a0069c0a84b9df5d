# Timing views of the top for chip integration, one session a corner: memory BIST without a driving cell

set core_period 1000
set fab_period 2000
set tck_period 10000
source constraints/mirid_rsc/clocks.sdc

# BIST runs with test_mode high and scan_en low, which opens every clock gate and hands the macros to the engines.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# The chip drives the clocks and ports through its own cells. A driving cell here would be counted into every arc of the views.
source constraints/mirid_rsc/ports.sdc

# chain outputs, bounded as in memory BIST mode
set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
