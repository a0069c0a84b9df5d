# Scan chain budgets of shift mode, read by its constraints and by its timing views

# Chains 0 to 22 shift on core_clk and chain 23 on fab_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# The tester drives and strobes the chains with 4 ns outside each way, which leaves each chain end 6 ns of the
# shift cycle for the route to the farthest lane.
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fab -max 4000 [get_ports {scan_in[23]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fab -max 4000 [get_ports {scan_out[23]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[23]}]
