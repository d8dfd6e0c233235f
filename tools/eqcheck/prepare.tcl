proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc quoted {words} {
    return [join [lmap word $words {string cat ' $word '}] ", "]
}

# SETTINGS

# Each word is key=value, and a list value holds its items apart by blanks.
set keys {run_dir top reference netlist hints liberty clocks constants removed_ports ignored_cells wall}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value] || $key ni $keys} {
        puts stderr "prepare.tcl: unknown setting $word"
        exit 2
    }
    set setting($key) $value
}
foreach key $keys {
    if {![info exists setting($key)]} {
        puts stderr "prepare.tcl: no setting $key"
        exit 2
    }
}

# INPUTS

# The checker refuses inputs in its own folder and paths through links, so
# real copies go one folder below it.
set input_dir [file join $setting(run_dir) in]
file delete -force $setting(run_dir)
file mkdir $input_dir
file copy $setting(reference) [file join $input_dir reference.v]
file copy $setting(reference).boxes [file join $input_dir reference.v.boxes]
file copy $setting(hints) [file join $input_dir hints]

# Ports that the reference leaves out become plain wires of the netlist.
set netlist [read_file $setting(netlist)]
set header_end [string first ";" $netlist [string first "module $setting(top)" $netlist]]
set header [string range $netlist 0 $header_end]
set body [string range $netlist $header_end+1 end]
foreach port $setting(removed_ports) {
    set found [regsub "(\\(\\s*)${port}\\s*,\\s*|\\s*,\\s*${port}(\\s*\\))" $header {\1\2} header]
    incr found [regsub "\\moutput(\\s+\[^;\]*\\s)${port}\\s*;" $body "wire\\1${port};" body]
    if {$found != 2} {
        puts stderr "prepare.tcl: port $port not found in $setting(netlist)"
        exit 1
    }
}
write_file [file join $input_dir netlist.v] $header$body

# JOB

# An x in the reference may take any value only where the findings show one.
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case)\s} [read_file $setting(reference).found]]} {
    set golden_x dont_care
}

set constants [join [lmap {name value} $setting(constants) {string cat "$name: $value"}] ", "]
set job [string map [list \
    @TOP@ $setting(top) \
    @LIBERTY@ [quoted [lmap path $setting(liberty) {file normalize $path}]] \
    @GOLDEN_X@ $golden_x \
    @CLOCKS@ [quoted $setting(clocks)] \
    @CONSTANTS@ $constants \
    @IGNORED@ [quoted $setting(ignored_cells)] \
    @WALL@ $setting(wall) \
] [read_file [file join [file dirname [info script]] job.yaml]]]
write_file [file join $setting(run_dir) job.yaml] $job
puts "wrote [file join $setting(run_dir) job.yaml]"
