# Flat timing of the top with its placed lanes, one mode and corner a session (settings in FLAT_* variables)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set top $::env(FLAT_TOP)
set lanes $::env(FLAT_LANES)
set out [file normalize $::env(FLAT_OUT)]
set facts [open $out/results.tsv w]

proc emit {args} {
  puts $::facts [join $args \t]
}

proc ps {value} {
  format %.2f $value
}

proc name {object} {
  get_full_name $object
}

# The level that a pin or instance of this name belongs to: a lane instance or the top.
proc level_of {path} {
  set head [lindex [split $path /] 0]
  if {$head in $::lanes && [string first / $path] > 0} {
    return $head
  }
  return $::top
}

# Count, mean, least and greatest of a list of times.
proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [ps $mean] [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]]
}

proc read_parasitics {} {
  foreach lane $::lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
  read_spef $::env(FLAT_TOP_SPEF)
}

if {[catch {

emit session $mode $corner

# Libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes $top]} {
  error "$top does not link: a cell or module has no model"
}
foreach lane $lanes {
  set instance [get_cells -quiet $lane]
  if {$instance eq "" || ![get_property $instance is_hierarchical]} {
    error "$lane is no hierarchical instance of $top"
  }
  emit instance $lane [get_property $instance ref_name] [llength [get_cells $lane/*]]
}

# Parasitics, before the constraints so that their clock arrivals are real
read_parasitics

# Constraints, read from the project root as sign-off reads them
set ::clock_tree_built 1
foreach {key value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$key $value
  set ::env($key) $value
}
set sdc_file constraints/$top/$mode.sdc
cd $::env(FLAT_ROOT)
source $sdc_file
cd $out
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# Lane register files
# The lane's own constraints give its register files twice the derate, because they have a typical view only. The
# top's constraints time the lane by its views and leave them out, so we repeat the lane's values here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# A load that the constraints set after the parasitics is only timed once they are read again.
read_parasitics

# Driving cells
# The constraints name the driving cell without a library. In a session of one corner it resolves to that corner's
# own cell, which we record.
set channel [open $::env(FLAT_ROOT)/$sdc_file]
set sdc_text [read $channel]
close $channel
foreach {match cell} [regexp -all -inline -- {-lib_cell\s+(\S+)} $sdc_text] {
  foreach lib_cell [get_lib_cells */$cell] {
    emit driver $cell [file tail [get_property $lib_cell filename]]
  }
}

# Parasitic annotation
# Every driver with a load must be annotated in full. Drivers without one (unused inputs, open carry outputs) are
# not extracted, so they are counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated 0
set unloaded 0
set partial 0
foreach line [split $annotation \n] {
  set text [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $text -> found partly]} {
    set section [expr {$partly eq "" ? "whole" : "partial"}]
    continue
  }
  if {$text eq "" || [string match {\[WARNING*} $text]} {
    continue
  }
  if {$section eq ""} {
    error "unparsed line of report_parasitic_annotation: $text"
  }
  set driver [get_pins -quiet $text]
  if {$driver eq ""} {
    set driver [get_ports -quiet $text]
  }
  if {$driver eq ""} {
    error "report_parasitic_annotation names $text, which is no pin or port"
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$section eq "partial"} {
    incr partial
    emit unannotated partial $text
  } elseif {$loads > 0} {
    incr unannotated
    emit unannotated whole $text
  } else {
    incr unloaded
  }
}
if {$section eq ""} {
  error "report_parasitic_annotation gave no counts"
}
emit annotation $unannotated $partial $unloaded

# Slack of every endpoint
set levels [concat [list $top] $lanes]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no constrained endpoint for $side paths"
  }
  set worst {}
  set count {}
  set failing {}
  set level_wns {}
  foreach level $levels {
    dict set count $level 0
    dict set failing $level 0
  }
  foreach end $ends {
    set endpoint [name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {[dict exists $worst $endpoint] && [dict get $worst $endpoint] <= $slack} {
      continue
    }
    dict set worst $endpoint $slack
  }
  dict for {endpoint slack} $worst {
    set level [level_of $endpoint]
    dict incr count $level
    if {$slack < 0} {
      dict incr failing $level
    }
    if {![dict exists $level_wns $level] || $slack < [dict get $level_wns $level]} {
      dict set level_wns $level $slack
    }
  }
  set wns [tcl::mathfunc::min {*}[dict values $worst]]
  emit slack $side [ps $wns] [dict size $worst] [tcl::mathop::+ {*}[dict values $failing]]
  foreach level $levels {
    set level_worst none
    if {[dict exists $level_wns $level]} {
      set level_worst [ps [dict get $level_wns $level]]
    }
    emit endpoints $side $level [dict get $count $level] [dict get $failing $level] $level_worst
  }
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $out/worst_$side.rpt
}

# Paths across the lanes' pin edge
set lane_inputs {}
set lane_outputs {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend lane_inputs $pin
    } else {
      lappend lane_outputs $pin
    }
  }
}
set edge [concat $lane_inputs $lane_outputs]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -through $edge -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no timed path crosses the lanes' pin edge for $side paths"
  }
  set failing 0
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      incr failing
    }
  }
  set end [lindex $ends 0]
  emit crossing $side [ps [get_property $end slack]] [llength $ends] $failing \
    [name [get_property $end startpoint]] [name [get_property $end endpoint]]
  report_checks -path_delay $side -through $edge -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $out/edge_$side.rpt
}

