# Placed level (LEVEL, and PLACE_DEF for another DEF) against its floorplan and scan targets

set level $::env(LEVEL)
source flow/$level/settings.tcl
set def_file $build_dir/place.def
if {[info exists ::env(PLACE_DEF)]} {
  set def_file $::env(PLACE_DEF)
}

# Targets
# The lane outline is sized for 54% at the start of placement, within a point.
set lane_utilization {53.0 55.0}
set top_aspect {7.6 8.4}
set channel_limit 12.0
set lane_pin_layers {M1 M2 M3 M4 M5 M6}
set top_pin_layers {M1 M2 M3 M4 M5 M6 M7}
set top_sides {
  south {rx_* core_clk core_rst_n}
  north {dma_*}
  west {ahb_* fab_clk fab_rst_n tck trst_n tms tdi tdo scan_en test_mode scan_in* scan_out*}
}
set lane_orientations {u_lane0 R0 u_lane1 R0 u_lane2 MY u_lane3 MY}
set scan_clocks {core_clk fab_clk}
set reset_synchronizers {*rst_sync*}
set first_stage {*.stage1*}

# Design
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "mirid_rsc"} {
  read_lef $lane_views/rsc_lane.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Results
set passed 0
set failed 0
proc verdict {name problems {figure ""}} {
  global passed failed
  if {[llength $problems] == 0} {
    incr passed
    puts "PASS $name $figure"
    return
  }
  incr failed
  puts "FAIL $name $figure: [llength $problems] problems"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Utilization as sign-off counts it: cells, taps and macros over the core
# Cells that repair added during placement carry the source TIMING, so leaving them out gives the start of placement.
set start_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    set start_area [expr {$start_area + $area}]
  } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    if {[$inst getSourceType] ne "TIMING"} {
      set start_area [expr {$start_area + $area}]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_utilization [expr {100.0 * $start_area / $core_area}]
set end_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set density [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set problems {}
if {$level eq "rsc_lane"} {
  lassign $lane_utilization low high
  if {$start_utilization < $low || $start_utilization > $high} {
    lappend problems [format "%.1f%% at the start of placement is outside %.0f%% to %.0f%%" $start_utilization $low $high]
  }
} else {
  set die_aspect [expr {double([$die dx]) / [$die dy]}]
  lassign $top_aspect low high
  if {$die_aspect < $low || $die_aspect > $high} {
    lappend problems [format "die aspect %.2f is outside %.1f to %.1f" $die_aspect $low $high]
  }
}

# The flow's placement density bounds the cells in the area that the macros leave free.
if {$density > 100.0 * $place_density} {
  lappend problems [format "cells fill %.1f%% of the free area, above the flow's density of %.0f%%" $density [expr {100.0 * $place_density}]]
}
verdict utilization $problems [format "(%.1f%% at the start of placement and %.1f%% after it, of %.0f um2, cells at %.1f%% of the free area)" \
  $start_utilization $end_utilization $core_area $density]

# Halos: no cell within the flow's halo of a macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set halo [ord::microns_to_dbu $macro_halo]
set problems {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend problems "[$inst getName] within $macro_halo um of [$macro getName]"
    }
  }
}
verdict halos $problems "([llength $macros] macros, $macro_halo um)"

# Pin sides and layers
set problems {}
set layer_problems {}
if {$level eq "rsc_lane"} {
  set sides {east *}
  set allowed_pin_layers $lane_pin_layers
} else {
  set sides $top_sides
  set allowed_pin_layers $top_pin_layers
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {edge patterns} $sides {
    if {[matches $patterns $name]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} {
    lappend problems "$name has no side among the targets"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend problems "$name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set at [dict create \
        west [expr {[$box xMin] == [$die xMin]}] \
        east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] \
        north [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $at $side]} {
        lappend problems [format "%s at (%.3f, %.3f) is off the %s edge" $name [um [$box xMin]] [um [$box yMin]] $side]
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed_pin_layers} {
        lappend layer_problems "pin $name on $layer"
      }
    }
  }
}
verdict pin_sides $problems "([llength [$block getBTerms]] ports)"

# Lane copies: orientation by side, and the channels between them
if {$level eq "mirid_rsc"} {
  set problems {}
  set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set lane_boxes {}
  foreach {name orientation} $lane_orientations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is missing"
      continue
    }
    if {[$inst getOrient] ne $orientation} {
      lappend problems "$name is [$inst getOrient], not $orientation"
    }
    set box [$inst getBBox]
    dict set lane_boxes $name $box
    set west [expr {[$box xMax] <= $die_middle}]
    if {$west != ($orientation eq "R0")} {
      lappend problems "$name lies on the wrong side of the die"
    }
  }
  foreach {upper lower} {u_lane0 u_lane1 u_lane2 u_lane3} {
    if {![dict exists $lane_boxes $upper] || ![dict exists $lane_boxes $lower]} {
      continue
    }
    set gap [um [expr {[[dict get $lane_boxes $upper] yMin] - [[dict get $lane_boxes $lower] yMax]}]]
    if {$gap < 0 || $gap > $channel_limit} {
      lappend problems [format "%s is %.2f um above %s, not 0 to %.0f um" $upper $gap $lower $channel_limit]
    }
  }
  if {$center_channel > $channel_limit} {
    lappend problems "the flow leaves $center_channel um between the lanes and the center"
  }
  verdict lane_placement $problems
}

