source [file join [file dirname [info script]] settings.tcl]
open_stage 2_grid

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PIN ORDER
set channel [open $pin_order_file]
gets $channel
set groups {}
while {[gets $channel line] >= 0} {
  lassign [split [string trim $line] ,] edge group pin
  dict lappend groups "$edge $group" $pin
}
close $channel

# FREE TRACKS
# South pins keep three spacings clear of the M5 straps.
proc free_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] == "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set keep_out {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] != $layer} {
          continue
        }
        set clearance [expr {[$layer getSpacing] * 3 + [$layer getWidth] / 2}]
        if {[$layer getDirection] == "HORIZONTAL"} {
          lappend keep_out [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } else {
          lappend keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    set blocked 0
    foreach range $keep_out {
      if {$track > [lindex $range 0] && $track < [lindex $range 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $track
    }
  }
  return $free
}

# PLACEMENT ALONG EACH EDGE
dict for {key pins} $groups {
  lassign $key edge group
  lassign [pin_span $edge $group] first last
  set layer_name $pin_layer($edge)
  set tracks [free_tracks $layer_name]
  set count [llength $pins]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set used {}
  set index 0
  foreach pin $pins {
    set target [expr {round(($first + $index * $step) * $dbu)}]
    set best {}
    foreach track $tracks {
      if {[lsearch -exact -integer $used $track] >= 0} {
        continue
      }
      if {$best eq {} || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    lappend used $best
    set position [expr {$best / double($dbu)}]
    set width $pin_width($layer_name)
    switch $edge {
      west {
        set location [list [expr {$pin_depth / 2}] $position]
        set size [list $pin_depth $width]
      }
      east {
        set location [list [expr {$die_width - $pin_depth / 2}] $position]
        set size [list $pin_depth $width]
      }
      south {
        set location [list $position [expr {$pin_depth / 2}]]
        set size [list $width $pin_depth]
      }
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

set unplaced 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getFirstPinPlacementStatus] == "NONE"} {
    puts "unplaced pin [$term getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins have no place in $pin_order_file"
}

save_stage 3_pins
