source [file join [file dirname [info script]] settings.tcl]
open_stage 1_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP OFFSETS
# Offsets run from the core's corner to the first strap's centre, on a track.
# On M7 only every third track, counted from the die's west edge, is taken, so
# that VDD and VSS (half a pitch apart) both land on free tracks.
proc strap_offset {layer_name track_step} {
  global strap_width dbu core_margin
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] == "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set core_edge [expr {round($core_margin * $dbu)}]
  set half_width [expr {$strap_width($layer_name) * $dbu / 2}]
  set index 0
  foreach track $tracks {
    if {$track - $half_width >= $core_edge && $index % $track_step == 0} {
      return [expr {($track - $core_edge) / double($dbu)}]
    }
    incr index
  }
  error "no track for the first $layer_name strap"
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer_name {M5 M6 M7} {
  set track_step [expr {$layer_name eq $reserved_layer ? 3 : 1}]
  add_pdn_stripe -grid core -layer $layer_name -width $strap_width($layer_name) \
    -pitch $strap_pitch($layer_name) -offset [strap_offset $layer_name $track_step]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# MACRO GRID
# The macros' supply pins are M4 stripes, joined to the M5 straps that cross them.
define_pdn_grid -name macros -macro -cells [list $link_macro_master $waiter_macro_master] \
  -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# RESERVED M7 TRACKS
# Blocked only once the grid stands. The grid generator keeps more than the
# minimum spacing from a blockage and would drop every M7 strap beside one.
# Each blockage carries its own width, so the spacing rule for narrow wires
# applies to it.
set layer [$tech findLayer $reserved_layer]
set die_top [expr {round($die_height * $dbu)}]
for {set x $reserved_first} {$x < $die_width} {set x [expr {$x + $reserved_pitch}]} {
  set left [expr {round(($x - $reserved_half_width) * $dbu)}]
  set right [expr {round(($x + $reserved_half_width) * $dbu)}]
  set obstruction [odb::dbObstruction_create $block $layer $left 0 $right $die_top]
  $obstruction setEffectiveWidth [expr {$right - $left}]
}

# FEED POINTS
# Power enters the M7 straps over M6 straps of the same net, on every
# feed_pitch / strap_pitch strap of each layer.
proc strap_centres {net_name layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      if {$vertical} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

set feed_file [open $build_dir/feed_points.csv w]
puts $feed_file "net,layer,x,y"
set step_x [expr {round($feed_pitch_x / $strap_pitch(M7))}]
set step_y [expr {round($feed_pitch_y / $strap_pitch(M6))}]
foreach net_name {VDD VSS} {
  set columns [strap_centres $net_name M7]
  set rows [strap_centres $net_name M6]
  for {set column 0} {$column < [llength $columns]} {incr column $step_x} {
    for {set row 0} {$row < [llength $rows]} {incr row $step_y} {
      puts $feed_file [format "%s,M7,%.3f,%.3f" $net_name \
        [expr {[lindex $columns $column] / double($dbu)}] [expr {[lindex $rows $row] / double($dbu)}]]
    }
  }
}
close $feed_file

save_stage 2_grid
