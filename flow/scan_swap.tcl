# Scan flop swap on the saved floorplan

source flow/common.tcl
foreach view $::env(SCAN_VIEWS) {
  if {[file extension $view] eq ".lef"} {
    read_lef $view
  } else {
    read_liberty $view
  }
}
read_db $::env(SCAN_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_clocks $::env(SCAN_CLOCKS)

# Clock root of a register: back through buffers, inverters and clock gates to a port
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Inferred clock gates get scan_en in place of the tie-off that synthesis gives
# them. They carry their registers' enable, with no hold path behind them, so
# test_mode must not open them: memory BIST runs with test_mode at 1 and needs
# those registers to keep their function.
set scan_enable [[$block findBTerm scan_en] getNet]
proc tie_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL" || [set tie [tie_cell $net]] eq ""} {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  incr gates
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "Inferred clock gates given scan_en: $gates"

# Swap each plain flop on a scan clock for its scan twin
set swapped [dict create]
set skipped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {[lsearch -exact $scan_clocks $root] < 0} {
    incr skipped
    continue
  }
  set name [$inst getName]
  set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  odb::dbStringProperty_create $scan_flop scan_clock $root
  dict incr swapped $root
}

dict for {clock count} $swapped {
  puts "Scan flops on $clock: $count"
}
puts "Plain flops left on other clocks: $skipped"

write_db $::env(SCAN_DB)
