# Lane abstract and slow timing view from the placed lane, for the top's floorplan and placement

source flow/common.tcl
source flow/rsc_lane/settings.tcl
read_db $build_dir/place.odb

# The view constraints have no driving cell, which the model would count into every arc.
read_sdc [file join [file dirname $flow_sdc] views.sdc]
estimate_parasitics -placement

file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/rsc_lane.lef
write_timing_model -library_name rsc_lane_slow $build_dir/views/rsc_lane_slow.lib
