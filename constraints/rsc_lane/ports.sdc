# Port budgets and derates of the lane, common to every mode

set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, which every corner reads, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every lane port is registered inside the lane and again in the top's link block, at most 12 um beyond the pin edge.
# We leave 350 ps outside each way, which covers the link register, the channel and the skew between the two trees,
# and still gives the lane's own port registers more than half the cycle.

# record link
set_input_delay {*}$core -max 350 [get_ports {meta_valid meta_data*}]
set_input_delay {*}$core -min 0 [get_ports {meta_valid meta_data*}]
set_output_delay {*}$core -max 350 [get_ports meta_credit]
set_output_delay {*}$core -min 0 [get_ports meta_credit]

# verdict link
set_output_delay {*}$core -max 350 [get_ports {vrd_valid vrd_data*}]
set_output_delay {*}$core -min 0 [get_ports {vrd_valid vrd_data*}]
set_input_delay {*}$core -max 350 [get_ports vrd_credit]
set_input_delay {*}$core -min 0 [get_ports vrd_credit]

# configuration and the registered core reset
set_input_delay {*}$core -max 350 [get_ports {cfg_* lane_rst_n}]
set_input_delay {*}$core -min 0 [get_ports {cfg_* lane_rst_n}]

# memory BIST
set_input_delay {*}$core -max 350 [get_ports bist_start]
set_input_delay {*}$core -min 0 [get_ports bist_start]
set_output_delay {*}$core -max 350 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core -min 0 [get_ports {bist_done bist_fail}]

# scan chains
set_input_delay {*}$core -max 350 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 350 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
