source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set view_dir $::env(VIEW_DIR)
set view_kind $::env(VIEW_KIND)
file mkdir $view_dir

# TIMING VIEW OF ONE CORNER
# One corner a session, read from its own SPEF and from the functional
# constraints without their driving cells, which would otherwise enter every
# arc of the model.
if {$view_kind eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  foreach liberty $::env(VIEW_LIB_FILES) {
    read_liberty $liberty
  }
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  read_spef $build_dir/final_$corner.spef
  report_clock_latency
  write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
    [file join $view_dir ${design_top}_$corner.lib]
  exit
}

# ABSTRACT
read_db $build_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc clip {box} {
  global die_box
  lassign $box left bottom right top
  lassign $die_box die_left die_bottom die_right die_top
  return [list [expr {max($left, $die_left)}] [expr {max($bottom, $die_bottom)}] \
    [expr {min($right, $die_right)}] [expr {min($top, $die_top)}]]
}

# Rectangles that cover the die outside the holes, built slab by slab along y
# and joined where one slab continues the one below
proc cover_outside {holes} {
  global die_box
  lassign $die_box die_left die_bottom die_right die_top
  set edges [list $die_bottom $die_top]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set open {}
  set rects {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole left hole_bottom right hole_top
      if {$hole_bottom <= $bottom && $hole_top >= $top} {
        lappend cuts [list $left $right]
      }
    }
    set spans {}
    set x $die_left
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut left right
      if {$left > $x} {
        lappend spans [list $x $left]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < $die_right} {
      lappend spans [list $x $die_right]
    }
    set next {}
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
        dict unset open $span
      } else {
        dict set next $span $bottom
      }
    }
    dict for {span start} $open {
      lappend rects [list [lindex $span 0] $start [lindex $span 1] $bottom]
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $die_top]
  }
  return $rects
}

# PIN SHAPES BY LAYER
set pin_shapes {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend pin_shapes [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# RESERVED M7 TRACKS
# Each reserved wire's footprint stays open, with the layer's spacing on both
# sides. What is left of M7 is the block's free tracks, whose wires all have
# the layer's least width, so its obstructions carry that design rule width.
set reserved_holes {}
set reserved_layer_object [$tech findLayer $reserved_layer]
set reserved_clearance [expr {round($reserved_half_width * $dbu) + [$reserved_layer_object getSpacing]}]
for {set x $reserved_first} {$x < $die_width} {set x [expr {$x + $reserved_pitch}]} {
  set centre [expr {round($x * $dbu) + [$die xMin]}]
  lappend reserved_holes [list [expr {$centre - $reserved_clearance}] [$die yMin] \
    [expr {$centre + $reserved_clearance}] [$die yMax]]
}

# WRITE THE LEF
set lef_file [file join $view_dir $design_top.lef]
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design_top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design_top 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
# A mirror about the y axis would move the reserved tracks off the chip's grid.
puts $lef "  SYMMETRY X ;"

foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$term getName]
  set use [$term getSigType]
  set net [$term getNet]
  if {$use eq "SIGNAL" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    set use CLOCK
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$term getIoType] ;"
  puts $lef "    USE $use ;"
  foreach pin [$term getBPins] {
    puts $lef "    PORT"
    foreach box [$pin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# OBSTRUCTIONS
# Every routing layer up to M7 is closed but for the pins, each with its
# layer's spacing around it, and on M7 the reserved tracks.
puts $lef "  OBS"
set obstruction_count 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set layer_name [$layer getName]
  set spacing [$layer getSpacing]
  set holes {}
  if {[dict exists $pin_shapes $layer_name]} {
    foreach box [dict get $pin_shapes $layer_name] {
      lassign $box left bottom right top
      lappend holes [clip [list [expr {$left - $spacing}] [expr {$bottom - $spacing}] \
        [expr {$right + $spacing}] [expr {$top + $spacing}]]]
    }
  }
  if {$layer_name eq $reserved_layer} {
    set holes [concat $holes $reserved_holes]
    puts $lef "    LAYER $layer_name DESIGNRULEWIDTH [microns [$layer getWidth]] ;"
  } else {
    puts $lef "    LAYER $layer_name ;"
  }
  foreach rect [cover_outside $holes] {
    lassign $rect left bottom right top
    puts $lef "      RECT [microns $left] [microns $bottom] [microns $right] [microns $top] ;"
    incr obstruction_count
  }
  if {$layer_name eq $top_layer} {
    break
  }
}
puts $lef "  END"
puts $lef "END $design_top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "wrote $lef_file: [llength [$block getBTerms]] pins, $obstruction_count obstructions"
