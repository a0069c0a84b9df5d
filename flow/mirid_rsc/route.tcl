# Top routing on M2 to M7, M7 alone over the lanes, with fill and timing after extraction

set corners {slow fast}
source flow/common.tcl
source flow/mirid_rsc/settings.tcl
read_lef $lane_views/rsc_lane.lef
foreach corner $corners {
  read_liberty -corner $corner $lane_views/rsc_lane_$corner.lib
}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
file mkdir $build_dir/reports

# Layers
# M8 and M9 carry the supply alone. The lanes' views block M1 to M6 over
# their whole area, so only M7 crosses them. No capacity is held back for the
# detailed route, as in the lane. With the quarter that the crossing check
# keeps in hand, about 480 gcell edges at the north ends of the core-side
# staging macros read as overflow while every one of them had free tracks.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0

# Global route, without -allow_congestion, so that overflow stops the stage
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Repair on the global routes
# Slew is repaired with a fifth in hand and hold to 12 ps, as in the lane,
# because extraction reads hold up to 6 ps worse than these estimates.
# Hold repair must leave 30 ps of setup on the paths that it delays. Without
# that bound, run 15 put a delay cell on the D pin of the payload stream's
# valid register, which an input path from dma_dsc_tready shares. That
# register is clocked early at SS and late at FF against the ports'
# reference, so one cell served hold from dma_pld_tready and cost the other
# path 35 ps: setup fell from +52.1 to +17.5 ps at sign-off. With the bound
# the same repair reached the same hold margin with the same number of cells,
# and the global routes read +36.5 ps of setup in place of +7.8 ps.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_hold 12 30
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
check_placement

# Fill
# Decaps first and fillers in what is left, in all three Vt flavours, because
# a gap must take the implant of its neighbours. Both go in ahead of the
# detailed route, since the decaps block M1 inside the cell.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_wiring

# The database goes out before extraction, which drops the router's patches.
write_db $build_dir/route.odb

# Timing on extracted wires, the one set of rules read for both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
group_path -name test -from [get_ports {scan_en test_mode scan_in*}]
group_path -name test -to [get_ports scan_out*]
report_design_area
report_cell_usage
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/reports/route_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/reports/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/reports/route_drv.rpt
