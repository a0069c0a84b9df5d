# East-west crossing over the core-side staging macros, at the first global route

source flow/common.tcl
source flow/mirid_rsc/settings.tcl
read_lef $lane_views/rsc_lane.lef
read_liberty $lane_views/rsc_lane_slow.lib
read_db $build_dir/place.odb
read_sdc $flow_sdc

# Global route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $route_adjustment
file mkdir $build_dir/reports
global_route -allow_congestion -congestion_report_file $build_dir/reports/crossing_congestion.rpt

# Unit of an instance: its first name component, seen through the buffers and
# inverters that repair added with names of their own
proc unit_of {inst direction} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[string first . $name] >= 0 || ![regexp {^(BUF|INV)} $master]} {
      return [lindex [split $name .] 0]
    }
    set next ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {$direction eq "back" && [$iterm isInputSignal]} {
        set next [net_end $net back]
      } elseif {$direction eq "forward" && [$iterm isOutputSignal]} {
        set next [net_end $net forward]
      }
    }
    if {$next eq ""} {
      return $name
    }
    if {![string match *dbInst* $next]} {
      return $next
    }
    set inst $next
  }
  return [$inst getName]
}

# Driver or first load of a net: an instance, or a port name
proc net_end {net direction} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {($direction eq "back") == [$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_unit {net direction} {
  set end [net_end $net $direction]
  if {[string match *dbInst* $end]} {
    return [unit_of $end $direction]
  }
  return [regsub {\[[0-9]+\]$} $end {}]
}

# Cuts through the middle of the core-side macro of pairs 1 and 2
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report [open $build_dir/reports/crossing.rpt w]
set short {}
foreach {side slice bank} {west 1 1 east 2 0} {
  set macro [$block findInst "u_staging.g_slice\[$slice\].g_bank\[$bank\].u_ram.u_macro"]
  set box [$macro getBBox]
  set cut [expr {([$box xMin] + [$box xMax]) / 2}]
  set macro_y0 [$box yMin]
  set macro_y1 [$box yMax]

  # Nets whose guides run through the cut, by layer and by place
  set over [dict create]
  set beside [dict create]
  set buses [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set crossed 0
    foreach guide [$net getGuides] {
      set guide_box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {$layer ni {M2 M4 M6} || [$guide_box xMin] >= $cut || [$guide_box xMax] <= $cut} {
        continue
      }
      set middle [expr {([$guide_box yMin] + [$guide_box yMax]) / 2}]
      if {$middle > $macro_y0 && $middle < $macro_y1} {
        dict incr over $layer
      } else {
        dict incr beside $layer
      }
      set crossed 1
    }
    if {$crossed} {
      dict incr buses "[net_unit $net back] -> [net_unit $net forward]"
    }
  }

  # Tracks at the cut, less those under supply straps
  puts $report "Crossing over [$macro getName] ($side side), cut at x = [ord::dbu_to_microns $cut] um"
  puts $report [format "%-6s %10s %10s %10s %10s" layer over tracks beside tracks]
  set die [$block getDieArea]
  foreach layer_name {M2 M4 M6} {
    set layer [$tech findLayer $layer_name]
    set pitch [$layer getPitch]
    # The macro blocks M1 to M4, so only M6 crosses over it
    set over_tracks 0
    if {$layer_name eq "M6"} {
      set over_tracks [expr {($macro_y1 - $macro_y0) / $pitch}]
    }
    set beside_tracks [expr {([$die dy] - ($macro_y1 - $macro_y0)) / $pitch}]
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $layer || [$wire xMin] > $cut || [$wire xMax] < $cut} {
            continue
          }
          set blocked [expr {([$wire dy] + [$layer getSpacing]) / $pitch + 1}]
          if {[$wire yMin] >= $macro_y0 && [$wire yMax] <= $macro_y1} {
            set over_tracks [expr {$over_tracks - $blocked}]
          } else {
            set beside_tracks [expr {$beside_tracks - $blocked}]
          }
        }
      }
    }
    set over_nets [expr {[dict exists $over $layer_name] ? [dict get $over $layer_name] : 0}]
    set beside_nets [expr {[dict exists $beside $layer_name] ? [dict get $beside $layer_name] : 0}]
    puts $report [format "%-6s %10d %10d %10d %10d" $layer_name $over_nets $over_tracks $beside_nets $beside_tracks]
    if {$over_nets > $over_tracks || $beside_nets > $beside_tracks} {
      lappend short "$layer_name on the $side side"
    }
  }
  set total 0
  dict for {bus count} $buses {
    incr total $count
  }
  puts $report "Nets through the cut: $total, by driving and first loading unit"
  foreach bus [lsort [dict keys $buses]] {
    puts $report [format "  %-60s %5d" $bus [dict get $buses $bus]]
  }
  puts $report ""
}
close $report
set channel [open $build_dir/reports/crossing.rpt]
puts [read $channel]
close $channel
if {[llength $short]} {
  utl::error FLW 321 "The crossing needs more tracks than it has on [join $short {, }]."
}
