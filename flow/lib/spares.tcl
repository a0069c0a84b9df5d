# Spare cell groups, placed in the free room that global placement leaves
# Reads spare_groups, a list of unit and group count, and build_dir

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells of a group, RVT at the least drive that the kit allows in the flow.
# The kit bars the xp sizes, so x1 cells are taken. The kit has no 2-to-1
# mux: AO22 with one of the inverters on the select stands in for it.
set spare_cells {
  nand2_0 NAND2x1 nand2_1 NAND2x1
  nor2_0 NOR2x1 nor2_1 NOR2x1
  inv_0 INVx1 inv_1 INVx1
  aoi21 AOI21x1 oai21 OAI21x1
  ao22 AO22x1 buf BUFx2 dff DFFHQNx1
  tielo TIELOx1 tiehi TIEHIx1
}
set group_area 0
dict for {kind cell} $spare_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 131 "Spare cell ${cell}_ASAP7_75t_R not found."
  }
  dict set spare_cells $kind $master
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight]}]
}

# Room in bins of twelve rows square: row area less the cells in the bin.
# Bins that touch a macro or a placement blockage (the hold strips beside
# the register files) take no spares.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bin [expr {12 * $row_height}]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set bin_rows [expr {([$core dy] + $bin - 1) / $bin}]
set room [dict create]

proc bins_of {box} {
  upvar core core bin bin columns columns bin_rows bin_rows
  set first_column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
  set last_column [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
  set first_row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
  set last_row [expr {min($bin_rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)}]
  set found {}
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set x0 [expr {[$core xMin] + $column * $bin}]
      set y0 [expr {[$core yMin] + $row * $bin}]
      set dx [expr {min([$box xMax], $x0 + $bin) - max([$box xMin], $x0)}]
      set dy [expr {min([$box yMax], $y0 + $bin) - max([$box yMin], $y0)}]
      if {$dx > 0 && $dy > 0} {
        lappend found "$column,$row" [expr {double($dx) * $dy}]
      }
    }
  }
  return $found
}

foreach row [$block getRows] {
  foreach {key area} [bins_of [$row getBBox]] {
    if {[dict exists $room $key]} {
      set area [expr {[dict get $room $key] + $area}]
    }
    dict set room $key $area
  }
}
set blocked [dict create]
foreach blockage [$block getBlockages] {
  foreach {key area} [bins_of [$blockage getBBox]] {
    dict set blocked $key 1
  }
}
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach {key area} [bins_of [$inst getBBox]] {
      dict set blocked $key 1
    }
    continue
  }
  foreach {key area} [bins_of [$inst getBBox]] {
    if {[dict exists $room $key]} {
      dict set room $key [expr {[dict get $room $key] - $area}]
    }
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {[dict exists $spare_groups $unit]} {
    set box [$inst getBBox]
    dict lappend unit_cells $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Nearest free bin to a point. A bin takes one group, and must keep twice a
# group's area free after it goes in, so that legalization moves the spares
# little.
proc free_bin {x y} {
  upvar room room blocked blocked bin bin core core group_area group_area
  set best ""
  set best_distance 0
  dict for {key area} $room {
    if {[dict exists $blocked $key] || $area < 3 * $group_area} {
      continue
    }
    lassign [split $key ,] column row
    set center_x [expr {[$core xMin] + ($column + 0.5) * $bin}]
    set center_y [expr {[$core yMin] + ($row + 0.5) * $bin}]
    set distance [expr {hypot($center_x - $x, $center_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 132 "No free room left for spare cells."
  }
  return $best
}

# Groups of each unit, one to each slice of its cells along x, at the
# nearest free bin to the slice's median cell
set spare_nets {}
set spare_kept {}
set spare_flops {}
file mkdir $build_dir/reports
set report [open $build_dir/reports/spares.rpt w]
puts $report [format "%-14s %5s %9s %9s %9s" unit group x y distance]
dict for {unit count} $spare_groups {
  if {![dict exists $unit_cells $unit]} {
    utl::error FLW 133 "Unit $unit has no cells for spares."
  }
  set cells [lsort -integer -index 0 [dict get $unit_cells $unit]]
  set total [llength $cells]
  for {set group 0} {$group < $count} {incr group} {
    set slice [lrange $cells [expr {$group * $total / $count}] [expr {($group + 1) * $total / $count - 1}]]
    set middle [expr {[llength $slice] / 2}]
    set x [lindex $slice $middle 0]
    set y [lindex [lsort -integer -index 1 $slice] $middle 1]
    set key [free_bin $x $y]
    dict set blocked $key 1
    lassign [split $key ,] column row
    set left [expr {[$core xMin] + $column * $bin}]
    set bottom [expr {[$core yMin] + $row * $bin}]

    # Cells in rows from the bin's lower left corner, left to legalization
    set prefix spare_[string range $unit 2 end]_$group
    set low [odb::dbNet_create $block ${prefix}_low]
    lappend spare_nets ${prefix}_low
    set cell_x $left
    set cell_y $bottom
    dict for {kind master} $spare_cells {
      if {$cell_x + [$master getWidth] > $left + $bin} {
        set cell_x $left
        incr cell_y $row_height
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      incr cell_x [expr {([$master getWidth] + $site_width - 1) / $site_width * $site_width}]
      foreach iterm [$inst getITerms] {
        if {$kind eq "tielo" && [$iterm isOutputSignal]} {
          $iterm connect $low
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {$kind eq "dff"} {
        lappend spare_flops ${prefix}_$kind
      } else {
        lappend spare_kept ${prefix}_$kind
      }
    }
    set center_x [expr {$left + $bin / 2}]
    set center_y [expr {$bottom + $bin / 2}]
    puts $report [format "%-14s %5d %9.2f %9.2f %9.2f" $unit $group [expr {double($center_x) / $dbu}] \
      [expr {double($center_y) / $dbu}] [expr {hypot($center_x - $x, $center_y - $y) / $dbu}]]
  }
}
close $report

# Spares stay out of every repair. The flops are left free, because the
# tree builder stops on a dont_touch flop (ODB-0370), and their clock pin is
# tied low so that no tree reaches them.
set_dont_touch [get_cells $spare_kept]
set_dont_touch [get_nets $spare_nets]
global_connect

set spare_count [expr {[llength $spare_kept] + [llength $spare_flops]}]
puts [format "Spare groups: %d, cells %d (%d flops), area %.1f um2" [llength $spare_nets] $spare_count \
  [llength $spare_flops] [expr {[llength $spare_nets] * double($group_area) / $dbu / $dbu}]]
