source flow/common/libraries.tcl
read_liberty -corner slow $::env(PARTITION_ABSTRACT)/kwle_partition_SS.lib
read_liberty -corner fast $::env(PARTITION_ABSTRACT)/kwle_partition_FF.lib
read_db $::env(INPUT)
set reports $::env(REPORTS)
file mkdir $reports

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

# The database and DEF are written ahead of extraction, which drops the router's patches.
set output $::env(OUTPUT)
write_db $output
write_def [file rootname $output].def
write_verilog [file rootname $output].v

# timing on extracted parasitics
set ::clock_tree_built 1
read_sdc constraints/kwle.sdc
set_propagated_clock [all_clocks]
source flow/top/clock_report.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
report_clock_balance $reports/final_balance.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_worst_slack -max -digits 1 > $reports/final_wns.rpt
report_worst_slack -min -digits 1 > $reports/final_hold.rpt
report_tns -digits 1 > $reports/final_tns.rpt
report_clock_slack $reports/final_clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
foreach report {final_wns final_tns final_hold final_clocks final_skew final_balance} {
  puts [string trim [read [open $reports/$report.rpt]]]
}
report_design_area
