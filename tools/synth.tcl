# Synthesis of one level, driven by the variables of tools/tools.mk

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out $out/reports

# Libraries: slow corner, every Vt, macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# Sources from the level's file list
proc list_files {list_file} {
  set files {}
  set channel [open $list_file]
  foreach line [split [read $channel] "\n"] {
    regsub {//.*$|#.*$} $line {} line
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![file exists $line]} {
      set line [file join [file dirname $list_file] $line]
    }
    lappend files $line
  }
  close $channel
  return $files
}

set sources [list_files $env(SYNTH_FILE_LIST)]
set read_options [list -top $top]
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend read_options -parameter $parameter
}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options $sources

# Registers pair by name with the RTL for the register-by-register check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unit instances stay as groups of cells, so every cell name begins with its unit
set_keep_hierarchy -all -across

set_clock_gating -cells $env(SYNTH_CLOCK_GATE)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Setup margin on every path of the listed clocks, because the estimate spends
# any slack it finds on area and placement then starts from zero
foreach clock $env(SYNTH_MARGIN_CLOCKS) {
  set_path_margin -setup -to [get_clocks $clock] $env(SYNTH_MARGIN)
}

synthesize -stages $out/stages
write_hints $out/hints

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/reports/registers.tsv
write_reference -findings $out/reports/reference_findings.txt $out/reference.v

report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 10 > $out/reports/paths.txt
report_check_types > $out/reports/design_rules.txt

# Vt mix by cell count
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob -- $master {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { dict incr counts other }
  }
}
set total 0
dict for {vt count} $counts {
  incr total $count
}
set report [open $out/reports/vt_mix.txt w]
dict for {vt count} $counts {
  puts $report [format "%-6s %8d %6.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %8d" total $total]
close $report
