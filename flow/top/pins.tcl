read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# The ports that match the patterns, in pattern order and by bit within a bus.
proc ports {patterns} {
  set names [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]
  set found {}
  foreach pattern $patterns {
    foreach name $names {
      if {[string match $pattern $name] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# Places the ports one pitch apart from start outward along an edge, on tracks of the layer.
proc place_row {names edge layer start direction pitch} {
  set position $start
  foreach name $names {
    set position [expr {$position + $direction * $pitch}]
    place_edge_pin $name $edge $layer $position
  }
}

proc place_edge_pin {name edge layer position} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set wire [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
  switch $edge {
    north { set location [list $position [expr {$height - 0.25}]]; set size [list $wire 0.5] }
    west { set location [list 0.25 $position]; set size [list 0.5 $wire] }
    east { set location [list [expr {$width - 0.25}] $position]; set size [list 0.5 $wire] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
}

# Snaps a coordinate to the nearest track of a layer, given its offset and pitch.
proc on_track {position offset pitch} {
  return [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
}

# north edge on M7
# core_clk sits at the middle, over the plain channel between partitions 1 and 2, where its trunk runs down
# to the center channel. Inputs from the NoC go west of it and results east, scan ports outermost. The
# results stand next to the middle, above the collector, which takes words from both link branches. With
# the AHB ports between, the results began 113 um east of the middle, and the placer drew the collector's
# FIFO up the plain channel between partitions 2 and 3 toward them.
set north_west [ports {core_rst_n noc_in_ready noc_in_valid noc_in_data* scan_en scan_in*}]
set north_east [ports {noc_out_ready noc_out_valid noc_out_data* fab_clk fab_rst_n ahb_hsel ahb_htrans* ahb_hwrite
  ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_haddr* ahb_hwdata* ahb_hreadyout ahb_hresp
  ahb_hrdata* scan_out*}]
set m7_pitch 0.064
set m7_offset 0.016
set corner 5.0
set half [expr {$die_width / 2.0 - $corner}]
set most [expr {max([llength $north_west], [llength $north_east])}]
set north_pitch [expr {floor($half / $most / $m7_pitch) * $m7_pitch}]
set middle [on_track [expr {$die_width / 2.0}] $m7_offset $m7_pitch]
place_edge_pin core_clk north M7 $middle
place_row $north_west north M7 $middle -1 $north_pitch
place_row $north_east north M7 $middle 1 $north_pitch

# west and east edges on M4 and M6
# The through-bus ports stand within the height of the center channel, where their slices are, so that
# their wires run straight in. Spread along the edge beside the partitions, they had to turn into the
# narrow edge channels and overflowed there. They alternate between M4 and M6, 0.096 um apart and each
# on a track of its layer, so 259 ports take 25 um on either side of the channel middle. The write path
# enters and leaves north of xb_clk and the read return south, the same on both edges, so the two paths
# never cross.
set m4_pitch 0.048
set m4_offset 0.012
set pin_pitch 0.096
set channel_middle [on_track [expr {([[[$block findInst u_partition_4] getBBox] yMax] + \
  [[[$block findInst u_partition_0] getBBox] yMin]) / 2.0 / $dbu}] $m4_offset $m4_pitch]

# Places the ports outward from the channel middle, on M6 and M4 in turn.
proc place_side {names edge middle direction} {
  global pin_pitch m4_pitch m4_offset
  set slot 0
  foreach name $names {
    incr slot
    set position [expr {$middle + $direction * $slot * $pin_pitch}]
    if {$slot % 2} {
      place_edge_pin $name $edge M6 [on_track $position 0.016 0.064]
    } else {
      place_edge_pin $name $edge M4 [on_track $position $m4_offset $m4_pitch]
    }
  }
}

place_edge_pin xb_clk west M4 $channel_middle
place_side [ports {xbw_wr_valid xbw_wr_ready xbw_wr_data*}] west $channel_middle 1
place_side [concat xb_rst_n [ports {xbw_rd_valid xbw_rd_ready xbw_rd_data*}]] west $channel_middle -1
place_side [ports {xbe_wr_valid xbe_wr_ready xbe_wr_data*}] east $channel_middle 1
place_side [ports {xbe_rd_valid xbe_rd_ready xbe_rd_data*}] east $channel_middle -1

# every port placed
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "ports without a place on an edge: [lrange $loose 0 9]"
}
puts [format "north pitch %.3f um, west and east pitch %.3f um" $north_pitch $pin_pitch]

write_db $::env(OUTPUT)
