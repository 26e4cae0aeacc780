source flow/common/libraries.tcl
read_liberty -corner slow $::env(PARTITION_ABSTRACT)/kwle_partition_SS.lib
read_liberty -corner fast $::env(PARTITION_ABSTRACT)/kwle_partition_FF.lib
read_db $::env(INPUT)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
source $::env(CONE)
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start_cells [$inst getName] 1
  }
}

# parasitics
# Every net that the ECO leaves alone keeps the sign-off extraction of the released database, and the
# nets that it changes are estimated from their Steiner trees, as in the repair rounds.
proc read_signoff_parasitics {corner spef} {
  set file [open $spef]
  while {[gets $file line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $file
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -resistance 4.62311E-02 -capacitance 1.45591E-01
set_dont_use $::env(DONT_USE)
read_signoff_parasitics slow $::env(SPEF_SLOW)
read_signoff_parasitics fast $::env(SPEF_FAST)

# constraints
# As in the repair rounds, the SDC is read after the parasitics, since its port delays refer to a register
# clock pin that it picks at the mean arrival when it is read, and the parasitics are read again for its
# port loads.
set ::clock_tree_built 1
read_sdc constraints/kwle.sdc
set_propagated_clock [all_clocks]
# The scan ports' paths are cut in function mode and timed in shift mode. As in the repair rounds, their
# cuts are taken off for hold, so that the hold repair sees them with the function clocks.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
read_signoff_parasitics slow $::env(SPEF_SLOW)
read_signoff_parasitics fast $::env(SPEF_FAST)
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "eco1: released database, setup %.1f ps, hold %.1f ps" $start_setup $start_hold]

# start of the incremental route
# The global route keeps the released routes as they are and routes again only the nets that the
# edits below change.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental

# ends of the cone
# Registers, blocks and ports keep their names in the released database, so each end of the
# resynthesized cone is found there by name. The cone is tied to the net that the end drives now.
set touched [dict create]
set end_nets [dict create]
dict for {cone_net end} $cone_ends {
  if {[lindex $end 0] eq "port"} {
    set bterm [$block findBTerm [lindex $end 1]]
    if {$bterm eq "NULL"} {
      error "eco1: no port [lindex $end 1]"
    }
    set net [$bterm getNet]
  } else {
    lassign $end kind name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "eco1: no register pin $name/$pin in the released database"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "eco1: the end $end drives no net"
  }
  dict set end_nets $cone_net $net
  dict set touched [$net getName] $net
}

# old cone
# Every combinational cell behind the changed registers' D pins is a candidate for removal. Only those
# that drive nothing once the new cone is in are removed, since the rest also serve other logic.
proc is_end {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}
set old_cone [dict create]
set pending {}
set registers {}
foreach {register cone_net} $cone_roots {
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "eco1: no register $register in the released database"
  }
  lappend registers $inst
  lappend pending [[$inst findITerm D] getNet]
}
set visited [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || [is_end [$iterm getInst]]} continue
    set inst [$iterm getInst]
    dict set old_cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
puts "eco1: [dict size $old_cone] cells in the released cone"

# new cone
# New cells and nets take the resynthesized names with the prefix eco1_, made plain.
proc eco_name {name} {
  set leaf [regsub -all {[^A-Za-z0-9_]} [file tail $name] _]
  set path [file dirname $name]
  return [expr {$path eq "." ? "eco1_$leaf" : "$path/eco1_$leaf"}]
}
set new_cells {}
set new_nets [dict create]
foreach {name master_name pins} $cone_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [eco_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: cannot create [eco_name $name]"
  }
  lappend new_cells $inst
  foreach {pin cone_net} $pins {
    if {[dict exists $end_nets $cone_net]} {
      set net [dict get $end_nets $cone_net]
    } elseif {[dict exists $new_nets $cone_net]} {
      set net [dict get $new_nets $cone_net]
    } else {
      set net [odb::dbNet_create $block [eco_name $cone_net]]
      if {$net eq "NULL"} {
        error "eco1: cannot create net [eco_name $cone_net]"
      }
      dict set new_nets $cone_net $net
      dict set touched [$net getName] $net
    }
    [$inst findITerm $pin] connect $net
  }
}
global_connect

# registers to the new cone
foreach {register cone_net} $cone_roots {
  set iterm [[$block findInst $register] findITerm D]
  set old [$iterm getNet]
  dict set touched [$old getName] $old
  $iterm disconnect
  if {[dict exists $new_nets $cone_net]} {
    $iterm connect [dict get $new_nets $cone_net]
  } else {
    $iterm connect [dict get $end_nets $cone_net]
  }
}
puts "eco1: [llength $new_cells] cells and [dict size $new_nets] nets added"

# sweep
# A removed cell's input nets lose a load and are routed again. A net left with no pin is destroyed.
set removed {}
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $old_cone {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads > 0} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    dict unset old_cone $name
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      } else {
        dict set touched [$net getName] $net
      }
    }
    set changed 1
  }
}
puts "eco1: [llength $removed] cells removed"
set file [open $reports/eco1_removed.txt w]
foreach cell $removed {
  puts $file [join $cell " "]
}
close $file

