set kind $::env(COMPARE_KIND)

# ONE MODE AT ONE CORNER
foreach liberty $::env(COMPARE_LIB_FILES) {
  read_liberty $liberty
}
if {$kind eq "views"} {
  read_verilog $::env(COMPARE_NETLIST)
  link_design $::env(COMPARE_TOP)
} else {
  foreach lef $::env(COMPARE_LEFS) {
    read_lef $lef
  }
  read_def $::env(COMPARE_DEF)
}
read_spef $::env(COMPARE_SPEF)

# The source constraints count their port budgets from the tree, through the
# sign-off procedures. The generated ones need nothing of the kind.
if {$kind eq "source"} {
  set ::clock_tree_built 1
}
puts "constraints: $::env(COMPARE_SDC)"
read_sdc $::env(COMPARE_SDC)
puts "constraints read"

# FIGURES
# Worst slack over all paths, and over the paths from and to the ports by the
# clock of their budget, which counts from that clock's reference pin. Paths
# found by a later search replace those of an earlier one, so each search is
# read at once.
proc port_slack {delay name side ports} {
  set property [expr {$side eq "-from" ? "startpoint_clock" : "endpoint_clock"}]
  set worst {}
  foreach path [find_timing_paths -path_delay $delay $side $ports -group_path_count 100000 \
      -endpoint_path_count 1] {
    set clock [get_property $path $property]
    if {$clock eq ""} {
      continue
    }
    set clock [get_name $clock]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }
  dict for {clock slack} $worst {
    puts [format "figure %s_%s_%s %.3f" [string range $side 1 end] $name $clock $slack]
  }
}

foreach {delay name} {max setup min hold} {
  puts [format "figure %s %.3f" $name [worst_slack -$delay]]
  port_slack $delay $name -from [all_inputs -no_clocks]
  port_slack $delay $name -to [all_outputs]
}
