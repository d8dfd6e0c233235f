source [file join [file dirname [info script]] settings.tcl]
open_stage 3_pins

set block [ord::get_db_block]
array set scan_twin $scan_pairs

# SWAP TO SCAN FLOPS
# The twin takes the plain flop's name, place, group and nets. Scan enable and
# scan data stay open until the chains are stitched after global placement.
set swapped 0
set kept {}
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {![info exists scan_twin($master_name)]} {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
      lappend missing "$name ($master_name)"
    }
    continue
  }
  if {[string match $sync_first_stage $name]} {
    lappend kept $name
    continue
  }
  set twin [[ord::get_db] findMaster $scan_twin($master_name)]
  set scan_inst [odb::dbInst_create $block $twin "${name}.scan_twin"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the clock gates that it adds low. Shift
# must clock every scan flop, so each gate's test enable goes to scan_en.
set scan_enable [$block findNet $scan_enable_port]
set opened 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {[$inst findITerm GCLK] eq "NULL" || $test_enable eq "NULL"} {
    continue
  }
  set net [$test_enable getNet]
  set tied [expr {$net eq "NULL"}]
  if {!$tied} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$tied} {
    $test_enable connect $scan_enable
    incr opened
  }
}
puts "scan swap: $opened clock gates now take $scan_enable_port"
global_connect

puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
foreach name $kept {
  puts "  kept $name"
}
if {[llength $missing] > 0} {
  foreach name [lrange $missing 0 19] {
    puts "  no scan twin: $name"
  }
  error "[llength $missing] flops have no scan twin"
}

save_stage 4_scan
