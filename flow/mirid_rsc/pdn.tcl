# Top power grid: M9 under the bumps, M8 along the strip, M7 into the lanes and the center

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cells of the center and the channels
# M6 is kept sparse over the whole top, because it carries the crossing over
# the staging macros and their channels. The center's cells draw too little
# current for the longer M5 runs to matter.
define_pdn_grid -name core
add_pdn_stripe -layer M1 -width $rail_width -followpins
add_pdn_stripe -layer M2 -width $rail_width -followpins
add_pdn_stripe -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.3
add_pdn_stripe -layer M6 -width $m6_width -pitch $m6_pitch -offset 2.0
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}

# Upper mesh over the whole die
# The cut pitches keep pdngen's via arrays inside the V6, V7 and V8 spacing.
add_pdn_stripe -layer M7 -width $m7_width -pitch $m7_pitch -offset 1.0
add_pdn_stripe -layer M8 -width $m8_width -pitch $m8_pitch -offset 1.0
add_pdn_stripe -layer M9 -width $m9_width -pitch $m9_pitch -offset 1.0
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# Lanes: dense M7 over their M6 pin straps
# The lanes draw most of the current at the strip's two ends, beyond the
# outermost bumps of one rail or the other, and few signals of the top cross
# them. Straps at a quarter of the core's pitch carry that current north and
# south and tie every piece of the lanes' pins to M8.
# The pattern is kept symmetric and clear of both ends of a lane, because
# the router reaches the pins at the lane's inner end on M7 too.
set lane_width [ord::dbu_to_microns [[[ord::get_db] findMaster rsc_lane] getWidth]]
set lane_m7_pair [expr {$lane_m7_pitch / 2 + $m7_width}]
set lane_m7_straps [expr {int(floor(($lane_width - 2 * $lane_m7_clearance - $lane_m7_pair) / $lane_m7_pitch)) + 1}]
set lane_m7_span [expr {($lane_m7_straps - 1) * $lane_m7_pitch + $lane_m7_pair}]
set lane_m7_offset [expr {round((($lane_width - $lane_m7_span) / 2 + $m7_width / 2) / 0.004) * 0.004}]
define_pdn_grid -name lanes -macro -cells rsc_lane
add_pdn_stripe -grid lanes -layer M7 -width $m7_width -spacing [expr {$lane_m7_pitch / 2 - $m7_width}] \
  -pitch $lane_m7_pitch -offset $lane_m7_offset -number_of_straps $lane_m7_straps
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch 0.078

# Staging macros: dense M5 off their M4 pins, up to the sparse M6
define_pdn_grid -name staging -macro -cells fakeram_256x128 -halo 0
add_pdn_stripe -grid staging -layer M5 -width $m5_width -pitch $staging_m5_pitch -offset 0.3
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

pdngen
