# Splits the sinks of a clock tree buffer that already has the strongest drive and whose worst clock-pin
# slew at the slow corner still passes limit (ps): its wire is too long for any one driver. A copy of
# the buffer, fed from the same net, takes the half of the sinks farther from it, split at the median
# along the sinks' longer spread, and is placed at their centre. Returns the nets whose wires change.
proc split_clock_drivers {limit} {
  set block [ord::get_db_block]
  set changed {}
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [[$inst getMaster] getName] ne "BUFx16f_ASAP7_75t_L"} continue
    set output [[$inst findITerm Y] getNet]
    set worst 0.0
    set sinks {}
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} continue
      lappend sinks $load
      if {![string match {BUF*} [[[$load getInst] getMaster] getName]]} {
        set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[llength $pin]} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
    if {$worst <= $limit || [llength $sinks] < 2} continue
    set xs {}
    set ys {}
    foreach sink $sinks {
      set box [$sink getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -real -index 1 [lmap sink $sinks x $xs y $ys {list $sink [expr {$axis ? $y : $x}] $x $y}]]
    set half [expr {[llength $ordered] / 2}]
    set low [lrange $ordered 0 [expr {$half - 1}]]
    set high [lrange $ordered $half end]
    set box [$inst getBBox]
    set here [expr {$axis ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    set far [expr {abs([lindex $low end 1] - $here) > abs([lindex $high 0 1] - $here) ? $low : $high}]
    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_split]
    set net [odb::dbNet_create $block [$output getName]_split]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $far {
      lassign $item sink position x y
      $sink disconnect
      $sink connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set width [[$copy getMaster] getWidth]
    set height [[$copy getMaster] getHeight]
    $copy setLocation [expr {$sum_x / [llength $far] - $width / 2}] [expr {$sum_y / [llength $far] - $height / 2}]
    $copy setPlacementStatus PLACED
    lappend changed [$output getName] [$net getName] [[[$inst findITerm A] getNet] getName]
    puts "clock driver $name: [llength $far] of [llength $sinks] sinks to ${name}_split, worst sink slew [format %.1f $worst] ps"
    incr count
  }
  puts "clock drivers split: $count"
  return $changed
}
