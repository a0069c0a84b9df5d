# Power of one lane from a VCD of the top's workload, in sta (settings in POWER_* variables)

set out [file normalize $::env(POWER_OUT)]
set facts [open $out/results.tsv w]

proc emit {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

# Buffers, inverters and clock gates reached from the clock port
proc clock_tree {port} {
  set tree {}
  set seen {}
  set frontier [get_nets $port]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set name [get_full_name $net]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set lib [get_lib_cells -of_objects $cell]
        if {![get_property $lib is_buffer] && ![get_property $lib is_inverter] && ![string match ICG* [get_property $lib name]]} continue
        lappend tree $cell
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend next {*}[get_nets -quiet -of_objects $out]
        }
      }
    }
    set frontier $next
  }
  return $tree
}

if {[catch {

# Libraries and the lane's netlist and parasitics
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
if {![link_design $::env(POWER_TOP)]} {
  error "$::env(POWER_TOP) does not link"
}
read_spef $::env(POWER_SPEF)

# Constraints, from the project root as sign-off reads them
set ::clock_tree_built 1
cd $::env(POWER_ROOT)
source $::env(POWER_SDC)
cd $out
set_propagated_clock [all_clocks]

# Activity of the lane's instance in the top's run
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set unannotated 0
regexp -line {^vcd\s+(\d+)} $annotation -> annotated
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
emit annotation $annotated $unannotated

set macros [get_cells -quiet -filter "ref_name == $::env(POWER_MACRO)"]
emit cells [llength [get_cells *]] [llength $macros]

report_power -digits 6 -format json > $out/power.json
report_power -instances [get_cells *] -digits 6 -format json > $out/instances.json
if {[llength $macros]} {
  report_power -instances $macros -digits 6 -format json > $out/macros.json
}

# The power group Clock also takes in the cells behind the register files' read data once their arc is
# combinational, so the clock figure is that of the tree alone.
set tree [clock_tree $::env(POWER_CLOCK)]
emit tree [llength $tree]
if {[llength $tree]} {
  report_power -instances $tree -digits 6 -format json > $out/tree.json
}
emit end

} message]} {
  puts "POWER ERROR $message"
  close $facts
  exit 1
}
close $facts
puts "POWER SESSION DONE"
exit 0
