source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# SCENES
# Each mode at each corner is a scene with its own reading of the constraints,
# so that port budgets count from that corner's mean clock arrival, and the
# shift mode's paths between the two clocks are repaired too.
foreach liberty [concat $liberty_files $::env(FAST_LIB_FILES)] {
  read_liberty $liberty
}
read_db $build_dir/7_detail.odb
source $layer_rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

set scene_constraints [list func $sdc_file shift $::env(SHIFT_SDC)]
set scene_libraries [list slow $liberty_files fast $::env(FAST_LIB_FILES)]
foreach {mode constraints} $scene_constraints {
  foreach {corner libraries} $scene_libraries {
    set_mode ${mode}_$corner
    define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libraries
  }
}

proc read_scene_constraints {} {
  global scene_constraints scene_libraries
  foreach {mode constraints} $scene_constraints {
    foreach {corner libraries} $scene_libraries {
      set ::scan_enable_free 1
      read_sdc -mode ${mode}_$corner $constraints
    }
  }
}
read_scene_constraints

# CELLS
# The platform's bars, the flops without a scan twin and the slow clock gates
# (see settings). The bars also catch the HB delay cells, which hold repair
# needs, so those are freed.
set_dont_use [concat $dont_use_cells $slow_clock_gates]
unset_dont_use {HB*}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PLACEMENT REGIONS
# The regions end with placement. The legalizer keeps every cell that is not a
# member out of them, and the tree builder's buffers join no group, so the
# table's gated branches were built from the region's edges, up to 40 um from
# their registers. The later stages' hold and repair buffers fared alike.
set regions 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
    incr regions
  }
}
puts "placement regions removed: $regions"

# MACRO CLOCK PINS
# Taken off the clock net while the trees are built. The tree builder would
# otherwise give the memories a tree of their own, clocked well ahead of the
# registers that they talk to.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set terminal [$inst findITerm [get_property [get_property $pin liberty_port] name]]
    lappend macro_clock_pins [list $terminal [[$terminal getNet] getName]]
    $terminal disconnect
  }
}
puts "macro clock pins taken off: [llength $macro_clock_pins]"

# CLOCK TREES
# LVT buffers keep the insertion delay, and with it the derated part of the
# skew, short. Clock wires are priced as M5.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# A skew bound of 0 asks for no skew on purpose, so that timing repair keeps
# the tree as built and the port registers stay near the mean arrival.
set clock_max_skew 0
set clock_max_sink_slew 50            ;# ps at the slow corner
# Left to itself the builder made leaves of fewer registers, and up to 890
# buffers in a tree, against 660 with this bound.
set clock_leaf_sinks 40               ;# clock pins a leaf buffer drives at most
set_wire_rc -clock -layer M5

set core_clock_port clk

# GATES TOLD THEIR DELAY
# The tree builder balances a clock gate's clock pin as if its registers sat
# there. Each gate is therefore given a latency of minus its own delay to its
# registers, which the tree builder builds into the tree as skew and then
# removes (see the layout hooks): the gate is clocked that much ahead, and its
# registers come with the ungated ones. The first tree takes the planned gate
# delay for every gate, and each later tree the delays that the one before it
# measured, since the branch that the builder puts behind a gate shows only
# once it is built.
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
set_clock_latency -$gate_delay $gate_pins

