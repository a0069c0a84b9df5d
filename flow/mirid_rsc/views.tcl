# Top hand-off views from the final layout: abstract, timing view and
# parasitics of each corner, netlist, constraints and stream

source flow/mirid_rsc/settings.tcl
set views_dir $build_dir/views
file mkdir $views_dir

# Each timing view is written in a session of its own with one corner loaded,
# because with several loaded every view takes the slow corner's
# clock-to-output. Started without VIEW_CORNER, the script writes the abstract,
# netlist and stream, and then runs itself once for each corner.
if {![info exists ::env(VIEW_CORNER)]} {
  source flow/common.tcl
  read_lef $lane_views/rsc_lane.lef
  read_liberty $lane_views/rsc_lane_slow.lib
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/mirid_rsc.lef
  file copy -force $build_dir/final.v $views_dir/mirid_rsc.v
  file copy -force $build_dir/final.gds $views_dir/mirid_rsc.gds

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
  read_lef $lane_views/rsc_lane.lef
  read_liberty $lane_views/rsc_lane_$corner.lib
  read_db $build_dir/final.odb

  set ::clock_tree_built 1
  read_sdc [file join [file dirname $flow_sdc] views.sdc]

  # Extracted wires
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views_dir/mirid_rsc_$corner.spef
  read_spef $views_dir/mirid_rsc_$corner.spef

  # Constraints as read, once
  if {$corner eq "slow"} {
    write_sdc $views_dir/mirid_rsc.sdc
  }

  # Clock latency at this corner, then its view
  report_clock_latency
  write_timing_model -library_name mirid_rsc_$corner $views_dir/mirid_rsc_$corner.lib
}
