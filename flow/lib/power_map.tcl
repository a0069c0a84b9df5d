# Estimated power map and feed points for the grid analysis

# Macros and blocks take their given power, and every other cell but taps a
# share of the logic power by its area.
proc set_power_map {logic_watts block_watts} {
  set block [ord::get_db_block]
  set cells {}
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $block_watts $name]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $block_watts $name]
      continue
    }
    if {[string match TAPCELL* $name]} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    lappend cells $inst $area
    set cell_area [expr {$cell_area + $area}]
  }
  foreach {inst area} $cells {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_watts * $area / $cell_area}]
  }
}

# Sheet resistance of each metal (ohm a square) and resistance of each cut
# (ohm), from the kit. The technology LEF gives none, and the wire estimate's
# set_layer_rc is per micron of a minimum wire, which made the grid's wide
# upper straps about 30 times too good.
proc set_kit_resistances {} {
  set tech [ord::get_db_tech]
  set values {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
  }
  dict for {layer ohms} $values {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Feed points every step along each strap of a net on one layer
proc write_strap_sources {file net_name layer_name step volts} {
  set block [ord::get_db_block]
  set channel [open $file w]
  set count 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set x0 [ord::dbu_to_microns [$box xMin]]
      set x1 [ord::dbu_to_microns [$box xMax]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      if {$x1 - $x0 >= $y1 - $y0} {
        set y [expr {($y0 + $y1) / 2}]
        for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
          puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y [expr {$y1 - $y0}] $volts]
          incr count
        }
      } else {
        set x [expr {($x0 + $x1) / 2}]
        for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
          puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y [expr {$x1 - $x0}] $volts]
          incr count
        }
      }
    }
  }
  close $channel
  return $count
}

# Worst drop on a net from the analysis' voltage file, against its budget in
# percent of the supply. This is an estimate on a quick placement, so a drop
# over the budget is reported and the stage goes on: sign-off judges the final
# layout.
proc check_drop {net_name voltage_file supply budget} {
  set channel [open $voltage_file]
  gets $channel
  set worst 0.0
  set count 0
  while {[gets $channel line] >= 0} {
    set volts [lindex [split $line ,] 5]
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    incr count
  }
  close $channel
  set percent [expr {100.0 * $worst / $supply}]
  if {$count == 0} {
    utl::error FLW 401 "No pins in $voltage_file."
  }
  if {$percent > $budget} {
    utl::warn FLW 402 [format "%s drops %.2f%% (%.1f mV), over its budget of %.2f%%." \
      $net_name $percent [expr {1000 * $worst}] $budget]
    return
  }
  puts [format "%s drops %.2f%% (%.1f mV), within its budget of %.2f%%" \
    $net_name $percent [expr {1000 * $worst}] $budget]
}
