source flow/common/libraries.tcl
read_liberty -corner slow $::env(PARTITION_ABSTRACT)/kwle_partition_SS.lib
read_liberty -corner fast $::env(PARTITION_ABSTRACT)/kwle_partition_FF.lib
read_db $::env(INPUT)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
# A net that a repair changes is estimated from its Steiner tree. On the extraction of route 12
# repaired, nets over 100 um had 0.76 to 0.82 times the platform's estimated wire capacitance but up to
# 1.46 times its wire delay, being routed on the thin lower layers of the channels, and a path that the
# repair had estimated at 0.0 ps read -69.1 ps. The estimate therefore takes M2's resistance and 0.84
# times the platform's capacitance.
set_wire_rc -signal -resistance 4.62311E-02 -capacitance 1.45591E-01
set_dont_use $::env(DONT_USE)

# The tree builder escapes the slashes of a module path in the names that it makes, and the SPEF
# names them plainly, so those names take the plain slash before the parasitics are read.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# partition master
# The floorplan read the placed partition's abstract, whose obstructions ended 1.057 um below the
# outline's north edge, and the top routed wires in that gap. The routed partition reaches 0.168 um
# into it, and the sign-off check found 159 shorts and spacing misses there (route 12 repaired). The
# routed abstract, whose obstructions now span the outline's height, is taken here, ahead of the
# repairs and the global route, and every net with a wire within 0.1 um of a new obstruction is routed
# again.
source flow/top/partition_master.tcl
set strips [take_routed_partition_master $::env(PARTITION_ABSTRACT)/kwle_partition.lef \
  [file join [file dirname $::env(OUTPUT)] routed_partition]]
set strip_nets [dict keys [nets_on_strips $strips [expr {[$block getDbUnitsPerMicron] / 10}]]]
puts "eco: [llength $strip_nets] nets with wires on the partitions' new obstructions"

# parasitics
# The global route's estimates of the long channel nets read far below the sign-off extraction (a
# repeater input estimated under the limit reached 481 ps, and +0.2 ps of setup became -103.5 ps),
# so the repairs read that extraction of the routed database.
proc read_signoff_parasitics {corner spef} {
  set file [open $spef]
  while {[gets $file line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $file
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
read_signoff_parasitics slow $::env(SPEF_SLOW)
read_signoff_parasitics fast $::env(SPEF_FAST)

# constraints
# The port delays refer to a register clock pin at the mean arrival, which the SDC picks when it is read.
# Read ahead of the parasitics, it picked one 52 ps early on xb_clk at the fast corner and showed 747
# hold misses at the through-bus inputs that the sign-off timing does not have, so it is read after them.
set ::clock_tree_built 1
read_sdc constraints/kwle.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_max_fanout 24 [current_design]
# The scan ports' paths are cut in function mode and timed in shift mode, where three scan inputs
# missed hold at FF by 5.0 ps (route 12 repaired). Their cuts are taken off here, so that the hold
# repair sees them with the same input delays (minimum 0) and the function clocks. Setup stays cut.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
# The SDC's port loads are timed only once the parasitics are read again.
read_signoff_parasitics slow $::env(SPEF_SLOW)
read_signoff_parasitics fast $::env(SPEF_FAST)

proc report_eco {reports stage} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_$stage.rpt
  report_worst_slack -max -digits 1 > $reports/eco_wns_$stage.rpt
  report_worst_slack -min -digits 1 > $reports/eco_hold_$stage.rpt
  report_tns -digits 1 > $reports/eco_tns_$stage.rpt
  report_clock_min_period > $reports/eco_period_$stage.rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/eco_paths_$stage.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $reports/eco_hold_paths_$stage.rpt
  foreach report [list eco_wns_$stage eco_tns_$stage eco_hold_$stage] {
    puts "$report: [string trim [read [open $reports/$report.rpt]]]"
  }
}
report_eco $reports before

# A round whose extraction already meets setup and hold at both corners by the guard below, with no pin
# over its slew, capacitance or fanout limit, no clock pin over the 55 ps at which the tree's drivers are
# strengthened below, and no edit or obstruction to route around, has nothing to repair. It writes the
# database as it came, without the detailed route, which walks the whole die even for a few nets (36 of
# the fourth round's 52 minutes on route 12). So make can run every round that a route may need.
# The guard covers the difference between this session's timing and the sign-off run's: the port delays
# refer to a register clock pin at the mean arrival, picked when the SDC is read, and on route 14 the
# pick here lay 1.8 ps later than the sign-off run's at FF. The third round read +0.1 ps of hold at
# scan_in[119] and wrote its database as it came, and the sign-off run read -1.8 ps there in shift mode.
set slack_guard 5.0
proc worst_clock_sink_slew {} {
  set worst 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && ![string match {BUF*} [[[$load getInst] getMaster] getName]]} {
        set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[llength $pin]} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
  }
  return $worst
}
set round_edits [expr {[info exists ::env(ECO_EDITS)] && [string trim $::env(ECO_EDITS)] ne ""}]
set met [list setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
  slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count] clock_pin_slew [worst_clock_sink_slew] \
  edits $round_edits obstructions [llength $strip_nets]]
puts "eco: before the repairs, [dict map {key value} $met {format %.1f $value}]"
if {[dict get $met setup] >= $slack_guard && [dict get $met hold] >= $slack_guard && [dict get $met slew] == 0 \
    && [dict get $met capacitance] == 0 && [dict get $met fanout] == 0 && [dict get $met clock_pin_slew] <= 55.0 \
    && !$round_edits && ![llength $strip_nets]} {
  puts "eco: nothing to repair, the database is written as it came"
  write_db $::env(OUTPUT)
  exit
}