# Clock pins of the registers behind a gate, through the builder's buffers
proc gated_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend sinks [sta::db_to_sta_pin $iterm]
      } else {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Each pass builds the tree anew. The trees get no non-default rule. Its DEF
# section names every layer of the reduced stack and no other, and a reader
# with the kit's own LEF, which still has M8 and M9, refuses the whole DEF for it.
for {set pass 1} {$pass <= $clock_tree_passes} {incr pass} {
  build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_sink_slew \
    -sink_clustering_size $clock_leaf_sinks
  unset_clock_latency $gate_pins
  estimate_parasitics -placement
  set gated {}
  set delays {}
  foreach pin $gate_pins {
    set gate [[sta::sta_to_db_pin $pin] getInst]
    set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
    lappend gated {*}$sinks
    lappend delays [expr {[mean_arrival $sinks] - [get_property $pin arrival_max_rise]}]
  }
  set all [all_registers -clock [get_clocks $core_clock_port] -clock_pins]
  puts [format "clock tree %d: gates %.1f ps ahead of their registers on average, registers behind gates %.1f ps, all %.1f ps" \
    $pass [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [mean_arrival $gated] [mean_arrival $all]]
  # Set after all are measured: a latency makes the timer start again.
  if {$pass < $clock_tree_passes} {
    foreach pin $gate_pins delay $delays {
      set_clock_latency [expr {-$delay}] $pin
    }
  }
}
report_cts

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pins, fed from the input
# net of a leaf buffer, so that it sits at the registers' depth in the tree. A
# memory's clock pins load a net more than a whole leaf of registers does, so a
# shared leaf would clock the memories late. Of the leaves within reach, the
# buffer takes the feed that clocks the macro nearest the registers' mean
# arrival, each tried in turn. Repair would resize the buffers, so they are
# kept from it.
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_feed_reach 30.0             ;# um from the macro clock pin

proc is_tree_cell {inst} {
  global clock_buffers clock_root_buffer
  set name [[$inst getMaster] getName]
  return [expr {[lsearch -exact [concat $clock_buffers $clock_root_buffer] $name] >= 0}]
}

proc drives_registers {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

# Leaf buffers of a clock whose own input net drives no register, so that a
# buffer fed from that net sits at the registers' depth in the tree
proc leaf_drivers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_tree_cell $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {[drives_registers $output] && ![drives_registers $net]} {
        lappend leaves $inst
      }
      lappend pending $output
    }
  }
  return $leaves
}

proc mean_register_arrival {port_name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] ne $port_name} {
        continue
      }
      set total 0.0
      set pins [all_registers -clock $clock -clock_pins]
      foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
      }
      return [expr {$total / [llength $pins]}]
    }
  }
  error "no clock has its source at $port_name"
}

estimate_parasitics -placement
set macro_buffers 0
foreach inst_name [lsort -unique [lmap entry $macro_clock_pins {[[lindex $entry 0] getInst] getName}]] {
  set inst [$block findInst $inst_name]
  set terminals {}
  foreach entry $macro_clock_pins {
    lassign $entry terminal root_name
    if {[$terminal getInst] eq $inst} {
      lappend terminals $terminal
    }
  }
  set target [mean_register_arrival $root_name]
  lassign [[lindex $terminals 0] getAvgXY] found pin_x pin_y
  set candidates {}
  foreach leaf [leaf_drivers [$block findNet $root_name]] {
    set box [$leaf getBBox]
    set distance [expr {(abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)) / double($dbu)}]
    lappend candidates [list $leaf $distance]
  }
  if {[llength $candidates] == 0} {
    error "no leaf buffer of $root_name for $inst_name"
  }
  set nearest [lindex [lsort -real -index 1 $candidates] 0]
  set trials [list $nearest]
  foreach candidate $candidates {
    if {[lindex $candidate 1] <= $macro_feed_reach && $candidate ne $nearest} {
      lappend trials $candidate
    }
  }
  set load_pins {}
  foreach terminal $terminals {
    $terminal connect [[[lindex $nearest 0] findITerm A] getNet]
    lappend load_pins "$inst_name/[[$terminal getMTerm] getName]"
  }
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $load_pins \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name macro_clock -net_name macro_clock]
  set buffer_input [[$block findInst [get_full_name $buffer]] findITerm A]
  set best ""
  foreach candidate $trials {
    lassign $candidate leaf distance
    $buffer_input disconnect
    $buffer_input connect [[$leaf findITerm A] getNet]
    estimate_parasitics -placement
    set arrival [tcl::mathfunc::max {*}[lmap pin $load_pins {get_property [get_pins $pin] arrival_max_rise}]]
    set offset [expr {abs($arrival - $target)}]
    if {$best eq "" || $offset < $best_offset} {
      set best $leaf
      set best_distance $distance
      set best_offset $offset
    }
  }
  set feed [[$best findITerm A] getNet]
  $buffer_input disconnect
  $buffer_input connect $feed
  set buffer_output [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  $buffer_output setSigType CLOCK
  set_dont_touch $buffer
  set_dont_touch [get_nets [$buffer_output getName]]
  incr macro_buffers
  puts [format "%s: own buffer fed from %s, leaf %.1f um away, %d feeds tried, clocked %.1f ps from the mean of %.1f ps" \
    $inst_name [$feed getName] $best_distance [llength $trials] $best_offset $target]
}
puts "macro clock buffers: $macro_buffers"

