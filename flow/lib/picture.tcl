# Layout picture of a placed level for the README
# QT_QPA_PLATFORM=offscreen LEVEL=rsc_lane openroad -no_init -exit flow/lib/picture.tcl

set level $::env(LEVEL)
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "mirid_rsc"} {
  read_lef [file join [file dirname $build_dir] rsc_lane abstract rsc_lane.lef]
}
read_def $build_dir/place.def

# Cells and macros only, since the supply mesh would hide them. Cells are
# drawn only at a quarter micron a pixel or finer, so the picture is made at
# that scale and then shrunk.
file mkdir $build_dir/img
set picture $build_dir/img/${level}_place.png
set full $build_dir/place_picture_full.png
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $full
exec convert $full -resize {1500x>} -strip $picture
file delete $full

# Mark the picture as generated, in a text chunk behind the header
set channel [open $picture rb]
set data [read $channel]
close $channel
set text "Software\0flow/lib/picture.tcl from $build_dir/place.def"
set chunk "tEXt$text"
set marked [string range $data 0 32]
append marked [binary format I [string length $text]] $chunk [binary format I [zlib crc32 $chunk]]
append marked [string range $data 33 end]
set channel [open $picture wb]
puts -nonewline $channel $marked
close $channel
puts "wrote $picture, [file size $picture] bytes"
