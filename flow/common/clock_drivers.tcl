# Gives a clock tree buffer the next drive strength when the worst slew at the slow corner on the clock
# pins that it drives passes limit (ps). Every buffer of the tree counts, since the tree builder lets
# some upper buffers of a gated branch drive register clock pins directly (clkbuf_1_0__f_*, a BUFx4 with
# ten flops over 54 um). The inputs of other tree buffers are left out, so that the tree above the
# leaves keeps its latency.
proc strengthen_clock_drivers {limit} {
  set stronger {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $stronger $master]} continue
    set worst 0.0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && ![string match {BUF*} [[[$load getInst] getMaster] getName]]} {
        set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[llength $pin]} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
    if {$worst > $limit} {
      replace_cell [get_cells [$inst getName]] [dict get $stronger $master]
      puts "clock driver [$inst getName]: $master to [dict get $stronger $master], worst sink slew [format %.1f $worst] ps"
      incr count
    }
  }
  puts "clock drivers strengthened: $count"
}
