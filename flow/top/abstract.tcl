source flow/common/lefs.tcl
read_db $::env(INPUT)

# one corner a session
# With several corners loaded, every view gets the slow clock-to-output, which hides hold at the top.
set corner $::env(CORNER)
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

# constraints for the views
# The driving cell is left out because write_timing_model adds it to every arc, and scan_en is left
# free so that the views carry the shift paths as well as the functional ones.
set output $::env(OUTPUT)
set source [open constraints/kwle_partition.sdc]
set sdc [open $output/kwle_partition_views.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $output/kwle_partition_views.sdc

# wires estimated from placement
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# With a built tree the clock is propagated, so the arcs hold the tree's latency and agree with the
# insertion delay that the clock pin carries for the top's tree.
set tree 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
    break
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}

set view $output/kwle_partition_$corner.lib
write_timing_model -library_name kwle_partition_$corner -cell_name kwle_partition $view

# A placed partition has no tree, and the arcs of its ports see almost no latency. The insertion delay
# written for its clock pin is the wire delay of the unbuffered net to the farthest flop, which would
# send the top's tree to the partitions hundreds of picoseconds early, so it is taken out.
if {!$tree} {
  set file [open $view]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0 && ![regexp {timing_type : (min|max)_clock_tree_path;} [join $group \n]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set file [open $view w]
  puts -nonewline $file [join $kept \n]
  close $file
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $output/kwle_partition.lef
  source flow/common/power_pin_segments.tcl
  split_power_pins $output/kwle_partition.lef 5.4
  cover_outline_height $output/kwle_partition.lef
}
