# PARASITICS
# The layout is extracted by OpenROAD with the reduced stack's rules, as
# sign-off extracts it, so that the flow repairs and reports on the same
# capacitance that sign-off times. The place-and-route tool's own extraction
# of the same rules gave 7% more net capacitance. The cut resistances come
# from the stack's RC file.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set channel [open $::env(LAYER_RC_TCL) r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
