# Lane abstract and timing views from the placed lane, for the top's floorplan and placement

source flow/rsc_lane/settings.tcl
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Each timing view is written in a session of its own with one corner loaded,
# as for the final views. These come from estimated wires and ideal clocks,
# so they let the top start before the lane is routed and are replaced by the
# final views for sign-off.
if {![info exists ::env(VIEW_CORNER)]} {
  source flow/common.tcl
  read_db $build_dir/place.odb
  write_abstract_lef -bloat_occupied_layers $abstract_dir/rsc_lane.lef

  set threads 4
  if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
  }
  foreach corner {slow typical fast} {
    set ::env(VIEW_CORNER) $corner
    exec [info nameofexecutable] -threads $threads -no_splash -exit [info script] >@stdout 2>@stderr
  }
} else {
  set corner $::env(VIEW_CORNER)
  set corners [list $corner]
  source flow/common.tcl
  read_db $build_dir/place.odb

  # The view constraints have no driving cell, which the model would count
  # into every arc.
  read_sdc [file join [file dirname $flow_sdc] views.sdc]
  estimate_parasitics -placement
  write_timing_model -library_name rsc_lane_$corner $abstract_dir/rsc_lane_$corner.lib
}
