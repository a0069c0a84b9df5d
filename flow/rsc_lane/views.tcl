# Lane abstract, timing views and parasitics for the top, from the final
# layout, with its netlist, constraints and stream for hand-off

source flow/rsc_lane/settings.tcl
set views_dir $build_dir/views
file mkdir $views_dir

# Each timing view is written in a session of its own with one corner loaded,
# because with several loaded every view takes the slow corner's
# clock-to-output, which hides hold misses at the top. Started without
# VIEW_CORNER, the script writes the abstract and then runs itself once for
# each corner.
if {![info exists ::env(VIEW_CORNER)]} {
  source flow/common.tcl
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/rsc_lane.lef
  file copy -force $build_dir/final.v $views_dir/rsc_lane.v
  file copy -force $build_dir/final.gds $views_dir/rsc_lane.gds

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
  read_db $build_dir/final.odb

  # The view constraints have no driving cell, which the model would count
  # into every arc.
  set ::clock_tree_built 1
  read_sdc [file join [file dirname $flow_sdc] views.sdc]

  # Extracted wires
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views_dir/rsc_lane_$corner.spef
  read_spef $views_dir/rsc_lane_$corner.spef

  # Constraints as read, once
  if {$corner eq "slow"} {
    write_sdc $views_dir/rsc_lane.sdc
  }

  # Clock latency at this corner, then its view
  report_clock_latency
  write_timing_model -library_name rsc_lane_$corner $views_dir/rsc_lane_$corner.lib
}
