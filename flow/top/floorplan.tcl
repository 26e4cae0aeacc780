source flow/common/lefs.tcl
read_lef $::env(PARTITION_ABSTRACT)/kwle_partition.lef
read_verilog $::env(NETLIST)
link_design kwle

set db [ord::get_db]
set partition [$db findMaster kwle_partition]
set dbu [[ord::get_db_block] getDefUnits]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# channels
# Plain channels are kept under the 12 um cap with room for one grid step of rounding.
# The center channel holds the through-bus, the link branches and the top's control logic.
set plain 9.4
set edge 7.5
set center 40.0

# die
# Across: four partitions and five plain channels. Down: two rows, the center channel and the two edge channels.
# Sizes are rounded up to a common step of the M5 track (0.048) and the site (0.054) across, and to the row down.
set step_x 0.432
set step_y 0.27
set die_width [expr {ceil((4 * $partition_width + 5 * $plain) / $step_x) * $step_x}]
set die_height [expr {ceil((2 * $partition_height + $center + 2 * $edge) / $step_y) * $step_y}]
set margin 1.08
puts [format "partition %.3f x %.3f um, die %.3f x %.3f um" $partition_width $partition_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit/openRoad/make_tracks.tcl

write_db $::env(OUTPUT)
