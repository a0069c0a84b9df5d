# Lane routing on M2 to M6, with fill and timing after extraction

set corners {slow fast}
source flow/common.tcl
source flow/rsc_lane/settings.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
file mkdir $build_dir/reports

# Layers
# M7 and above belong to the top, which crosses the lane there. No capacity
# is held back for the detailed route. With a quarter held back, as the
# platform does, about 2,400 gcell edges read as overflow while every one of
# them still had free tracks.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0

# Register file pin edges
# A file's M4 pins stand three tracks apart and end 24 nm short of its M4
# supply rails, so a via dropped onto such a pin breaks spacing to the rails.
# M5 is kept off a strip along each pin edge, and the router enters these
# pins on M4 alone.
set pin_strip [ord::microns_to_dbu 0.15]
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge [$box xMax]
  } else {
    set edge [$box xMin]
  }
  lappend strips [list [expr {$edge - $pin_strip}] [$box yMin] [expr {$edge + $pin_strip}] [$box yMax]]
}
foreach strip $strips {
  odb::dbObstruction_create $block $m5 {*}$strip
}

# Global route, without -allow_congestion, so that overflow stops the stage
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Repair on the global routes
# Slew is repaired with a fifth in hand and hold to 12 ps, because extraction
# reads the long nets by the files up to 3% slower, and hold up to 5 ps worse,
# than these estimates. Hold repair pads only ends under that margin, so the
# margin costs few cells.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5
# Hold repair may size the inputs' first cells in place, as in the tree stage
set first_cells [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [all_inputs -no_clocks]]]]
unset_dont_touch $first_cells
repair_hold 12
set_dont_touch $first_cells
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