# REGISTER CLOCK DELAY
# The tester drives clk and cfg_clk from one shift clock, and the shift mode
# times the paths between the two trees. The register clock's small tree is
# delayed at its root by a chain of buffers until its registers are clocked
# with the core clock's, each buffer added while it brings the two nearer.
set register_clock_port cfg_clk
set delay_buffer BUFx2_ASAP7_75t_L
set register_root [[$block findBTerm $register_clock_port] getNet]
estimate_parasitics -placement
set gap [expr {[mean_register_arrival $core_clock_port] - [mean_register_arrival $register_clock_port]}]
set delay_buffers 0
set step 0.0
while {$gap > $step / 2} {
  set buffer [insert_buffer -buffer_cell $delay_buffer -net [$register_root getName] \
    -buffer_name register_clock_delay -net_name register_clock_delay]
  set_dont_touch $buffer
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  incr delay_buffers
  estimate_parasitics -placement
  set last_gap $gap
  set gap [expr {[mean_register_arrival $core_clock_port] - [mean_register_arrival $register_clock_port]}]
  set step [expr {$last_gap - $gap}]
  if {$step <= 0} {
    error "a delay buffer on $register_clock_port did not delay its registers"
  }
}
puts [format "%s delayed by %d buffers, %.1f ps from %s at its registers" \
  $register_clock_port $delay_buffers $gap $core_clock_port]

# SCAN CHAINS ALONG THE TREE
# The placement stitched the chains by location, before the tree existed, so
# most links joined flops of different leaf buffers and hold repair buffered
# them. They are stitched again here, before repair, with the flops of each
# leaf buffer kept together and, under it, those of each clock gate.

# Leaf net of a clock net: the output of the first driver above it that is not
# a clock gate. Also the clock port at the root.
proc clock_leaf {net} {
  set leaf ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      if {$leaf eq ""} {
        set leaf $net
      }
      return [list $leaf [[lindex $bterms 0] getName]]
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
    if {[$driver findITerm GCLK] ne "NULL"} {
      set input [$driver findITerm CLK]
    } else {
      if {$leaf eq ""} {
        set leaf $net
      }
      set input [$driver getFirstInput]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "clock net [$net getName] leads to no port"
}

set leaf_of [dict create]
set leaf_flops [dict create]
set leaf_port [dict create]
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"
      || [string match $sync_first_stage [$inst getName]]} {
    continue
  }
  set gate [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_of $gate]} {
    dict set leaf_of $gate [clock_leaf $gate]
  }
  lassign [dict get $leaf_of $gate] leaf port
  lassign [$inst getLocation] x y
  dict lappend leaf_flops $leaf [list $inst $port $gate $x $y]
  dict set leaf_port $leaf $port
  incr scan_flop_count
}

# Flops of a list of leaves in the given direction of y: leaf by leaf, and
# inside a leaf gate by gate
proc leaf_order {leaves direction} {
  global leaf_flops
  set order {}
  foreach leaf [lsort -real $direction -index 3 $leaves] {
    set gates [dict create]
    foreach flop [dict get $leaf_flops [lindex $leaf 0]] {
      dict lappend gates [lindex $flop 2] $flop
    }
    set gate_order {}
    dict for {gate flops} $gates {
      set sum_y 0.0
      foreach flop $flops {
        set sum_y [expr {$sum_y + [lindex $flop 4]}]
      }
      lappend gate_order [list [expr {$sum_y / [llength $flops]}] [lsort -integer $direction -index 4 $flops]]
    }
    foreach entry [lsort -real $direction -index 0 $gate_order] {
      lappend order {*}[lindex $entry 1]
    }
  }
  return $order
}

set register_leaves {}
set core_leaves {}
dict for {leaf flops} $leaf_flops {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    set sum_x [expr {$sum_x + [lindex $flop 3]}]
    set sum_y [expr {$sum_y + [lindex $flop 4]}]
  }
  set count [llength $flops]
  set entry [list $leaf $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  if {[dict get $leaf_port $leaf] eq $core_clock_port} {
    lappend core_leaves $entry
  } else {
    lappend register_leaves $entry
  }
}

