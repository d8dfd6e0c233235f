source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(OUTLINE_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PLACED AREA
# Cells, taps and macros as the floorplan check counts them. Taps follow the
# rows, so their area is scaled to the new core.
set used 0.0
set taps 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *SPACER [$master getType]] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  if {[$master getName] eq $tap_master} {
    set taps [expr {$taps + $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
set core [$block getCoreArea]
set old_core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "placed: %.0f um2 of cells and macros, %.0f um2 of taps in %.0f um2 of core (%.1f %%)" \
  $used $taps $old_core [expr {100.0 * ($used + $taps) / $old_core}]]

# SMALLEST OUTLINE
# Width in whole steps of three M7 tracks, height in whole rows nearest 1.6
# times the width, and the core at or below the utilization target.
set tap_share [expr {$taps / $old_core}]
for {set columns 1} {$columns < 1000} {incr columns} {
  set width [expr {$columns * $die_grid_x}]
  set rows [expr {round(1.6 * $width / $row_height)}]
  set height [expr {$rows * $row_height}]
  set core_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
  if {$core_area <= 0} {
    continue
  }
  set utilization [expr {100.0 * ($used / $core_area + $tap_share)}]
  if {$utilization <= $utilization_target} {
    break
  }
}
puts [format "outline: %d columns, %d rows, %.3f x %.3f um, %.1f %% expected" \
  $columns $rows $width $height $utilization]
puts [format "settings: %d columns, %d rows, %.3f x %.3f um" \
  $die_columns $die_rows $die_width $die_height]
