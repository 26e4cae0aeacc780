# Edits of a repair round on the routed database: clock tree buffers that move tree branches against
# each other, and hold buffers that a setup path can no longer afford. Each edit is a list:
#   remove BUFFER         a delay buffer leaves its chain, and its loads take its input net;
#   resize BUFFER MASTER  a tree buffer or a hold buffer (HB cell) takes another master, and keeps its nets;
#   delay BUFFER          a delay buffer goes ahead of a tree buffer, as in the tree stage (named
#                         BASE_delay_N_buffer, on net BASE_delay_N, BASE being the name without _buffer).
# Returns the names of the nets whose pins change, so that the caller routes them again.
proc apply_eco_edits {edits} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
  set changed {}
  foreach edit $edits {
    lassign $edit action name master
    switch -- $action {
      remove {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "eco edits: no buffer $name"
        }
        if {![string match *_delay_*_buffer $name] || [[$inst getMaster] getName] ne "BUFx4_ASAP7_75t_L"} {
          error "eco edits: $name is no delay buffer of the tree stage"
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getBTerms]]} {
          error "eco edits: $name drives a port"
        }
        set loads {}
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
        odb::dbInst_destroy $inst
        foreach load $loads {
          $load disconnect
          $load connect $input
        }
        odb::dbNet_destroy $output
        dict set changed [$input getName] 1
        puts "eco edits: removed $name, [llength $loads] load(s) now on [$input getName]"
      }
      resize {
        set inst [$block findInst $name]
        set new [$db findMaster $master]
        set kind [expr {$inst eq "NULL" ? "" : [string range [[$inst getMaster] getName] 0 1]}]
        if {$kind ni {BU HB} || $new eq "NULL" || [string range $master 0 1] ne $kind} {
          error "eco edits: cannot make $name a $master"
        }
        set old [[$inst getMaster] getName]
        $inst swapMaster $new
        puts "eco edits: $name from $old to $master"
      }
      delay {
        set tap [$block findInst $name]
        if {$tap eq "NULL" || ![string match BUF* [[$tap getMaster] getName]]} {
          error "eco edits: no tree buffer $name"
        }
        set base [regsub {_buffer$} $name ""]
        set count 0
        while {[$block findNet ${base}_delay_$count] ne "NULL" || [$block findInst ${base}_delay_${count}_buffer] ne "NULL"} {
          incr count
        }
        set tap_input [$tap findITerm A]
        set input [$tap_input getNet]
        set inst [odb::dbInst_create $block $delay_master ${base}_delay_${count}_buffer]
        set output [odb::dbNet_create $block ${base}_delay_$count]
        $output setSigType CLOCK
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $output
        $tap_input disconnect
        $tap_input connect $output
        lassign [$tap getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set changed [$input getName] 1
        dict set changed [$output getName] 1
        puts "eco edits: added ${base}_delay_${count}_buffer ahead of $name"
      }
      default {
        error "eco edits: unknown edit $action"
      }
    }
  }
  return [dict keys $changed]
}
