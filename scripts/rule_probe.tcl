set tech_lef $::env(PROBE_TECH_LEF)
set rules $::env(PROBE_RULES)
set out_dir $::env(PROBE_DIR)
file mkdir $out_dir

# PATTERNS

# Layer: width, pitch and direction (1 horizontal) in nm, as the reduced stack's LEF gives them
set layers {
    2 {18 36 1}
    3 {18 36 0}
    4 {24 48 1}
    5 {24 48 0}
    6 {32 64 1}
    7 {32 64 0}
}
set run 100000
set cell 150000
set plate 4000

# Each probe is one victim net of length run in a cell of its own, far enough
# from the others that nothing couples across cells. The plates are ground
# planes on the layer below or above, the crossings ground lines on the layer
# above at four of its pitches.
set probes {}
foreach level [dict keys $layers] {
    set kinds {alone pair over}
    if {$level < 7} {
        lappend kinds under between cross
    }
    foreach kind $kinds {
        lappend probes [list $level $kind]
    }
}

set def_nets {}
set def_pins {}
set def_special {}
set index 0
foreach probe $probes {
    lassign $probe level kind
    lassign [dict get $layers $level] width pitch horizontal
    set x0 [expr {($index % 6) * $cell + 20000}]
    set y0 [expr {($index / 6) * $cell + 20000}]
    set name "m${level}_$kind"
    dict set probe_of $name $probe
    incr index

    set offsets {0}
    if {$kind eq "pair"} {
        lappend offsets [expr {-$pitch}] $pitch
    }
    foreach offset $offsets {
        set net [expr {$offset == 0 ? $name : "${name}_[expr {$offset < 0 ? "low" : "high"}]"}]
        if {$horizontal} {
            set start [list $x0 [expr {$y0 + $offset}]]
            set shape "( [join $start " "] ) ( [expr {$x0 + $run}] * )"
        } else {
            set start [list [expr {$x0 + $offset}] $y0]
            set shape "( [join $start " "] ) ( * [expr {$y0 + $run}] )"
        }
        set half [expr {$width / 2}]
        lappend def_pins "- $net + NET $net + DIRECTION INPUT + USE SIGNAL\n  + LAYER M$level ( -$half -$half ) ( $half $half ) + PLACED ( [join $start " "] ) N ;"
        lappend def_nets "- $net ( PIN $net ) + USE SIGNAL\n  + ROUTED M$level $shape ;"
    }

    set plates {}
    if {$kind in {over between}} {
        lappend plates [expr {$level - 1}]
    }
    if {$kind in {under between}} {
        lappend plates [expr {$level + 1}]
    }
    foreach plate_level $plates {
        if {$horizontal} {
            lappend def_special "NEW M$plate_level $plate ( [expr {$x0 - 2000}] $y0 ) ( [expr {$x0 + $run + 2000}] $y0 )"
        } else {
            lappend def_special "NEW M$plate_level $plate ( $x0 [expr {$y0 - 2000}] ) ( $x0 [expr {$y0 + $run + 2000}] )"
        }
    }
    if {$kind eq "cross"} {
        set cross_level [expr {$level + 1}]
        lassign [dict get $layers $cross_level] cross_width cross_pitch
        for {set along 0} {$along <= $run} {incr along [expr {4 * $cross_pitch}]} {
            if {$horizontal} {
                lappend def_special "NEW M$cross_level $cross_width ( [expr {$x0 + $along}] [expr {$y0 - 2000}] ) ( [expr {$x0 + $along}] [expr {$y0 + 2000}] )"
            } else {
                lappend def_special "NEW M$cross_level $cross_width ( [expr {$x0 - 2000}] [expr {$y0 + $along}] ) ( [expr {$x0 + 2000}] [expr {$y0 + $along}] )"
            }
        }
    }
}

# PROBE DEF

set die [expr {6 * $cell + 40000}]
set channel [open [file join $out_dir probe.def] w]
puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN probe ;"
puts $channel "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( $die $die ) ;"
puts $channel "PINS [llength $def_pins] ;\n[join $def_pins "\n"]\nEND PINS"
puts $channel "SPECIALNETS 1 ;\n- VSS + USE GROUND\n  + ROUTED [string range [join $def_special "\n    "] 4 end] ;\nEND SPECIALNETS"
puts $channel "NETS [llength $def_nets] ;\n[join $def_nets "\n"]\nEND NETS\nEND DESIGN"
close $channel

