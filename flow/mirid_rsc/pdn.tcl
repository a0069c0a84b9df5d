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

# Lanes: the M7 straps land on their M6 pin straps
define_pdn_grid -name lanes -macro -cells rsc_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Staging macros: dense M5 off their M4 pins, up to the sparse M6
define_pdn_grid -name staging -macro -cells fakeram_256x128 -halo 0
add_pdn_stripe -grid staging -layer M5 -width $m5_width -pitch $staging_m5_pitch -offset 0.3
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

pdngen
