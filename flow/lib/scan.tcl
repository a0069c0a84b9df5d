# Procedures shared by the scan stitch and the scan reorder after the clock tree

# Nets of scan ports and flop outputs, made where missing
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 111 "Scan port $name not found."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Buffers and inverters that repair may have put on a chain net
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc reaches {net target} {
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq $target} {
      return 1
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return 0
    }
    set net $next
  }
  return 0
}

# Remove the repeaters and ties that drove a net which nothing reads any more
proc drop_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {![is_repeater $inst] && ![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        drop_unread $input
      }
    }
  }
}

# Drive an output port from a new net, and drop the tie-off that drove it before
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  $bterm disconnect
  $bterm connect $net
  drop_unread $old
}

# Reorder each chain by clock leaf, once the tree is built
# Placement stitches a chain along its band of the die, so that neighbours in
# a chain mostly hang on different leaves of the tree, and each link from a
# QN to the next SI sees their skew and the derates on both branches: run 8
# took 1,448 hold buffers at scan inputs in the lane and 8,204 at the top.
# Here the flops of each chain are grouped by the net at their clock pin.
# Groups keep the order in which the chain first reaches them, and flops
# inside a group keep their order along the band, so the chain stays local;
# a link inside a group shares its clock path down to the leaf. The chain's
# ports, its flops and its length are unchanged. The new order goes to
# chain_out, in the format of chain_in.
proc scan_reorder {block chain_in chain_out {first_stage_pattern {*.stage1*}}} {
  # scan flops by the names the chain file gives them
  set by_name [dict create]
  foreach inst [$block getInsts] {
    if {[odb::dbStringProperty_find $inst scan_clock] ne "NULL"} {
      dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
  }
  set channel [open $chain_in]
  set lines [split [read $channel] "\n"]
  close $channel
  set chains {}
  set header {}
  set blocks {}
  foreach line $lines {
    if {[string match "#*" $line]} {
      lappend header $line
    } elseif {[string match "chain *" $line]} {
      lappend chains [list [lrange $line 1 end] {}]
    } elseif {[string match "block *" $line]} {
      lappend blocks $line
    } elseif {[string trim $line] ne ""} {
      if {![llength $chains]} {
        utl::error FLW 121 "$chain_in: flop before the first chain."
      }
      set name [string trim $line]
      if {![dict exists $by_name $name]} {
        utl::error FLW 122 "$chain_in: scan flop $name not in the database."
      }
      lset chains end 1 [concat [lindex $chains end 1] [list $name]]
    }
  }

  set out [open $chain_out w]
  puts $out [join $header "\n"]
  set links 0
  set shared 0
  foreach chain $chains {
    lassign $chain fields names
    lassign $fields clock scan_in scan_out length inverting
    if {[llength $names] != $length} {
      utl::error FLW 123 "$chain_in: chain $scan_in lists [llength $names] flops, not $length."
    }
    # groups by clock net, in the order of their first flop
    set groups [dict create]
    foreach name $names {
      set inst [dict get $by_name $name]
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL"} {
        utl::error FLW 124 "Scan flop $name has no clock net."
      }
      dict lappend groups [$clock_net getName] $name
    }
    set order {}
    dict for {leaf members} $groups {
      lappend order {*}$members
    }
    # a synchronizer's second stage follows its first
    foreach name $order {
      if {![string match $first_stage_pattern $name]} {
        continue
      }
      set second [string map {.stage1 .stage2} $name]
      set position [lsearch -exact $order $second]
      if {$position < 0} {
        continue
      }
      set order [lreplace $order $position $position]
      set order [linsert $order [expr {[lsearch -exact $order $name] + 1}] $second]
    }
    if {[string match $first_stage_pattern [lindex $order end]]} {
      utl::error FLW 125 "Chain $scan_in would end on the synchronizer stage [lindex $order end]."
    }

    # The net into the first SI is kept, with any port buffer on it, and the
    # cell that drives scan_out (a port buffer, or the port itself) moves to
    # the new last flop.
    set first [dict get $by_name [lindex $names 0]]
    set head [[$first findITerm SI] getNet]
    set tail_net [[[$block findBTerm $scan_out] getNet] getName]
    set last [dict get $by_name [lindex $names end]]
    set last_qn [[$last findITerm QN] getNet]
    set tail_pins {}
    foreach iterm [$last_qn getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [reaches [$output getNet] [[$block findBTerm $scan_out] getNet]]} {
            lappend tail_pins $iterm
          }
        }
      }
    }
    set previous $head
    set previous_leaf ""
    foreach name $order {
      set inst [dict get $by_name $name]
      set iterm [$inst findITerm SI]
      set old [$iterm getNet]
      if {$old ne $previous} {
        $iterm disconnect
        $iterm connect $previous
        if {$old ne "NULL" && $old ne $head} {
          drop_unread $old
        }
      }
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne ""} {
        incr links
        if {$leaf eq $previous_leaf} {
          incr shared
        }
      }
      set previous_leaf $leaf
      set previous [output_net $block $inst QN]
    }
    if {[llength $tail_pins] == 1} {
      set iterm [lindex $tail_pins 0]
      if {[$iterm getNet] ne $previous} {
        $iterm disconnect
        $iterm connect $previous
      }
    } elseif {[llength $tail_pins] == 0} {
      drive_port $block $scan_out $previous
    } else {
      utl::error FLW 126 "Chain $scan_in: [llength $tail_pins] repeaters lead to $scan_out."
    }
    puts $out "chain $clock $scan_in $scan_out $length $inverting"
    foreach name $order {
      puts $out "  $name"
    }
    puts "Scan chain $scan_in -> $scan_out on $clock: $length flops in [dict size $groups] clock groups"
  }
  foreach line $blocks {
    puts $out $line
  }
  close $out
  puts [format "scan links within one clock leaf: %d of %d" $shared $links]
}
