source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] extract_stage.tcl]
set_thread_count $thread_count

foreach liberty [concat $liberty_files $::env(FAST_LIB_FILES)] {
  read_liberty $liberty
}
read_db $build_dir/$::env(FINAL_SOURCE).odb
source $layer_rc_file

# FINAL DATABASE
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $build_dir/final.v

# PARASITICS
# The stack has one set of extraction rules, so every corner's SPEF comes
# from the same extraction.
extract_stage final $build_dir/final_SS.spef
foreach name {TT FF} {
  file copy -force $build_dir/final_SS.spef $build_dir/final_$name.spef
}

# SCENES
# Each mode at each corner is timed from its own reading of the mode's
# constraints and that corner's SPEF, as sign-off does. The functional mode
# holds scan_en low here.
set ::clock_tree_built 1
set ::scan_enable_free 0
set scenes {}
foreach {corner name libraries} [list slow SS $liberty_files fast FF $::env(FAST_LIB_FILES)] {
  read_spef -name $name $build_dir/final_$name.spef
  foreach {mode constraints} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
    set_mode ${mode}_$corner
    define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libraries -spef $name
    read_sdc -mode ${mode}_$corner $constraints
    lappend scenes ${mode}_$corner
  }
}

# FINAL TIMING
# Worst and total negative slack of each scene, setup and hold
proc scene_slack {scene delay} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list [sta::worst_slack -$delay -scene $scene] $total]
}

foreach scene $scenes {
  lassign [scene_slack $scene max] setup_worst setup_total
  lassign [scene_slack $scene min] hold_worst hold_total
  puts [format "timing %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $scene $setup_worst $setup_total $hold_worst $hold_total]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_clock_skew -hold
report_design_area
