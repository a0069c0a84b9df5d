# Timing views of the top for chip integration, one session a corner: scan shift without a driving cell

set core_period 10000
set fab_period 10000
set tck_period 10000
source constraints/mirid_rsc/clocks.sdc

# Shift holds scan_en and test_mode high, which selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The chip drives the clocks and ports through its own cells. A driving cell here would be counted into every arc of the views.
source constraints/mirid_rsc/ports.sdc

# scan chains
source constraints/mirid_rsc/chains.sdc
