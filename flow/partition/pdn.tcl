read_db $::env(INPUT)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid: rails on M1 and M2, straps on M5 and M6, pins on M6 for the top's M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# straps at row ends beside macros
# A row that stops at a macro is fed from one side only, and the 18 nm rails drop too much over a long free end.
# Every row end that lies more than 1.5 um from a regular strap pair gets its own pair 0.1 um inside the row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin]} {
    lappend row_ends [list [expr {double([$box xMin]) / $dbu}] start]
  }
  if {[$box xMax] < [$core xMax]} {
    lappend row_ends [list [expr {double([$box xMax]) / $dbu}] end]
  }
}
foreach row_end [lsort -unique $row_ends] {
  lassign $row_end x side
  set gap $core_right
  for {set low [expr {$core_left + $strap_offset}]} {$low < $core_right} {set low [expr {$low + $strap_pitch}]} {
    set high [expr {$low + $pair_width}]
    if {$side eq "end" && $low < $x} {
      set gap [expr {min($gap, $x - $high)}]
    }
    if {$side eq "start" && $high > $x} {
      set gap [expr {min($gap, $low - $x)}]
    }
  }
  if {$gap < 1.5} continue
  if {$side eq "end"} {
    set offset [expr {$x - 0.1 - $pair_width - $core_left}]
  } else {
    set offset [expr {$x + 0.1 - $core_left}]
  }
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [format %.3f $offset] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memory grids
# M5 straps over each macro land on its M4 rails with via arrays and reach the core grid's M6 straps.
# The halo equals the placement halo, so no core strap is left over the cell-free band beside a macro.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram7_256x32} \
  -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
