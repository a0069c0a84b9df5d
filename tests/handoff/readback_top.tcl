# Read-back of the top's hand-off abstract and timing views as a black box, under the top's port budgets

set handoff build/handoff/mirid_rsc
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff $::env(HANDOFF_DIR)
}
set out build/handoff_readback
if {[info exists ::env(READBACK_OUT)]} {
  set out $::env(READBACK_OUT)
}
file mkdir $out

# Each corner is read in a session of its own: with the slow and fast views
# loaded together, the fast corner reads the views 100 to 170 ps away from
# sign-off. Started without READBACK_CORNER, the script runs itself once for
# each corner and joins their tables.
if {![info exists ::env(READBACK_CORNER)]} {
  set table [list "group,direction,corner,setup_ps,hold_ps"]
  foreach corner {slow fast} {
    set ::env(READBACK_CORNER) $corner
    exec [info nameofexecutable] -no_init -no_splash -exit [info script] >@stdout 2>@stderr
    set channel [open $out/readback_top_$corner.csv]
    lappend table {*}[lrange [split [string trim [read $channel]] "\n"] 1 end]
    close $channel
  }
  set channel [open $out/readback_top.csv w]
  puts $channel [join $table "\n"]
  close $channel
  puts "wrote $out/readback_top.csv"
  exit
}
set corner $::env(READBACK_CORNER)

# Kit and the hand-off views at the corner
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $handoff/mirid_rsc.lef

set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {part version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${tag}_nldm_$version
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $handoff/mirid_rsc_$corner.lib

# Wrapper with the abstract's signal pins as its ports
set master [[ord::get_db] findMaster mirid_rsc]
if {$master eq "NULL"} {
  error "$handoff/mirid_rsc.lef has no macro mirid_rsc"
}
set directions {}
set bits {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  set name [$mterm getName]
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict set directions $name [string tolower [$mterm getIoType]]
  dict lappend bits $name $bit
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  set indexes [dict get $bits $name]
  if {[lindex $indexes 0] >= 0} {
    set range "\[[tcl::mathfunc::max {*}$indexes]:[tcl::mathfunc::min {*}$indexes]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper $out/readback_top.v
set channel [open $wrapper w]
puts $channel "module readback_top ([join [dict keys $directions] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  mirid_rsc u_top ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design readback_top

# The timing views must have exactly the abstract's signal pins. The
# library lists each bus and its bits, and the supplies.
set in_lef [lmap port [get_ports *] {get_name $port}]
set in_liberty {}
foreach pin [get_lib_pins mirid_rsc_$corner/mirid_rsc/*] {
  set name [get_name $pin]
  if {$name ni $supplies && !([dict exists $bits $name] && [lindex [dict get $bits $name] 0] >= 0)} {
    lappend in_liberty $name
  }
}
set differ {}
foreach name [lsort -unique [concat $in_liberty $in_lef]] {
  if {($name in $in_liberty) != ($name in $in_lef)} {
    lappend differ $name
  }
}
if {[llength $differ]} {
  error "mirid_rsc_$corner.lib and the abstract differ in [llength $differ] pins: [lrange $differ 0 9]"
}

# The functional budgets, as sign-off reads them. Without a register in
# sight they count from the clock at the port.
read_sdc constraints/mirid_rsc/func.sdc

# Worst slack from each group's inputs and to its outputs
proc worst {side ports delay} {
  set worst ""
  foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set groups {
  rx {rx_*}
  dma {dma_*}
  ahb {ahb_*}
  scan {scan_* test_mode}
  tck {tms tdi tdo trst_n}
}
set channel [open $out/readback_top_$corner.csv w]
puts $channel "group,direction,corner,setup_ps,hold_ps"
puts [format "%-5s %-4s %-5s %10s %10s" group way corner "setup ps" "hold ps"]
foreach {group patterns} $groups {
  foreach direction {input output} side {-from -to} {
    set chosen [get_ports $patterns -filter "direction == $direction"]
    if {![llength $chosen]} {
      continue
    }
    set setup [worst $side $chosen max]
    set hold [worst $side $chosen min]
    set way [string range $direction 0 2]
    puts $channel "$group,$way,$corner,$setup,$hold"
    puts [format "%-5s %-4s %-5s %10s %10s" $group $way $corner \
      [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
  }
}
close $channel
