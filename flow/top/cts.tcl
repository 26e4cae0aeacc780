source flow/common/libraries.tcl
read_liberty -corner slow $::env(PARTITION_ABSTRACT)/kwle_partition_SS.lib
read_liberty -corner fast $::env(PARTITION_ABSTRACT)/kwle_partition_FF.lib
read_db $::env(INPUT)
read_sdc constraints/kwle.sdc
unset_case_analysis [get_ports scan_en]
source flow/top/clock_report.tcl
set reports $::env(REPORTS)
file mkdir $reports

source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set trunk_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L

# Places a clock buffer at x y (um) on the input net and returns its new output net, which takes the name.
# The buffer is named NAME_buffer, since a net and an instance of one name cannot stand in a Verilog module.
proc add_buffer {name x y input {master ""}} {
  global block db dbu trunk_buffer
  if {$master eq ""} {
    set master $trunk_buffer
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Moves register clock pins (odb) onto a net.
proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# The odb pin and location (um) of an STA register clock pin.
proc sink {pin} {
  global dbu
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  return [list [$inst findITerm [get_property $pin lib_pin_name]] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# floorplan figures
# The center channel lies between the two partition rows' halos.
set channel_bottom 0.0
set channel_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set north_middle 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kwle_partition"} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {[$inst getOrient] eq "MX"} {
    set channel_bottom [expr {max($channel_bottom, double([$box yMax] + [$halo yMax]) / $dbu)}]
  } else {
    set channel_top [expr {min($channel_top, double([$box yMin] - [$halo yMin]) / $dbu)}]
    set north_middle [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set channel_y [expr {($channel_bottom + $channel_top) / 2.0}]
set core [$block getCoreArea]
set row_height 0.27
puts [format "center channel from %.2f to %.2f um" $channel_bottom $channel_top]

# sinks of each clock
# Core flops above the middle of the north row are the NoC port registers along the north edge, and the
# rest stand in the center channel. Each of the two is cut across into strips about 100 um wide with a
# tap each, since the tree builder balances a long thin spread of sinks poorly. Through-bus flops go to
# the nearest of the three stage positions.
set core_sinks [dict create north {} center {}]
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match u_partition_* [get_full_name $pin]]} continue
  lassign [sink $pin] iterm x y
  dict lappend core_sinks [expr {$y > $north_middle ? "north" : "center"}] [list $iterm $pin $x $y]
}
set strip_width 100.0
set core_taps [dict create]
set timing_pins [dict create]
dict for {row sinks} $core_sinks {
  if {![llength $sinks]} continue
  set xs [lmap entry $sinks {lindex $entry 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set strips [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$xs] - $left) / $strip_width)))}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - $left) / $strips + 1e-3}]
  foreach entry $sinks {
    lassign $entry iterm pin x y
    set tap core_clk_${row}_[expr {int(($x - $left) / $width)}]
    dict lappend core_taps $tap [list $iterm $x $y]
    dict lappend timing_pins $tap $pin
  }
}

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kwle_partition"} {
    lappend partition_pins [$inst findITerm core_clk]
  }
}

