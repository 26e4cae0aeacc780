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

# placed, not routed: wires estimated from placement, ideal clock
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name kwle_partition_$corner -cell_name kwle_partition $output/kwle_partition_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $output/kwle_partition.lef
}
