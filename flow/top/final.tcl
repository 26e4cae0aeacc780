source flow/common/libraries.tcl
read_liberty -corner slow $::env(PARTITION_ABSTRACT)/kwle_partition_SS.lib
read_liberty -corner fast $::env(PARTITION_ABSTRACT)/kwle_partition_FF.lib
read_db $::env(INPUT)

# partition master
# The routed partition's abstract, unless the repair stage already took it (flow/top/partition_master.tcl).
set block [ord::get_db_block]
source flow/top/partition_master.tcl
take_routed_partition_master $::env(PARTITION_ABSTRACT)/kwle_partition.lef \
  [file join [file dirname $::env(OUTPUT)] routed_partition]

# filler
# Each threshold flavour has its own implant layer, so each needs fillers of its own flavour.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# outputs
# Timing and clock balance are reported on the sign-off extraction of this database
# (flow/top/final_report.tcl). The timer of this stage never read its own extract_parasitics, so it had
# timed pin loads alone, and that extraction drops the router's patches from a database written after it.
set output $::env(OUTPUT)
write_db $output
write_def [file rootname $output].def
write_verilog [file rootname $output].v
report_design_area
