proc fail {message} {
  puts "flat timing: FAIL, $message"
  exit 1
}

foreach name {CORNER SIGNOFF_MODE TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  fail "CORNER is $corner, not slow or fast"
}
set kit build/kit
if {[info exists ::env(KIT)]} {
  set kit $::env(KIT)
}
set sdc constraints/kwle.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
  fail "SIGNOFF_MODE is $mode, not func or shift"
}
set output build/flat/$mode/$corner
if {[info exists ::env(OUTPUT)]} {
  set output $::env(OUTPUT)
}
set allowed_unannotated 0
if {[info exists ::env(UNANNOTATED)]} {
  set allowed_unannotated $::env(UNANNOTATED)
}
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF) $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $output

# libraries of the corner; the partition is linked from its netlist, never from its Liberty view
# The kit's Liberty gives some output pins timing groups of their own (STA 1212), which are ignored.
set code [dict get {slow SS fast FF} $corner]
suppress_msg 1212
foreach flavour {LVT RVT SLVT} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${flavour}_${code}_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${code}_nldm_220122.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${flavour}_${code}_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${code}_nldm_211120.lib.gz
}
set memories {fakeregfile_64x64 fakeram7_256x32}
foreach memory $memories {
  read_liberty $kit/lib/NLDM/$memory.lib
}

# flat link
# Without black boxes, a module or cell that neither netlist nor Liberty defines stops the link.
if {[catch {read_verilog $::env(PARTITION_NETLIST)} message] || [catch {read_verilog $::env(TOP_NETLIST)} message]} {
  fail "cannot read the netlists: $message"
}
if {![link_design -no_black_boxes kwle]} {
  fail "the netlists do not link, see the warnings above"
}
set partitions [lsort -dictionary [lmap cell [get_cells u_partition_*] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  fail "the top holds [llength $partitions] partition instances, not 8"
}
foreach partition $partitions {
  if {![get_property [get_cells $partition] is_hierarchical]} {
    fail "$partition is not linked to the partition netlist"
  }
}

# Writes a copy of a SPEF that the reader can take below an instance path.
# A flat layout keeps its hierarchy in the names, and its extraction names the bar as divider so that a
# slash stays part of a name. The reader then would split the name at the slash, so the copy escapes
# every slash and names the slash as divider again.
proc escaped_copy {spef copy} {
  set file [open $spef]
  set text [read $file]
  close $file
  set body [lindex [regexp -inline -indices -line {^\*(NAME_MAP|PORTS|D_NET)} $text] 0 0]
  if {$body eq ""} {
    fail "$spef holds no net"
  }
  set head [string range $text 0 [expr {$body - 1}]]
  if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
    fail "$spef has no divider in its header"
  }
  if {$divider ne "/"} {
    set head [regsub -line {^\*DIVIDER\s+\S} $head "*DIVIDER /"]
    set text $head[string map {/ \\/} [string range $text $body end]]
  }
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
}

# parasitics
# The top comes first: each partition's boundary nets are then joined to the top's network of the same net.
escaped_copy $::env(TOP_SPEF) $output/top.spef
escaped_copy $::env(PARTITION_SPEF) $output/partition.spef
if {![read_spef $output/top.spef]} {
  fail "cannot parse $::env(TOP_SPEF)"
}
foreach partition $partitions {
  if {![read_spef -path $partition $output/partition.spef]} {
    fail "cannot parse $::env(PARTITION_SPEF) for $partition"
  }
}
file delete $output/top.spef $output/partition.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set report [open $output/annotation.rpt w]
puts $report $annotation
close $report
if {[regexp -all {Found \d+} $annotation] != 2} {
  fail "cannot read the annotation report, see $output/annotation.rpt"
}

# Drivers of nets without a load (unused RTL outputs, unread ports) have no parasitics and time nothing.
# The report indents each driver by one space and the loads that a partial network misses by two.
set unannotated {}
set partial {}
set list unannotated
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ partially} $line]} {
    set list partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set on_pin [expr {[string first / $name] >= 0}]
    set net [expr {$on_pin ? [get_nets -quiet -of_objects [get_pins $name]] : [get_nets -quiet $name]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $on_pin} {
      lappend $list $name
    }
  }
}
set missing [expr {[llength $unannotated] + [llength $partial]}]
puts "parasitics: [llength $unannotated] loaded drivers unannotated, [llength $partial] partially, at most $allowed_unannotated allowed"
if {$missing > $allowed_unannotated} {
  fail "$missing loaded drivers without full parasitics, [lrange [concat $unannotated $partial] 0 4]"
}

