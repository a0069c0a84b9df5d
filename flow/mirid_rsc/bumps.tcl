# Bump array over the die: two staggered rows at the bump pitch, VDD and VSS
# alternating along each row and between the rows

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch))}]
set row_x0 [expr {($die_width - ($columns - 0.5) * $bump_pitch) / 2}]
set bumps {}
foreach row {0 1} {
  set y [expr {$die_height / 2 + ($row - 0.5) * $bump_pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$row_x0 + ($column + 0.5 * $row) * $bump_pitch}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    lappend bumps [list $net $x $y]
  }
}
