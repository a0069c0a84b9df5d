# Top clock trees and timing repair at the slow and fast corners, with the lanes as blocks

set corners {slow fast}
source flow/common.tcl
source flow/mirid_rsc/settings.tcl
read_lef $lane_views/rsc_lane.lef
foreach corner $corners {
  read_liberty -corner $corner $lane_views/rsc_lane_$corner.lib
}
read_db $build_dir/place.odb
read_sdc $flow_sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires
# The trunks to the lanes and the staging pairs run on M5 to M7, while the
# kit's clock estimate of 51 ohm/um is that of the thin layers. M5 has 19.
set_wire_rc -clock -layer M5

# Port buffers
# Sign-off wants a buffer or an inverter between each switching port and its
# logic. Ports that placement left straight on logic or on a lane pin get a
# buffer ahead of the tree and its repairs.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffers 0
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set bare 0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] \
      -buffer_name port_buf -net_name port_net
  } else {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $port] \
      -buffer_name port_buf -net_name port_net
  }
  incr port_buffers
}
puts "port buffers: $port_buffers"

# Trees of core_clk, fab_clk and tck
# The lanes' core_clk pins are sinks with the insertion delay of their views,
# about 210 to 230 ps at the slow corner, so the builder brings them in early
# and holds the top's registers back to meet them. The staging macros get a
# leaf buffer each on the branches of the registers in their pair.
set tree_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $tree_cells -max_skew 25
report_cts

# Scan chains by clock leaf
source flow/lib/scan.tcl
scan_reorder [ord::get_db_block] $::env(SCAN_CHAIN_FILE) $::env(SCAN_ORDER_FILE)

# Setup repair removes a buffer that placement put at a port on a critical
# path, and leaves the port bare (dma_pld_tready, run 7). Every buffer at a
# port is kept from here on.
set port_cells {}
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    lappend port_cells [get_cells -of_objects $pin]
  }
}
set_dont_touch $port_cells
puts "port cells kept: [llength $port_cells]"

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# Registers of core_clk at the slow corner, late arrivals
set registers {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
    lappend registers [get_property $pin arrival_max_rise]
  }
}
set earliest [tcl::mathfunc::min {*}$registers]
set latest [tcl::mathfunc::max {*}$registers]
puts [format "core_clk registers clocked at %.1f to %.1f ps" $earliest $latest]

# Staging macros against the register tree
# A macro clocked apart from the slice registers that feed and read it would
# take hundreds of hold buffers at its inputs, or lose its read path.
set macro_clock_window 10
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "name == clk"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival < $earliest - $macro_clock_window || $arrival > $latest + $macro_clock_window} {
    utl::error FLW 331 [format "%s is clocked at %.1f ps, outside the registers' %.1f to %.1f ps." \
      [get_full_name $pin] $arrival $earliest $latest]
  }
}
puts "staging macros clocked within the registers' window"

# Lanes against the register tree
# A lane's registers are clocked at its pin's arrival plus the late insertion
# delay of its slow view, read from that view's table at the pin's slew.
set channel [open $lane_views/rsc_lane_slow.lib]
set view [read $channel]
close $channel
set at [string first max_clock_tree_path $view]
if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $view -> template delays]} {
  utl::error FLW 332 "The lane's slow view has no insertion delay at core_clk."
}
regexp "lu_table_template\\($template\\) \\{\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $view -> slews
set slews [split $slews ,]
set delays [split $delays ,]
set lane_clock_window 25
foreach pin [get_pins u_lane*/core_clk] {
  set slew [get_property $pin slew_max_rise]
  set insertion [lindex $delays end]
  for {set index 1} {$index < [llength $slews]} {incr index} {
    set slew0 [lindex $slews $index-1]
    set slew1 [lindex $slews $index]
    if {$slew <= $slew1} {
      set delay0 [lindex $delays $index-1]
      set delay1 [lindex $delays $index]
      set insertion [expr {$delay0 + ($delay1 - $delay0) * ($slew - $slew0) / ($slew1 - $slew0)}]
      break
    }
  }
  set arrival [expr {[get_property $pin arrival_max_rise] + $insertion}]
  puts [format "%s: pin at %.1f ps, registers at %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] $arrival]
  if {$arrival < $earliest - $lane_clock_window || $arrival > $latest + $lane_clock_window} {
    utl::error FLW 333 [format "%s clocks its registers at %.1f ps, outside the top's %.1f to %.1f ps." \
      [get_full_name $pin] $arrival $earliest $latest]
  }
  dict set lane_arrivals [get_full_name $pin] $arrival
}

# Early lanes
# The builder can bring a lane's pin in well ahead of the others: with the
# lane views of the input fix, lanes 2 and 3 were clocked 17 ps before lanes 0
# and 1 and 22 ps before the top's mean, which cost setup, port skew and hold
# across the lane edge in flat timing. A lane more than 8 ps early gets one
# tree buffer ahead of its clock pin, about 20 ps at the slow corner.
set lane_clock_margin 8
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
dict for {name arrival} $lane_arrivals {
  if {$arrival < $mean - $lane_clock_margin} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $name] \
      -buffer_name lane_clock_delay -net_name lane_clock_delay
    puts [format "%s: registers %.1f ps before the mean, delayed" $name [expr {$mean - $arrival}]]
  }
}
estimate_parasitics -placement
foreach pin [get_pins u_lane*/core_clk] {
  puts [format "%s: pin at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# Tree before repair
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# Timing repair
# Hold is repaired to 10 ps, as in the lane, and again on the global routes.
repair_timing -setup -setup_margin 10
repair_hold 10
detailed_placement
optimize_mirroring
check_placement

# Reports
estimate_parasitics -placement
group_path -name test -from [get_ports {scan_en test_mode scan_in*}]
group_path -name test -to [get_ports scan_out*]
file mkdir $build_dir/reports
report_design_area
report_cell_usage
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_tns -max
report_tns -min
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/reports/cts_drv.rpt

write_db $build_dir/cts.odb
