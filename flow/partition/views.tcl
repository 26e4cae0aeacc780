source flow/common/lefs.tcl
read_db $::env(INPUT)

set output $::env(OUTPUT)
file mkdir $output
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sdc constraints/kwle_partition.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}

# The tree builder escapes the slashes of a module path in the names that it makes, and a SPEF
# reader finds only one form, so every name takes the plain slash, as in the signoff export.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]

# Reads the kit's Liberty set of one corner (SS, TT or FF) and the memories' typical views.
proc read_corner {corner} {
  global kit
  source $kit/liberty_suppressions.tcl
  foreach flavour {LVT RVT SLVT} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  }
  foreach memory {fakeregfile_64x64 fakeram7_256x32} {
    read_liberty $kit/lib/NLDM/$memory.lib
  }
}

# Writes the parasitics of the routed wires, or placement estimates, for a reader with -path.
# The database is flat and keeps the hierarchy in its names, so a slash there is no divider:
# the header names the bar instead, as the signoff extraction does.
proc write_parasitics {spef} {
  global kit routed
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef.raw
  } else {
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $spef.raw
  }
  set raw [open $spef.raw]
  set fixed [open $spef w]
  while {[gets $raw line] >= 0} {
    if {$line eq "*DIVIDER /"} {
      set line "*DIVIDER |"
    }
    puts $fixed $line
  }
  close $raw
  close $fixed
  file delete $spef.raw
}

# Reads a SPEF with the divider that its header names.
proc read_parasitics {spef} {
  set file [open $spef]
  while {[gets $file line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $file
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $output/kwle_partition.lef
  source flow/common/power_pin_segments.tcl
  split_power_pins $output/kwle_partition.lef 5.4
  cover_outline_height $output/kwle_partition.lef

  # netlist without taps, fill and decaps, which have no timing view
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $output/kwle_partition.v

  # parasitics and hand-off constraints at the slow corner
  read_corner SS
  if {!$routed} {
    puts "views: the database is not routed, so the SPEF holds placement estimates"
  }
  write_parasitics $output/kwle_partition.spef
  read_parasitics $output/kwle_partition.spef

  # The committed constraints in function mode, with the port budgets counted from the built tree.
  set ::env(SIGNOFF_MODE) func
  read_sdc $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  write_sdc -no_timestamp $output/kwle_partition.sdc

  # pin order, each edge read along its direction
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMin] == [$die yMin]} {
          lappend pins [list [$bterm getName] [[$box getTechLayer] getName] $x $y south $x]
        } elseif {[$box yMax] == [$die yMax]} {
          lappend pins [list [$bterm getName] [[$box getTechLayer] getName] $x $y north $x]
        } elseif {[$box xMin] == [$die xMin]} {
          lappend pins [list [$bterm getName] [[$box getTechLayer] getName] $x $y west $y]
        } elseif {[$box xMax] == [$die xMax]} {
          lappend pins [list [$bterm getName] [[$box getTechLayer] getName] $x $y east $y]
        } else {
          error "views: pin [$bterm getName] is off the die edge"
        }
      }
    }
  }
  set order [open $output/kwle_partition.pins w]
  puts $order "# pin layer x_um y_um edge"
  foreach edge {south east north west} {
    foreach pin [lsort -integer -index 5 [lsearch -all -inline -index 4 $pins $edge]] {
      lassign $pin name layer x y
      puts $order [format "%-16s %-3s %9.3f %9.3f %s" $name $layer [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] $edge]
    }
  }
  close $order
  puts "views: [llength $pins] pins, [expr {$routed ? "extracted" : "estimated"}] parasitics"
  exit
}

# timing model, one corner a session
# With several corners loaded, every view gets the slow clock-to-output, which hides hold at the top.
set corner $::env(CORNER)
read_corner $corner

# parasitics: the given SPEF, else the routed wires, else placement estimates
if {[info exists ::env(SPEF)]} {
  set parasitics $::env(SPEF)
  read_parasitics $parasitics
} else {
  set parasitics [expr {$routed ? "extracted wires" : "placement estimates"}]
  write_parasitics $output/kwle_partition_$corner.spef
  read_parasitics $output/kwle_partition_$corner.spef
  file delete $output/kwle_partition_$corner.spef
}

# constraints without the port driver
# write_timing_model adds the driving cell to every arc, 25 ps on the clock port, which the top would
# take as hold margin, so the model reads a copy of the SDC without set_driving_cell. scan_en stays
# free (the flow's mode), so the model carries the shift paths as well.
set source [open $sdc]
set model_sdc $output/kwle_partition_${corner}_model.sdc
set copy [open $model_sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::env(SIGNOFF_MODE) flow
read_sdc $model_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# data port slew
# The model's setup and hold arcs are scalars, taken at the slew that this session gives each port.
# At 0 ps the setup arcs left out the slope that the top's long wires bring to the port's first cell:
# flat timing of top route 12 read u_partition_3's link_data[15] (103 ps at the pin) 41 ps later than
# the model did. The setup arcs therefore take every data port at the slew that the top keeps at a
# partition pin (flow/top/eco.tcl holds it there); hold keeps 0 ps, the fastest edge, its worst case.
set data_port_slew 120.0
set_input_transition -max $data_port_slew [all_inputs -no_clocks]

write_sdc -no_timestamp $output/kwle_partition_${corner}_model_read.sdc
set written [open $output/kwle_partition_${corner}_model_read.sdc]
set driven [regexp -line {^set_driving_cell} [read $written]]
close $written
if {$driven} {
  error "views: the model's constraints still set a driving cell"
}

write_timing_model -library_name kwle_partition_$corner -cell_name kwle_partition $output/kwle_partition_$corner.lib

# The data ports carry that slew as their limit, so that the top's electrical repair and its sign-off
# hold every partition pin to the slew at which the arcs were taken. The library's time unit is 1 ps.
set file [open $output/kwle_partition_$corner.lib]
set text [read $file]
close $file
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  error "views: the model's time unit is not 1 ps"
}
set data_ports {}
foreach port [all_inputs -no_clocks] {
  dict set data_ports [get_full_name $port] 1
}
set limited 0
set result ""
set at 0
foreach {whole name indent} [regexp -all -inline -indices {pin\("([^"]+)"\) \{\n( *)direction : input;\n} $text] {
  lassign $whole start end
  if {![dict exists $data_ports [string range $text {*}$name]]} {
    continue
  }
  append result [string range $text $at $end]
  append result "[string range $text {*}$indent]max_transition : [format %.1f $data_port_slew];\n"
  set at [expr {$end + 1}]
  incr limited
}
append result [string range $text $at end]
if {$limited != [dict size $data_ports]} {
  error "views: $limited input pins limited in the model, against [dict size $data_ports] data ports"
}
set file [open $output/kwle_partition_$corner.lib w]
puts -nonewline $file $result
close $file
puts "views: $limited data ports limited to [format %.1f $data_port_slew] ps"
puts "views: $corner model from $parasitics, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clock"
