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

# STRAP ENDS
# The grid generator trims each strap to its last via, so a strap that ends on
# a strap of the layer above stops flush with the via's cut. The kit's rules ask
# the lower metal to enclose the cut on two opposite sides (V5.M5.EN.1 and
# V6.M6.EN.1, 11 nm); a strap no wider than its cut must then reach past the
# cut's short edges. Each such strap end is drawn on along the strap's own track
# until it encloses the cut.
proc extend_strap_ends {layer_name cut_name enclosure} {
  global dbu
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set margin [expr {round($enclosure * $dbu)}]
  set extended 0
  foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    set cuts {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        foreach shape [$box getViaBoxes] {
          if {[[$shape getTechLayer] getName] eq $cut_name} {
            lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        set vertical [expr {$y2 - $y1 > $x2 - $x1}]
        lassign [list $x1 $y1 $x2 $y2] new_x1 new_y1 new_x2 new_y2
        foreach cut $cuts {
          lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
          if {$cut_x1 < $x1 || $cut_x2 > $x2 || $cut_y1 < $y1 || $cut_y2 > $y2} {
            continue
          }
          if {$vertical} {
            if {$cut_x1 - $x1 >= $margin && $x2 - $cut_x2 >= $margin} {
              continue
            }
            set new_y1 [expr {min($new_y1, $cut_y1 - $margin)}]
            set new_y2 [expr {max($new_y2, $cut_y2 + $margin)}]
          } else {
            if {$cut_y1 - $y1 >= $margin && $y2 - $cut_y2 >= $margin} {
              continue
            }
            set new_x1 [expr {min($new_x1, $cut_x1 - $margin)}]
            set new_x2 [expr {max($new_x2, $cut_x2 + $margin)}]
          }
        }
        if {[list $new_x1 $new_y1 $new_x2 $new_y2] ne [list $x1 $y1 $x2 $y2]} {
          set shape_type [$box getWireShapeType]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $layer $new_x1 $new_y1 $new_x2 $new_y2 $shape_type
          puts [format "strap end: %s %s (%.3f %.3f) (%.3f %.3f) drawn to (%.3f %.3f) (%.3f %.3f)" \
            $net_name $layer_name [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
            [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] [expr {$new_x1 / double($dbu)}] \
            [expr {$new_y1 / double($dbu)}] [expr {$new_x2 / double($dbu)}] [expr {$new_y2 / double($dbu)}]]
          incr extended
        }
      }
    }
  }
  puts "strap ends: $extended $layer_name straps drawn on to enclose their $cut_name cuts"
}
foreach {layer_name cut_name} {M5 V5 M6 V6} {
  extend_strap_ends $layer_name $cut_name $strap_cut_enclosure($layer_name)
}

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
