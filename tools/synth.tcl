set top $::env(SYNTH_TOP)
set output_dir $::env(SYNTH_OUTPUT)
file mkdir $output_dir $output_dir/reports

set_thread_count 4

# LIBRARIES

# The first library sets the time unit (ps), so the memories, in ns, come last.
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}
foreach library $::env(SYNTH_MACRO_LIBERTY) {
    read_liberty $library
}
read_lef {*}$::env(SYNTH_LEF)
flow_source $::env(SYNTH_RC)

# Platform bars and every flop but DFFHQNx1..x3, which become SDFHx1..x3 once
# the floorplan is made.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4*
    DFFL*
    DFFASRHQNx1*
    DHL*
    DLL*
    ICG*
}
unset_dont_use $::env(SYNTH_CLOCK_GATE)

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# RULES

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_gates -where_needed
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# DESIGN

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $output_dir/stages
write_hints $output_dir/hints

# RESULTS

write_netlist $::env(SYNTH_NETLIST)
write_register_record $output_dir/reports/registers.tsv

report_results > $output_dir/reports/results.txt
report_cell_usage -flat > $output_dir/reports/cells.txt
report_checks -path_count 20 > $output_dir/reports/paths.txt
report_estimate -path_count 4 > $output_dir/reports/estimate.txt
report_check_types -violators > $output_dir/reports/checks.txt
report_self_check > $output_dir/reports/self_check.txt

# CELL SUMMARY

# Kinds by master name, and threshold flavour by its suffix
set kinds {
    TIE* tie
    BUF* buffer
    HB* buffer
    INV* inverter
    ICG* clock_gate
    DFF* register
    SDF* register
    DHL* latch
    DLL* latch
    fake* macro
}
set count [dict create]
foreach name {logic inverter buffer tie register latch clock_gate macro standard vt_R vt_L vt_SL} {
    dict set count $name 0
}
set standard_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set kind logic
    foreach {pattern name} $kinds {
        if {[string match $pattern $master]} {
            set kind $name
            break
        }
    }
    dict incr count $kind
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr count standard
        dict incr count vt_$flavour
        set standard_area [expr {$standard_area + [get_property $cell area]}]
    }
}

set summary [open $output_dir/reports/summary.txt w]
puts $summary "cells [llength [get_cells *]]"
foreach kind {logic inverter buffer tie register latch clock_gate macro} {
    puts $summary "$kind [dict get $count $kind]"
}
foreach flavour {R L SL} {
    set share [expr {100.0 * [dict get $count vt_$flavour] / [dict get $count standard]}]
    puts $summary [format "vt_%s_percent %.1f" $flavour $share]
}
puts $summary [format "standard_cell_area_um2 %.1f" $standard_area]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
close $summary
