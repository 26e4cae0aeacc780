read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set limit 12.0

# partition outlines by row
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kwle_partition"} continue
  if {![$inst isPlaced]} {
    error "channels: FAIL, [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$inst getName]]
}
if {[dict size $rows] != 2} {
  error "channels: FAIL, the partitions stand in [dict size $rows] rows, not two"
}
lassign [lsort -integer [dict keys $rows]] south north

# Prints a channel's width and returns 1 when a plain channel is over the limit or the outlines overlap.
proc judge {name from to plain} {
  global dbu limit
  set width [expr {double($to - $from) / $dbu}]
  set over [expr {$width < 0 || ($plain && $width > $limit)}]
  puts [format "%-44s %8.3f um  %s" $name $width [expr {$over ? "over" : "ok"}]]
  return $over
}

set failures 0
foreach bottom [list $south $north] {
  set row [lsort -integer -index 0 [dict get $rows $bottom]]
  if {[llength $row] != 4} {
    error "channels: FAIL, a row holds [llength $row] partitions, not four"
  }
  set left [$die xMin]
  set west "die edge"
  foreach partition $row {
    lassign $partition from to top name
    incr failures [judge "$west to $name" $left $from 1]
    set left $to
    set west $name
  }
  incr failures [judge "$west to die edge" $left [$die xMax] 1]
}

set south_top [lindex [lindex [dict get $rows $south] 0] 2]
set north_top [lindex [lindex [dict get $rows $north] 0] 2]
incr failures [judge "south edge channel" [$die yMin] $south 1]
incr failures [judge "north edge channel" $north_top [$die yMax] 1]
incr failures [judge "center channel (no cap)" $south_top $north 0]

if {$failures} {
  error "channels: FAIL, $failures plain channels over $limit um or overlapping"
}
puts "channels: PASS"
