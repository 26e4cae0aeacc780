set lib $::env(LIB)
set design $::env(DESIGN)
read_liberty $lib
set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 1} {
  error "readback: $lib holds [llength $cell] cells named $design"
}

# arcs by role and by clock
set roles {}
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  dict incr roles $role
  if {[$arc_set from] eq "NULL"} continue
  dict lappend arcs [[$arc_set to] name] [list $role [[$arc_set from] name]]
}

# Every scan input must carry setup and hold against one clock, and every scan output a clock-to-output
# arc, so that the chip can time each chain's ends.
set clocks {}
foreach port [get_lib_pins -quiet [get_full_name $cell]/scan_in*] {
  set name [get_name $port]
  if {![string match {scan_in\[*\]} $name]} continue
  set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  set setup [lsort -unique [lmap arc $found {expr {[lindex $arc 0] eq "setup" ? [lindex $arc 1] : [continue]}}]]
  set hold [lsort -unique [lmap arc $found {expr {[lindex $arc 0] eq "hold" ? [lindex $arc 1] : [continue]}}]]
  if {[llength $setup] != 1 || $setup ne $hold} {
    error "readback: $name has setup against {$setup} and hold against {$hold} in $lib"
  }
  dict lappend clocks $setup $name
}
set outputs {}
foreach port [get_lib_pins -quiet [get_full_name $cell]/scan_out*] {
  set name [get_name $port]
  if {![string match {scan_out\[*\]} $name]} continue
  set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  set launch [lsort -unique [lmap arc $found {expr {[lindex $arc 0] eq "Reg Clk to Q" ? [lindex $arc 1] : [continue]}}]]
  if {[llength $launch] != 1} {
    error "readback: $name has clock-to-output arcs from {$launch} in $lib"
  }
  dict lappend outputs $launch $name
}
if {![dict size $clocks] || ![dict size $outputs]} {
  error "readback: $lib has no scan port with arcs"
}

puts "readback: [get_full_name $cell] from $lib"
dict for {role count} $roles {
  puts [format "readback: %5d arc sets %s" $count $role]
}
dict for {clock names} $clocks {
  puts [format "readback: %5d scan inputs with setup and hold against %s" [llength $names] $clock]
}
dict for {clock names} $outputs {
  puts [format "readback: %5d scan outputs with clock-to-output from %s" [llength $names] $clock]
}
