set kit $::env(KIT)

# kit cells and the memories' typical views at one corner (SS, TT or FF), with the partition's model of
# the mode (func or shift) where a top is read
proc read_corner_liberty {corner {mode func}} {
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
  if {[info exists ::env(PARTITION_VIEWS)]} {
    set view $::env(PARTITION_VIEWS)/kwle_partition[expr {$mode eq "shift" ? "_shift" : ""}]_$corner.lib
    if {![file readable $view]} {
      error "handoff: no partition view $view"
    }
    read_liberty $view
  }
}

# The tree builder escapes the slashes of a module path in the names that it makes. The partition's
# views take the plain slash, so every session renames them the same way to keep netlist, SPEF and
# SDC in step.
proc plain_names {} {
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
}

# masters with no signal pin (fill, taps, decaps), which have no timing view
proc physical_masters {} {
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
  return $physical
}

# The database is flat and keeps the hierarchy in its names, so a slash there is no divider and the
# header names the bar instead.
proc write_extraction {spef} {
  global kit
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef.raw
  set raw [open $spef.raw]
  set fixed [open $spef w]
  set dividers 0
  while {[gets $raw line] >= 0} {
    if {$line eq "*DIVIDER /"} {
      set line "*DIVIDER |"
      incr dividers
    }
    puts $fixed $line
  }
  close $raw
  close $fixed
  file delete $spef.raw
  if {$dividers != 1} {
    error "handoff: $spef has $dividers divider lines"
  }
}

# Reads the SPEF back and stops on a driver left without parasitics, unless its output drives nothing
# (the tree's dummy loads and unused outputs).
proc read_extraction {spef} {
  sta::set_path_divider |
  read_spef $spef
  sta::set_path_divider /

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found 0 partially unannotated drivers} $text]} {
    error "handoff: $spef leaves drivers partly unannotated\n$text"
  }
  set block [ord::get_db_block]
  set loaded 0
  set open 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> name term]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "handoff: unannotated driver $name/$term is no instance of the database"
    }
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "handoff: $name/$term drives [$net getName] but has no parasitics"
      incr loaded
    } else {
      incr open
    }
  }
  if {$loaded} {
    error "handoff: $loaded loaded drivers have no parasitics in $spef"
  }
  puts "handoff: $spef read, $open unconnected drivers without parasitics"
}
