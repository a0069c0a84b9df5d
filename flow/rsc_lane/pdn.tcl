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

# Supply pins in pieces
# The top's grid analysis draws a block's current at the middle of each of its
# supply pin shapes, so with one shape a strap every lane drew its 120 mA at
# one column, and the top read 12% of drop there (run 7). Each pin strap is
# therefore described by pieces of 10.8 um, about two crossings of the top's
# M7 straps each, which spreads the current along the lane as its cells draw
# it. The metal stays one strap.
set piece_length [ord::microns_to_dbu 10.8]
foreach net_name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    set shapes [lmap box [$bpin getBoxes] {
      list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    odb::dbBPin_destroy $bpin
    set pieces [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      for {set x $x0} {$x < $x1} {incr x $piece_length} {
        odb::dbBox_create $pieces $layer $x $y0 [expr {min($x + $piece_length, $x1)}] $y1
      }
    }
    $pieces setPlacementStatus FIRM
  }
  puts "$net_name pin pieces: [llength [lindex [lmap bpin [$bterm getBPins] {$bpin getBoxes}] 0]]"
}
