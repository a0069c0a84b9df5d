# Metal-only ECO of the routed top: the plan's new logic on placed spare
# cells, with only the changed nets routed again

set corners {slow fast}
source flow/common.tcl
source flow/mirid_rsc/settings.tcl
read_lef $lane_views/rsc_lane.lef
foreach corner $corners {
  read_liberty -corner $corner $lane_views/rsc_lane_$corner.lib
}
set base_dir $::env(ECO_BASE)
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
file mkdir $build_dir/reports
source $::env(ECO_PLAN)
set block [ord::get_db_block]

# Slack before, on the base layout's parasitics, overall and at each
# changed endpoint
proc endpoint_checks {format} {
  upvar eco_outputs eco_outputs
  dict for {port entry} $eco_outputs {
    if {[dict exists $entry port]} {
      set endpoint [get_ports [dict get $entry port]]
    } else {
      set endpoint [get_pins "[dict get $entry instance]/[dict get $entry pin]"]
    }
    report_checks -path_delay max -to $endpoint -format $format
    report_checks -path_delay min -to $endpoint -format $format
  }
}

foreach corner $corners {
  read_spef -corner $corner $base_dir/route.spef
}
puts "Before the ECO:"
report_worst_slack -max
report_worst_slack -min
endpoint_checks end

