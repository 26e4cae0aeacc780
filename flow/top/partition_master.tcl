# Gives every partition copy the master of the routed partition's abstract.
# The abstract is read again under a library name of its own (kwle_partition_routed), so that the
# database carries the pin and obstruction shapes of the partition that the GDS holds rather than those
# of the abstract that the floorplan read. The database records the abstract's checksum. A stage that
# finds the library already there only checks that checksum against the abstract it is given.
# Returns the obstruction strips that the routed abstract adds to the one it replaces, one list
# {instance layer xMin yMin xMax yMax} each in database units, empty when nothing was swapped.
proc take_routed_partition_master {abstract folder} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set checksum [lindex [exec sha256sum $abstract] 0]
  if {[$db findLib kwle_partition_routed] ne "NULL"} {
    set recorded [odb::dbStringProperty_find $block routed_partition_abstract]
    if {$recorded eq "NULL" || [$recorded getValue] ne $checksum} {
      error "the database carries another routed partition abstract than $abstract"
    }
    puts "partition master: the routed abstract is already in the database"
    return {}
  }
  # The copy stays out of the DEF's folder, whose LEFs KLayout would read along with the GDS.
  file mkdir $folder
  set lef [file join $folder kwle_partition_routed.lef]
  file copy -force $abstract $lef
  read_lef -library $lef
  set routed [[$db findLib kwle_partition_routed] findMaster kwle_partition]
  set older [[$db findLib kwle_partition] findMaster kwle_partition]
  if {[$routed getWidth] != [$older getWidth] || [$routed getHeight] != [$older getHeight]} {
    error "the routed partition's outline differs from the floorplan's"
  }
  set strips {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $older} continue
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "[$inst getName] is placed $orient, which the strips do not follow"
    }
    foreach new [$routed getObstructions] {
      set layer [[$new getTechLayer] getName]
      foreach old [$older getObstructions] {
        if {[[$old getTechLayer] getName] ne $layer || [$old xMin] != [$new xMin] || [$old xMax] != [$new xMax]} {
          continue
        }
        # the parts of the new rectangle below and above the old one, in the instance's placement
        foreach {low high} [list [$new yMin] [$old yMin] [$old yMax] [$new yMax]] {
          if {$high <= $low} continue
          set x1 [$new xMin]
          set x2 [$new xMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {[$routed getWidth] - $x2}] [expr {[$routed getWidth] - $x1}]] x1 x2
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {[$routed getHeight] - $high}] [expr {[$routed getHeight] - $low}]] low high
          }
          lappend strips [list [$inst getName] $layer [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $low}] \
            [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $high}]]
        }
      }
    }
    if {![$inst swapMaster $routed]} {
      error "[$inst getName] does not take the routed partition's master"
    }
  }
  odb::dbLib_destroy [$db findLib kwle_partition]
  odb::dbStringProperty_create $block routed_partition_abstract $checksum
  puts "partition master: routed abstract taken, [llength $strips] obstruction strips added"
  return $strips
}

# Signal nets with a wire point or segment on a strip's layer within margin (database units) of it.
proc nets_on_strips {strips margin} {
  set block [ord::get_db_block]
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $decoder begin $wire
    set previous {}
    set hit 0
    while {!$hit && [set opcode [$decoder next]] != 12} {
      # wire decoder opcodes: 0 path, 1 junction, 2 short, 3 virtual wire, 4 point, 5 point with extension
      if {$opcode <= 3} {
        set previous {}
        continue
      }
      if {$opcode != 4 && $opcode != 5} continue
      set layer [[$decoder getLayer] getName]
      lassign [$decoder getPoint] x y
      lassign [expr {$previous eq {} ? [list $x $y] : $previous}] px py
      set previous [list $x $y]
      foreach strip $strips {
        lassign $strip name strip_layer left bottom right top
        if {$strip_layer ne $layer} continue
        if {max($x, $px) >= $left - $margin && min($x, $px) <= $right + $margin
            && max($y, $py) >= $bottom - $margin && min($y, $py) <= $top + $margin} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      dict set found [$net getName] $net
    }
  }
  return $found
}
