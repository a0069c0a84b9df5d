# Lane IR estimate on the floorplan, fed at its M6 pins as the top feeds it

source flow/common.tcl
source flow/rsc_lane/settings.tcl
source flow/lib/power_map.tcl
read_db $build_dir/floorplan.odb
read_sdc $flow_sdc

# Cells spread by a quick placement that is not kept
global_placement -density $place_density
detailed_placement

# Peak power at the typical corner: 3 mW per register file and the lane's
# share of the logic estimate
set supply 0.70
set_power_map $ir_logic_watts {fakeregfile_128x64 0.003}
file mkdir $build_dir/ir
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  write_strap_sources $build_dir/ir/$net.vsrc $net M6 1.0 $volts
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $build_dir/ir/$net.vsrc \
    -voltage_file $build_dir/ir/$net.voltage.csv
  check_drop $net $build_dir/ir/$net.voltage.csv $supply $ir_budget
}