set positions [dict create]
foreach position {west middle east} {
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match u_through_bus/u_*_$position/* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      set box [$inst getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      incr count
    }
  }
  dict set positions $position [expr {$sum / $count}]
}
set xb_sinks [dict create west {} middle {} east {}]
foreach pin [all_registers -clock xb_clk -clock_pins] {
  lassign [sink $pin] iterm x y
  set nearest ""
  set distance 1e9
  dict for {position center} $positions {
    if {abs($x - $center) < $distance} {
      set distance [expr {abs($x - $center)}]
      set nearest $position
    }
  }
  dict lappend xb_sinks $nearest $iterm
  dict lappend timing_pins $nearest $pin
}
dict for {tap sinks} $core_taps {
  puts [format "%s: %d flops" $tap [llength $sinks]]
}
puts [format "xb_clk sinks: %d west, %d middle, %d east" [llength [dict get $xb_sinks west]] \
  [llength [dict get $xb_sinks middle]] [llength [dict get $xb_sinks east]]]

# core clock trunk
# A root buffer at the north pin feeds two trunks. One runs down the plain channel to a hub in the center
# channel, where an H-tree of equal branches reaches the eight partition pins, which face each other across
# the channel in four columns. The other feeds the registers through a delay that they all share, so that
# the partitions' flops come out level with them, and then fans out to the strips' taps from one buffer
# beside the pin for the north row and one at the hub for the center channel.
set core_pin [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$core_pin xMin] + [$core_pin xMax]) / 2.0 / $dbu}]
set top_row [expr {double([$core yMax]) / $dbu - $row_height}]
set core_port_net [[$block findBTerm core_clk] getNet]
set core_root [add_buffer core_clk_root $pin_x $top_row $core_port_net]
set core_hub [add_buffer core_clk_hub $pin_x $channel_y $core_root]

set columns [dict create]
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $iterm
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
  error "the partition clock pins stand in [llength $column_x] columns, not four"
}
foreach side {west east} half [list [lrange $column_x 0 1] [lrange $column_x 2 3]] {
  set branch_x [expr {([lindex $half 0] + [lindex $half 1]) / 2.0 / $dbu}]
  set branch [add_buffer core_clk_partitions_$side $branch_x $channel_y $core_hub]
  set pins {}
  foreach x $half {
    set column [add_buffer core_clk_column_[lsearch $column_x $x] [expr {$x / double($dbu)}] $channel_y $branch]
    move_sinks [dict get $columns $x] $column
    foreach iterm [dict get $columns $x] {
      lappend pins [get_pins [[$iterm getInst] getName]/core_clk]
    }
  }
  dict set timing_pins partitions_$side $pins
}

set core_registers [add_buffer core_clk_registers $pin_x $top_row $core_root]
set core_rows [dict create \
  north [add_buffer core_clk_north $pin_x $top_row $core_registers] \
  center [add_buffer core_clk_center $pin_x $channel_y $core_registers]]
set registers {}
set register_taps {}
foreach tap [lsort -dictionary [dict keys $core_taps]] {
  set sinks [dict get $core_taps $tap]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $sinks {lindex $entry 1}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $sinks {lindex $entry 2}]] / [llength $sinks]}]
  regexp {^core_clk_(north|center)_} $tap -> row
  move_sinks [lmap entry $sinks {lindex $entry 0}] [add_buffer $tap $x $y [dict get $core_rows $row]]
  lappend register_taps $tap $tap 0.0
  lappend registers {*}[dict get $timing_pins $tap]
}
dict set timing_pins registers $registers

# through-bus clock trunk
# The root buffer at the west pin drives a trunk along the center channel to a hub at the middle stage,
# and from there equal branches run to the west and east taps. The middle tap is fed over a detour of the
# same length, half a branch out and back. Every tap thus sits behind the same wire and repeaters, so the
# three stages stay level at the fast corner too. With the middle tap balanced by delay buffers instead,
# the fast corner had the east stage 100 ps after the middle one, and the hold buffers that this asked for
# on the east ports broke their setup and crowded the east end of the channel.
set xb_pin [lindex [[lindex [[$block findBTerm xb_clk] getBPins] 0] getBoxes] 0]
set xb_y [expr {([$xb_pin yMin] + [$xb_pin yMax]) / 2.0 / $dbu}]
set xb_root [add_buffer xb_clk_root [expr {double([$core xMin]) / $dbu}] $xb_y \
  [[$block findBTerm xb_clk] getNet]]
set middle_x [dict get $positions middle]
set xb_hub [add_buffer xb_clk_hub $middle_x $channel_y $xb_root]
set branch [expr {max($middle_x - [dict get $positions west], [dict get $positions east] - $middle_x)}]
set xb_detour [add_buffer xb_clk_detour [expr {$middle_x - $branch / 2.0}] $channel_y $xb_hub]
set xb_nets {}
foreach position {west middle east} {
  set feed [expr {$position eq "middle" ? $xb_detour : $xb_hub}]
  set net [add_buffer xb_clk_$position [dict get $positions $position] $channel_y $feed]
  move_sinks [dict get $xb_sinks $position] $net
  lappend xb_nets [$net getName]
}

# register trees
# LVT buffers, clustered at the leaves, below each tap and from the fabric clock's pin. The trunks are
# left out of the list, so the tree builder does not buffer them again.
clock_tree_synthesis \
  -clk_nets [concat [dict keys $core_taps] $xb_nets fab_clk] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40

# long trunk wires get repeaters
repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_balance $reports/cts_balance_tree.rpt

# latency balance
# Each group's latency at the slow corner is brought up to the latest group's with delay buffers ahead of its
# tap. The partitions count with their pins' arrival plus the insertion delay of their view, so their trunk
# runs ahead of the top's flops by that delay.
set view [open $::env(PARTITION_ABSTRACT)/kwle_partition_SS.lib]
set insertion 0.0
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} [read $view] -> insertion
close $view


# Mean slow-corner arrival (ps) over STA pins.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A delay buffer goes ahead of a tap, on the tap's input.
proc add_delay {tap} {
  global block delay_buffer dbu
  set inst [$block findInst ${tap}_buffer]
  set input [$inst findITerm A]
  set net [$input getNet]
  set count 0
  while {[$block findNet ${tap}_delay_$count] ne "NULL"} {
    incr count
  }
  lassign [$inst getLocation] x y
  set output [add_buffer ${tap}_delay_$count [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net $delay_buffer]
  $input disconnect
  $input connect $output
}

# Each step balances groups: the tap ahead of which delay goes and the latency added to the pins' arrival.
# The core registers' taps are levelled first, and then their shared delay against the partitions. Every
# group is brought up to the step's latest group at the start, to within half a delay buffer (about 25 ps).
set steps [list \
  $register_taps \
  [list registers core_clk_registers 0.0 partitions_west core_clk_partitions_west $insertion \
    partitions_east core_clk_partitions_east $insertion] \
  [list west xb_clk_west 0.0 middle xb_clk_middle 0.0 east xb_clk_east 0.0]]
set tolerance 13.0
foreach groups $steps {
  set target ""
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    foreach {group tap offset} $groups {
      dict set means $group [expr {[mean_arrival [dict get $timing_pins $group]] + $offset}]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set added {}
    foreach {group tap offset} $groups {
      if {$target - [dict get $means $group] > $tolerance} {
        add_delay $tap
        lappend added $group
      }
    }
    puts "round $round, target [format %.1f $target]: [dict map {group mean} $means {format %.1f $mean}],\
      delay added to: $added"
    if {![llength $added]} break
  }
}
detailed_placement

# repair with the propagated trees
# The SDC is read again so that the port budgets count from the built trees' mean arrival.
set ::clock_tree_built 1
read_sdc constraints/kwle.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_balance $reports/cts_balance_delay.rpt
set_max_fanout 24 [current_design]
repair_design

# link balance
# The latency step levels the top's flops with the partitions' latest clock pin (the view's insertion
# delay), but the link receivers behind the partitions' input pins are clocked near the partitions' clock
# root, about 200 ps earlier: on route 12 the paths from top flops into the partitions missed setup by
# 19.6 ps on the extraction while the paths out of the partitions into top flops had over 250 ps left.
# So the shared delay of the top's flops moves by whole delay buffers until the worst setup slack into the
# partitions and the worst out of them are level. Paths between top flops keep their skew, and the port
# budgets move with their reference.
source flow/top/eco_edits.tcl

# Worst slow-corner setup slack (ps) over STA pins, with unconstrained pins left out.
proc worst_pin_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack < 1e6} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  if {$worst >= 1e6} {
    error "link balance: no constrained path through the partitions' pins"
  }
  return $worst
}

proc register_delays {} {
  global block
  set delays {}
  set count 0
  while {[$block findInst core_clk_registers_delay_${count}_buffer] ne "NULL"} {
    lappend delays core_clk_registers_delay_${count}_buffer
    incr count
  }
  return $delays
}

set partitions [get_cells u_partition_*]
set link_inputs [get_pins -of_objects $partitions -filter "direction == input"]
set link_outputs [get_pins -of_objects $partitions -filter "direction == output"]
set into [worst_pin_slack $link_inputs]
set out_of [worst_pin_slack $link_outputs]
set delays [register_delays]
if {![llength $delays]} {
  error "link balance: the top's flops have no shared delay buffer"
}
set last [lindex $delays end]
set step [expr {[get_property [get_pins $last/Y] arrival_max_rise] - [get_property [get_pins $last/A] arrival_max_rise]}]
set moves [expr {round(($out_of - $into) / (2.0 * $step))}]
set moves [expr {max(-[llength $delays], min($moves, [llength $delays]))}]
puts [format "link balance: setup into the partitions %.1f ps, out of them %.1f ps, %d shared delay buffers of %.1f ps,\
  move %d" $into $out_of [llength $delays] $step $moves]
for {set move 0} {$move < abs($moves)} {incr move} {
  if {$moves > 0} {
    apply_eco_edits [list [list remove [lindex [register_delays] end]]]
  } else {
    add_delay core_clk_registers
  }
}
if {$moves != 0} {
  detailed_placement
  read_sdc constraints/kwle.sdc
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts [format "link balance: after the move, setup into the partitions %.1f ps, out of them %.1f ps" \
    [worst_pin_slack $link_inputs] [worst_pin_slack $link_outputs]]
  report_clock_balance $reports/cts_balance_link.rpt
}
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,vt_swap

# The kit's HB cells give the most delay for their area, so the hold repair alone may use them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 15
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(OUTPUT)

# reports
estimate_parasitics -placement
report_clock_balance $reports/cts_balance.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_tns -digits 1 > $reports/cts_tns.rpt
report_worst_slack -max -digits 1 > $reports/cts_wns.rpt
report_worst_slack -min -digits 1 > $reports/cts_hold.rpt
report_clock_slack $reports/cts_clocks.rpt
close [open $reports/cts_paths.rpt w]
foreach clock {core_clk xb_clk fab_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    >> $reports/cts_paths.rpt
  report_checks -path_delay min -path_group $clock -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    >> $reports/cts_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
foreach report {cts_wns cts_tns cts_hold cts_clocks cts_skew cts_balance} {
  puts [string trim [read [open $reports/$report.rpt]]]
}
report_design_area
report_cell_usage
