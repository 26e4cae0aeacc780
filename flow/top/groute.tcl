source flow/common/libraries.tcl
read_liberty -corner slow $::env(PARTITION_ABSTRACT)/kwle_partition_SS.lib
read_liberty -corner fast $::env(PARTITION_ABSTRACT)/kwle_partition_FF.lib
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc constraints/kwle.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/top/clock_report.tcl
set reports $::env(REPORTS)
file mkdir $reports

source $kit/setRC.tcl
set_dont_use $::env(DONT_USE)

# The estimates read a long net with many loads far lighter than the extraction after routing (a 155-load
# enable net in a through-bus slice reached 445 ps slew), so repair keeps every net to 24 loads.
set_max_fanout 24 [current_design]

# routing layers
# Signals use M2 to M7, with M1 left to the cells' pins, and the trees stay on M4 and above as the platform
# sets them. M8 and M9 carry only the power mesh.
# The global router takes its top layer as closed over a block whose obstructions reach the layer below,
# which shut M7 over the partitions and sent their crossing nets onto M3 (40,000 gcells of overflow).
# M8 is therefore given to it with no capacity at all, which keeps M7 open and no signal on M8.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

# routing blockages over the partitions
# The partitions' abstracts leave their M6 power pins open, and the detailed router shorted two nets to a
# VDD pin there (route 10), so M1 to M6 are closed over every partition but for a 0.6 um strip along its
# pin edge, where the top reaches the M5 signal pins. The blockages end where the abstract's own
# obstructions end, 1.08 um inside the west edge, 1.07 um inside the east edge and 0.89 um inside the
# edge opposite the pins: that margin holds no shape of the partition. Blockages drawn to the outline
# (route 11) left three spacing misses and a short against their edges that thirty iterations of the
# detailed router did not clear, each where a net came down from M7 at a partition's side into the
# 9.18 um channel beside it; the margin gives those vias free room.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
set strip [expr {round(0.6 * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "kwle_partition"} continue
  # the extent of the abstract's obstructions on M1 to M6, in the partition's own coordinates
  set obs_box {}
  foreach obs [$master getObstructions] {
    if {[lsearch -exact {M1 M2 M3 M4 M5 M6} [[$obs getTechLayer] getName]] < 0} continue
    set r [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
    if {$obs_box eq {}} {
      set obs_box $r
    } else {
      set obs_box [list [expr {min([lindex $obs_box 0], [lindex $r 0])}] [expr {min([lindex $obs_box 1], [lindex $r 1])}] \
        [expr {max([lindex $obs_box 2], [lindex $r 2])}] [expr {max([lindex $obs_box 3], [lindex $r 3])}]]
    }
  }
  if {$obs_box eq {}} {
    error "partition abstract [$master getName] has no obstruction on M1 to M6"
  }
  lassign $obs_box obs_x0 obs_y0 obs_x1 obs_y1
  # The partitions stand in R0 (pins south) or MX (pins north), as the floorplan places them.
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set west [expr {[$box xMin] + $obs_x0}]
  set east [expr {[$box xMin] + $obs_x1}]
  if {$orient eq "R0"} {
    set bottom [expr {[$box yMin] + max($obs_y0, $strip)}]
    set top [expr {[$box yMin] + $obs_y1}]
  } elseif {$orient eq "MX"} {
    set bottom [expr {[$box yMax] - $obs_y1}]
    set top [expr {[$box yMax] - max($obs_y0, $strip)}]
  } else {
    error "partition [$inst getName] in orientation $orient, which the routing blockages do not cover"
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $west $bottom $east $top
  }
  puts "routing blockage [$inst getName] $orient [expr {double($west) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($east) / $dbu}] [expr {double($top) / $dbu}]"
}

# global route
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
# The port delays refer to a register clock pin at the mean arrival, which the SDC picks when it is read.
# Read above, with no wire parasitics yet, it picks a pin far from the sign-off run's mean (a 52 ps
# early reference on xb_clk at the fast corner in the repair stage of route 12, and 747 hold misses at
# the through-bus inputs that the sign-off timing did not have), so it is read again on the global
# route's parasitics, before any repair.
read_sdc constraints/kwle.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_max_fanout 24 [current_design]
report_clock_slack $reports/groute_clocks_before_repair.rpt
puts [string trim [read [open $reports/groute_clocks_before_repair.rpt]]]

# repair with global route parasitics
# Each repair moves cells, so their nets are routed again incrementally. The collector's gated leaves
# reached 114 ps at the typical corner after routing, so a leaf is strengthened once its worst sink slew
# at the slow corner passes 55 ps, as in the partition.
source flow/common/clock_leaves.tcl
repair_design
strengthen_clock_leaves 55.0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,vt_swap
# The kit's HB cells give the most delay for their area, so the hold repair alone may use them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 15
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair_timing.rpt

# The routes that the repairs changed left slew violations behind, and detailed routing adds some more,
# so the electrical repair runs once more with a margin. The hold buffers on the through-bus input ports
# stand ahead of the slices' 256-bit load enables and cost those paths their setup, so setup is repaired
# once more too, without removing buffers.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -sequence sizeup,swap,buffer,vt_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_final.rpt
check_placement -verbose
write_db $::env(OUTPUT)

# reports
estimate_parasitics -global_routing
report_clock_balance $reports/groute_balance.rpt
report_clock_skew -digits 1 > $reports/groute_skew.rpt
report_tns -digits 1 > $reports/groute_tns.rpt
report_worst_slack -max -digits 1 > $reports/groute_wns.rpt
report_worst_slack -min -digits 1 > $reports/groute_hold.rpt
report_clock_slack $reports/groute_clocks.rpt
close [open $reports/groute_paths.rpt w]
foreach clock {core_clk xb_clk fab_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    >> $reports/groute_paths.rpt
  report_checks -path_delay min -path_group $clock -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    >> $reports/groute_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
foreach report {groute_wns groute_tns groute_hold groute_clocks groute_skew groute_balance} {
  puts [string trim [read [open $reports/$report.rpt]]]
}
report_design_area
