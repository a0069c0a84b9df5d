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
# The functional inputs are launched by those top registers, whose clock-to-output at the fast corner is about 40 ps
# (SDFHx1 CLK to QN in the routed top of run 8, before the inverter and the channel). Their least delay is 30 ps of
# that. A least delay of 0 had cost 884 hold buffers at the lane's inputs in run 8. Flat timing across the hierarchy
# checks the boundary at the fast corner in every mode. Scan and test inputs come straight from top ports and keep 0.
set link_min 30

# record link
set_input_delay {*}$core -max 350 [get_ports {meta_valid meta_data*}]
set_input_delay {*}$core -min $link_min [get_ports {meta_valid meta_data*}]
set_output_delay {*}$core -max 350 [get_ports meta_credit]
set_output_delay {*}$core -min 0 [get_ports meta_credit]

# verdict link
set_output_delay {*}$core -max 350 [get_ports {vrd_valid vrd_data*}]
set_output_delay {*}$core -min 0 [get_ports {vrd_valid vrd_data*}]
set_input_delay {*}$core -max 350 [get_ports vrd_credit]
set_input_delay {*}$core -min $link_min [get_ports vrd_credit]

# configuration and the registered core reset
set_input_delay {*}$core -max 350 [get_ports {cfg_* lane_rst_n}]
set_input_delay {*}$core -min $link_min [get_ports {cfg_* lane_rst_n}]

# memory BIST
set_input_delay {*}$core -max 350 [get_ports bist_start]
set_input_delay {*}$core -min $link_min [get_ports bist_start]
set_output_delay {*}$core -max 350 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core -min 0 [get_ports {bist_done bist_fail}]

# scan chains
set_input_delay {*}$core -max 350 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 350 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
