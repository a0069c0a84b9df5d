# Checks of a placed level; the Makefile fails on the messages listed in tools.mk

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# Constraints that match nothing warn while they are read
read_sdc $::env(CHECK_SDC)

# Unconstrained endpoints
check_setup -verbose -unconstrained_endpoints -no_clock -loops

# Placement legality
if {[catch {check_placement -verbose} message]} {
  puts "CHECK FAIL placement: $message"
}

# Macros placed, fixed, inside the core, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    puts "CHECK FAIL macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK FAIL macro $name lies outside the core"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "CHECK FAIL macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}
puts "Macros checked: [llength $macros]"

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 20} {
        puts "CHECK FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
puts "Unconnected supply pins: $open_supplies"
foreach net [$block getNets] {
  if {[$net isSpecial] && [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} {
    # A top fed from bumps has no supply ports
    set options {}
    if {[llength [$net getBTerms]] == 0} {
      set options -dont_require_terminals
    }
    if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
      puts "CHECK FAIL power grid [$net getName]: $message"
    }
  }
}
