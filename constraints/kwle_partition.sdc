source /opt/signoff/sdc.tcl

# The flow leaves scan_en free, so that its fanout is buffered and the shift paths are repaired with the rest.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set period [expr {$mode eq "shift" ? 10000.0 : 943.0}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan enable
if {$mode ne "flow"} {
  # scan_en selects the scan input of every flop and opens every clock gate, so each mode holds it at its own value
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry twice the standard derate on their delays, and their
# setup and hold times are 10% longer. A check's early derate scales hold, so both sides of it are 1.10.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -early 1.10 -cell_check $memories
set_timing_derate -late 1.10 -cell_check $memories

# ports
# Every port is registered at the pin. In function the top registers the link once in each half of
# the center channel, so 60% of the period lies outside the partition. Shift takes 30% of its clock.
set outside [at_mean_arrival core_clk]
set budget [expr {($mode eq "shift" ? 0.3 : 0.6) * $period}]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan enable in the flow
if {$mode eq "flow"} {
  # scan_en changes only with shift, which runs at 10 ns, so the flow gives its tree ten core cycles
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
