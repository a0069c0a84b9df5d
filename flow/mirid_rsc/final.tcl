# Top final database, DEF, netlist, stream with the lanes merged in, and layout picture

source flow/common.tcl
source flow/mirid_rsc/settings.tcl
read_lef $lane_views/rsc_lane.lef
read_liberty $lane_views/rsc_lane_slow.lib
read_db $build_dir/route.odb
check_placement

# Database and DEF for sign-off
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Netlist without taps, fillers and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/final.v

# Stream
# The lanes come from the routed lane's own stream beside its views. The
# technology file takes its LEF paths from the DEF's folder, or the signal
# vias are lost with a warning only. The staging macros and the lanes'
# register files ship without a layout, so their cells stay empty.
set lane_gds [file join [file dirname $lane_views] final.gds]
if {![file exists $lane_gds]} {
  utl::error FLW 351 "No lane stream at $lane_gds."
}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x128.lef \
  [file normalize $lane_views/rsc_lane.lef]
set gds_files {}
foreach vt {R L SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# The merge adds a second copy of a cell that two streams hold, so the kit's
# cells are emptied in a copy of the lane's stream first.
puts [exec klayout -zz -rd lane=$lane_gds -rd out=$build_dir/lane_stream.gds -rd kit=$gds_files \
  -r flow/mirid_rsc/lane_stream.py 2>@1]
lappend gds_files $build_dir/lane_stream.gds
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build_dir/final.lyt \
  --lef-files {*}$lefs --reference-dir $build_dir
set ::env(GDS_ALLOW_EMPTY) {fake.*}
puts [exec klayout -zz -rd design_name=mirid_rsc -rd in_def=$build_dir/final.def \
  -rd in_files=$gds_files -rd seal_file= -rd layer_map= \
  -rd tech_file=$build_dir/final.lyt -rd out_file=$build_dir/final.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py 2>@1]

# Layout picture
# The router draws nothing, so a plain OpenROAD session reads the DEF. Cells
# are drawn only at a quarter micron a pixel or finer, so the picture is made
# at that scale, then shrunk to 64 colours to stay under 300 KB.
set picture $build_dir/img/mirid_rsc_route.png
set full $build_dir/final_picture.png
set script {}
foreach lef $lefs {
  append script "read_lef $lef\n"
}
append script "read_def $build_dir/final.def\n"
append script "save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $full\n"
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -exit << $script 2>@1
file mkdir [file dirname $picture]
exec convert $full -resize {2000x>} -colors 64 -strip PNG8:$picture
file delete $full

# Mark the picture as generated, in a text chunk after the header
set channel [open $picture rb]
set data [read $channel]
close $channel
set text "Software\0flow/mirid_rsc/final.tcl from $build_dir/final.def"
set chunk "tEXt$text"
set marked [string range $data 0 32]
append marked [binary format I [string length $text]] $chunk [binary format I [zlib crc32 $chunk]]
append marked [string range $data 33 end]
set channel [open $picture wb]
puts -nonewline $channel $marked
close $channel
puts "wrote $picture, [file size $picture] bytes"
if {[file size $picture] > 300000} {
  utl::error FLW 352 "$picture is over 300 KB."
}
