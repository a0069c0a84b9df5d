# Lane IR estimate on the floorplan, fed at its M6 pins as the top feeds it

source flow/common.tcl
source flow/rsc_lane/settings.tcl
source flow/lib/power_map.tcl
read_db $build_dir/floorplan.odb
read_sdc $flow_sdc

# Cells spread by a quick placement that is not kept
global_placement -density $place_density
detailed_placement

# Peak power at the typical corner, as the lane's whole sign-off run measured
# it (run 7): each register file its Liberty power and the 3 mW that the
# limits add, and the lane's logic
set supply 0.70
set_kit_resistances
set_power_map $ir_logic_watts [dict create fakeregfile_128x64 $ir_regfile_watts]
file mkdir $build_dir/ir
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  write_strap_sources $build_dir/ir/$net.vsrc $net M6 1.0 $volts
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $build_dir/ir/$net.vsrc \
    -voltage_file $build_dir/ir/$net.voltage.csv
  check_drop $net $build_dir/ir/$net.voltage.csv $supply $ir_budget
}
