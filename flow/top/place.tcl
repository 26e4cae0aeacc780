source flow/common/libraries.tcl
read_liberty -corner slow $::env(PARTITION_ABSTRACT)/kwle_partition_SS.lib
read_liberty -corner fast $::env(PARTITION_ABSTRACT)/kwle_partition_FF.lib
read_db $::env(INPUT)
read_sdc constraints/kwle.sdc

# The flow leaves scan_en free, so that its net gets a buffer tree and the shift paths are timed too.
# Signoff holds it low or high in each mode.
unset_case_analysis [get_ports scan_en]
set reports $::env(REPORTS)
file mkdir $reports

# parasitic estimates
# The platform's clock wire is 51 ohm/um, but the trees will run on M5 at about 19.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use $::env(DONT_USE)

# The estimates read a long net with many loads far lighter than the extraction after routing (a 155-load
# enable net in a through-bus slice reached 445 ps slew), so repair keeps every net to 24 loads.
set_max_fanout 24 [current_design]

# tie cells
# Constant buses come out of synthesis on one tie cell each, so every load gets a tie cell of its own.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# through-bus stage groups
# Each group holds the write and read slices of one position, at the west end, the middle and the east end
# of the center channel, found by their instance names. The region is as tall as the channel between the
# partitions' halos and as wide as its slices need at 30% density, which leaves room beside them for the
# port buffers and hold buffers of the through-bus ports.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set channel_bottom 0
set channel_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kwle_partition"} continue
  set halo [$inst getHalo]
  if {[$inst getOrient] eq "MX"} {
    set channel_bottom [expr {max($channel_bottom, [[$inst getBBox] yMax] + [$halo yMax])}]
  } else {
    set channel_top [expr {min($channel_top, [[$inst getBBox] yMin] - [$halo yMin])}]
  }
}
set core [$block getCoreArea]
set density 0.3
set step [expr {round(0.432 * $dbu)}]
foreach position {west middle east} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match u_through_bus/u_*_$position/* [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {![llength $members]} {
    error "no through-bus slice cells at the $position position"
  }
  set width [expr {int(ceil($area / $density / ($channel_top - $channel_bottom) / $step)) * $step}]
  switch $position {
    west { set left [$core xMin] }
    middle { set left [expr {([$core xMin] + [$core xMax] - $width) / 2 / $step * $step}] }
    east { set left [expr {[$core xMax] - $width}] }
  }
  set region [odb::dbRegion_create $block through_bus_$position]
  odb::dbBox_create $region $left $channel_bottom [expr {$left + $width}] $channel_top
  set group [odb::dbGroup_create $region through_bus_$position]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "through-bus %s: %d cells, %.0f um2, region from %.3f to %.3f um" $position [llength $members] \
    [expr {$area / $dbu / $dbu}] [expr {double($left) / $dbu}] [expr {double($left + $width) / $dbu}]]
}

# global placement
# The top's cells fill a small share of the channels, so the density target only keeps clusters loose.
# The placement is timing-driven but not routability-driven. The routability pass inflates cells where its
# congestion estimate, which reads the partition abstract's obstructions, runs high, and with the abstract
# of commit b84cfdc it spread the grouping controller's compare logic over the middle and east plain channels
# (route 13: -62.5 ps placed, -106.5 ps at global route, 21 extra router iterations). Without it the
# controller and the collector's cost registers stay in the middle channel and the north strip beside it,
# and the global route of the same netlist ended with no overflow after 4 extra iterations (rebuild 1).
global_placement -timing_driven -density 0.6
estimate_parasitics -placement

# The regions have placed the slices and are taken out again: the legalizer keeps every other cell out of
# a region, but the slices' port, repair and hold buffers belong beside them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# port buffers
# They go in after global placement, because the placer's own rebuffering stopped on a port buffer's long
# wire (RSZ-2008) at this die width.
buffer_ports -inputs -outputs

# electrical and setup repair
repair_design
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,vt_swap

# detailed placement
# Repair puts buffers on the Steiner trees of nets that cross the partitions, and the legalizer moves
# those up to 82 um into a channel, which turned +0.5 ps into -48 ps. Setup is repaired once more on
# the legal positions.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence sizeup,swap,buffer,vt_swap
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# placed timing at the slow corner, worst paths of each clock
report_tns -digits 1 > $reports/place_tns.rpt
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
close [open $reports/place_paths.rpt w]
close [open $reports/place_clocks.rpt w]
foreach clock {core_clk xb_clk fab_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    >> $reports/place_paths.rpt
  report_checks -path_delay max -path_group $clock -group_path_count 1 -format end -digits 1 \
    >> $reports/place_clocks.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
foreach report {place_wns place_tns place_clocks} {
  puts [string trim [read [open $reports/$report.rpt]]]
}
report_design_area
report_cell_usage

write_db $::env(OUTPUT)
