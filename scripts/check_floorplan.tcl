source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [$die yMax]
set die_right [$die xMax]

# ROUTING LAYERS
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
result routing_layers [expr {[lindex $routing_layers end] eq $top_layer
  && [lindex [split $signal_layers -] 1] eq $top_layer
  && [lindex [split $clock_layers -] 1] eq $top_layer}] \
  "technology [join $routing_layers ,], signals $signal_layers, clocks $clock_layers"

set high_shapes 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
result shapes_above_top [expr {$high_shapes == 0}] "$high_shapes pin or grid shapes above $top_layer"

# UTILIZATION
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *SPACER [$master getType]] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set used [expr {$used + double([$box dx]) * [$box dy]}]
}
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f %% of the core (target %.1f +- %.1f)" $utilization $utilization_target $utilization_tolerance]

# DIE SHAPE
set width [microns [$die dx]]
set height [microns [$die dy]]
set on_grid [expr {abs($width / $die_grid_x - round($width / $die_grid_x)) < 1e-6
  && abs($height / $row_height - round($height / $row_height)) < 1e-6}]
result die_shape [expr {$on_grid && abs($height / $width - 1.6) < 0.01}] \
  "$width x $height um, ratio [format %.3f [expr {$height / $width}]]"

# RESERVED M7 TRACKS
set layer [$tech findLayer $reserved_layer]
set blocked {}
set other_blockages 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} {
    continue
  }
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= $die_top} {
    lappend blocked [list [$box xMin] [$box xMax]]
  } else {
    incr other_blockages
  }
}
set missing 0
set expected 0
set half [expr {round($reserved_half_width * $dbu)}]
for {set x [expr {round($reserved_first * $dbu)}]} {$x < $die_right} {incr x [expr {round($reserved_pitch * $dbu)}]} {
  incr expected
  if {[lsearch -exact $blocked [list [expr {$x - $half}] [expr {$x + $half}]]] < 0} {
    incr missing
  }
}
set extra [expr {[llength $blocked] + $other_blockages - ($expected - $missing)}]
result reserved_blockages [expr {$missing == 0 && $extra == 0}] \
  "$expected reserved tracks, $missing without their exact blockage, $extra other M7 blockages"

proc on_reserved_track {left right} {
  global reserved_first reserved_pitch reserved_half_width dbu
  set pitch [expr {round($reserved_pitch * $dbu)}]
  set first [expr {round($reserved_first * $dbu)}]
  set half [expr {round($reserved_half_width * $dbu)}]
  set track [expr {int(floor(double($left - $first - $half) / $pitch))}]
  for {} {$first + $track * $pitch - $half < $right} {incr track} {
    set centre [expr {$first + $track * $pitch}]
    if {$centre + $half > $left && $centre - $half < $right} {
      return 1
    }
  }
  return 0
}

set intruding 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [on_reserved_track [$box xMin] [$box xMax]]} {
        incr intruding
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer && [on_reserved_track [$box xMin] [$box xMax]]} {
        incr intruding
      }
    }
  }
}
result reserved_free [expr {$intruding == 0}] "$intruding grid or pin shapes on reserved M7 tracks"

# GRID SHARE OF TRACKS
# A track counts as taken where a minimum-width wire on it would break the
# spacing rule to a strap.
foreach layer_name {M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set low [expr {$vertical ? [$core xMin] : [$core yMin]}]
  set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
  set straps {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set length [expr {$vertical ? [$box dy] : [$box dx]}]
        set wire_width [expr {$vertical ? [$box dx] : [$box dy]}]
        if {$length < 10 * $dbu} {
          continue
        }
        set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        lappend straps [list $centre $wire_width]
      }
    }
  }
  set straps [lsort -unique $straps]
  set total 0
  set taken 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    foreach strap $straps {
      lassign $strap centre wire_width
      set reach [expr {$wire_width / 2 + [$layer getSpacing $wire_width 1000000] + [$layer getWidth] / 2}]
      if {abs($track - $centre) < $reach} {
        incr taken
        break
      }
    }
  }
  set share [expr {$total > 0 ? double($taken) / $total : 0.0}]
  result grid_share_$layer_name [expr {abs($share - $grid_share($layer_name)) <= $grid_share_tolerance}] \
    [format "%d of %d tracks, %.3f (stated %.3f)" $taken $total $share $grid_share($layer_name)]
}

# SUPPLY CONNECTIONS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr open_supplies
    }
  }
}
set supply_pins 0
foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $top_layer} {
          incr supply_pins
        }
      }
    }
  }
}
result supplies [expr {$open_supplies == 0 && $supply_pins > 0}] \
  "$open_supplies supply pins of cells not on their net, $supply_pins $top_layer supply pin shapes"

# MACROS
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set macros [find_macros .]
set wrong {}
set expected_count [expr {2 * $link_count + 2}]
if {[llength $macros] != $expected_count} {
  lappend wrong "[llength $macros] macros, not $expected_count"
}