# routing layers, as at global route
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

# repairs
# A net that a repair changes is estimated from its Steiner tree, and every other net keeps the
# extraction.
global_route -start_incremental
est::set_parasitics_src placement
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] $nets]
}

# edits of the round
# A round may move tree branches against each other where the extraction shows a skew that the repairs
# cannot absorb, or shrink a hold buffer that a setup path can no longer afford (ECO_EDITS, named and
# explained in flow/top/top.mk). The repairs then time the edited design; the hold repair puts back
# what a load still needs.
if {[info exists ::env(ECO_EDITS)] && [string trim $::env(ECO_EDITS)] ne ""} {
  source flow/top/eco_edits.tcl
  set edited_nets [apply_eco_edits $::env(ECO_EDITS)]
  puts "eco: edits change the pins of [llength $edited_nets] nets"
  # Those nets lose their extracted parasitics with the pins that they change, so they are estimated.
  foreach name $edited_nets {
    set net [sta::find_net $name]
    if {$net ne "NULL"} {
      est::estimate_parasitic_net $net
    }
  }
  report_eco $reports edits
}

repair_design -slew_margin 20 -cap_margin 20
# The repairs read the parasitics that the last timing update left, and the electrical repair's new
# nets are estimated only at the next one: the fourth round of route 12 went into its setup repair at
# +1.6 ps while the electrical repair's buffers on the link nets had made it -23.8 ps, and ended there.
# So the design is timed, and reported, after each repair.
report_eco $reports design

# The collector's leaves gave clock-pin slews up to 114 ps at the typical corner. A tree buffer whose
# worst sink slew at the slow corner passes 55 ps is strengthened, as in the partition.
source flow/common/clock_drivers.tcl
strengthen_clock_drivers 55.0
# A buffer at the strongest drive can still leave its far sinks over the limit: 38 clock pins under
# clkbuf_4_3__f_core_clk_center_1 (BUFx16f, 24 sinks) reached 72.2 ps at TT in route 12 repaired.
source flow/top/clock_split.tcl
set split_nets [split_clock_drivers 55.0]

# The margin covers what the estimate of the changed nets may still miss against the extraction.
repair_timing -setup -setup_margin 30 -sequence sizeup,swap,buffer,vt_swap
report_eco $reports setup
# The kit's HB cells give the most delay for their area, so the hold repair alone may use them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 15
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
report_eco $reports hold

# The hold buffers can load a net past the slew limit, so the electrical repair runs once more.
repair_design -slew_margin 20 -cap_margin 20
report_eco $reports repaired

# placement of the changed cells
# Only cells that the repairs add or resize move, and all their nets are routed again. A cell whose
# pins the repairs reconnect keeps its place, and only the nets of those pins are routed again, so
# that its clock net keeps its wires.
set nets {}
set resized 0
set reconnected 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend now [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    set routed_again [$inst getITerms]
  } else {
    set routed_again {}
    foreach iterm [$inst getITerms] old [lindex [dict get $before $name] 1] new $now {
      if {$old ne $new} {
        lappend routed_again $iterm
        # The pin's former net keeps a wire to it.
        set former [$block findNet $old]
        if {$old ne "" && $former ne "NULL" && [$former getSigType] ni {POWER GROUND}} {
          dict set nets $old $former
        }
      }
    }
    if {[llength $routed_again]} {
      incr reconnected
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach iterm $routed_again {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco: $resized cells added or resized, $reconnected reconnected"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set repaired [dict size $nets]

# The router reads a stored wire that enters a pin across a gcell line as two segments split on that
# line, and a tile whose edge is the line then finds none of the pin's access points (DRT-1231), even
# far from any change. Every net with a wire point on a gcell line inside one of its own pins is
# therefore routed again.
set grid [$block getGCellGrid]
set lines_x {}
foreach x [$grid getGridX] {
  dict set lines_x $x 1
}
set lines_y {}
foreach y [$grid getGridY] {
  dict set lines_y $y 1
}
# wire decoder opcodes: 4 point, 5 point with extension, 12 end
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode != 4 && $opcode != 5} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {![dict exists $lines_x $x] && ![dict exists $lines_y $y]} {
      continue
    }
    foreach pin $pins {
      lassign $pin left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        dict set nets [$net getName] $net
        break
      }
    }
    if {[dict exists $nets [$net getName]]} {
      break
    }
  }
}
puts "eco: $repaired nets of changed cells and [expr {[dict size $nets] - $repaired}] nets split inside a pin to route again"

# The nets on the partitions' new obstructions and those of the split clock buffers are routed again
# too. Each is taken off and put back on its driver, so that the incremental global route, which
# routes only the nets whose pins change, gives it new guides around the obstructions.
set moved 0
foreach name [concat $strip_nets $split_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $nets $name]} continue
  dict set nets $name $net
  incr moved
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      $bterm disconnect
      $bterm connect $net
    }
  }
}
puts "eco: $moved nets on the partitions' new obstructions or under split clock buffers to route again"
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# routing
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set_routing_layers -signal M1-M7
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}
if {[drt::detailed_route_num_drvs] > 0} {
  error "[drt::detailed_route_num_drvs] routing violations remain after the ECO"
}
write_db $::env(OUTPUT)
