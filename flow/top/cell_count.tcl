source flow/common/lefs.tcl
read_lef $::env(PARTITION_ABSTRACT)/kwle_partition.lef
read_verilog $::env(NETLIST)
link_design kwle

set cells 0
set buffers 0
set flops 0
set slvt 0
set area 0.0
set blocks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr blocks $name
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[string match *_SL $name]} { incr slvt }
}
puts [format "cells %d (%d without buffers), flops %d, blocks %s" $cells [expr {$cells - $buffers}] $flops $blocks]
puts [format "standard cell area %.0f um2, SLVT %.1f%% of cells" $area [expr {100.0 * $slvt / max($cells, 1)}]]
