# Rewrites the power pin rectangles of an abstract LEF as segments of at most length um.
# The metal stays the same. The IR analysis at the top feeds a block's current at the middle of each
# pin shape, so one shape across the whole partition took all of a strap's current at one point.
proc split_power_pins {lef length} {
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set output {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {$pin in {VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set pieces [expr {max(1, int(ceil(($x2 - $x1) / $length)))}]
      set step [expr {($x2 - $x1) / $pieces}]
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set left [expr {$x1 + $piece * $step}]
        set right [expr {$piece == $pieces - 1 ? $x2 : $x1 + ($piece + 1) * $step}]
        lappend output [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y1 $right $y2]
      }
      continue
    }
    lappend output $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $output \n]
  close $file
}

# Extends every obstruction rectangle of an abstract LEF over the outline's whole height. The writer
# bloats each layer to the block's shapes, and the routed partition's reach 0.168 um higher than the
# placed one's (159.491 against 159.323 um). The top, routed against the placed partition's abstract,
# then ran wires in the gap, and the sign-off check of the routed views found 159 shorts and spacing
# misses at the north row's outer edge. With the full height both abstracts agree, whatever the
# partition's routing reaches. The obstruction's width is kept.
proc cover_outline_height {lef} {
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set height ""
  set output {}
  set obstruction 0
  set covered 0
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      lappend output $line
      continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    }
    if {$obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      if {$height eq ""} {
        error "$lef: an obstruction comes before the macro's SIZE"
      }
      lappend output [format "%sRECT  %s 0 %s %s ;" $indent $x1 $x2 $height]
      incr covered
      continue
    }
    lappend output $line
  }
  if {!$covered} {
    error "$lef: no obstruction rectangle to extend"
  }
  set file [open $lef w]
  puts -nonewline $file [join $output \n]
  close $file
  puts "abstract obstructions over the outline's height ($height um): $covered"
}
