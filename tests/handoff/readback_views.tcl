# Port slacks of one level through its final netlist or its timing view, at one corner and mode

foreach name {LEVEL SIDE CORNER MODE VIEWS WRAPPER OUT} {
  if {![info exists ::env(READBACK_$name)]} {
    error "READBACK_$name is not set"
  }
}
set level $::env(READBACK_LEVEL)
set side $::env(READBACK_SIDE)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set views $::env(READBACK_VIEWS)
if {$side ni {netlist view}} {
  error "READBACK_SIDE is $side, not netlist or view"
}

# Kit at the corner
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {part version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${part}_${vt}_${tag}_nldm_$version
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

proc need {path} {
  if {![file isfile $path]} {
    error "$path not found"
  }
  return $path
}

# The netlist is linked as the top, because parasitics read with -path under a
# wrapper miss the port nets (16 fF on a lane input). The view goes into a
# wrapper with the same ports.
if {$side eq "netlist"} {
  if {$level eq "mirid_rsc"} {
    if {![info exists ::env(LANE_VIEWS)]} {
      error "LANE_VIEWS is not set"
    }
    read_liberty [need $::env(LANE_VIEWS)/rsc_lane_$corner.lib]
  }
  read_verilog [need $views/$level.v]
  link_design $level
  read_spef [need $views/${level}_$corner.spef]
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
    error "${level}_$corner.spef leaves nets partly unannotated: $annotation"
  }
} else {
  if {![info exists ::env(READBACK_VIEW_LIB)]} {
    error "READBACK_VIEW_LIB is not set"
  }
  read_liberty [need $::env(READBACK_VIEW_LIB)]
  read_verilog [need $::env(READBACK_WRAPPER)]
  link_design readback_$level
  set block [get_cells u_block]
  if {[get_property $block ref_name] ne $level} {
    error "u_block is [get_property $block ref_name], not $level"
  }
  set unlinked {}
  foreach port [get_ports *] {
    if {![llength [get_pins -quiet u_block/[get_full_name $port]]]} {
      lappend unlinked [get_full_name $port]
    }
  }
  if {[llength $unlinked]} {
    error "the view of $level lacks [llength $unlinked] ports: [lrange $unlinked 0 9]"
  }
}

# This timer passes no clock edge through a clock gate whose test enable is
# held at 1, as scan_en holds every gate's in scan shift, so the registers
# behind the gates launch nothing in the netlist, while the view, written by
# the layout tool's timer, times them. In the netlist each gate's test enable
# is moved, before the constraints are read, to a net of its own that nothing
# drives. The gate then passes the clock in every mode, as it does in the
# block in shift mode; in the other modes its functional enable is free
# anyway, and no port path ends at a gate's test enable.
set freed_enables 0
if {$side eq "netlist"} {
  foreach pin [get_pins -quiet */SE] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    disconnect_pin $net $pin
    connect_pin [make_net readback_free_enable_$freed_enables] $pin
    incr freed_enables
  }
}
puts "clock gate test enables freed: $freed_enables"

# The mode's constraints. Without a propagated clock the budgets count from the
# clock at the port on both sides.
read_sdc [need constraints/$level/$mode.sdc]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# The slack at a port is that of the worst path from or to it.
proc write_slacks {channel clocking clock_ports} {
  global level side corner mode
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set way [dict get {input inp output out} [get_property $port direction]]

    # A port held by case analysis reads a slack of 0.
    set untimed [expr {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}}]

    # An input that drives nothing reads the negative of its input delay.
    if {$way eq "inp"} {
      set edges [[lindex [[sta::get_port_pin $port] vertices] 0] out_edge_iterator]
      if {![$edges has_next]} {
        set untimed 1
      }
      $edges finish
    }
    foreach check {setup hold} property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {$untimed || ![string is double -strict $slack] || abs($slack) > 1e9} {
        set slack ""
      } else {
        set slack [format %.2f $slack]
      }
      puts $channel "$level,$side,$corner,$mode,$clocking,$name,$way,$check,$slack"
    }
  }
}

set channel [open $::env(READBACK_OUT) w]
puts $channel "level,side,corner,mode,clock,port,way,check,slack_ps"
write_slacks $channel ideal $clock_ports
set_propagated_clock [all_clocks]
write_slacks $channel propagated $clock_ports

# With READBACK_TRACE naming ports, their worst paths go to the log, with the
# clock expanded, to follow an arc through the view and the same paths
# through the netlist.
if {[info exists ::env(READBACK_TRACE)]} {
  foreach name $::env(READBACK_TRACE) {
    set port [get_ports $name]
    set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    report_checks $way $port -path_delay min_max -format full_clock_expanded -fields {slew cap} -digits 2
  }
}

# Budgets as the level's sign-off counts them: the netlist reads the mode's
# constraints again with the tree built, so they count from the register
# nearest the mean clock arrival. The view reads them at its pin with an ideal
# clock, as a top does before its own tree, and its clock-tree delay stands in
# for that register.
if {$side eq "netlist"} {
  set ::clock_tree_built 1
  read_sdc constraints/$level/$mode.sdc
} else {
  unset_propagated_clock [all_clocks]
}
write_slacks $channel reference $clock_ports
puts $channel "end"
close $channel
