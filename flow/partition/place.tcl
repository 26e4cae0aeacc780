source flow/common/libraries.tcl
read_db $::env(INPUT)
read_sdc constraints/kwle_partition.sdc
set reports $::env(REPORTS)
file mkdir $reports

# parasitic estimates
# The platform's clock wire is 51 ohm/um, but the tree will run on M5 at about 19.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6
set_dont_use $::env(DONT_USE)

# port buffers
buffer_ports -inputs -outputs

# global placement
global_placement -timing_driven -routability_driven -density 0.60
estimate_parasitics -placement

# electrical and setup repair
repair_design
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,vt_swap

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(OUTPUT)

# placed timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_tns -digits 1 > $reports/place_tns.rpt
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/place_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end \
  > $reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