# EXTRACTION

read_lef $tech_lef
read_def [file join $out_dir probe.def]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef [file join $out_dir probe.spef]

# SPEF TOTALS

proc read_spef_caps {path} {
    set channel [open $path r]
    set names {}
    set caps {}
    set section ""
    while {[gets $channel line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        switch -glob -- [lindex $fields 0] {
            "\*NAME_MAP" { set section names; continue }
            "\*D_NET" {
                set net [lindex $fields 1]
                if {[dict exists $names $net]} {
                    set net [dict get $names $net]
                }
                dict set caps $net [list [lindex $fields 2] 0.0]
                continue
            }
            "\*CAP" { set section cap; continue }
            "\*RES" - "\*CONN" - "\*END" - "\*PORTS" { set section ""; continue }
        }
        if {$section eq "names" && [llength $fields] == 2} {
            dict set names [lindex $fields 0] [lindex $fields 1]
        } elseif {$section eq "cap" && [llength $fields] == 4} {
            lassign [dict get $caps $net] total coupling
            dict set caps $net [list $total [expr {$coupling + [lindex $fields 3]}]]
        }
    }
    close $channel
    return $caps
}

set caps [read_spef_caps [file join $out_dir probe.spef]]

# RULE TABLES

# Every table by its header, as rows of spacing, coupling and fringe
set tables {}
set channel [open $rules r]
while {[gets $channel line] >= 0} {
    if {[regexp {^(Metal \d+ \S+ \d+( UNDER \d+)?)\s*$} $line -> header]} {
        set rows {}
        gets $channel
        while {[gets $channel line] >= 0 && [string trim $line] ne "END DIST"} {
            lappend rows [lrange $line 0 2]
        }
        dict set tables $header $rows
    }
}
close $channel

# Coupling and fringe per side at a spacing, interpolated between rows as the
# extractor does, or of the last row (no neighbour) when the spacing is empty
proc table_values {tables header spacing} {
    if {![dict exists $tables $header]} {
        return {}
    }
    set rows [dict get $tables $header]
    if {$spacing eq ""} {
        return [lrange [lindex $rows end] 1 2]
    }
    set previous [lindex $rows 0]
    foreach row $rows {
        if {[lindex $row 0] >= $spacing - 1e-9} {
            lassign $previous low low_coupling low_fringe
            lassign $row high high_coupling high_fringe
            if {$high - $low < 1e-9} {
                return [list $high_coupling $high_fringe]
            }
            set share [expr {($spacing - $low) / ($high - $low)}]
            return [list [expr {$low_coupling + $share * ($high_coupling - $low_coupling)}] \
                [expr {$low_fringe + $share * ($high_fringe - $low_fringe)}]]
        }
        set previous $row
    }
    return [lrange [lindex $rows end] 1 2]
}

# A victim has two sides, so its capacitance per micron is twice the table's
# coupling and fringe. The crossing probe has no single table, and its
# table figure is that of a full cover by the layer above.
puts [format "%-11s %-5s %7s %7s %9s %8s %8s  %-22s %10s %10s %8s" \
    net layer length spacing total_fF cc_fF fF/um table coupling fringe table_fF/um]
foreach name [lsort [dict keys $probe_of]] {
    lassign [dict get $probe_of $name] level kind
    lassign [dict get $layers $level] width pitch
    set spacing ""
    switch $kind {
        alone { set header "Metal $level OVER 0" }
        pair {
            set header "Metal $level OVER 0"
            set spacing [expr {($pitch - $width) / 1000.0}]
        }
        over { set header "Metal $level OVER [expr {$level - 1}]" }
        under - cross { set header "Metal $level UNDER [expr {$level + 1}]" }
        between { set header "Metal $level OVER [expr {$level - 1}] UNDER [expr {$level + 1}]" }
    }
    lassign [table_values $tables $header $spacing] table_coupling table_fringe
    lassign [dict get $caps $name] total coupling
    set length [expr {($run + $width) / 1000.0}]
    puts [format "%-11s M%-4s %7.3f %7s %9.3f %8.3f %8.4f  %-22s %10.3e %10.3e %8.4f" \
        $name $level $length [expr {$spacing eq "" ? "-" : $spacing}] \
        [expr {1000 * $total}] [expr {1000 * $coupling}] [expr {1000 * $total / $length}] \
        $header $table_coupling $table_fringe [expr {2000 * ($table_coupling + $table_fringe)}]]
}
