source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# clocks
set core_period [expr {$shift ? 10000.0 : 943.0}]
set fab_period [expr {$shift ? 10000.0 : 2500.0}]
set xb_period [expr {$shift ? 10000.0 : 1000.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name xb_clk -period $xb_period [get_ports xb_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -setup 30 [get_clocks xb_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk xb_clk}]

# scan enable
# scan_en selects the scan input of every flop and opens every clock gate, so each mode holds it at its own value.
set_case_analysis $shift [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
# The partition views carry no transition limit on their pins, so the library's limit is set for the whole
# design. The long link and scan nets into the partitions then get repeaters.
set_max_transition 320 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# control crossing between fabric and core
set fab_toggles [get_cells {u_control_crossing/request* u_control_crossing/status_seen*
  u_control_crossing/fab_running*}]
set core_first_stages [get_cells {u_control_crossing/u_request_sync/stage[0]*
  u_control_crossing/u_status_acknowledge_sync/stage[0]* u_control_crossing/u_fab_running_sync/stage[0]*}]
set core_toggles [get_cells {u_control_crossing/last_seen* u_control_crossing/need_configuration*
  u_control_crossing/status_request* core_reset*}]
set fab_first_stages [get_cells {u_control_crossing/u_acknowledge_sync/stage[0]*
  u_control_crossing/u_core_needs_sync/stage[0]* u_control_crossing/u_status_request_sync/stage[0]*
  u_control_crossing/u_core_running_sync/stage[0]*}]
set holding_copy [get_cells {u_control_crossing/hold_enable* u_control_crossing/hold_tiles*}]
set core_copy [get_cells {u_control_crossing/core_enable* u_control_crossing/core_tiles*}]
set status_hold [get_cells {u_control_crossing/status_hold*}]
set status_words [get_cells {u_control_crossing/dropped* u_control_crossing/results*}]

# Each handshake toggle and each running flag enters a two-stage synchronizer in the other domain, so only
# the wire to the first stage is bounded, to one period of the faster clock.
set_max_delay -ignore_clock_latency $core_period -from $fab_toggles -to $core_first_stages
# a first synchronizer stage has no hold relation to the clock that launched its input
set_false_path -hold -from $fab_toggles -to $core_first_stages
# toggles and the core reset into the fabric synchronizers, bounded as in the other direction
set_max_delay -ignore_clock_latency $core_period -from $core_toggles -to $fab_first_stages
# no hold relation to the launching clock, as above
set_false_path -hold -from $core_toggles -to $fab_first_stages

# The holding copy and the status snapshot are loaded in the same edge as their toggle and stay stable until
# the receiving side has seen that toggle through its synchronizer and taken them. Arriving within one
# period of the faster clock leaves at least one receiving period of margin.
set_max_delay -ignore_clock_latency $core_period -from $holding_copy -to $core_copy
# the core copy loads only on a synchronized toggle, long after the holding copy settled
set_false_path -hold -from $holding_copy -to $core_copy
# status snapshot into the fabric's status words, bounded as the holding copy is
set_max_delay -ignore_clock_latency $core_period -from $status_hold -to $status_words
# the status words load only on a synchronized toggle, long after the snapshot settled
set_false_path -hold -from $status_hold -to $status_words

# asynchronous resets
# core_rst_n and xb_rst_n are asserted and released at any time and enter a two-stage synchronizer,
# so only a bound on the wire to the first stage is kept.
set async_resets [get_ports {core_rst_n xb_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock xb_clk [get_ports xb_rst_n]
set_max_delay -ignore_clock_latency [expr {0.5 * $core_period}] -from $async_resets
# the synchronizer's first stage has no hold relation to an asynchronous input
set_false_path -hold -from $async_resets

# noc ports
set core_outside [at_mean_arrival core_clk]
set noc_inputs [get_ports {noc_in_valid noc_in_data[*] noc_out_ready}]
set noc_outputs [get_ports {noc_in_ready noc_out_valid noc_out_data[*]}]
set_input_delay {*}$core_outside -max [expr {$shift ? 0.3 * $core_period : 380}] $noc_inputs
set_input_delay {*}$core_outside -min 0 $noc_inputs
set_output_delay {*}$core_outside -max [expr {$shift ? 0.3 * $core_period : 420}] $noc_outputs
set_output_delay {*}$core_outside -min 0 $noc_outputs

# ahb-lite ports and the fabric reset
set fab_outside [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
  ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_outside -max [expr {$shift ? 0.3 * $fab_period : 1000}] $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max [expr {$shift ? 0.3 * $fab_period : 1000}] $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs
set_input_delay {*}$fab_outside -max [expr {0.3 * $fab_period}] [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0 [get_ports fab_rst_n]
# fab_rst_n is released synchronously to fab_clk but, as AHB HRESETn, may be asserted at any time. Its fall
# only clears flops, and every flop that it leaves standing sees it through one register, so the fall keeps
# just a bound on the wire. The crossing's unit bench samples the fall at random in every such flop.
set_max_delay -ignore_clock_latency [expr {0.5 * $fab_period}] -fall_from [get_ports fab_rst_n]
# an asserting edge has no hold relation to fab_clk
set_false_path -hold -fall_from [get_ports fab_rst_n]

# through-bus ports
set xb_outside [at_mean_arrival xb_clk]
set xb_inputs [get_ports {xbw_wr_valid xbw_wr_data[*] xbw_rd_ready xbe_wr_ready xbe_rd_valid xbe_rd_data[*]}]
set xb_outputs [get_ports {xbw_wr_ready xbw_rd_valid xbw_rd_data[*] xbe_wr_valid xbe_wr_data[*] xbe_rd_ready}]
set_input_delay {*}$xb_outside -max [expr {$shift ? 0.3 * $xb_period : 500}] $xb_inputs
set_input_delay {*}$xb_outside -min 0 $xb_inputs
set_output_delay {*}$xb_outside -max [expr {$shift ? 0.3 * $xb_period : 500}] $xb_outputs
set_output_delay {*}$xb_outside -min 0 $xb_outputs

# scan ports
# Each chain shifts the flops of one clock, so its ports are timed against that clock. The partitions'
# chains take the low ports and run on core_clk. The top's own chains take the last sixteen in the order
# below, with as many chains for each clock as the stitch gives it by flop count.
set own_scan_chains {core_clk 6 xb_clk 9 fab_clk 1}
set scan_chains [llength [get_ports {scan_in[*]}]]
set chain_clocks [lrepeat [expr {$scan_chains - 16}] core_clk]
foreach {clock chains} $own_scan_chains {
  lappend chain_clocks {*}[lrepeat $chains $clock]
}
foreach {clock outside period} [list core_clk $core_outside $core_period xb_clk $xb_outside $xb_period \
  fab_clk $fab_outside $fab_period] {
  set chains [lsearch -all -exact $chain_clocks $clock]
  set scan_inputs [get_ports [lmap chain $chains {format "scan_in\[%d\]" $chain}]]
  set scan_outputs [get_ports [lmap chain $chains {format "scan_out\[%d\]" $chain}]]
  set_input_delay {*}$outside -max [expr {0.3 * $period}] $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max [expr {0.3 * $period}] $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}
# The scan ports carry no data in function, so their paths are cut there and timed in shift. scan_en is held
# low, and it reaches the SE pin of every scan flop, the partitions' included, through buffers only. Each
# scan_in port reaches, through buffers only, one SI pin or a partition's scan_in pin, which drives one SI pin
# inside. A scan flop with SE low loads D, so no scan_in value reaches a flop. scan_out is read only in shift.
if {!$shift} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}
