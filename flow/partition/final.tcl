source flow/common/libraries.tcl
read_db $::env(INPUT)

# filler and supplies
# Each threshold flavour has its own implant layer, so each needs fillers of its own flavour.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# outline
# The top's floorplan holds every partition copy in a slot of 213.246 x 160.380 um. The core follows the
# netlist to the site, so the die is widened at its east edge, where no pin stands, to fill the slot.
set block [ord::get_db_block]
set die [$block getDieArea]
set slot_width [expr {round(213.246 * [$block getDefUnits])}]
if {[$die dx] > $slot_width} {
  error "the die is [expr {[$die dx] / double([$block getDefUnits])}] um wide, more than the top's slot"
}
odb::Rect slot [$die xMin] [$die yMin] [expr {[$die xMin] + $slot_width}] [$die yMax]
$block setDieArea slot

set stem [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $stem.def
write_verilog $stem.v