# Routing layers: pins, supply grid, signal wires and the flow's own layer settings
if {$level eq "rsc_lane"} {
  set signal_top M6
  set supply_top M6
} else {
  set signal_top M7
  set supply_top M9
}
set signal_limit [[$tech findLayer $signal_top] getRoutingLevel]
set supply_limit [[$tech findLayer $supply_top] getRoutingLevel]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $supply_limit} {
        lappend layer_problems "supply [$net getName] on [$layer getName]"
      }
    }
  }
}

# The DEF's NETS section holds any signal routing by layer name.
set channel [open $def_file]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start >= 0 && $end > $start} {
  foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)} [string range $text $start $end]] {
    set found [$tech findLayer $layer]
    if {$found ne "NULL" && [$found getRoutingLevel] > $signal_limit} {
      lappend layer_problems "signal wiring on $layer"
    }
  }
}

foreach script [glob flow/$level/*.tcl] {
  set channel [open $script]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {![regexp {^\s*set_routing_layers\s+(.*)$} $line -> options]} {
      continue
    }
    foreach {option range} $options {
      set highest [lindex [split $range -] end]
      set found [$tech findLayer $highest]
      if {$found eq "NULL" || [$found getRoutingLevel] > $signal_limit} {
        lappend layer_problems "$script sets $option $range"
      }
    }
  }
}
verdict routing_layers [lsort -unique $layer_problems] "(signals to $signal_top, supplies to $supply_top)"

# Clock root of a register: back through buffers, inverters and clock gates to a port
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Loads of a net, through the buffers and inverters that repair may have put on it
proc loads_of {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[$inst getMaster] getType] eq "CORE"} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Scan chains: trace each one from its scan_in through the SI pins to its scan_out
# Each entry is a chain, its clock, and the lane that it passes through at the top.
if {$level eq "rsc_lane"} {
  set chains {0 core_clk {} 1 core_clk {} 2 core_clk {} 3 core_clk {}}
} else {
  set chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend chains $chain {} u_lane[expr {$chain / 4}]
  }
  for {set chain 16} {$chain < 23} {incr chain} {
    lappend chains $chain core_clk {}
  }
  lappend chains 23 fab_clk {}
}
set problems {}
set on_chain [dict create]
foreach {chain clock lane} $chains {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set lane_pin [expr {$chain % 4}]
  set order {}
  set ending ""
  while {$ending eq ""} {
    set loads {}
    foreach load [loads_of $net] {
      if {[string match *dbBTerm* $load]} {
        if {[string match {scan_out*} [$load getName]]} {
          lappend loads $load
        }
      } elseif {[[$load getMTerm] getName] eq "SI" || [string match {scan_in*} [[$load getMTerm] getName]]} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} {
      set ending "a break after [llength $order] flops"
      break
    }
    if {[llength $loads] > 1} {
      set ending "a fork into [llength $loads] scan loads after [llength $order] flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set ending [$load getName]
      break
    }
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      if {[$inst getName] ne $lane || $pin ne "scan_in\[$lane_pin\]"} {
        set ending "[$inst getName]/$pin"
        break
      }
      set net [[$inst findITerm "scan_out\[$lane_pin\]"] getNet]
      if {$net eq "NULL"} {
        set ending "[$inst getName]/scan_out\[$lane_pin\], which drives nothing"
      }
      continue
    }
    if {[dict exists $on_chain [$inst getName]]} {
      set ending "a second pass through [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $chain
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set ending "[$inst getName]/QN, which drives nothing"
    }
  }
  if {$ending ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at $ending"
  }

  # One clock per chain, and no chain ending on a synchronizer's first stage
  foreach inst $order {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ne $clock} {
      lappend problems "chain $chain holds [$inst getName] on [expr {$root eq "" ? "no clock" : $root}]"
    }
  }
  set names [lmap inst $order {$inst getName}]
  if {[llength $names] && [string match $first_stage [lindex $names end]]} {
    lappend problems "chain $chain ends on the synchronizer stage [lindex $names end]"
  }

  # A first stage that the chain leaves for another flop than its own second stage loads the
  # metastable net with one more pin. Sign-off allows that, so it is only noted.
  foreach name [lrange $names 0 end-1] next [lrange $names 1 end] {
    if {[string match $first_stage $name] && $next ne [string map {.stage1 .stage2} $name]} {
      puts "note: chain $chain goes from the synchronizer stage $name to $next"
    }
  }
}

# Driver of a net, back through buffers and inverters
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Every flop on a scan clock is on a chain, but the reset synchronizers and the flops that they clear
# asynchronously, such as the lanes' reset copies, which extend them.
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF)} [$master getName]] || [$master getType] ne "CORE"} {
    continue
  }
  incr flops
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni $scan_clocks || [dict exists $on_chain [$inst getName]]} {
    continue
  }
  if {[matches $reset_synchronizers [$inst getName]]} {
    continue
  }
  set clear [$inst findITerm RESETN]
  if {$clear ne "NULL"} {
    set driver [source_of [$clear getNet]]
    if {[string match *dbInst* $driver] && [matches $reset_synchronizers [$driver getName]]} {
      continue
    }
  }
  lappend problems "[$inst getName] on $root is on no chain"
}
verdict scan_chains $problems "([dict size $on_chain] of $flops flops on [expr {[llength $chains] / 3}] chains)"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
