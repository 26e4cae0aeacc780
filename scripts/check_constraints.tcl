# placed database against its constraints, macros and supplies
# usage: ODB=... SDC=... KIT=build/kit openroad -exit -no_init scripts/check_constraints.tcl
set kit $::env(KIT)
source flow/common/libraries.tcl
read_db $::env(ODB)
set failures 0

# constraints that match nothing
with_output_to_variable sdc_log {
  read_sdc $::env(SDC)
}
puts -nonewline $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found} $line]} {
    puts "FAIL constraint matches nothing: $line"
    incr failures
  }
}

# unconstrained endpoints and other timing set-up faults
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
}
if {[string trim $setup_log] ne ""} {
  puts $setup_log
  puts "FAIL check_setup reports the findings above"
  incr failures
}

# macros inside the core, on the placement grid, fixed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "FAIL macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr failures
    }
  }
}
if {[llength $macros] == 0} {
  puts "FAIL no macro found"
  incr failures
}

# every supply pin on a connected grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL supply $net: $message"
    incr failures
  }
}

puts "[llength $macros] macros checked"
if {$failures > 0} {
  puts "check_constraints: $failures failures"
  exit 1
}
puts "check_constraints: pass"
