set out_dir $::env(PROBE_DIR)
file mkdir $out_dir

foreach lef $::env(PROBE_LEFS) {
    read_lef $lef
}
read_def $::env(PROBE_DEF)

# LONGEST NET OF EACH LAYER

# Routed lengths by layer come from the DEF, one statement of the NETS
# section at a time. A net counts for a layer when three quarters of its routed
# length lie on it.
proc count_net {name lengths} {
    upvar longest longest
    set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    dict for {layer length} $lengths {
        if {$layer in {M2 M3 M4 M5 M6 M7} && $length >= 0.75 * $total
                && (![dict exists $longest $layer] || $length > [lindex [dict get $longest $layer] 1])} {
            dict set longest $layer [list $name $length $total]
        }
    }
}

set longest {}
set channel [open $::env(PROBE_DEF) r]
set in_nets 0
set name ""
while {[gets $channel line] >= 0} {
    if {!$in_nets} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> micron
        set in_nets [regexp {^NETS\s} $line]
        continue
    }
    if {[regexp {^END NETS} $line]} {
        break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> next_name]} {
        if {$name ne ""} {
            count_net $name $lengths
        }
        set name $next_name
        set lengths {}
        continue
    }
    if {![regexp {(?:ROUTED|NEW)\s+(M\d+)\s+(.*)$} $line -> layer rest]} {
        continue
    }
    set previous {}
    regsub -all {RECT\s*\([^)]*\)} $rest "" rest
    foreach point [regexp -all -inline {\([^)]*\)} $rest] {
        lassign [string trim $point "() "] x y
        if {$previous ne ""} {
            lassign $previous last_x last_y
            if {$x eq "*"} { set x $last_x }
            if {$y eq "*"} { set y $last_y }
            dict incr lengths $layer [expr {abs($x - $last_x) + abs($y - $last_y)}]
        }
        set previous [list $x $y]
    }
}
if {$name ne ""} {
    count_net $name $lengths
}
close $channel

# EXTRACTION

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PROBE_RULES)
write_spef [file join $out_dir layout.spef]

# SPEF TOTALS

set channel [open [file join $out_dir layout.spef] r]
set names {}
set caps {}
set section ""
set block_total 0.0
while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $fields 0] {
        "\*NAME_MAP" { set section names; continue }
        "\*D_NET" {
            set net [lindex $fields 1]
            if {[dict exists $names $net]} {
                set net [dict get $names $net]
            }
            set block_total [expr {$block_total + [lindex $fields 2]}]
            dict set caps $net [list [lindex $fields 2] 0.0]
            continue
        }
        "\*CAP" { set section cap; continue }
        "\*RES" - "\*CONN" - "\*END" - "\*PORTS" { set section ""; continue }
    }
    if {$section eq "names" && [llength $fields] == 2} {
        dict set names [lindex $fields 0] [string map {\\ ""} [lindex $fields 1]]
    } elseif {$section eq "cap" && [llength $fields] == 4} {
        lassign [dict get $caps $net] total coupling
        dict set caps $net [list $total [expr {$coupling + [lindex $fields 3]}]]
    }
}
close $channel

puts [format "block total %.1f pF over %d nets" $block_total [dict size $caps]]
puts [format "%-5s %-40s %9s %9s %9s %9s %10s" layer net on_layer_um wire_um total_fF cc_fF fF_per_um]
dict for {layer found} [lsort -stride 2 -index 0 $longest] {
    lassign $found name length wire_length
    set key [string map {\\ ""} $name]
    lassign [dict get $caps $key] total coupling
    puts [format "%-5s %-40s %9.2f %9.2f %9.3f %9.3f %10.4f" $layer $name \
        [expr {double($length) / $micron}] [expr {double($wire_length) / $micron}] \
        [expr {1000 * $total}] [expr {1000 * $coupling}] [expr {1000 * $total * $micron / $wire_length}]]
}
