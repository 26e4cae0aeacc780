# Gives a clock leaf buffer the next drive strength when its worst sink slew at the slow corner passes
# limit (ps). Its footprint stays close, so its sinks and wires stay where they are.
proc strengthen_clock_leaves {limit} {
  set stronger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set worst 0.0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[llength $pin]} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
    set master [[$inst getMaster] getName]
    if {$worst > $limit && [dict exists $stronger $master]} {
      replace_cell [get_cells [$inst getName]] [dict get $stronger $master]
      puts "clock leaf [$inst getName]: $master to [dict get $stronger $master], worst sink slew [format %.1f $worst] ps"
      incr count
    }
  }
  puts "clock leaves strengthened: $count"
}
