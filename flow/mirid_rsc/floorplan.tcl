# Top floorplan: outline, lanes, staging macros, pins, taps and power grid

source flow/common.tcl
source flow/mirid_rsc/settings.tcl
read_lef $lane_views/rsc_lane.lef
read_liberty $lane_views/rsc_lane_slow.lib

read_verilog $build_dir/synth.v
link_design mirid_rsc
read_sdc $flow_sdc

# Outline from two stacked lanes, at 8:1
set db [ord::get_db]
set lane_master [$db findMaster rsc_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set row_height 0.27
set site_width 0.054
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_height [expr {ceil((2 * $lane_height + $lane_channel) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {floor(($aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Staging macros by slice and bank
set block [ord::get_db_block]
set staging [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp $staging_pattern $name -> slice bank]} {
    utl::error FLW 301 "Staging macro [$inst getName] has no slice and bank in its name."
  }
  dict set staging $slice $bank [$inst getName]
}
if {[dict size $staging] != 4} {
  utl::error FLW 302 "Expected 4 staging slices, found [dict size $staging]."
}

# Center, west to east: link block, pairs 0 and 1, core, pairs 2 and 3, link block.
# Each pair faces its pins into its own channel, bank 0 to the west. The pins
# on M4 land on tracks only when a macro sits on a multiple of the M4 pitch.
set staging_master [$db findMaster fakeram_256x128]
set macro_width [ord::dbu_to_microns [$staging_master getWidth]]
set macro_height [ord::dbu_to_microns [$staging_master getHeight]]
set center_x0 [expr {$core_x0 + $lane_width + $center_channel}]
set center_x1 [expr {$core_x1 - $lane_width - $center_channel}]
set macro_y [expr {round(($core_y0 + ($core_height - $macro_height) / 2) / 0.048) * 0.048}]
set pair_width [expr {2 * $macro_width + $pair_channel}]
set pair_x [list \
  [expr {$center_x0 + $link_block_width}] \
  [expr {$center_x0 + $link_block_width + $pair_width}] \
  [expr {$center_x1 - $link_block_width - 2 * $pair_width}] \
  [expr {$center_x1 - $link_block_width - $pair_width}]]
foreach slice {0 1 2 3} {
  set west_x [expr {ceil([lindex $pair_x $slice] / $site_width) * $site_width}]
  # Bank 1 stands one site short of the pair's east end, because pairs 2 and 3
  # (and 0 and 1) stand side by side, and macros 20 nm apart left their M4
  # pin shapes closer than the spacing rule
  set east_x [expr {(floor(([lindex $pair_x $slice] + $pair_width - $macro_width) / $site_width) - 1) * $site_width}]
  place_macro -macro_name [dict get $staging $slice 0] -location [list $west_x $macro_y] -orientation MY
  place_macro -macro_name [dict get $staging $slice 1] -location [list $east_x $macro_y] -orientation R0
}
set center_core_x0 [expr {[lindex $pair_x 1] + $pair_width}]
set center_core_x1 [lindex $pair_x 2]
if {$center_core_x1 - $center_core_x0 < 40} {
  utl::error FLW 303 "Core between the staging pairs is only [expr {$center_core_x1 - $center_core_x0}] um wide."
}

# No rows above or below the staging macros, so that the strips there stay
# free for the east-west crossing on M2 and M4
cut_rows -halo_width_x $macro_halo -halo_width_y $core_height

# Lanes, with their pin edges facing the center
# Their pins meet the top's M4 and M6 tracks only at a multiple of 0.192 um.
set lane_y_south [expr {ceil($core_y0 / 0.192) * 0.192}]
set lane_y_north [expr {floor(($core_y1 - $lane_height) / 0.192) * 0.192}]
set lane_x_east [expr {floor(($core_x1 - $lane_width) / $site_width) * $site_width}]
place_macro -macro_name u_lane0 -location [list $core_x0 $lane_y_north] -orientation R0
place_macro -macro_name u_lane1 -location [list $core_x0 $lane_y_south] -orientation R0
place_macro -macro_name u_lane2 -location [list $lane_x_east $lane_y_north] -orientation MY
place_macro -macro_name u_lane3 -location [list $lane_x_east $lane_y_south] -orientation MY

# Pins
source flow/mirid_rsc/pins.tcl

# Taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/mirid_rsc/pdn.tcl

report_design_area
write_db $build_dir/floorplan.odb
