# Top settings by stage

# Paths, as the Makefile gives them
set build_dir build/mirid_rsc
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set flow_sdc constraints/mirid_rsc/flow.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set flow_sdc $::env(FLOW_SDC)
}
# Lane views: the abstract of the placed lane until the lane is routed, then
# its final views (LANE_VIEWS)
set lane_views [file join [file dirname $build_dir] rsc_lane abstract]
if {[info exists ::env(LANE_VIEWS)]} {
  set lane_views $::env(LANE_VIEWS)
}

# Floorplan
# The height follows from two stacked lanes, and the width is eight times it.
set core_margin 1.152
set lane_channel 10.8
set center_channel 10.8
set aspect 8

# Center, west to east
set link_block_width 24.84
set pair_channel 9.72
set macro_halo 1.08
set staging_pattern {g_slice\[([0-3])\]\.g_bank\[([01])\]}

# Pins
set side_pin_layers {M4 M6}
set long_pin_layers {M5 M7}

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.16
set m6_width 0.288
set m6_pitch 10.8
set staging_m5_pitch 1.08
set m7_width 0.544
set m7_pitch 5.4
set lane_m7_pitch 1.36
set lane_m7_clearance 2.0
# M8 and M9 straps stay under 0.5 um wide, where the spacing table asks
# only 0.04 um, so that each rail covers 43% of both layers
set m8_width 0.48
set m8_pitch 1.12
set m9_width 0.48
set m9_pitch 1.12

# Bumps
set bump_pitch 50.0
set bump_size 16.0

# Placement
set tap_distance 25
set place_density 0.70

# Routing
set route_adjustment 0.25

# Grid analysis
# The drop budget is in percent of the typical supply, at which sign-off judges it.
set ir_budget 2.0
set ir_logic_watts 0.0272
set ir_staging_watts 0.0089
set ir_lane_watts 0.0840
