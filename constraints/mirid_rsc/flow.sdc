# Layout flow: functional clocks with scan_en and test_mode left free, so that repair sees the shift paths too

set core_period 1000
set fab_period 2000
set tck_period 10000
source constraints/mirid_rsc/clocks.sdc

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
source constraints/mirid_rsc/ports.sdc

# scan and test control
# Sign-off holds scan_en and test_mode by case analysis and times the chains in shift mode alone, at 10 ns. Here the
# test ports keep an input and output delay of 0 against their chain's clock, so that hold repair sees the chain
# ends, and their setup is bounded to half the shift period, because these pins never switch at the functional
# period and the lanes' chains run 560 um from the west edge.
set shift_bound 5000
set core_test_in [get_ports {scan_en test_mode}]
set core_test_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_test_in [get_ports "scan_in\[$chain\]"]
  lappend core_test_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core 0 $core_test_in
set_output_delay {*}$core 0 $core_test_out
set_input_delay {*}$fab 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fab 0 [get_ports {scan_out[23]}]
set_max_delay $shift_bound -from [get_ports {scan_en test_mode scan_in*}]
set_max_delay $shift_bound -to [get_ports scan_out*]
