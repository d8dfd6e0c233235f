source [file join [file dirname [info script]] settings.tcl]
open_stage 5_global

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK OF EACH SCAN FLOP
# Follows the clock pin back through gates and buffers to its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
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

# SCAN FLOPS
# Repair during placement may have resized a scan flop, so any cell with a
# scan input counts.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $port $x $y]
}
set flop_count [llength $flops]
puts "scan stitch: $flop_count scan flops"

# CHAIN ORDER
# The flops are cut into twice as many strips as chains, by x and of equal
# count. Each chain runs north through one strip and back south through the
# next, so both its ends lie near the south edge where the scan ports are.
set flops [lsort -integer -index 2 $flops]
set strip_count [expr {2 * $scan_chains}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members {}
  foreach strip [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
    set first [expr {$strip * $flop_count / $strip_count}]
    set last [expr {($strip + 1) * $flop_count / $strip_count - 1}]
    set part [lsort -integer -index 3 [lrange $flops $first $last]]
    if {$strip % 2 == 1} {
      set part [lreverse $part]
    }
    lappend members {*}$part
  }

  # Flops of the register clock go first, so a chain changes clock at most once.
  set register_side [lsearch -all -inline -not -exact -index 1 $members clk]
  set core_side [lsearch -all -inline -exact -index 1 $members clk]
  lappend chains [concat $register_side $core_side]
}

# STITCHING
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net for port $scan_enable_port"
}
set lockup [$db findMaster $lockup_master]
set buffer [$db findMaster $scan_out_buffer]
set chain_file [open $build_dir/scan_chains_placed.csv w]
puts $chain_file "chain,position,instance,clock"
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [$block findNet "${scan_in_port}\[$chain\]"]
  if {$previous eq "NULL"} {
    error "no net for port ${scan_in_port}\[$chain\]"
  }
  set previous_port ""
  set position 0
  foreach member [lindex $chains $chain] {
    lassign $member inst port x y

    # A lockup latch on the launching clock, transparent while it is low
    if {$previous_port ne "" && $port ne $previous_port} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
      set latch_out [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [$block findNet $previous_port]
      [$latch findITerm Q] connect $latch_out
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous $latch_out
      incr lockups
      puts $chain_file "$chain,$position,[$latch getName],$previous_port"
      incr position
    }
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
    set previous_port $port
    puts $chain_file "$chain,$position,[$inst getName],$port"
    incr position
  }

  # Scan output, buffered off the last flop's functional net
  set out_net [$block findNet "${scan_out_port}\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old_driver [$iterm getInst]
      odb::dbInst_destroy $old_driver
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED
}
close $chain_file

# CONSTANTS LEFT WITHOUT LOADS
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
global_connect

set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "scan stitch: $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"

save_stage 6_stitch
