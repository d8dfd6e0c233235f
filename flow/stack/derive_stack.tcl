#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh derive_stack.tcl PLATFORM_DIR OUTPUT_DIR"
    exit 2
}
lassign $argv platform_dir output_dir

set top_layer M7

proc read_lines {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return [split [string trimright $text "\n"] "\n"]
}

# A file whose content stays the same keeps its date, so that make rebuilds
# nothing downstream of it.
proc write_lines {path lines} {
    set text "[join $lines "\n"]\n"
    if {[file exists $path]} {
        set channel [open $path r]
        set old_text [read $channel]
        close $channel
        if {$old_text eq $text} {
            puts "unchanged $path"
            return
        }
    }
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "wrote $path"
}

proc fail {message} {
    puts stderr "derive_stack: $message"
    exit 1
}

# TECHNOLOGY LEF

# Split the file into top-level LAYER, VIA and VIARULE blocks and the lines between them.
set pieces {}
set block_name ""
foreach line [read_lines [file join $platform_dir lef asap7_tech_1x_201209.lef]] {
    if {$block_name eq ""} {
        if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> block_kind block_name]} {
            set block_lines [list $line]
        } else {
            lappend pieces [list text "" [list $line]]
        }
        continue
    }
    lappend block_lines $line
    if {[regexp {^END\s+(\S+)\s*$} $line -> end_name] && $end_name eq $block_name} {
        lappend pieces [list $block_kind $block_name $block_lines]
        set block_name ""
    }
}
if {$block_name ne ""} {
    fail "LEF block $block_name has no END"
}

# Every routing and cut layer above the top layer goes. V9 and Pad sit on M9,
# so they go with it although only M8, M9, V7 and V8 are named for removal.
set routing_layers {}
set cut_layers {}
set dropped_layers {}
set above_top 0
foreach piece $pieces {
    lassign $piece kind name lines
    if {$kind ne "LAYER" || ![regexp -line {^\s*TYPE\s+(ROUTING|CUT)\s*;} [join $lines "\n"] -> type]} {
        continue
    }
    if {$above_top} {
        lappend dropped_layers $name
    } elseif {$type eq "ROUTING"} {
        lappend routing_layers $name
    } else {
        lappend cut_layers $name
    }
    if {$name eq $top_layer} {
        set above_top 1
    }
}
if {!$above_top} {
    fail "no layer $top_layer in the technology LEF"
}
foreach layer {V7 M8 V8 M9} {
    if {$layer ni $dropped_layers} {
        fail "layer $layer is not above $top_layer"
    }
}

# A via or via rule with a shape on a dropped layer goes too.
set output {}
set dropped_vias {}
foreach piece $pieces {
    lassign $piece kind name lines
    set keep [expr {$kind ne "LAYER" || $name ni $dropped_layers}]
    foreach line $lines {
        if {$kind in {VIA VIARULE} && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]
                && $layer in $dropped_layers} {
            set keep 0
        }
    }
    if {$keep} {
        lappend output {*}$lines
    } elseif {$kind ne "LAYER"} {
        lappend dropped_vias $name
    }
}

foreach line $output {
    foreach layer $dropped_layers {
        if {[regexp "\\m$layer\\M" [regsub {#.*} $line ""]]} {
            fail "line still names $layer: $line"
        }
    }
}

file mkdir $output_dir
write_lines [file join $output_dir asap7_tech_m7.lef] $output
puts "routing layers: $routing_layers"
puts "removed layers: $dropped_layers"
puts "removed vias and via rules: $dropped_vias"

# ROUTING TRACKS

set output {}
foreach line [read_lines [file join $platform_dir openRoad make_tracks.tcl]] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer]} {
        if {$layer ni $routing_layers} {
            continue
        }
    } elseif {[string trim $line] ne ""} {
        fail "unexpected line in make_tracks.tcl: $line"
    }
    lappend output $line
}
foreach layer $routing_layers {
    if {[lsearch -regexp $output "^\\s*make_tracks\\s+$layer\\s"] < 0} {
        fail "no tracks for $layer"
    }
}
write_lines [file join $output_dir make_tracks.tcl] $output