proc check_pair {label lo hi band_bottom band_top} {
  global wrong dbu
  if {[llength $lo] != 1 || [llength $hi] != 1} {
    lappend wrong "$label: pair not found"
    return
  }
  set lo_box [$lo getBBox]
  set hi_box [$hi getBBox]
  if {[$lo getOrient] ne "MY" || [$hi getOrient] ne "R0"} {
    lappend wrong "$label: orientations [$lo getOrient] and [$hi getOrient], not MY and R0"
  }
  if {[$lo_box xMax] >= [$hi_box xMin]} {
    lappend wrong "$label: lo is not west of hi"
  }
  if {[$lo_box yMin] != [$hi_box yMin]} {
    lappend wrong "$label: pair not side by side"
  }
  foreach box [list $lo_box $hi_box] {
    if {[$box yMin] < round($band_bottom * $dbu) || [$box yMax] > round($band_top * $dbu)} {
      lappend wrong "$label: outside [format %.2f $band_bottom] to [format %.2f $band_top]"
    }
  }
}

for {set link 0} {$link < $link_count} {incr link} {
  lassign [link_band $link] bottom top
  check_pair "link $link" [find_macros "u_lq${link}\[./\]lo\[./\]"] \
    [find_macros "u_lq${link}\[./\]hi\[./\]"] $bottom $top
}
set waiter_lo [find_macros {u_ws[./]lo[./]}]
set waiter_hi [find_macros {u_ws[./]hi[./]}]
check_pair waiter $waiter_lo $waiter_hi [lindex $table_region 3] [expr {$die_height - $core_margin}]
foreach inst [concat $waiter_lo $waiter_hi] {
  if {[$core yMax] - [[$inst getBBox] yMax] > round($macro_y_grid * $dbu)} {
    lappend wrong "[$inst getName] not flush with the north edge"
  }
}
result macro_placement [expr {[llength $wrong] == 0}] [join [linsert $wrong 0 "[llength $macros] macros"] "; "]

