source flow/handoff/common.tcl

set corner $::env(CORNER)
set design $::env(DESIGN)
set output $::env(OUTPUT)
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
file mkdir $output
read_corner_liberty $corner $mode
read_db $::env(INPUT)
plain_names

# parasitics of the routed wires
# ASAP7 has one extraction rule set, so each corner's file holds the same extraction. A shift model reads
# the file of the corner's function session.
set spef $output/${design}_$corner.spef
if {$mode ne "shift"} {
  write_extraction $spef
}
read_extraction $spef

if {![info exists ::env(MODEL_SDC)]} {
  puts "handoff: $design $corner parasitics"
  exit
}

# timing model of the mode
# write_timing_model adds the driving cell to every arc, which the chip would take as margin, so the
# model reads a copy of the SDC without set_driving_cell.
set name [expr {$mode eq "shift" ? "${design}_shift_$corner" : "${design}_$corner"}]
set work $::env(WORK)
file mkdir $work
set source [open $::env(MODEL_SDC)]
set model_sdc $work/${name}_model.sdc
set driver_sdc $work/${name}_driver.sdc
set copy [open $model_sdc w]
set driver [open $driver_sdc w]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell} $line]} {
    puts $driver $line
  } else {
    puts $copy $line
  }
}
close $source
close $copy
close $driver
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# port slew limits
# The partition's function model takes its setup arcs at a slew limit on each data port and carries the
# limit. The shift model reads the limits from the corner's function model and does the same, so that
# both models ask the top for one slew.
set limits {}
if {$mode eq "shift"} {
  set function_view $output/${design}_$corner.lib
  if {![file readable $function_view]} {
    error "handoff: no function model $function_view for the shift model to follow"
  }
  set file [open $function_view]
  foreach {-> pin limit} [regexp -all -inline {pin\("([^"]+)"\) \{\n *direction : input;\n *max_transition : ([0-9.]+);} \
    [read $file]] {
    dict set limits $pin $limit
  }
  close $file
  set slewed 0
  foreach port [all_inputs -no_clocks] {
    if {[dict exists $limits [get_full_name $port]]} {
      set_input_transition -max [dict get $limits [get_full_name $port]] $port
      incr slewed
    }
  }
  if {$slewed != [dict size $limits]} {
    error "handoff: $slewed ports take the [dict size $limits] slew limits of $function_view"
  }
}

set view $output/$name.lib
write_timing_model -library_name $name -cell_name $design $view

if {[dict size $limits]} {
  set file [open $view]
  set text [read $file]
  close $file
  set result ""
  set at 0
  set limited 0
  foreach {whole pin indent} [regexp -all -inline -indices {pin\("([^"]+)"\) \{\n( *)direction : input;\n} $text] {
    lassign $whole start end
    set pin [string range $text {*}$pin]
    if {![dict exists $limits $pin]} continue
    append result [string range $text $at $end]
    append result "[string range $text {*}$indent]max_transition : [dict get $limits $pin];\n"
    set at [expr {$end + 1}]
    incr limited
  }
  append result [string range $text $at end]
  if {$limited != [dict size $limits]} {
    error "handoff: $limited input pins of $view limited, against [dict size $limits] in $function_view"
  }
  set file [open $view w]
  puts -nonewline $file $result
  close $file
  puts "handoff: $limited ports limited as in $function_view"
}

# A partition holds no partition, so its model keeps the clock tree paths that write_timing_model gives,
# as its function model does.
if {![info exists ::env(PARTITION_VIEWS)]} {
  puts "handoff: $design $corner $mode model"
  exit
}

# clock tree paths
# write_timing_model picks its sinks with the partitions' insertion delay counted but writes only the
# latency to a partition's clock pin, which left the min above the max at SS and FF. So every clock's paths
# are written again from the clock latency report, which counts the insertion delay inside the partitions,
# and without the derate, as write_timing_model gives them.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set latency {}
foreach clock [lmap object [all_clocks] {get_property $object name}] {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock
  set report [sta::redirect_string_end]
  foreach {edge attribute} {rise cell_rise fall cell_fall} {
    if {![regexp "$edge -> $edge\\n(.*?)\\n-+\\n\\s*(\\S+)\\s+(\\S+) latency" $report -> section early late]} {
      error "handoff: no $edge latency reported for $clock"
    }
    dict set latency $clock min_clock_tree_path $attribute $early
    dict set latency $clock max_clock_tree_path $attribute $late
  }
}
set file [open $view]
set lines [split [read $file] \n]
close $file
set pin ""
set type ""
set attribute ""
set written 0
set patched {}
foreach line $lines {
  if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
    set type ""
    set attribute ""
  }
  regexp {timing_type : (\w+);} $line -> type
  regexp {^\s*(cell_rise|cell_fall)\(} $line -> attribute
  if {[dict exists $latency $pin $type $attribute] && [regexp {^(\s*values\(")[-0-9.]+("\);)$} $line -> head tail]} {
    set line [format "%s%.5f%s" $head [dict get $latency $pin $type $attribute] $tail]
    incr written
  }
  lappend patched $line
}
if {$written != 4 * [dict size $latency]} {
  error "handoff: $written clock tree path values written again in $view, not [expr {4 * [dict size $latency]}]"
}
set file [open $view w]
puts -nonewline $file [join $patched \n]
close $file
puts "handoff: clock tree paths without the derate: $latency"
if {$mode eq "shift"} {
  puts "handoff: $design $corner shift model"
  exit
}

# latency of the trees at this corner, without the derate and with the port driver back
# Partition pins are reported on their own: the partition's flops follow them by its insertion delay.
read_sdc $driver_sdc
proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%5d registers, mean %6.1f ps, from %6.1f to %6.1f ps" [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set report [open $work/${design}_${corner}_latency.rpt w]
puts $report "clock arrival at $corner without the derate, propagated clocks, extracted wires"
foreach clock {core_clk fab_clk xb_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match u_partition_* [get_full_name $pin]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  puts $report [format "%-8s %s" $clock [summary $arrivals]]
}
foreach pin [get_pins u_partition_*/core_clk] {
  puts $report [format "%-24s pin %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set groups [dict create west {} middle {} east {}]
foreach pin [all_registers -clock xb_clk -clock_pins] {
  if {[regexp {^u_through_bus/u_\w+_(west|middle|east)/} [get_full_name $pin] -> position]} {
    dict lappend groups $position [get_property $pin arrival_max_rise]
  }
}
set means {}
dict for {position arrivals} $groups {
  if {![llength $arrivals]} {
    error "handoff: no xb_clk register in the $position stage group"
  }
  puts $report [format "xb_clk %-6s %s" $position [summary $arrivals]]
  lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set mean [expr {[tcl::mathop::+ {*}$means] / 3.0}]
set offset [tcl::mathfunc::max {*}[lmap value $means {expr {abs($value - $mean)}}]]
puts $report [format "xb_clk stage groups: mean %.1f ps, largest offset from it %.1f ps" $mean $offset]
close $report
puts "handoff: $design $corner parasitics and model"
