source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_verilog $netlist_file
link_design $design_top
set ::scan_enable_free 1
read_sdc $sdc_file
source $layer_rc_file

# DIE, ROWS AND TRACKS
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $tracks_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# MACRO PLACEMENT
proc snap_down {value grid {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orient} {
  global site_width core_margin macro_y_grid
  set x [snap_down $x $site_width $core_margin]
  set y [snap_down $y $macro_y_grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set link_master [[ord::get_db] findMaster $link_macro_master]
set link_macro_width [expr {[$link_master getWidth] / double($dbu)}]
set link_macro_height [expr {[$link_master getHeight] / double($dbu)}]
for {set link 0} {$link < $link_count} {incr link} {
  lassign [link_band $link] band_bottom band_top
  set y [expr {($band_bottom + $band_top - $link_macro_height) / 2}]
  set east_x [expr {$link_macro_left + $link_macro_width + $link_channel}]
  put_macro [find_macro "u_lq${link}\[./\]lo\[./\]"] $link_macro_left $y MY
  put_macro [find_macro "u_lq${link}\[./\]hi\[./\]"] $east_x $y R0
}

set waiter_master [[ord::get_db] findMaster $waiter_macro_master]
set waiter_width [expr {[$waiter_master getWidth] / double($dbu)}]
set waiter_height [expr {[$waiter_master getHeight] / double($dbu)}]
set waiter_y [expr {$core_top - $waiter_height}]
set waiter_centre [expr {($west_strip_right + $link_region_left) / 2}]
set waiter_west_x [expr {$waiter_centre - $waiter_channel / 2 - $waiter_width}]
set waiter_east_x [expr {$waiter_centre + $waiter_channel / 2}]
put_macro [find_macro {u_ws[./]lo[./]}] $waiter_west_x $waiter_y MY
put_macro [find_macro {u_ws[./]hi[./]}] $waiter_east_x $waiter_y R0

# MACRO HALOS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set left [expr {max([$box xMin] - $halo, round($core_margin * $dbu))}]
  set bottom [expr {max([$box yMin] - $halo, round($core_margin * $dbu))}]
  set right [expr {min([$box xMax] + $halo, round($core_right * $dbu))}]
  set top [expr {min([$box yMax] + $halo, round($core_top * $dbu))}]
  odb::dbBlockage_create $block $left $bottom $right $top $inst
}

# UNIT OF EACH CELL
# Registers and macros carry their unit in their name. A gate belongs to the
# unit of the registers that it drives, when they are all in one unit, and
# otherwise, if it drives no register, to that of the registers it reads.
# Registers outside the units (the reset registers) and ports are passed over,
# and so are clock pins on the way in.
proc register_unit {inst} {
  set name [$inst getName]
  set dot [string first . $name]
  if {$dot < 0} {
    return ""
  }
  return [string range $name 0 [expr {$dot - 1}]]
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")}]
}

proc units_before {inst} {
  global before
  set id [$inst getId]
  if {[info exists before($id)]} {
    return $before($id)
  }
  set before($id) {}
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[is_boundary $source]} {
        lappend units [register_unit $source]
      } else {
        lappend units {*}[units_before $source]
      }
    }
  }
  set before($id) [lsort -unique $units]
  return $before($id)
}

proc units_after {inst} {
  global after
  set id [$inst getId]
  if {[info exists after($id)]} {
    return $after($id)
  }
  set after($id) {}
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set sink [$load getInst]
      if {[is_boundary $sink]} {
        lappend units [register_unit $sink]
      } else {
        lappend units {*}[units_after $sink]
      }
    }
  }
  set after($id) [lsort -unique $units]
  return $after($id)
}

proc unit_cells {unit} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_boundary $inst]} {
      if {[register_unit $inst] eq $unit} {
        lappend members $inst
      }
      continue
    }
    set units [lsearch -all -inline -not -exact [units_after $inst] ""]
    if {[llength $units] == 0} {
      set units [lsearch -all -inline -not -exact [units_before $inst] ""]
    }
    if {$units eq [list $unit]} {
      lappend members $inst
    }
  }
  return $members
}

# A link's output registers and the cells between them and its ports
proc link_output_cells {link} {
  set members {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {![string match "lnk${link}_*" [$term getName]]} {
      continue
    }
    set net [$term getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      lappend members $driver
      if {[is_boundary $driver]} {
        break
      }
      set net [[$driver getFirstInput] getNet]
    }
  }
  return [lsort -unique $members]
}

# PLACEMENT REGIONS
# The conflict table keeps its compare fan-out short inside one region, and
# each link's output registers stay beside the link's pins.
proc make_region {name box members} {
  global dbu
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box left bottom right top
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set cell [$inst getBBox]
    set area [expr {$area + double([$cell dx]) * [$cell dy] / $dbu / $dbu}]
  }
  set region_area [expr {($right - $left) * ($top - $bottom)}]
  puts [format "region %s: %d cells, %.0f um2 in %.0f um2" $name [llength $members] $area $region_area]
}

make_region conflict_table $table_region [unit_cells u_ct]
for {set link 0} {$link < $link_count} {incr link} {
  lassign [link_band $link] bottom top
  set box [list [expr {$core_right - $output_region_width}] \
    [expr {$bottom + $link_pin_margin}] $core_right [expr {$top - $link_pin_margin}]]
  make_region link${link}_output $box [link_output_cells $link]
}

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