# Clock arrival at the core_clk flops
# Each register's latency is midway between its early and late arrival, as sign-off counts it, and its skew
# spreads over these. Macros are left out.
set clock core_clk
set latency {}
set earliest {}
set latest {}
set unclocked 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_property [get_property $pin instance] liberty_cell]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e9} {
    incr unclocked
    continue
  }
  dict set latency [name [get_property $pin instance]] [expr {($early + $late) / 2}]
  lappend earliest $early
  lappend latest $late
}
if {![dict size $latency]} {
  error "$clock reaches no flop"
}
set all [dict values $latency]
emit clock $clock [ps [tcl::mathfunc::min {*}$earliest]] [ps [tcl::mathfunc::max {*}$latest]] \
  [ps [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]] $unclocked {*}[spread $all]
set by_level {}
dict for {instance time} $latency {
  dict lappend by_level [level_of $instance] $time
}
foreach level $levels {
  if {[dict exists $by_level $level]} {
    emit clock_level $level {*}[spread [dict get $by_level $level]]
  }
}
report_clock_latency -clock $clock -digits 2 > $out/clock_latency.rpt

# Port registers on both sides of the edge
# As sign-off finds them at ports: the capturing register of each checked path that enters, and the launching
# registers behind each pin that leaves.
set port_registers {}
proc capture {through} {
  foreach end [find_timing_paths -path_delay max -through $through -group_path_count 100000000 -endpoint_path_count 1] {
    if {[$end is_path_delay] || ![$end is_check]} {
      continue
    }
    set instance [name [get_property [get_property $end endpoint_clock_pin] instance]]
    if {[dict exists $::latency $instance]} {
      dict set ::port_registers $instance 1
    }
  }
}
proc launch {pins} {
  foreach pin [get_fanin -to $pins -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set instance [name [get_property $pin instance]]
    if {[dict exists $::latency $instance]} {
      dict set ::port_registers $instance 1
    }
  }
}
capture $lane_inputs
capture $lane_outputs
launch $lane_inputs
launch $lane_outputs
set top_side {}
set lane_side {}
foreach instance [dict keys $port_registers] {
  if {[level_of $instance] eq $top} {
    lappend top_side [dict get $latency $instance]
  } else {
    lappend lane_side [dict get $latency $instance]
  }
}
if {![llength $top_side] || ![llength $lane_side]} {
  error "no port registers found on one side of the lanes' pin edge"
}
set top_mean [lindex [spread $top_side] 1]
set lane_mean [lindex [spread $lane_side] 1]
set worst_pair [expr {max([tcl::mathfunc::max {*}$lane_side] - [tcl::mathfunc::min {*}$top_side],
  [tcl::mathfunc::max {*}$top_side] - [tcl::mathfunc::min {*}$lane_side])}]
emit port_side $top {*}[spread $top_side]
emit port_side lanes {*}[spread $lane_side]
emit port_skew [ps [expr {$lane_mean - $top_mean}]] [ps $worst_pair]

emit end
close $facts

} message]} {
  puts $::errorInfo
  puts "FLAT ERROR $message"
  exit 1
}
puts "FLAT SESSION DONE $mode $corner"