# Plan nets in the layout
# A base net is found on the pin of its synthesized driver, which keeps its
# name through the flow, while the net itself may have been buffered.
proc driver_term {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set joined [dict create]
dict for {port entry} $eco_inputs {
  set instance [$block findInst [dict get $entry driver]]
  set net NULL
  if {$instance ne "NULL"} {
    set net [[$instance findITerm [dict get $entry pin]] getNet]
  } else {
    set net [$block findNet [dict get $entry net]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 401 "No net in the layout for $port ([dict get $entry net])."
  }
  dict set joined $port $net
}

# Endpoints: from each changed endpoint back through the buffers and delay
# cells that the flow inserted, to the net of its synthesized driver. The pin
# on that net moves to the new logic, so those buffers stay on the path.
set moved [dict create]
dict for {port entry} $eco_outputs {
  if {[dict exists $entry port]} {
    set load [$block findBTerm [dict get $entry port]]
  } else {
    set load [[$block findInst [dict get $entry instance]] findITerm [dict get $entry pin]]
  }
  if {$load eq "NULL"} {
    utl::error FLW 402 "No endpoint in the layout for $port."
  }
  set path {}
  while 1 {
    set net [$load getNet]
    set driver [driver_term $net]
    if {$driver eq "NULL"} {
      utl::error FLW 403 "Net [$net getName] on the way to $port has no driver."
    }
    set instance [$driver getInst]
    if {[$instance getName] eq [dict get $entry driver]} {
      break
    }
    if {![regexp {^(BUF|HB)} [[$instance getMaster] getName]] || [llength $path] > 40} {
      utl::error FLW 404 "[$instance getName] ([[$instance getMaster] getName]) lies between $port and its driver."
    }
    lappend path [$instance getName]
    foreach iterm [$instance getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
  }
  if {[string match *dbBTerm $load]} {
    utl::error FLW 405 "Port [$load getName] has no buffer to move."
  }

  # Every sink beyond the moved pin must be the endpoint
  set front [list [$load getInst]]
  set sinks {}
  while {[llength $front]} {
    set instance [lindex $front 0]
    set front [lrange $front 1 end]
    set output [driver_of $instance]
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      if {[[$iterm getInst] getName] in $path} {
        lappend front [$iterm getInst]
      } else {
        lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [$bterm getName]
    }
  }
  if {[llength $path] == 0} {
    set sinks [list "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  }
  set expected [expr {[dict exists $entry port] ? [dict get $entry port] : "[dict get $entry instance]/[dict get $entry pin]"}]
  if {$sinks ne [list $expected]} {
    utl::error FLW 406 "The buffers ahead of $port also reach $sinks."
  }
  dict set moved $port $load
  puts "$port: [dict get $entry driver] -> [join [lreverse $path] { -> }] -> $expected"
}

# Free spares by master: output open, inputs on the group's tie net
set free [dict create]
foreach instance [$block getInsts] {
  if {![string match spare_* [$instance getName]]} {
    continue
  }
  set open 1
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
    if {[$iterm isInputSignal] && ![string match spare_*_low [[$iterm getNet] getName]]} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free [[$instance getMaster] getName] $instance
  }
}

# Cells of the plan in groups joined by their own nets, each group at the
# spares nearest to the pins it joins
proc center_of {object} {
  if {[string match *dbBTerm $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set group_of [dict create]
set cell_index 0
foreach cell $eco_cells {
  dict set group_of $cell_index $cell_index
  incr cell_index
}
proc group_root {index} {
  upvar group_of group_of
  while {[dict get $group_of $index] != $index} {
    set index [dict get $group_of $index]
  }
  return $index
}
set net_cells [dict create]
set cell_index 0
foreach cell $eco_cells {
  foreach {pin net} [lindex $cell 2] {
    if {[dict exists $eco_inputs $net] || [dict exists $eco_outputs $net]} {
      continue
    }
    if {[dict exists $net_cells $net]} {
      dict set group_of [group_root $cell_index] [group_root [dict get $net_cells $net]]
    } else {
      dict set net_cells $net $cell_index
    }
  }
  incr cell_index
}
set anchors [dict create]
set cell_index 0
foreach cell $eco_cells {
  set root [group_root $cell_index]
  foreach {pin net} [lindex $cell 2] {
    if {[dict exists $joined $net]} {
      dict lappend anchors $root [center_of [driver_term [dict get $joined $net]]]
    } elseif {[dict exists $moved $net]} {
      dict lappend anchors $root [center_of [dict get $moved $net]]
    }
  }
  incr cell_index
}

set chosen [dict create]
set cell_index 0
foreach cell $eco_cells {
  lassign $cell name master
  set points [dict get $anchors [group_root $cell_index]]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best NULL
  set best_distance 0
  if {[dict exists $free $master]} {
    foreach spare [dict get $free $master] {
      lassign [center_of [lindex [$spare getITerms] 0]] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 407 "No free spare $master left for $name."
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set chosen $cell_index $best
  puts [format "spare %-28s %-22s for %s, %.1f um from its pins" [$best getName] $master $name \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr cell_index
}

# Changes, on the global routes
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0
global_route -start_incremental

set changed [dict create]
set plan_nets [dict create]
proc plan_net {net} {
  upvar joined joined plan_nets plan_nets block block
  if {[dict exists $joined $net]} {
    return [dict get $joined $net]
  }
  if {![dict exists $plan_nets $net]} {
    dict set plan_nets $net [odb::dbNet_create $block eco_rev2_$net]
  }
  return [dict get $plan_nets $net]
}

set cell_index 0
foreach cell $eco_cells {
  set spare [dict get $chosen $cell_index]
  $spare setDoNotTouch 0
  foreach {pin net} [lindex $cell 2] {
    set iterm [$spare findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set changed [$old getName] $old
      $old setDoNotTouch 0
      $iterm disconnect
    }
    set target [plan_net $net]
    $iterm connect $target
    dict set changed [$target getName] $target
  }
  $spare setDoNotTouch 1
  incr cell_index
}
dict for {port load} $moved {
  set old [$load getNet]
  dict set changed [$old getName] $old
  $load disconnect
  $load connect [plan_net $port]
}
foreach net [dict values $changed] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets with changed pins, routed again: [llength [dict keys $changed]]"
foreach name [lsort [dict keys $changed]] {
  puts "  $name"
}

# Route
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
check_wiring
write_db $build_dir/route.odb

# Slack after, on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
puts "After the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
endpoint_checks end
endpoint_checks full_clock_expanded

# Final database, DEF, netlist and stream, as the final stage writes them
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
exec [info nameofexecutable] -threads $threads -no_splash -exit flow/mirid_rsc/final.tcl >@stdout 2>@stderr
