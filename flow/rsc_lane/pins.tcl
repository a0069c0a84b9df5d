# Lane pins on the east edge, which faces the center in every copy

# Each interface gets its own stretch of the edge, sized by its pin count
set pin_margin 0.5
set edge [expr {$die_height - 2 * $pin_margin}]
set total 0
foreach {group patterns} $pin_groups {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  dict set group_ports $group $names
  incr total [llength $names]
}
if {$total != [llength [get_ports *]]} {
  utl::error FLW 211 "Pin groups hold $total of [llength [get_ports *]] ports."
}
set y $pin_margin
foreach {group patterns} $pin_groups {
  set names [dict get $group_ports $group]
  set length [expr {$edge * [llength $names] / $total}]
  set_io_pin_constraint -pin_names $names -region right:$y-[expr {$y + $length}]
  set y [expr {$y + $length}]
}

# A pin on M6 inside a supply strap's band can leave only through the 0.15 um
# before the die edge, where the router shorted two of them, so those bands
# take no pins
set core_y [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set exclusions {}
for {set center [expr {$core_y + 2.0}]} {$center < $die_height} {set center [expr {$center + $m6_pitch / 2}]} {
  lappend exclusions -exclude right:[expr {$center - $m6_width / 2 - 0.1}]-[expr {$center + $m6_width / 2 + 0.1}]
}
place_pins -hor_layers $pin_layers -ver_layers M5 {*}$exclusions \
  -min_distance 1 -min_distance_in_tracks -corner_avoidance $pin_margin
