source flow/common/libraries.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc constraints/kwle_partition.sdc
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)

# The tree builder escapes the slashes of a module path in the names that it makes, and the SPEF
# names them plainly, so those names take the plain slash before the parasitics are read.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# parasitics
# The repair reads the sign-off extraction of the same wires when it is given (SPEF_SLOW, SPEF_FAST),
# since the flow's own extraction read the worst slews about 10% lower and found nothing to repair.
proc read_signoff_parasitics {corner spef} {
  set file [open $spef]
  while {[gets $file line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $file
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
if {[info exists ::env(SPEF_SLOW)]} {
  read_signoff_parasitics slow $::env(SPEF_SLOW)
  read_signoff_parasitics fast $::env(SPEF_FAST)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.rpt

# slew and capacitance repair
# Only cells that the repair adds or resizes move: every other instance is locked around the legalizer.
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 20 -cap_margin 20

# clock leaves
# A few short gated branches give clock-pin slews over the kit's 60 ps at the typical corner in the
# sign-off extraction. A leaf whose worst sink slew at the slow corner passes 80 ps is strengthened.
source flow/common/clock_leaves.tcl
strengthen_clock_leaves 80.0

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net that touches a changed cell, or a cell beside one, are routed again
# With only the changed cells' nets torn up, the router stopped on an untouched neighbour's pin that
# the new cells had left without an access point (DRT-1231).
set reach [expr {3 * [$block getDefUnits]}]
set touched $changed
foreach inst $changed {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $reach}]
  set bottom [expr {[$box yMin] - $reach}]
  set right [expr {[$box xMax] + $reach}]
  set top [expr {[$box yMax] + $reach}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] >= $left && [$other_box xMin] <= $right && [$other_box yMax] >= $bottom
        && [$other_box yMin] <= $top && ![[$other getMaster] isBlock]} {
      lappend touched $other
    }
  }
}
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}
write_db $::env(OUTPUT)
