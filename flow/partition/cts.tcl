source flow/common/libraries.tcl
read_db $::env(INPUT)
read_sdc constraints/kwle_partition.sdc
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]

source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6
set_dont_use $::env(DONT_USE)

# memory clock pins
# The tree builder would give the tile macro a tree of its own, about 200 ps ahead of the flops.
# Its clock pin is taken off the root net here and joined to the nearest register leaf after the tree.
# The register-file clock gates stay on the root as sinks: joined to their banks' gate nets instead,
# they slowed the bank trees by about 100 ps against the rest of the partition.
set memory_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32"} {
    lappend memory_pins [$inst findITerm clk]
  }
}
foreach pin $memory_pins {
  $pin disconnect
}
puts "memory clock pins off the root: [llength $memory_pins]"

# clock tree
# LVT buffers on M5, clustered at the leaves. The bank and memory clock gates are sinks of the
# root tree, each with its own small tree below it.
# The latency balancing between the gated and ungated trees inserts chains of the root buffer. As
# BUFx12 they drew the largest ground current of the partition from one row (0.51% VSS drop at
# route 2), so the root buffer is BUFx4.
clock_tree_synthesis \
  -root_buf BUFx4_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40

# tile macro clock pin onto the nearest ungated register leaf
proc ungated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|CKINV|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set registers 0
  foreach load [$output getITerms] {
    if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && [ungated $inst]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $output $x $y]
  }
}
puts "register leaves: [llength $leaves]"

foreach pin $memory_pins {
  set inst [$pin getInst]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $pin connect $best
  puts "[$inst getName] on [$best getName], [format %.1f [expr {$best_distance / double([$block getDefUnits])}]] um away"
}

# latency levelling
# The tree builder balances the 70 clock gates against the registers only coarsely. On rebuild 2's
# placement the bank flops' means came out between 358 and 479 ps at the slow corner, the other registers
# near 420 ps and the register-file clock pins between 408 and 557 ps, and the latest banks missed setup
# into the control logic by 62 ps after repair. As the specification has the macros balanced with the
# flops, every group is brought up to the latest flop group's mean with delay buffers ahead of its tap: the
# register tree's root, each bank's clock gate, and each register-file clock gate whose macro pin is early.
# A macro pin that is late stays so.
set ::clock_tree_built 1
read_sdc constraints/kwle_partition.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set delay_buffer BUFx4_ASAP7_75t_L

# Mean slow-corner arrival (ps) over STA pins.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A delay buffer goes ahead of a tap (an odb input pin), at the tap's cell.
proc add_delay {tap} {
  global block db delay_buffer
  set count 0
  while {[$block findInst level_delay_$count] ne "NULL"} {
    incr count
  }
  set buffer [odb::dbInst_create $block [$db findMaster $delay_buffer] level_delay_$count]
  set output [odb::dbNet_create $block level_net_$count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$tap getNet]
  [$buffer findITerm Y] connect $output
  $tap disconnect
  $tap connect $output
  lassign [[$tap getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set flop_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match fake* [get_name [[$pin instance] liberty_cell]]]} {
    lappend flop_pins $pin
  }
}
set groups {}
set root [$block findInst clkbuf_regs_0_core_clk]
if {$root eq "NULL"} {
  error "latency levelling: no register tree root clkbuf_regs_0_core_clk"
}
set outside {}
foreach pin $flop_pins {
  if {[string first "g_bank\[" [get_full_name $pin]] != 0} {
    lappend outside $pin
  }
}
lappend groups registers [$root findITerm A] $outside flops
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {^g_bank\\\[(\d+)\\\]\.u_bank/u_clock_gate/} $name -> bank]} {
    set pins {}
    foreach pin $flop_pins {
      if {[string first "g_bank\[$bank\]." [get_full_name $pin]] == 0} {
        lappend pins $pin
      }
    }
    lappend groups bank$bank [$inst findITerm CLK] $pins flops
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[string match fake* [[[$load getInst] getMaster] getName]]} {
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      lappend groups $name [$inst findITerm CLK] [list $pin] macro
    }
  }
}
puts "latency levelling: [expr {[llength $groups] / 4}] groups"

set tolerance 13.0
set target ""
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set means [dict create]
  foreach {group tap pins kind} $groups {
    dict set means $group [mean_arrival $pins]
  }
  if {$target eq ""} {
    set target 0.0
    foreach {group tap pins kind} $groups {
      if {$kind eq "flops"} {
        set target [expr {max($target, [dict get $means $group])}]
      }
    }
  }
  set added {}
  foreach {group tap pins kind} $groups {
    if {$target - [dict get $means $group] > $tolerance} {
      add_delay $tap
      lappend added $group
    }
  }
  puts [format "latency levelling round %d, target %.1f ps: %d groups from %.1f to %.1f ps, delay added to %d" $round \
    $target [llength $groups] [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
    [llength $added]]
  if {![llength $added]} break
}
foreach {group tap pins kind} $groups {
  puts [format "latency levelling: %-48s %6.1f ps" $group [dict get $means $group]]
}

# repair with the propagated tree
# The SDC is read again so that the port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc constraints/kwle_partition.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
repair_design
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,vt_swap
repair_timing -hold -hold_margin 15
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(OUTPUT)

# reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports/cts_wns.rpt
report_worst_slack -min -digits 1 > $reports/cts_hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