set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend illegal "[$inst getName] [$inst getPlacementStatus]"
  }
  if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) != 0 || [$box yMin] % round($macro_y_grid * $dbu) != 0} {
    lappend illegal "[$inst getName] off its grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]
        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macro_legal [expr {[llength $illegal] == 0}] [join [linsert $illegal 0 "[llength $macros] macros"] "; "]

# MACRO KEEP-OUTS
set intruders 0
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      incr intruders
    }
  }
}
result macro_keepout [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# PINS
set channel [open $pin_order_file]
gets $channel
set listed {}
set groups {}
while {[gets $channel line] >= 0} {
  lassign [split [string trim $line] ,] edge group pin
  dict lappend groups "$edge $group" $pin
  dict set listed $pin $edge
}
close $channel

set side_faults {}
set order_faults {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$term getName]]} {
    lappend side_faults "[$term getName] not in the pin order"
  }
}
dict for {key pins} $groups {
  lassign $key edge group
  lassign [pin_span $edge $group] first last
  set low [expr {round((min($first, $last) - 0.5) * $dbu)}]
  set high [expr {round((max($first, $last) + 0.5) * $dbu)}]
  set previous ""
  foreach pin $pins {
    set term [$block findBTerm $pin]
    if {$term eq "NULL"} {
      lappend side_faults "$pin missing"
      continue
    }
    set box [$term getBBox]
    set layer_name [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
    switch $edge {
      west {
        set on_edge [expr {[$box xMin] == [$die xMin]}]
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      east {
        set on_edge [expr {[$box xMax] == $die_right}]
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      south {
        set on_edge [expr {[$box yMin] == [$die yMin]}]
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    if {!$on_edge || $layer_name ne $pin_layer($edge)} {
      lappend side_faults "$pin not on the $edge edge on $pin_layer($edge)"
    }
    if {$position < $low || $position > $high} {
      lappend order_faults "$pin outside its $group span"
    }
    if {$previous ne ""} {
      set forward [expr {$edge eq "south" ? $position > $previous : $position < $previous}]
      if {!$forward} {
        lappend order_faults "$pin out of order"
      }
    }
    set previous $position
  }
}
result pin_sides [expr {[llength $side_faults] == 0}] \
  [join [linsert [lrange $side_faults 0 9] 0 "[dict size $listed] pins listed"] "; "]
result pin_order [expr {[llength $order_faults] == 0}] \
  [join [linsert [lrange $order_faults 0 9] 0 "[dict size $listed] pins listed"] "; "]

# LINK OUTPUT REGISTERS
# Each link output is traced back through buffers to its register, which must
# lie in the link's band and near the east edge.
proc driver_register {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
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
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set input [$inst getFirstInput]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set far 0
set untraced 0
set worst 0
foreach term [$block getBTerms] {
  if {![regexp {^lnk(\d)_} [$term getName] -> link]} {
    continue
  }
  set register [driver_register [$term getNet]]
  if {$register eq ""} {
    incr untraced
    continue
  }
  set cell_box [$register getBBox]
  set distance [expr {$die_right - [$cell_box xMin]}]
  set worst [expr {max($worst, $distance)}]
  lassign [link_band $link] bottom top
  if {$distance > $output_register_reach * $dbu
      || [$cell_box yMin] < round($bottom * $dbu) || [$cell_box yMax] > round($top * $dbu)} {
    incr far
  }
}
result link_output_registers [expr {$far == 0 && $untraced == 0}] \
  "$far registers outside their band or over $output_register_reach um from its pins, $untraced untraced, farthest [microns $worst] um"

# SCAN CHAINS
# Clock and scan enable pins are traced back through gates and buffers to a port.
proc source_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst getFirstInput]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Buffers and inverters, whatever their names: one input, one output, no state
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
      INPUT {
        incr inputs
      }
      OUTPUT {
        incr outputs
      }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Loads of a net, seen through buffers and inverters: scan inputs, lockup
# latch inputs and scan outputs.
proc scan_loads {net} {
  global lockup_master scan_out_port
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach term [$net getBTerms] {
      if {[string match "${scan_out_port}\\\[*" [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$master eq $lockup_master && $pin eq "D" && [string match scan_lockup* [$inst getName]]} {
        lappend found [list lockup $inst]
      } elseif {[is_repeater $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# The clock tree stage stitches the chains again. Its layout, or the final
# one, then holds the chains that are checked.
set chain_def $::env(CHECK_DEF)
if {[info exists ::env(CHAIN_DEF)] && $::env(CHAIN_DEF) ne "" && $::env(CHAIN_DEF) ne $chain_def} {
  set chain_def $::env(CHAIN_DEF)
  ord::clear
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $chain_def
  set block [ord::get_db_block]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
set chain_faults {}
set lengths {}
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set term [$block findBTerm "${scan_in_port}\[$chain\]"]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan input"
    continue
  }
  set net [$term getNet]
  set length 0
  set previous_clock ""
  set ended 0
  while {!$ended} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain: [llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object
    switch $kind {
      port {
        if {$object ne "${scan_out_port}\[$chain\]"} {
          lappend chain_faults "chain $chain ends at $object"
        }
        set ended 1
      }
      lockup {
        set latch_clock [source_port [$object findITerm CLK]]
        if {$latch_clock ne $previous_clock} {
          lappend chain_faults "chain $chain: lockup latch on $latch_clock after a $previous_clock flop"
        }
        set net [[$object findITerm Q] getNet]
        set previous_clock lockup
        incr lockups
      }
      flop {
        set name [$object getName]
        if {![dict exists $scan_flops $name]} {
          lappend chain_faults "chain $chain: $name is no scan flop"
          break
        }
        if {[dict get $scan_flops $name]} {
          lappend chain_faults "chain $chain: $name seen twice"
          break
        }
        if {[string match $sync_first_stage $name]} {
          lappend chain_faults "chain $chain: synchronizer first stage $name"
        }
        dict set scan_flops $name 1
        set clock [source_port [$object findITerm CLK]]
        if {$previous_clock ne "" && $previous_clock ne "lockup" && $clock ne $previous_clock} {
          lappend chain_faults "chain $chain: $previous_clock to $clock without a lockup latch"
        }
        set previous_clock $clock
        set net [[$object findITerm QN] getNet]
        incr length
      }
    }
  }
  lappend lengths $length
}
set unchained 0
dict for {name chained} $scan_flops {
  if {!$chained} {
    incr unchained
  }
}
set enable_faults 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$inst findITerm SI] ne "NULL" && [source_port $iterm] ne $scan_enable_port} {
    incr enable_faults
  }
}
set gate_faults 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$inst findITerm GCLK] ne "NULL" && [source_port $iterm] ne $scan_enable_port} {
    incr gate_faults
  }
}
set spread [expr {[llength $lengths] > 0 ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
if {$spread > 1} {
  lappend chain_faults "lengths $lengths"
}
if {$unchained > 0} {
  lappend chain_faults "$unchained scan flops in no chain"
}
if {$enable_faults > 0} {
  lappend chain_faults "$enable_faults scan enables not on $scan_enable_port"
}
if {$gate_faults > 0} {
  lappend chain_faults "$gate_faults clock gates without $scan_enable_port"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
  [join [linsert [lrange $chain_faults 0 9] 0 "[llength $lengths] chains of [join $lengths /] flops, $lockups lockup latches in [file tail $chain_def]"] "; "]

if {$failures > 0} {
  puts "floorplan check: $failures checks failed"
  exit 1
}
puts "floorplan check: all passed"
