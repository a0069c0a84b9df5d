# Clock arrivals at FF of the worst hold path through each hold buffer of the top
#   BUILD_DIR=... LANE_VIEWS=... FLOW_SDC=... HOLD_SPEF=... HOLD_CSV=... <layout tool> hold_arrivals.tcl
# For each instance named hold*, the worst hold path through its input gives
# the start and end, the launch and capture clock arrivals at their registers
# (empty for a start at a port) and the path's slack, in ps, with the fast
# corner alone loaded. tests/metrics/hold_arrivals.py groups the rows.
set corners {fast}
source flow/common.tcl
source flow/mirid_rsc/settings.tcl
foreach path [list $lane_views/rsc_lane.lef $lane_views/rsc_lane_fast.lib $build_dir/final.odb $flow_sdc $::env(HOLD_SPEF)] {
  if {![file isfile $path]} {
    utl::error FLW 901 "HOLD ARRIVALS FAIL $path not found"
  }
}
read_lef $lane_views/rsc_lane.lef
read_liberty $lane_views/rsc_lane_fast.lib
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef $::env(HOLD_SPEF)

proc clock_arrival {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq ""} {
    return ""
  }
  return [format "%.2f" [get_property $clock_pin arrival_min_rise]]
}

set out [open $::env(HOLD_CSV) w]
puts $out "buffer,start,end,launch_ps,capture_ps,slack_ps"
set count 0
foreach inst [get_cells hold*] {
  set name [get_full_name $inst]
  set path [find_timing_paths -path_delay min -through [get_pins $name/A]]
  if {$path eq ""} {
    utl::error FLW 902 "HOLD ARRIVALS FAIL no hold path through $name"
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $out [format "%s,%s,%s,%s,%s,%.2f" $name [get_full_name $start] [get_full_name $end] \
    [clock_arrival $start] [clock_arrival $end] [get_property $path slack]]
  incr count
}
close $out
if {$count == 0} {
  utl::error FLW 903 "HOLD ARRIVALS FAIL no hold buffer in $build_dir/final.odb"
}
puts "HOLD ARRIVALS $count buffers written to $::env(HOLD_CSV)"
