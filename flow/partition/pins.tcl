read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# pin order along the south edge
# The link comes in west of the clock and the result leaves east of it, scan ports outermost.
# North-row copies at the top face south (R0) and south-row copies face north (MX), so the order holds for both.
set west {}
set east {}
foreach pattern {core_rst_n scan_en link_valid link_ready link_last link_kind* link_data* scan_in*} {
  foreach term [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {[string match $pattern $term] && $term ni $west} {
      lappend west $term
    }
  }
}
foreach pattern {result_valid result_ready result_last result_kind* result_data* scan_out*} {
  foreach term [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {[string match $pattern $term] && $term ni $east} {
      lappend east $term
    }
  }
}
set signals [expr {[llength [$block getBTerms]] - 1}]
foreach net {VDD VSS} {
  if {[$block findBTerm $net] ne "NULL"} {
    incr signals -1
  }
}
if {[llength $west] + [llength $east] != $signals} {
  error "pins without a place on the edge: [expr {$signals - [llength $west] - [llength $east]}]"
}

# Pins sit on M5 tracks, four tracks apart, the clock on the track nearest the middle.
set track_pitch 0.048
set track_offset 0.012
set spacing [expr {4 * $track_pitch}]
set center [expr {round(($middle - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
set size {0.024 0.5}
place_pin -pin_name core_clk -layer M5 -location [list $center 0.25] -pin_size $size -placed_status
set x $center
foreach term $west {
  set x [expr {$x - $spacing}]
  place_pin -pin_name $term -layer M5 -location [list $x 0.25] -pin_size $size -placed_status
}
set x $center
foreach term $east {
  set x [expr {$x + $spacing}]
  place_pin -pin_name $term -layer M5 -location [list $x 0.25] -pin_size $size -placed_status
}

write_db $::env(OUTPUT)
