read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Lowest y at or above floor that puts the macro's first signal pin on an M4 track.
# Mirrored copies need their own offset, since the pin then counts from the top edge.
proc on_track {floor master orientation} {
  set dbu [[ord::get_db_block] getDefUnits]
  set height [expr {double([$master getHeight]) / $dbu}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} break
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set pin [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$orientation eq "MX"} {
    set pin [expr {$height - $pin}]
  }
  set pitch 0.048
  set offset 0.012
  set tracks [expr {ceil(($floor + $pin - $offset) / $pitch - 1e-6)}]
  return [expr {$tracks * $pitch + $offset - $pin}]
}

# bank macros
# Each bank owns the two 64x64 macros below its instance, lower first by name.
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set path [split [$inst getName] /]
  dict lappend banks [join [lrange $path 0 end-2] /] $inst
}
if {[dict size $banks] != 14} {
  error "expected 14 banks with two fakeregfile_64x64 each, found [dict size $banks]"
}

# seven columns of four, pins west into the column's own channel, the last column on the east edge
# Bank 2c takes the lower half of column c and bank 2c+1 the upper half.
set macro_width 8.36
set pitch [expr {($core_right - $core_left) / 7.0}]
set column_height [expr {4 * 28.0 + 0.104}]
set column_bottom [expr {floor(($core_top - $column_height) / 0.048) * 0.048}]
set index 0
foreach bank [lsort -dictionary [dict keys $banks]] {
  set macros [lsort -command [list apply {{a b} {string compare [$a getName] [$b getName]}}] [dict get $banks $bank]]
  if {[llength $macros] != 2} {
    error "bank $bank has [llength $macros] macros"
  }
  set column [expr {$index / 2}]
  set x [expr {$core_right - $macro_width - (6 - $column) * $pitch}]
  set y [expr {$column_bottom + ($index % 2) * 56.064}]
  lassign $macros lower upper
  set y [on_track $y [$lower getMaster] R0]
  place_macro -macro_name [$lower getName] -location [list $x $y] -orientation R0 -exact
  set y [on_track [expr {$y + 28.0}] [$upper getMaster] MX]
  place_macro -macro_name [$upper getName] -location [list $x $y] -orientation MX -exact
  incr index
}

# tile macro
# It stands in the band along the pin edge, its pins facing west toward the link pins at the middle.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 1} {
  error "expected one fakeram7_256x32, found [llength $tiles]"
}
set tile [lindex $tiles 0]
set tile_height [expr {double([[$tile getMaster] getHeight]) / $dbu}]
set x [expr {$core_left + ($core_right - $core_left) / 2.0 + 4.0}]
set y [expr {$core_bottom + ($column_bottom - $core_bottom - $tile_height) / 2.0}]
set y [on_track $y [$tile getMaster] R0]
place_macro -macro_name [$tile getName] -location [list $x $y] -orientation R0 -exact

# keep-outs
# Halos keep standard cells 2 um off the macros' sides, for pin access on the west, and 1 um off their ends.
# A halo holds the widths west, south, east and north.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  odb::dbBox_create $inst [expr {2 * $dbu}] $dbu [expr {2 * $dbu}] $dbu
  $inst setPlacementStatus FIRM
}

write_db $::env(OUTPUT)