# The register clock's flops head the first chain to which the placement
# gave a lockup latch. That latch is kept, and the others are removed below.
set register_chain $scan_chains
foreach inst [$block getInsts] {
  if {[regexp {^scan_lockup_(\d+)$} [$inst getName] -> chain]} {
    set register_chain [expr {min($register_chain, $chain)}]
  }
}
if {$register_chain == $scan_chains} {
  set register_chain 0
}
set head [expr {$register_chain * $scan_flop_count / $scan_chains}]
set register_count [tcl::mathop::+ 0 {*}[lmap leaf $register_leaves {lindex $leaf 1}]]

# Core leaves are cut into twice as many strips as chains, by x and of about
# equal count with the register block counted in. Each chain climbs one strip
# and comes back down the next, so that its ends lie near the south edge with
# the scan ports.
set strip_count [expr {2 * $scan_chains}]
set strips [lrepeat $strip_count {}]
set counted 0
foreach leaf [lsort -real -index 2 $core_leaves] {
  if {$counted >= $head && $register_count > 0} {
    incr counted $register_count
    set register_count 0
  }
  set count [lindex $leaf 1]
  set strip [expr {min($strip_count - 1, int(($counted + $count / 2.0) * $strip_count / $scan_flop_count))}]
  lset strips $strip [concat [lindex $strips $strip] [list $leaf]]
  incr counted $count
}
set core_order {}
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set direction [expr {$strip % 2 == 0 ? "-increasing" : "-decreasing"}]
  lappend core_order {*}[leaf_order [lindex $strips $strip] $direction]
}
set order [concat [lrange $core_order 0 $head-1] [leaf_order $register_leaves -increasing] \
  [lrange $core_order $head end]]

# A synchronizer's first stage takes its source's value at the last shift
# edge, and the tester sets that value through the flop after the source on
# the chain. A second stage or a core reset register there would tie the two,
# so that a load could not hold the core in reset with the handshake quiet,
# and it moves one place on.
set second_stages {}
set first_stage_sources {}
foreach inst [$block getInsts] {
  if {![string match $sync_first_stage [$inst getName]] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver getFirstInput] getNet]
  }
  if {$driver ne ""} {
    lappend first_stage_sources [$driver getName]
  }
  set pending [list [[$inst getFirstOutput] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        lappend pending [[$load getFirstOutput] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend second_stages [$load getName]
      }
    }
  }
}
for {set index 0} {$index < [llength $order] - 1} {incr index} {
  set next_name [[lindex $order $index+1 0] getName]
  if {[[lindex $order $index 0] getName] in $first_stage_sources
      && ($next_name in $second_stages || [regexp {^rst_\w+_n\$} $next_name])} {
    if {$index + 2 < [llength $order]} {
      set order [lreplace $order $index+1 $index+2 [lindex $order $index+2] [lindex $order $index+1]]
    } else {
      set order [lreplace $order $index $index+1 [lindex $order $index+1] [lindex $order $index]]
    }
  }
}

# Chains of equal length, within one flop
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $scan_flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $scan_flop_count / $scan_chains - 1}]
  lappend chains [lrange $order $first $last]
}

# Scan input of each chain: the net that reaches the scan pin of its first
# member, past the port's own buffer
proc chain_head {net} {
  global lockup_master
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
        return $net
      }
      set next [[$inst getFirstOutput] getNet]
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "no scan pin behind port net [$net getName]"
}

set heads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [chain_head [[$block findBTerm "${scan_in_port}\[$chain\]"] getNet]]
}

