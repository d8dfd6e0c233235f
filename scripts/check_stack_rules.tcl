#!/usr/bin/env tclsh

if {[llength $argv] ni {2 3}} {
    puts stderr "usage: tclsh check_stack_rules.tcl RULES TECH_LEF ?REFERENCE_RULES?"
    exit 2
}
lassign $argv rules_path lef_path reference_path

set failures 0
proc fail {kind message} {
    global failures
    puts "FAIL $kind: $message"
    incr failures
}

proc read_lines {path} {
    if {[catch {open $path r} channel]} {
        puts stderr "check_stack_rules: cannot read $path"
        exit 2
    }
    set text [read $channel]
    close $channel
    return [split [string trimright $text "\n"] "\n"]
}

# ROUTING LAYERS OF THE LEF

set routing_layers {}
set layer ""
foreach line [read_lines $lef_path] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        continue
    }
    if {$layer ne "" && [regexp {^\s*TYPE\s+ROUTING\s*;} $line] && $layer ni $routing_layers} {
        lappend routing_layers $layer
    }
    if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
set routing_count [llength $routing_layers]
if {$routing_count == 0} {
    puts stderr "check_stack_rules: no routing layer in $lef_path"
    exit 2
}

# RULE TABLES

# A file reads as its LayerCount, its section headers in order and its
# tables in order, each with its header, section, width line and rows.
proc read_rules {path report} {
    set layer_count ""
    set sections {}
    set tables {}
    set section ""
    set table ""
    set ended 0
    set faults {}
    foreach line [read_lines $path] {
        set line [string trimright $line]
        if {$table ne ""} {
            if {$line eq "END DIST"} {
                if {[llength $rows] != $declared} {
                    lappend faults table_rows "$table declares $declared rows and has [llength $rows]"
                }
                lappend tables [list $table $section $width_line $rows]
                set table ""
                continue
            } elseif {[regexp {^DIST count (\d+)} $line -> declared]} {
                continue
            } elseif {$declared >= 0 && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
                lappend rows $line
                continue
            }
            lappend faults parse "$table has no END DIST before: $line"
            set table ""
        }
        if {[regexp {^LayerCount\s+(\d+)$} $line -> layer_count]} {
        } elseif {[regexp {^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$} $line]} {
            set section $line
            set width_line ""
            lappend sections $section
        } elseif {[regexp {^WIDTH Table} $line] && $section ne ""} {
            set width_line $line
        } elseif {[regexp {^Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER) \d+( UNDER \d+)?$} $line]} {
            set table $line
            set rows {}
            set declared -1
        } elseif {[regexp {^END DensityModel} $line]} {
            set ended 1
        } elseif {![regexp {^(Extraction Rules for OpenRCX|DIAGMODEL ON|DensityRate .*|DensityModel \d+|)$} $line]} {
            lappend faults parse "unexpected line: $line"
        }
    }
    if {$table ne ""} {
        lappend faults parse "the file ends inside $table"
    }
    if {!$ended} {
        lappend faults parse "no END DensityModel"
    }

    # The kit's own file has a few tables without a body, which are read
    # only as a reference.
    if {$report} {
        foreach {kind message} $faults {
            fail $kind $message
        }
    }
    return [list $layer_count $sections $tables]
}

lassign [read_rules $rules_path 1] layer_count sections tables

if {$layer_count eq ""} {
    fail layer_count "no LayerCount line"
    set layer_count $routing_count
} elseif {$layer_count != $routing_count} {
    fail layer_count "LayerCount $layer_count, the LEF has $routing_count routing layers"
}

# EXPECTED ORDER

# The extractor reads the tables of each section by position, in this order,
# and takes the layer numbers of DIAGUNDER and OVERUNDER tables from the
# position rather than from their headers. The top layer has RESOVER and OVER
# only; empty UNDER and DIAGUNDER sections after it are not read.
set expected {}
for {set level 1} {$level <= $routing_count} {incr level} {
    foreach kind {RESOVER OVER} {
        for {set below 0} {$below < $level} {incr below} {
            lappend expected [list "Metal $level $kind $below" "Metal $level $kind"]
        }
    }
    if {$level == $routing_count} {
        continue
    }
    foreach kind {UNDER DIAGUNDER} {
        for {set above [expr {$level + 1}]} {$above <= $routing_count} {incr above} {
            lappend expected [list "Metal $level $kind $above" "Metal $level $kind"]
        }
    }
    for {set below 1} {$below < $level} {incr below} {
        for {set above [expr {$level + 1}]} {$above <= $routing_count} {incr above} {
            lappend expected [list "Metal $level OVER $below UNDER $above" "Metal $level OVERUNDER"]
        }
    }
}

set found [lmap table $tables { lrange $table 0 1 }]
foreach entry $expected {
    if {$entry ni $found} {
        fail table_missing "[lindex $entry 0] in section [lindex $entry 1]"
    }
}
foreach entry $found {
    if {$entry ni $expected} {
        fail table_extra "[lindex $entry 0] in section [lindex $entry 1]"
    }
}
set kept [lmap entry $found { expr {$entry in $expected ? $entry : [continue]} }]
set wanted [lmap entry $expected { expr {$entry in $found ? $entry : [continue]} }]
if {$kept ne $wanted} {
    fail table_order "the tables are not in the order the extractor reads them"
}

foreach section $sections {
    regexp {^Metal (\d+) (\S+)$} $section -> level kind
    if {$level > $routing_count} {
        fail section_extra "$section names a layer above $routing_count"
    }
}

# TABLES AGAINST THE KIT

if {$reference_path ne ""} {
    lassign [read_rules $reference_path 0] - - reference_tables
    set reference {}
    foreach table $reference_tables {
        dict set reference [lindex $table 0] [lrange $table 2 3]
    }
    foreach table $tables {
        set header [lindex $table 0]
        if {![dict exists $reference $header]} {
            fail reference "$header is not in the reference rules"
        } elseif {[dict get $reference $header] ne [lrange $table 2 3]} {
            fail reference "$header differs from the reference rules"
        }
    }
}

if {$failures > 0} {
    puts "$failures faults in $rules_path"
    exit 1
}
puts "PASS $rules_path: LayerCount $layer_count, [llength $tables] tables in reading order for $routing_count routing layers"
