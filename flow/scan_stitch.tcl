# Scan chain stitch by location on the saved placement

source flow/common.tcl
foreach view $::env(SCAN_VIEWS) {
  if {[file extension $view] eq ".lef"} {
    read_lef $view
  } else {
    read_liberty $view
  }
}
read_db $::env(SCAN_DB)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set chain_file $::env(SCAN_CHAIN_FILE)
set first_stage_pattern {*.stage1*}

source flow/lib/scan.tcl

# Scan flops by clock, as the swap marked them
set flops [dict create]
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_clock]
  if {$property eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops [$property getValue] [list $inst $x $y]
}

# Chains of one clock share its flops in bands along the long side of the die.
# Each chain runs out along one band and back along the next, so it starts and
# ends at the end of the die that holds its ports.
set die [$block getDieArea]
set long_x [expr {[$die dx] >= [$die dy]}]
proc from_far_end {block port long_x} {
  set die [$block getDieArea]
  set box [[$block findBTerm $port] getBBox]
  if {$long_x} {
    return [expr {[$box xMin] + [$box xMax] > [$die xMin] + [$die xMax]}]
  }
  return [expr {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]}]
}
set out [open $chain_file w]
puts $out "# chain clock scan_in scan_out length inverting, then its flops from scan_in"
set chain_count [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain clock
  dict incr chain_count $clock
}

set chain_index [dict create]
set chain_nets {}
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain clock scan_in scan_out
  set count [dict get $chain_count $clock]
  set index [expr {[dict exists $chain_index $clock] ? [dict get $chain_index $clock] : 0}]
  dict set chain_index $clock [expr {$index + 1}]
  if {![dict exists $flops $clock]} {
    utl::error FLW 112 "No scan flops on $clock."
  }

  # Bands by the short-side coordinate, equal in flop count
  set all [lsort -integer -index [expr {$long_x ? 2 : 1}] [dict get $flops $clock]]
  set total [llength $all]
  set bands {}
  for {set band 0} {$band < 2} {incr band} {
    set part [expr {2 * $index + $band}]
    set first [expr {$part * $total / (2 * $count)}]
    set last [expr {($part + 1) * $total / (2 * $count) - 1}]
    set members [lsort -integer -index [expr {$long_x ? 1 : 2}] [lrange $all $first $last]]
    if {$band != [from_far_end $block $scan_in $long_x]} {
      set members [lreverse $members]
    }
    lappend bands {*}$members
  }
  set order {}
  foreach member $bands {
    lappend order [lindex $member 0]
  }

  # A synchronizer's second stage follows its first, so the first never ends a chain
  set names {}
  foreach inst $order {
    lappend names [$inst getName]
  }
  foreach inst $order {
    set name [$inst getName]
    if {![string match $first_stage_pattern $name]} {
      continue
    }
    set second [string map {.stage1 .stage2} $name]
    set position [lsearch -exact $names $second]
    if {$position < 0} {
      continue
    }
    set names [lreplace $names $position $position]
    set order [lreplace $order $position $position]
    set position [expr {[lsearch -exact $names $name] + 1}]
    set names [linsert $names $position $second]
    set order [linsert $order $position [$block findInst $second]]
  }
  if {[string match $first_stage_pattern [lindex $names end]]} {
    utl::error FLW 113 "Chain $scan_in ends on the synchronizer stage [lindex $names end]."
  }

  # Wire scan_in through every SI to scan_out; each flop inverts, since the
  # scan twins have only QN
  set previous [port_net $block $scan_in]
  foreach inst $order {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    lappend chain_nets $previous
    set previous [output_net $block $inst QN]
  }
  drive_port $block $scan_out $previous
  lappend chain_nets $previous

  set length [llength $order]
  puts $out "chain $clock $scan_in $scan_out $length [expr {$length % 2}]"
  foreach name $names {
    puts $out "  [string map {\\ {}} $name]"
  }
  puts "Scan chain $scan_in -> $scan_out on $clock: $length flops"
}

# Chains through hardened blocks run from port to port in the RTL, perhaps
# through repeaters by now, and are wired again only where they do not
foreach chain $::env(SCAN_BLOCK_CHAINS) {
  lassign $chain instance pin_in pin_out scan_in scan_out
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    utl::error FLW 114 "Block $instance not found."
  }
  set iterm [$inst findITerm $pin_in]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![reaches [port_net $block $scan_in] [$iterm getNet]]} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [port_net $block $scan_in]
    lappend chain_nets [port_net $block $scan_in]
    drop_unread $old
    puts "Block pin $instance/$pin_in wired to $scan_in"
  }
  set net [output_net $block $inst $pin_out]
  if {![reaches $net [port_net $block $scan_out]]} {
    drive_port $block $scan_out $net
    lappend chain_nets $net
    puts "Block pin $instance/$pin_out wired to $scan_out"
  }
  puts $out "block $instance $pin_in $pin_out $scan_in $scan_out"
  puts "Scan chain $scan_in -> $scan_out through $instance"
}
close $out

# Chain nets to the ports can be long, and each SI adds a load to a QN, so
# repair the slew and load of the chain nets and legalize again. Every other
# net keeps the repair of the placement. No timing repair runs here: held nets
# do not stop it from resizing cells, and a run that did swapped the lane's
# SLVT adder chain back to RVT and lost 340 ps. Chain setup is timed in shift
# mode and hold is repaired after the clock tree.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach net $chain_nets {
  $net setDoNotTouch 0
}
estimate_parasitics -placement
repair_design
foreach net $held {
  $net setDoNotTouch 0
}
detailed_placement
check_placement
report_worst_slack -max
report_net scan_en

write_db $::env(SCAN_DB)
write_def [file rootname $::env(SCAN_DB)].def
