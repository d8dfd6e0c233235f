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
# The platform's bars and the flops without a scan twin. The bars also catch
# the HB delay cells, which hold repair needs, so those are freed.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
unset_dont_use {HB*}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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
set_wire_rc -clock -layer M5

# The trees get no non-default rule. Its DEF section names every layer of the
# reduced stack and no other, and a reader with the kit's own LEF, which still
# has M8 and M9, refuses the whole DEF for it.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -no_inverters -apply_ndr none
report_cts

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pins, fed from the input
# net of a nearby leaf buffer whose output is clocked nearest the registers'
# mean arrival. A memory's clock pins load a net more than a whole leaf of
# registers does, so a shared leaf would clock the memories late. Repair would
# resize the buffers, so they are kept from it.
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
    set arrival [get_property [get_pins [$leaf getName]/Y] arrival_max_rise]
    lappend candidates [list $leaf $distance [expr {abs($arrival - $target)}]]
  }
  if {[llength $candidates] == 0} {
    error "no leaf buffer of $root_name for $inst_name"
  }
  set best ""
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate leaf distance offset
    if {$best eq ""} {
      lassign $candidate best best_distance best_offset
      continue
    }
    if {$distance <= $macro_feed_reach && $offset < $best_offset} {
      lassign $candidate best best_distance best_offset
    }
  }
  set feed [[$best findITerm A] getNet]
  set load_pins {}
  foreach terminal $terminals {
    $terminal connect $feed
    lappend load_pins "$inst_name/[[$terminal getMTerm] getName]"
  }
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $load_pins \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name macro_clock -net_name macro_clock]
  set buffer_output [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  $buffer_output setSigType CLOCK
  set_dont_touch $buffer
  set_dont_touch [get_nets [$buffer_output getName]]
  incr macro_buffers
  puts [format "%s: own buffer fed from %s, leaf %.1f um away clocked %.1f ps from the mean of %.1f ps" \
    $inst_name [$feed getName] $best_distance $best_offset $target]
}
puts "macro clock buffers: $macro_buffers"

# REGISTER CLOCK DELAY
# The tester drives clk and cfg_clk from one shift clock, and the shift mode
# times the paths between the two trees. The register clock's small tree is
# delayed at its root by a chain of buffers until its registers are clocked
# with the core clock's, each buffer added while it brings the two nearer.
set register_clock_port cfg_clk
set core_clock_port clk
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

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean arrival at the registers, which only the
# built tree gives.
set ::clock_tree_built 1
read_scene_constraints
estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
set setup_margin 10                   ;# ps, for the routed wires
set hold_margin 10                    ;# ps, for extraction and the fast corner
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TIMING AFTER THE TREE
report_clock_skew
report_clock_skew -hold
report_clock_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 8_cts
