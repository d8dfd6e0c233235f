source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set source_sdc $::env(VIEW_SOURCE_SDC)
set corner $::env(VIEW_CORNER)
set output_file $::env(VIEW_OUTPUT)

# REFERENCE PINS
# Each answer of at_mean_arrival is kept as the constraints are read. The
# procedure file that defines it is read from inside the constraints, so it is
# wrapped as soon as a sourced file has defined it.
set answers {}
proc keep_answers {args} {
  if {[info procs ::at_mean_arrival] eq ""} {
    return
  }
  if {[string match "*signoff_mean_arrival*" [info body ::at_mean_arrival]]} {
    return
  }
  if {[info procs ::signoff_mean_arrival] ne ""} {
    rename ::signoff_mean_arrival {}
  }
  rename ::at_mean_arrival ::signoff_mean_arrival
  proc ::at_mean_arrival {clock} {
    set words [signoff_mean_arrival $clock]
    dict set ::answers $clock $words
    return $words
  }
}
trace add execution source leave keep_answers

# LAYOUT AT ONE CORNER
# Read as sign-off reads it, one corner a session, because the reference pin
# is the register nearest the mean clock arrival at every corner loaded.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach liberty $::env(VIEW_LIB_FILES) {
  read_liberty $liberty
}
read_def $build_dir/final.def
read_spef $build_dir/final_$corner.spef
set ::clock_tree_built 1
read_sdc $source_sdc
trace remove execution source leave keep_answers

# OBJECT QUERIES
# The constraints are run a second time in an interpreter of their own, in
# which every constraint command writes itself out and every query stands for
# its own text, so that patterns stay as written.
set queries {}
proc query_text {command args} {
  global queries
  set text "\[[list $command {*}$args]\]"
  dict set queries $text 1
  return $text
}

# REFERENCE PIN NAMES
set reference_pins {}
proc reference_words {clock} {
  global answers reference_pins
  if {![dict exists $answers $clock]} {
    error "the constraints did not ask at_mean_arrival for $clock"
  }
  set words [dict get $answers $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "at_mean_arrival $clock gave no reference pin: the views need the built clock tree"
  }
  set name [get_full_name [lindex $words $index+1]]
  if {[llength [get_pins $name]] != 1} {
    error "reference pin $name of $clock does not name exactly one pin"
  }
  dict set reference_pins $clock $name
  lset words $index+1 [query_text get_pins $name]
  return $words
}

# WRITTEN LINES
# Comments and blank lines of each source file are carried over up to the
# statement that writes a line, and code that writes nothing is left out.
set lines {}
set file_lines {}
set cursor {}
proc emit {locations command words} {
  global lines file_lines cursor queries
  foreach location $locations {
    lassign $location file line
    if {![dict exists $file_lines $file]} {
      set channel [open $file]
      dict set file_lines $file [split [read $channel] \n]
      close $channel
      dict set cursor $file 0
    }
    for {set number [expr {[dict get $cursor $file] + 1}]} {$number < $line} {incr number} {
      set text [string trimright [lindex [dict get $file_lines $file] $number-1]]
      if {$text eq "" && ([llength $lines] == 0 || [lindex $lines end] eq "")} {
        continue
      }
      if {$text eq "" || [string match "#*" [string trimleft $text]]} {
        lappend lines $text
      }
    }
    dict set cursor $file [expr {max([dict get $cursor $file], $line)}]
  }
  set text $command
  foreach word $words {
    if {[dict exists $queries $word]} {
      append text " $word"
    } elseif {[string first "\[get_" $word] >= 0 || [string first "\[all_" $word] >= 0} {
      error "$command: argument '$word' holds a query that cannot be written out"
    } else {
      append text " [list $word]"
    }
  }
  lappend lines $text
}

# CONSTRAINT INTERPRETER
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_gating_check
  set_case_analysis set_input_delay set_output_delay set_driving_cell set_load
  set_input_transition set_timing_derate set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
  set_max_fanout group_path
}
set query_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}
set expander [interp create]
foreach command $query_commands {
  interp alias $expander $command {} query_text $command
}
interp alias $expander emit {} emit
interp alias $expander at_mean_arrival {} reference_words
$expander eval [list set ::clock_tree_built 1]
$expander eval [list set sdc_commands $sdc_commands]
$expander eval [list set constraint_folder [file normalize [file dirname $source_sdc]]]
$expander eval {
  # Statements of the constraint files themselves, not of their procs
  proc source_location {} {
    global constraint_folder
    set locations {}
    for {set level 1} {$level < [info frame]} {incr level} {
      set frame [info frame $level]
      if {[dict get $frame type] ne "source"} {
        continue
      }
      set file [file normalize [dict get $frame file]]
      set inside [expr {[dict exists $frame proc] ? [dict get $frame proc] : "::source"}]
      if {[file dirname $file] eq $constraint_folder && $inside eq "::source"} {
        lappend locations [list $file [dict get $frame line]]
      }
    }
    return $locations
  }
  foreach command $sdc_commands {
    proc $command {args} "emit \[source_location\] $command \$args"
  }

  # The sign-off procedures are not read. Its at_mean_arrival is answered from
  # the layout session, and any other of its procs stops the run.
  rename source source_file
  proc source {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp {proc\s+at_mean_arrival\s} $text]} {
      return
    }
    uplevel 1 [list source_file $file]
  }
}
$expander eval [list source $source_sdc]
interp delete $expander

# OUTPUT
file mkdir [file dirname $output_file]
set channel [open $output_file w]
puts $channel "# Generated by flow/view_sdc.tcl from $source_sdc on the final layout at $corner. Do not edit."
puts $channel "# Port budgets count from these register clock pins, the nearest to the mean"
puts $channel "# clock arrival at $corner:"
dict for {clock name} $reference_pins {
  puts $channel "#   $clock $name"
}
puts $channel ""
puts $channel "set_units -time ps -capacitance fF"
puts $channel ""
puts $channel [join $lines \n]
close $channel
puts "wrote $output_file: [llength $lines] lines, reference pins $reference_pins"
