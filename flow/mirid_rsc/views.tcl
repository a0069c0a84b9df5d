# Top hand-off views from the final layout: abstract, timing views and
# parasitics of each corner, netlist, constraints and stream

source flow/mirid_rsc/settings.tcl
set views_dir $build_dir/views
file mkdir $views_dir

# Each timing view is written in a session of its own with one corner loaded,
# because with several loaded every view takes the slow corner's
# clock-to-output. Started without VIEW_CORNER, the script writes the abstract,
# netlist and stream, and then runs itself once for each corner and mode.
# A mode's case analysis decides which arcs a view holds: the functional view
# has no arcs from the scan inputs, so scan shift and memory BIST get views of
# their own, mirid_rsc_shift_CORNER.lib and mirid_rsc_mbist_CORNER.lib, beside
# the functional mirid_rsc_CORNER.lib.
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
  # The functional session of a corner extracts its parasitics, which the
  # test modes' sessions read.
  foreach corner {slow typical fast} {
    foreach mode {func shift mbist} {
      set ::env(VIEW_CORNER) $corner
      set ::env(VIEW_MODE) $mode
      exec [info nameofexecutable] -threads $threads -no_splash -exit [info script] >@stdout 2>@stderr
    }
  }
} else {
  set corner $::env(VIEW_CORNER)
  set mode $::env(VIEW_MODE)
  set corners [list $corner]
  source flow/common.tcl
  read_lef $lane_views/rsc_lane.lef
  read_liberty $lane_views/rsc_lane_$corner.lib
  read_db $build_dir/final.odb

  set ::clock_tree_built 1
  set sdc_dir [file dirname $flow_sdc]
  set spef $views_dir/mirid_rsc_$corner.spef
  if {$mode eq "func"} {
    read_sdc $sdc_dir/views.sdc
    set library mirid_rsc_$corner

    # Extracted wires
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef

    # Constraints as read, once
    if {$corner eq "slow"} {
      write_sdc $views_dir/mirid_rsc.sdc
    }
  } else {
    read_sdc $sdc_dir/views_$mode.sdc
    set library mirid_rsc_${mode}_$corner
  }
  read_spef $spef

  # Clock latency at this corner, then its view
  report_clock_latency
  write_timing_model -library_name $library $views_dir/$library.lib
}
