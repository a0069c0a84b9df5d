# Lane power grid on M1 to M6, with its supply pins on the M6 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails, M5 columns and M6 pin straps
# M6 is sparse, because it is the only layer that crosses the row of files.
define_pdn_grid -name core -pins M6
add_pdn_stripe -layer M1 -width $rail_width -followpins
add_pdn_stripe -layer M2 -width $rail_width -followpins
add_pdn_stripe -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.3
add_pdn_stripe -layer M6 -width $m6_width -pitch $m6_pitch -offset 2.0
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}

# Register files: dense M5 to take their current off the M4 pins
define_pdn_grid -name regfile -macro -cells fakeregfile_128x64 -halo 0
add_pdn_stripe -grid regfile -layer M5 -width $m5_width -pitch $regfile_m5_pitch -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen
