source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

# ONE MODE AT ONE CORNER
# Each runs in a session of its own, with the parasitics that sign-off
# extracted where they exist, and the mode's constraints read as sign-off
# reads them.
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set spef_file $::env(PATHS_SPEF)
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
if {![file exists $spef_file]} {
  error "no parasitics at $spef_file"
}
foreach liberty $::env(PATHS_LIB_FILES) {
  read_liberty $liberty
}
read_db $build_dir/final.odb
read_spef $spef_file
set ::clock_tree_built 1
source $::env(PATHS_SDC)
puts "paths: $mode mode at $corner, $check, parasitics from $spef_file"

# PATH SUMMARY
# Start, end, slack, the clock arrival at both registers, and the largest
# stage delays. A stage runs from one cell output to the next, so it holds
# the wire into the cell as well. The path's points begin at the launching
# output, so the first stage counts from the launching clock pin.
set stage_count 3
set report_file [open $::env(PATHS_REPORT) a]

# The clock pin that launches from a cell's output
proc launch_clock_pin {object} {
  if {[catch {get_property $object instance} cell]} {
    return ""
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock] && ![catch {get_timing_edges -from $pin -to $object} edges] &&
        [llength $edges] > 0} {
      return $pin
    }
  }
  return ""
}

# The capturing edge's arrival, early for setup and late for hold, or with
# a launch time given, the launching edge's, the later one that can launch
# by then, so that a latch or a falling-edge register counts from its edge
proc clock_arrival {pin {before ""}} {
  global delay
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  if {$before eq ""} {
    return [get_property $pin arrival_[expr {$delay eq "max" ? "min" : "max"}]_rise]
  }
  set found ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${delay}_$edge]
    if {[string is double -strict $arrival] && $arrival <= $before && ($found eq "" || $arrival > $found)} {
      set found $arrival
    }
  }
  return $found
}

proc stage_delays {path} {
  set stages {}
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  set last [clock_arrival [launch_clock_pin $first] [get_property [lindex $points 0] arrival]]
  if {$last eq ""} {
    set last [get_property [lindex $points 0] arrival]
    set points [lrange $points 1 end]
  }
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" && $point ne [lindex $points end]} {
      continue
    }
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {![catch {get_property [get_property $pin instance] ref_name} master]} {
      append name " ($master)"
    }
    lappend stages [list [expr {$arrival - $last}] $name]
    set last $arrival
  }
  return $stages
}

proc summary {label path budget} {
  global stage_count report_file check mode corner
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set lines [list [format "%-20s %s %s %s: slack %.1f ps" $label $mode $corner $check $slack]]
  set launch [get_property [lindex [get_property $path points] 0] arrival]
  set capture_pin [expr {[catch {get_property $path endpoint_clock_pin} pin] ? "" : $pin}]
  foreach {side object clock_pin before} [list start $start [launch_clock_pin $start] $launch \
      end $end $capture_pin ""] {
    set arrival [clock_arrival $clock_pin $before]
    if {$arrival ne ""} {
      set arrival [format "%.1f" $arrival]
    }
    lappend lines [format "    %-5s %s%s" $side [get_full_name $object] \
      [expr {$arrival eq "" ? "" : ", clock arrives at $arrival ps"}]]
  }
  if {$budget ne ""} {
    lappend lines "    budget $budget ps"
  }
  set largest [lrange [lsort -real -decreasing -index 0 [stage_delays $path]] 0 [expr {$stage_count - 1}]]
  foreach stage $largest {
    lassign $stage increment pin
    lappend lines [format "    stage %6.1f ps to %s" $increment $pin]
  }
  foreach line $lines {
    puts $line
    puts $report_file $line
  }
  sta::report_path_end $path
}

# The worst path among those that find_timing_paths gives, one for each
# group, or none
proc worst_path {args} {
  global delay
  if {[catch {find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args} paths]} {
    return ""
  }
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc report_worst {label budget args} {
  set path [worst_path {*}$args]
  if {$path eq ""} {
    puts "$label: no constrained path"
    return
  }
  summary $label $path $budget
}

# WORST PATH OF THE MODE
report_worst worst ""

# MEMORIES
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [get_cells [$inst getName]]
  }
}
if {[llength $memories] == 0} {
  error "no memory macro in the final database"
}
report_worst into_memory "" -to $memories
report_worst out_of_memory "" -from $memories

# PORT GROUPS
# Budgets as the functional constraints give them, to the mean clock
# arrival. The shift mode has one budget for every port.
if {$mode eq "func"} {
  set budgets {}
  set sdc [open $::env(PATHS_SDC)]
  foreach line [split [read $sdc] \n] {
    if {[regexp {^port_budget (input|output) \S+ (\d+) \[get_ports \{?([^\]\}]+)\}?\]} $line -> way budget patterns]} {
      foreach pattern $patterns {
        lappend budgets $way $pattern $budget
      }
    }
  }
  close $sdc

  set clock_ports [get_ports {clk cfg_clk}]
  foreach {group pattern} {requests req* releases rel* link_channels lnk* credits crd* responses rsp* register_port cfg*} {
    foreach {way direction} {input -from output -to} {
      set ports {}
      set budget ""
      foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] ne $way || [lsearch $clock_ports $port] >= 0} {
          continue
        }
        lappend ports $port
        foreach {budget_way budget_pattern value} $budgets {
          if {$budget_way eq $way && [string match $budget_pattern [get_full_name $port]]} {
            set budget $value
          }
        }
      }
      if {[llength $ports] > 0} {
        report_worst "${group}_$way" $budget $direction $ports
      }
    }
  }
}

# CLOCKED REGISTERS
# A register that no clock reaches has no check at all, so the count is
# printed beside the slack.
set registers [llength [all_registers -edge_triggered -clock_pins]]
set clocked 0
foreach clock [all_clocks] {
  incr clocked [llength [all_registers -clock $clock -edge_triggered -clock_pins]]
}
set line [format "clocked %s %s: %d of %d register clock pins" $mode $corner $clocked $registers]
puts $line
puts $report_file $line

# FLOW, SIGN-OFF AND THIS SESSION
# The flow's final stage times every scene in one session and prints a line
# for each. Sign-off gives its figures in ns.
set scene ${mode}_[expr {$corner eq "SS" ? "slow" : "fast"}]
set flow_figures {}
if {[file exists $::env(PATHS_FLOW_LOG)]} {
  set log [open $::env(PATHS_FLOW_LOG)]
  set text [read $log]
  close $log
  if {[regexp "timing $scene: setup WNS (\\S+) ps TNS \\S+ ps, hold WNS (\\S+) ps" $text -> setup hold]} {
    set flow_figures [list max $setup min $hold]
  }
}
set signoff_figures {}
if {[file exists $::env(PATHS_SIGNOFF_REPORT)]} {
  set report [open $::env(PATHS_SIGNOFF_REPORT)]
  set text [read $report]
  close $report
  foreach {kind name} {max setup min hold} {
    if {[regexp "\"${name}_slack_${mode}_${corner}_ns\": (\[-0-9.e\]+)" $text -> value]} {
      dict set signoff_figures $kind [expr {1000.0 * $value}]
    }
  }
}
foreach {kind name} {max setup min hold} {
  set here [sta::worst_slack -$kind]
  set flow [expr {[dict exists $flow_figures $kind] ? [format "%.1f ps" [dict get $flow_figures $kind]] : "none"}]
  set signoff [expr {[dict exists $signoff_figures $kind] ? [format "%.1f ps" [dict get $signoff_figures $kind]] : "none"}]
  set line [format "compare %s %s %s: flow %s, sign-off %s, this session %.1f ps" \
    $mode $corner $name $flow $signoff $here]
  if {$flow ne "none" && $signoff ne "none"} {
    append line [format ", flow less sign-off %+.1f ps" \
      [expr {[dict get $flow_figures $kind] - [dict get $signoff_figures $kind]}]]
  }
  puts $line
  puts $report_file $line
}
close $report_file
