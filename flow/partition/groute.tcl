source flow/common/libraries.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc constraints/kwle_partition.sdc
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)
file mkdir $reports

source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

# routing layers
# The partition routes on M1 to M6. M1 carries only the cells' own pins, so signals start on M2,
# and the tree stays on M4 and above.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# global route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# clock leaves and repair on routed estimates
# A few short gated branches gave clock-pin slews over the kit's 60 ps at the typical corner in the
# sign-off extraction. The global route's estimates read lower than that extraction (a leaf estimated
# under 70 ps at the slow corner reached 85 ps at the typical corner after routing), so a tree buffer
# is strengthened here once the worst slew on the clock pins that it drives passes 55 ps at the slow
# corner, and the repair aims 20% below the limits. Upper buffers of a gated branch count too, since
# some drive flops directly (69.5 ps at the typical corner on route 4).
source flow/common/clock_drivers.tcl
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
strengthen_clock_drivers 55.0
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,vt_swap
# Hold at the fast corner came out 10 ps below a 15 ps margin at sign-off, and flat timing with the top
# can read a block's hold a few ps worse again, so the margin is 20 ps.
# With its estimates from the global route, the resizer routes every changed net again after each hold
# buffer, and a repair of about 6,500 endpoints ran for over an hour. Hold is repaired on placement
# estimates inside an incremental global route instead, as in the repair stage, which checks hold again on
# the extraction.
global_route -start_incremental
est::set_parasitics_src placement
repair_timing -hold -hold_margin 20

# The hold buffers can load a net past the slew limit, so the electrical repair runs once more.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

write_db $::env(OUTPUT)

# reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports/groute_wns.rpt
report_worst_slack -min -digits 1 > $reports/groute_hold.rpt
report_tns -digits 1 > $reports/groute_tns.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/groute_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/groute_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
