# Lane clock tree and timing repair at the slow and fast corners

set corners {slow fast}
source flow/common.tcl
source flow/rsc_lane/settings.tcl
read_db $build_dir/place.odb
read_sdc $flow_sdc
set_routing_layers -signal M2-M6 -clock M4-M6

# Clock wires
# The tree is routed on M4 to M6, while the kit's clock estimate of 51 ohm/um
# is that of the thin layers. M5 has 19.
set_wire_rc -clock -layer M5

# Port buffers
# Sign-off wants a buffer or an inverter between each switching port and its
# logic, and placement leaves most ports straight on logic. Those get a buffer
# ahead of the tree and its repairs.
# Each input's first cell stands at its pin, and the net from the pin to it is
# left untouched by the repairs. In run 12 setup repair had moved the
# cfg_timeout inputs' first cells to their logic, 80 um away, behind 15 to
# 19 fF of port wire, which a timing view can give only as a lumped pin
# capacitance: the view then read 13 ps better in hold than the netlist.
set clock_ports [get_full_name [get_property [all_clocks] sources]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
proc pin_location {name} {
  global block dbu core_box
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - 2 * $dbu)}]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set port_buffers 0
set first_cells {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set net [get_nets -of_objects $port]
  set loads [get_pins -quiet -of_objects $net]
  set bare 0
  foreach pin $loads {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      set bare 1
    }
  }
  if {[get_property $port direction] eq "input"} {
    if {![llength $loads]} {
      continue
    }
    if {$bare || [llength $loads] != 1} {
      set first [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -location [pin_location $name] \
        -buffer_name port_buf -net_name port_net]
      incr port_buffers
    } else {
      set first [get_cells -of_objects $loads]
      place_inst -name [get_full_name $first] -location [pin_location $name]
    }
    set_dont_touch $first
    set_dont_touch [get_nets -of_objects $port]
    lappend first_cells $first
  } elseif {$bare} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $port] \
      -buffer_name port_buf -net_name port_net
    incr port_buffers
  }
}
puts "inputs with their first cell at the pin: [llength $first_cells]"
puts "port buffers: $port_buffers"

# Register tree
# The register files' clock pins are sinks of this tree like the flops. Each
# loads 25 fF, as much as forty flops, and the builder gives each a leaf
# buffer of its own on the branches of the registers around it.
# SLVT cells keep the insertion delay short. The derates widen the hold
# budget of 0 ps at every input port by a tenth of that delay, so the shorter
# tree saves hold buffers at all 500 input registers. The skew bound keeps
# the port registers well inside the 50 ps of the mean that sign-off allows.
set tree_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $tree_cells -max_skew 25
report_cts

# Scan chains by clock leaf
source flow/lib/scan.tcl
scan_reorder [ord::get_db_block] $::env(SCAN_CHAIN_FILE) $::env(SCAN_ORDER_FILE)

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# Register files against the register tree
# A file clocked apart from the registers that write and read it would take
# hundreds of hold buffers at its inputs, or lose its read path.
set file_clock_window 10
set block [ord::get_db_block]
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
    lappend registers [get_property $pin arrival_max_rise]
  }
}
set earliest [tcl::mathfunc::min {*}$registers]
set latest [tcl::mathfunc::max {*}$registers]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach name {rclk wclk} {
    set arrival [get_property [sta::db_to_sta_pin [$inst findITerm $name]] arrival_max_rise]
    if {$arrival < $earliest - $file_clock_window || $arrival > $latest + $file_clock_window} {
      utl::error FLW 301 [format "%s/%s is clocked at %.1f ps, outside the registers' %.1f to %.1f ps." \
        [$inst getName] $name $arrival $earliest $latest]
    }
  }
}
puts [format "register files clocked within the registers' %.1f to %.1f ps" $earliest $latest]

# Tree before repair
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# Timing repair
# Hold is repaired to 10 ps here and again on the global routes, since the
# routes' clock wires move arrivals by a few ps.
repair_timing -setup -setup_margin 10

# Registers behind the link inputs
# Hold repair sizes an input's first cell to the kit's delay cells in place,
# at the pin, but on the global routes it only adds a cell behind it. These
# registers' clock pins get 2 ps more hold uncertainty for this repair, so
# that their first cells are sized here for the 12 ps of the route stage.
# The test and reset inputs, which reach every flop, are left out.
set link_cells {}
foreach cell $first_cells {
  set port [get_ports -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
  if {[get_full_name $port] ni {scan_en test_mode lane_rst_n}} {
    lappend link_cells $cell
  }
}
set input_registers {}
foreach cell [get_fanout -from [get_pins -of_objects $link_cells -filter "direction == output"] -endpoints_only -only_cells] {
  if {[get_full_name $cell] ne "" && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    lappend input_registers $cell
  }
}
set input_clock_pins [get_pins -of_objects $input_registers -filter "name == CLK"]
puts "registers behind the link inputs: [llength $input_registers]"

# The first cells are freed for hold repair alone. Kept whole, they made it
# add a delay cell behind 238 of them in run 14. Their pin nets stay untouched.
set_clock_uncertainty -hold 12 $input_clock_pins
unset_dont_touch $first_cells
repair_hold 10
set_dont_touch $first_cells
unset_clock_uncertainty -hold $input_clock_pins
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
