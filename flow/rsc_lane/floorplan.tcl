# Lane floorplan: outline, register files, pins, taps and power grid

source flow/common.tcl
source flow/rsc_lane/settings.tcl

read_verilog $build_dir/synth.v
link_design rsc_lane
read_sdc $flow_sdc

# Outline
lassign $core_margin bottom top left right
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]]
source $platform/openRoad/make_tracks.tcl

# Register files in the order of the settings, found by function and index
set block [ord::get_db_block]
set regfiles {}
foreach pattern $regfile_order {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match $pattern [string map {\\ ""} $name]]} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 201 "Register file pattern $pattern matches [llength $found] files."
  }
  lappend regfiles [lindex $found 0]
}

# Row of register files at the west end
# The files alternate MY and R0, so that each pair faces its pins into one
# channel and the last file faces the logic to the east. Pins on M4 land on
# tracks only when the file sits on a multiple of the M4 pitch.
set site_width 0.054
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set macro_y [expr {ceil($core_y / 0.048) * 0.048}]
set x $core_x
set index 0
foreach name $regfiles {
  set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
  set x [expr {$core_x + ceil(($x - $core_x) / $site_width - 1e-6) * $site_width}]
  place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation
  set width [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]
  set x [expr {$x + $width + ($orientation eq "MY" ? $pin_channel : $site_width)}]
  incr index
}

# No rows above the files but the top three, so that the strip there is left
# to the wires that cross the row on M2 and M4. The top rows stay because a
# DEF reader takes the bounding box of the rows as the core, from which
# sign-off counts utilization, and the row cutter drops pieces of fewer than
# three rows.
set row_height 0.27
set core_y1 [ord::dbu_to_microns [$core yMax]]
set macro_top [expr {$macro_y + [ord::dbu_to_microns [[[$block findInst [lindex $regfiles 0]] getMaster] getHeight]]}]
cut_rows -halo_width_x $macro_halo -halo_width_y [expr {$core_y1 - $macro_top - 3 * $row_height - 0.01}]

# Keep a strip beside each pin edge free of logic, for hold buffers later.
# The blockages are soft, so the legalizer may still use them.
foreach name $regfiles {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
    set strip [list $edge [expr {$edge + $hold_strip}]]
  } else {
    set edge [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
    set strip [list [expr {$edge - $hold_strip}] $edge]
  }
  create_blockage -soft -region [list [lindex $strip 0] $macro_y [lindex $strip 1] $macro_top]
}

# Pins
source flow/rsc_lane/pins.tcl

# Taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/rsc_lane/pdn.tcl

report_design_area
write_db $build_dir/floorplan.odb