# the mode as signoff reads it: the committed SDC with propagated clocks and on-chip variation
# The signoff command's SDC procedures, which the SDC sources, keep the ports that carry a reference pin for the whole
# session and refuse a second mode's input delays, so each mode takes a session of its own.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1

# The SDC refers each clock's port delays to the register clock pin nearest the mean arrival of that clock's
# registers, picked while it is read. The top's sign-off holds each partition as a macro, which the mean leaves
# out. Here the partitions' flops would join it and move the pick later (core_clk's mean from 600.4 to 686.1 ps
# at SS on release 1.0), so the register search offers only the top's own registers while the SDC is read.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found [all_registers_flat {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  set top [top_instance]
  lmap pin $found {
    set instance [$pin instance]
    if {[$instance parent] ne $top || [[$instance liberty_cell] name] in $::memories} continue
    set pin
  }
}
set failed [catch {read_sdc $sdc} message]
if {!$failed} {
  set own_means [lmap clock [all_clocks] {mean_clock_arrival $clock}]
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$failed} {
  fail "$sdc in mode $mode: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# memory derates as the partition's SDC sets them, since the top's SDC names no memory
set memory_cells [get_lib_cells [lmap memory $memories {format "*/%s" $memory}]]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells
set_timing_derate -early 1.10 -cell_check $memory_cells
set_timing_derate -late 1.10 -cell_check $memory_cells
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# reference pins
sta::worst_slack -max
foreach clock [all_clocks] own_mean $own_means {
  set name [get_name $clock]
  set picked [array names ::clock_arrival::chosen $name,*]
  if {[llength $picked] != 1} {
    fail "the SDC picked [llength $picked] reference pins for $name"
  }
  set pin $::clock_arrival::chosen([lindex $picked 0])
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $name]} {
    fail "$name does not reach its reference pin [get_full_name $pin]"
  }
  set arrival [sta::time_sta_ui [lindex [dict get $arrivals $name] 1]]
  puts [format "%-5s %-5s reference %-8s %s at %.1f ps, mean of the top's registers %.1f ps, of all %.1f ps" $mode $corner \
    $name [get_full_name $pin] $arrival $own_mean [mean_clock_arrival $clock]]
}

# Returns the worst slack of the paths, and lists each endpoint's worst in the table.
proc judge {table check side args} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 {*}$args]
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    puts $table [format "%s\t%.2f\t%s\t%s" $check $slack [get_full_name [get_property $end startpoint]] \
      [get_full_name [$end pin]]]
  }
  return $worst
}

# port paths
# A scan port path that enters or leaves a partition reads up to 17 ps less hold at FF (33 ps at SS) here
# than in the top's sign-off on release 1.0, because the partition's Liberty view takes its arcs without
# the derate. Paths within the top read the same to 0.1 ps.
set table [open $output/ports.tsv w]
set failures 0
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -from [all_inputs -no_clocks] -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $output/${check}_inputs.rpt
  report_checks -path_delay $side -to [all_outputs] -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $output/${check}_outputs.rpt
  foreach kind {inputs outputs} filter [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
    set slack [judge $table "$check $kind" $side {*}$filter]
    if {$slack eq ""} {
      close $table
      fail "no $check path found on the $kind in mode $mode at the $corner corner"
    }
    puts [format "%-5s %-5s %-5s %-9s worst slack %8.1f ps  %s" $mode $corner $check $kind $slack \
      [expr {$slack < 0 ? "FAIL" : "pass"}]]
    if {$slack < 0} {
      incr failures
    }
  }
}
close $table

# between registers and macros, across the partition boundary included
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 > $output/$check.rpt
  set slack [sta::worst_slack -$side]
  puts [format "%-5s %-5s %-5s %-9s worst slack %8.1f ps  %s" $mode $corner $check internal $slack \
    [expr {$slack < 0 ? "FAIL" : "pass"}]]
  if {$slack < 0} {
    incr failures
  }
}
if {$failures} {
  fail "negative slack in mode $mode at the $corner corner, paths in $output"
}
puts "flat timing: PASS in mode $mode at the $corner corner"