# Old links off
set old_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    set iterm [$inst findITerm SI]
  } elseif {[string match scan_lockup_* $name]} {
    set iterm [$inst findITerm D]
    lappend old_nets [[[$inst findITerm CLK] getNet] getName]
    [$inst findITerm CLK] disconnect
  } else {
    continue
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# New links
set lockup [[ord::get_db] findMaster $lockup_master]
set chain_file [open $build_dir/scan_chains.csv w]
puts $chain_file "chain,position,instance,clock"
set lockups {}
set new_cells 0
set leaf_links 0
set gate_links 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [lindex $heads $chain]
  set previous_port ""
  set previous_leaf ""
  set previous_gate ""
  set position 0
  foreach member [lindex $chains $chain] {
    lassign $member inst port gate x y
    set leaf [lindex [dict get $leaf_of $gate] 0]

    # A lockup latch beside the launching flop, on its leaf net, which is
    # transparent while that clock is low
    if {$previous_port ne "" && $port ne $previous_port} {
      if {[lsearch $lockups $chain] >= 0} {
        error "chain $chain changes clock twice"
      }
      set latch [$block findInst "scan_lockup_$chain"]
      if {$latch eq "NULL"} {
        set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
        [$latch findITerm Q] connect [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        set new_cells 1
      }
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_leaf
      $latch setLocation {*}$previous_location
      $latch setPlacementStatus PLACED

      # Repair would size the latch up for its wire to the next leaf, and the
      # chain check holds it to the lockup master.
      set_dont_touch [get_cells [$latch getName]]
      set previous [[$latch findITerm Q] getNet]
      lappend lockups $chain
      puts $chain_file "$chain,$position,[$latch getName],$previous_port"
      incr position
    } elseif {$previous_leaf ne ""} {
      incr leaf_links [expr {$leaf ne $previous_leaf}]
      incr gate_links [expr {$gate ne $previous_gate}]
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_port $port
    set previous_leaf $leaf
    set previous_gate $gate
    set previous_location [list $x $y]
    puts $chain_file "$chain,$position,[$inst getName],$port"
    incr position
  }

  # Repair at placement may have moved functional loads of the old last flop
  # onto the chain's output buffer, or taken that buffer out. The port's own
  # driver therefore takes the chain's end, and the old output buffer stays
  # on its flop while anything reads it.
  set port_net [[$block findBTerm "${scan_out_port}\[$chain\]"] getNet]
  set port_driver ""
  set port_loads 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr port_loads
    }
  }
  if {$port_driver eq ""} {
    error "no driver of ${scan_out_port}\[$chain\]"
  }
  if {$port_loads == 0} {
    set old_input [[$port_driver getFirstInput] getNet]
    [$port_driver getFirstInput] connect $previous
    if {$old_input ne "NULL"} {
      lappend old_nets [$old_input getName]
    }
  } else {
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$block findBTerm "${scan_out_port}\[$chain\]"] connect $out_net
    set out_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_port_buffer_$chain"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    $out_buffer setLocation {*}[$port_driver getLocation]
    $out_buffer setPlacementStatus PLACED
    set new_cells 1
  }
}
close $chain_file
if {$new_cells} {
  global_connect
}

# Latches of the placed chains that no chain needs now
foreach latch [$block getInsts] {
  if {[string match scan_lockup_* [$latch getName]] && [[$latch findITerm D] getNet] eq "NULL"} {
    set output [[$latch findITerm Q] getNet]
    odb::dbInst_destroy $latch
    odb::dbNet_destroy $output
  }
}

# Buffers that served only old links, and tree buffers that clocked only the
# latches that were moved or removed
set removed 0
while {[llength $old_nets] > 0} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver getFirstInput] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend old_nets [$input getName]
  incr removed
}

set lengths [lmap members $chains {llength $members}]
set links [expr {$scan_flop_count - $scan_chains - [llength $lockups]}]
puts "scan restitch: [dict size $leaf_flops] leaf nets, [dict size $leaf_of] clock gate nets"
puts "scan restitch: $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [llength $lockups] lockup latches, $removed buffers removed"
puts "scan restitch: $links links between flops, $leaf_links across leaves, $gate_links across clock gate nets"

# SCAN ENABLE
# The placement gave scan_en a buffer tree. A port that still drives many pins
# means that the tree was lost.
set scan_enable_max_fanout 8
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set scan_enable_loads [llength [$scan_enable_net getITerms]]
puts "scan_en port net drives $scan_enable_loads pins"
if {$scan_enable_loads > $scan_enable_max_fanout} {
  error "scan_en drives $scan_enable_loads pins from its port, over $scan_enable_max_fanout"
}

save_stage 8_tree
