source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(SCAN_LINKS_DB)
set block [ord::get_db_block]

# CLOCK LEAVES
# The leaf of a flop is the output net of the first driver above its clock pin
# that is not a clock gate, its gate the net at the clock pin itself.
proc clock_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm GCLK] eq "NULL"} {
      return $net
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return $net
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc is_hold_buffer {inst} {
  return [expr {[regexp {^hold\d+$} [$inst getName]] && [is_repeater $inst]}]
}

# Whether every pin behind a buffer, through other repair buffers, is on the
# scan path: a scan input, a lockup latch or scan output buffer input, or a
# scan output port
proc serves_scan_only {inst} {
  global scan_out_port
  set pending [list [[$inst getFirstOutput] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {![string match "${scan_out_port}*" [$bterm getName]]} {
        return 0
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name [$load getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(hold|rebuffer|load_slew)\d+$} $name] && [is_repeater $load]} {
        lappend pending [[$load getFirstOutput] getNet]
      } elseif {!($pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* $name])
          || ($pin eq "A" && [string match scan_out_buffer_* $name]))} {
        return 0
      }
    }
  }
  return 1
}

# LINKS
# Each scan pin is traced back through buffers to the cell that launches into
# it. A hold buffer on the way counts for the link when it serves the scan
# path alone.
set next [dict create]
set link_hold [dict create]
set capture_kinds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    set pin [$inst findITerm SI]
  } elseif {[string match scan_lockup_* $name] && [[$inst getMaster] getName] eq $lockup_master} {
    set pin [$inst findITerm D]
  } else {
    continue
  }
  set net [$pin getNet]
  set holds 0
  set launch ""
  while {$net ne "NULL" && $launch eq ""} {
    if {[llength [$net getBTerms]] > 0} {
      set launch port:[[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {![is_repeater $driver]} {
      set launch [$driver getName]
      break
    }
    if {[is_hold_buffer $driver] && [serves_scan_only $driver]} {
      incr holds
    }
    set net [[$driver getFirstInput] getNet]
  }
  if {$launch eq ""} {
    error "scan pin [$pin getName] of $name has no driver"
  }
  dict set next $launch $name
  dict set link_hold $name $holds
}

# Each chain ends at its port, traced back through buffers to its last
# flop. Hold buffers on the way count for the chain's last link.
foreach bterm [$block getBTerms] {
  if {![string match "${scan_out_port}*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set holds 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {![is_repeater $driver]} {
      dict set next [$driver getName] port:[$bterm getName]
      dict set link_hold port:[$bterm getName] $holds
      break
    }
    if {[is_hold_buffer $driver] && [serves_scan_only $driver]} {
      incr holds
    }
    set net [[$driver getFirstInput] getNet]
  }
}

# CHAINS
proc kind_of {name} {
  global block
  set inst [$block findInst $name]
  if {[string match port:* $name]} {
    return end
  }
  if {[$inst findITerm SI] ne "NULL"} {
    return flop
  }
  return lockup
}

set classes {same_gate same_leaf other_leaf lockup ends}
foreach class $classes {
  set links($class) 0
  set link_holds($class) 0
}
set lengths {}
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set current port:${scan_in_port}\[$chain\]
  set previous_kind port
  set length 0
  while {[dict exists $next $current]} {
    set name [dict get $next $current]
    set kind [kind_of $name]
    if {$previous_kind eq "port" || $kind eq "end"} {
      set class ends
    } elseif {$previous_kind eq "lockup" || $kind eq "lockup"} {
      set class lockup
    } else {
      set launch_gate [[[$block findInst $current] findITerm CLK] getNet]
      set capture_gate [[[$block findInst $name] findITerm CLK] getNet]
      if {$launch_gate eq $capture_gate} {
        set class same_gate
      } elseif {[clock_leaf $launch_gate] eq [clock_leaf $capture_gate]} {
        set class same_leaf
      } else {
        set class other_leaf
      }
    }
    incr links($class)
    incr link_holds($class) [dict get $link_hold $name]
    switch $kind {
      flop { incr length }
      lockup { incr lockups }
      end { break }
    }
    set current $name
    set previous_kind $kind
  }
  if {$kind ne "end"} {
    error "chain $chain stops at $current"
  }
  lappend lengths $length
}

set all_holds 0
foreach inst [$block getInsts] {
  incr all_holds [is_hold_buffer $inst]
}

set descriptions {
  same_gate  "flop to flop on one clock gate net"
  same_leaf  "flop to flop on one leaf, other gate"
  other_leaf "flop to flop across leaves"
  lockup     "into or out of a lockup latch"
  ends       "from scan_in or to scan_out"
}
puts "scan links of $::env(SCAN_LINKS_DB)"
puts "chains: [llength $lengths] of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops ([join $lengths /]), $lockups lockup latches"
puts [format "%-38s %7s %12s" link links "hold buffers"]
set total_links 0
set total_holds 0
foreach {class description} $descriptions {
  puts [format "%-38s %7d %12d" $description $links($class) $link_holds($class)]
  incr total_links $links($class)
  incr total_holds $link_holds($class)
}
puts [format "%-38s %7d %12d" "all scan links" $total_links $total_holds]
puts "hold buffers in the design: $all_holds, on scan links alone: $total_holds"
