# Lane settings by stage

# Paths, as the Makefile gives them
set build_dir build/rsc_lane
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set flow_sdc constraints/rsc_lane/flow.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set flow_sdc $::env(FLOW_SDC)
}

# Floorplan
set die_width 214.650
set die_height 42.12
set core_margin {0.27 0.27 0.216 0.216}

# Register files, west to east
# Context file 3 holds only the spare bits above the 185-bit context word, so it
# carries BIST traffic alone and goes to the far end. The other context files
# stay next to the merger, whose wires to them are the widest.
set regfile_order {
  *g_context?3?* *g_key?0?* *g_key?1?* *g_key?2?* *g_key?3?*
  *g_key?4?* *g_context?0?* *g_context?1?* *g_context?2?*
}
set macro_halo 1.08
set pin_channel 10.8
set hold_strip 2.16

# Pins on the east edge, south to north
set pin_groups {
  test {scan_in* scan_out* scan_en test_mode bist_*}
  config {cfg_*}
  verdict {vrd_*}
  clock {core_clk lane_rst_n}
  record {meta_*}
}
set pin_layers {M4 M6}

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.16
set m6_width 0.288
set m6_pitch 5.4
set regfile_m5_pitch 1.08

# Placement
set tap_distance 25
set place_density 0.62

# Grid analysis
# The drop budget is in percent of the typical supply, at which sign-off judges it.
set ir_budget 0.4
set ir_logic_watts 0.0066
set ir_regfile_watts 0.0086
