read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kwle_partition"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 8} {
  error "expected eight kwle_partition instances, found [llength $partitions]"
}
set master [[$block findInst [lindex $partitions 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# two rows of four around the center channel
# Partitions 0 to 3 form the north row (R0, pins south) and 4 to 7 the south row (MX, pins north),
# each row west to east, so the west link branch serves 0, 1, 4 and 5.
# Columns share the width evenly and sit on the 0.432 um step, which keeps the partitions' M5 pins on the
# top's M5 tracks. Rows sit on the row grid.
set step_x 0.432
set step_y 0.27
set plain [expr {($die_width - 4 * $width) / 5.0}]
set edge 7.5
set south_y [expr {round($edge / $step_y) * $step_y}]
set north_y [expr {round(($die_height - $edge - $height) / $step_y) * $step_y}]
foreach name $partitions {
  regexp {(\d+)$} $name -> index
  set column [expr {$index % 4}]
  set x [expr {round(($plain + $column * ($width + $plain)) / $step_x) * $step_x}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
  }
}
puts [format "center channel %.3f um, plain channels about %.3f um" [expr {$north_y - $south_y - $height}] $plain]

# keep-outs
# One micron of halo on every side leaves the partition pins free and keeps rows off the block edges.
# The halo holds margins (west, south, east, north), not coordinates.
set halo 1.0
foreach name $partitions {
  set inst [$block findInst $name]
  odb::dbBox_create $inst [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}] \
    [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}]
  $inst setPlacementStatus FIRM
}

write_db $::env(OUTPUT)