# placement of the new cells
# Every cell of the released database keeps its place. The filler is taken out so that the new cells
# can be legalized among the locked cells, and the gaps are filled again at the end.
remove_fillers
set status [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

# Every new cell starts at the changed registers' center, where release 1.0's placer had put the old
# cone. The registers stand 240 um east of the distributor's state registers, beside the control
# crossing. A development run that placed each new cell at the mean place of its connections split the
# cone between the two, and the feedback path from dropped[0] to dropped[6] crossed that distance twice
# (-5.2 ps at SS in its sign-off run, +123 ps estimated here). The inputs' long nets are buffered by the
# electrical repair below.
set x_sum 0
set y_sum 0
foreach inst $registers {
  lassign [$inst getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set center [list [expr {$x_sum / [llength $registers]}] [expr {$y_sum / [llength $registers]}]]
foreach inst $new_cells {
  $inst setLocation {*}$center
  $inst setPlacementStatus PLACED
}
detailed_placement
# The repairs estimate every net whose pins the ECO changed and keep the extraction of the others.
est::set_parasitics_src placement

# repairs of the changed nets
# Cells and nets of the released database that the ECO does not touch are held, so that the repairs
# buffer and size only the new cone and the nets that it loads.
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design -slew_margin 20 -cap_margin 20
# The margin covers the estimate of the new nets: in the development run their long wires read up to 1.5
# times the estimated capacitance in the sign-off extraction.
repair_timing -setup -setup_margin 60 -sequence sizeup,swap,buffer,vt_swap
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_design -slew_margin 20 -cap_margin 20

# hold of the scan inputs
# The partition's view gives each scan input one hold arc, in which the delays inside the partition carry
# no derate. Flat timing, which derates them by 5%, read 12.5 to 16.6 ps less hold at FF on the ten worst
# scan inputs of release 1.0 (scan_in[119] -4.3 ps flat, +10.5 ps at this level). A delay cell is put
# ahead of the partition's pin on every scan input that has less than 30 ps of hold here, until it has 30.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
proc scan_hold {port} {
  set paths [find_timing_paths -path_delay min -from [get_ports $port] -corner fast]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set scan_cells 0
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]}}]] {
  set port $bterm
  for {set added 0} {$added < 4 && [scan_hold $port] < 30.0} {incr added} {
    # the partition pin at the end of the port's buffers
    set net [[$block findBTerm $port] getNet]
    set pin ""
    while {$pin eq ""} {
      set next ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set pin $iterm
        } elseif {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$pin eq "" && $next eq ""} {
        error "eco1: $port reaches no partition pin"
      }
      if {$pin eq ""} {
        set net $next
      }
    }
    set cell [odb::dbInst_create $block $delay_master "eco1_scan_hold_${scan_cells}"]
    set delayed [odb::dbNet_create $block "eco1_scan_hold_net_${scan_cells}"]
    incr scan_cells
    $pin disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $delayed
    $pin connect $delayed
    set box [$pin getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    dict set touched [$net getName] $net
    dict set touched [$delayed getName] $delayed
  }
  if {$added} {
    puts [format "eco1: %s, %d delay cells, hold %.1f ps at FF" $port $added [scan_hold $port]]
  }
}
global_connect
puts "eco1: $scan_cells delay cells ahead of the partitions' scan inputs"

foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
detailed_placement
dict for {name value} $status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $value
  }
}
report_checks -path_delay max -to [lmap inst $registers {get_pins [$inst getName]/D}] -group_path_count 3 \
  -fields {fanout cap slew} -digits 1 > $reports/eco1_setup_repaired.rpt
report_checks -path_delay min -corner fast -to [lmap inst $registers {get_pins [$inst getName]/D}] -group_path_count 3 \
  -fields {fanout cap slew} -digits 1 > $reports/eco1_hold_repaired.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_electrical.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/eco1_paths.rpt
puts [format "eco1: repaired, %d cells added in all, setup %.1f ps, hold %.1f ps" [llength $new_cells] \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# filler
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
write_db [file rootname $::env(OUTPUT)]_placed.odb

# routing
# Only the nets that the ECO changed lose their wires. The router reads a stored wire that enters a pin
# across a gcell line as two segments split on that line and then finds none of the pin's access points
# (DRT-1231, see the repair rounds), so every other net with a wire point on a gcell line inside one of its
# own pins is routed again too.
set nets [dict create]
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set nets $name $net
  }
}
set changed_nets [dict size $nets]
set grid [$block getGCellGrid]
set lines_x [dict create]
foreach x [$grid getGridX] {
  dict set lines_x $x 1
}
set lines_y [dict create]
foreach y [$grid getGridY] {
  dict set lines_y $y 1
}
# wire decoder opcodes: 4 point, 5 point with extension, 12 end
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} continue
  set pins [lmap iterm [$net getITerms] {
    set box [$iterm getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode != 4 && $opcode != 5} continue
    lassign [$decoder getPoint] x y
    if {![dict exists $lines_x $x] && ![dict exists $lines_y $y]} continue
    foreach pin $pins {
      lassign $pin left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        dict set nets [$net getName] $net
        break
      }
    }
    if {[dict exists $nets [$net getName]]} break
  }
}
puts "eco1: $changed_nets changed nets and [expr {[dict size $nets] - $changed_nets}] nets split inside a pin to route again"
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $reports/eco1_nets.txt w]
puts $file [join [lsort [dict keys $nets]] \n]
close $file

global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
set_routing_layers -signal M1-M7
detailed_route -output_drc $reports/eco1_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}
if {[drt::detailed_route_num_drvs] > 0} {
  error "[drt::detailed_route_num_drvs] routing violations remain after the ECO"
}
global_connect

# results
set output $::env(OUTPUT)
write_db $output
write_def [file rootname $output].def
write_verilog [file rootname $output].v
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr added
  }
}
set summary [list "cells added $added" "cells removed [llength $removed]" \
  "nets routed again [dict size $nets], $changed_nets of them changed"]
set file [open $reports/eco1_summary.txt w]
puts $file [join $summary \n]
close $file
puts "eco1: [join $summary {, }]"