# RC FOR ESTIMATES

set output {}
foreach line [read_lines [file join $platform_dir setRC.tcl]] {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind layer]} {
        if {$layer ni $routing_layers && $layer ni $cut_layers} {
            continue
        }
    } elseif {![regexp {^\s*(#|set_wire_rc\s|$)} $line]} {
        fail "unexpected line in setRC.tcl: $line"
    }
    lappend output $line
}
foreach layer $routing_layers {
    if {[lsearch -regexp $output "^\\s*set_layer_rc\\s+-layer\\s+$layer\\s"] < 0} {
        fail "no RC for $layer"
    }
}
write_lines [file join $output_dir setRC.tcl] $output

# EXTRACTION RULES

# The rules number the routing layers from 1 up. A section header names a layer
# and a kind (RESOVER, OVER, UNDER, DIAGUNDER, OVERUNDER) and is followed by its
# width table, then by tables whose headers also name the layers above or below.
set top_level [llength $routing_layers]

proc layer_numbers {header} {
    return [lsearch -all -inline -regexp [lrange $header 1 end] {^\d+$}]
}

# The new top layer keeps empty UNDER and DIAGUNDER sections and no OVERUNDER,
# as the platform's own top layer does.
proc flush_section {} {
    upvar output output section_lines section_lines section_tables section_tables top_level top_level
    if {[llength $section_lines] == 0} {
        return
    }
    set header [lindex $section_lines 0]
    lassign $header - level kind
    if {$level <= $top_level} {
        if {$section_tables > 0 || $kind in {RESOVER OVER}} {
            lappend output {*}$section_lines
        } elseif {$kind in {UNDER DIAGUNDER}} {
            lappend output $header "WIDTH Table 0 entries: " ""
        }
    }
    set section_lines {}
    set section_tables 0
}

set output {}
set section_lines {}
set section_tables 0
set table {}
set skip_blank 0
set layer_count_seen 0

foreach line [read_lines [file join $platform_dir rcx_patterns.rules]] {
    if {[llength $table] > 0} {
        lappend table $line
        if {[string trim $line] ne "END DIST"} {
            continue
        }
        if {[tcl::mathfunc::max {*}[layer_numbers [lindex $table 0]]] <= $top_level} {
            lappend section_lines {*}$table
            incr section_tables
        } else {
            set skip_blank 1
        }
        set table {}
        continue
    }
    if {$skip_blank && [string trim $line] eq ""} {
        set skip_blank 0
        continue
    }
    set skip_blank 0

    if {[regexp {^Metal\s+\d+\s+\S+\s*$} $line]} {
        flush_section
        lappend section_lines $line
    } elseif {[regexp {^Metal\s+\d+\s+\S+\s+\d} $line]} {
        set table [list $line]
    } elseif {[regexp {^END DensityModel} $line]} {
        flush_section
        if {[lindex $output end] eq ""} {
            set output [lrange $output 0 end-1]
        }
        lappend output $line
    } elseif {[llength $section_lines] > 0} {
        lappend section_lines $line
    } elseif {[regexp {^LayerCount\s+\d+} $line]} {
        lappend output "LayerCount $top_level"
        set layer_count_seen 1
    } else {
        lappend output $line
    }
}
if {[llength $table] > 0} {
    fail "extraction rules end inside a table"
}
flush_section
if {!$layer_count_seen} {
    fail "no LayerCount in the extraction rules"
}

foreach line $output {
    if {[regexp {^Metal\s} $line] && [tcl::mathfunc::max {*}[layer_numbers $line]] > $top_level} {
        fail "rules still name a layer above $top_level: $line"
    }
}
write_lines [file join $output_dir rcx_patterns.rules] $output
