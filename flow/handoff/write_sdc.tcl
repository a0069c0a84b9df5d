# Constraints of one mode as the timer holds them on the final layout

set level $::env(LEVEL)
set mode $::env(SDC_MODE)
source flow/$level/settings.tcl

# Every corner is loaded with its parasitics, so that each port budget counts
# from one register near the mean clock arrival at all three corners. Sign-off
# times one corner a session and picks that corner's own register.
set corners {slow typical fast}
source flow/common.tcl
if {$level eq "mirid_rsc"} {
  read_lef $lane_views/rsc_lane.lef
  foreach corner $corners {
    read_liberty -corner $corner $lane_views/rsc_lane_$corner.lib
  }
}
read_db $build_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/views/${level}_$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
write_sdc -no_timestamp $::env(SDC_OUT)
