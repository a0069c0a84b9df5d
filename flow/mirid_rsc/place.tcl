# Top placement at the slow corner, with the lanes as blocks

source flow/common.tcl
source flow/mirid_rsc/settings.tcl
read_lef $lane_views/rsc_lane.lef
read_liberty $lane_views/rsc_lane_slow.lib
read_db $build_dir/floorplan.odb
read_sdc $flow_sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# Supplies of the scan flops swapped in after the floorplan, and the
# utilization at the start of placement
global_connect
report_design_area

# Global placement
global_placement -timing_driven -density $place_density
write_db $build_dir/global_place.odb

# Spare groups, denser over the register block, the TAP and the BIST control
set spare_groups {
  u_ctrl_fab 6 u_ctrl_core 4 u_tap 4 u_bist_ctrl 2 u_walker 13 u_builder 14
  u_distributor 4 u_link_east 3 u_link_west 3 u_staging 1
}
source flow/lib/spares.tcl

# Electrical repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Legal placement
detailed_placement
optimize_mirroring
check_placement

# Reports
# Test ports get a group of their own, because the flow constraints time them
# at the functional period, while sign-off times them in shift mode only.
estimate_parasitics -placement
group_path -name test -from [get_ports {scan_en test_mode scan_in*}]
group_path -name test -to [get_ports scan_out*]
file mkdir $build_dir/reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/reports/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end \
  > $build_dir/reports/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/reports/place_drv.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
