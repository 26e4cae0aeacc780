Top route 11
============

Route 11 rebuilt the top around partition route 4 with two changes from the
diagnosis of route 10's setup miss, and a repair stage on the extracted
routed database.

Placement
---------

The same synthesized netlist placed with route 10's scripts showed where the
collector's time went. Before repair the worst path ended on the collector's
FIFO at -312.9 ps, and after legalization the worst path ran from the FIFO's
read pointer to the assembled payload with two long-wire repeaters of 139 ps
and 228 ps::

  u_collector/wire25643/Y (BUFx16f_ASAP7_75t_R)   26.8 fF   139.2 ps
  u_collector/place17153/Y (BUFx6f_ASAP7_75t_L)   20.8 fF   228.2 ps
  slack (VIOLATED)                                          -88.0 ps

The collector's 4,162 cells stretched from x = 315 um to 709 um and up to the
north edge, and its 228 FIFO flops stood at x = 551 to 708 um, most of them in
the 9.4 um plain channel between partitions 2 and 3. The result ports began
113 um east of the middle of the north edge, behind the AHB ports, and the
placer drew the collector's output stage and its FIFO up that channel toward
them, away from the link branches that write the FIFO.

The result ports now stand next to the middle, east of ``core_clk``, with the
AHB ports after them. The FIFO then stays in the center channel (x = 505 to
576 um, y = 184 to 206 um), and repair reached +0.5 ps before legalization.
Legalization moved cells up to 82 um, the repair buffers that had been put on
the Steiner points of nets over the partitions, and left -48.0 ps. A second
setup repair on the legal positions follows.

=============================  ==============  ==============  ==============
Figure                         route 10 pins   new pins        second repair
=============================  ==============  ==============  ==============
worst slack before repair      -312.9 ps       -268.8 ps       -268.8 ps
worst slack after placement    -88.0 ps        -48.0 ps        +7.8 ps
TNS after placement            -5,394 ps       -8,564 ps       0
=============================  ==============  ==============  ==============

The worst path before repair in the new placement is a scan path into the
grouping controller, whose chain order is set by location only at the next
stage.

Clock tree and global route
---------------------------

The tree stage balanced the top's flops to the partitions with the routed
partition's views (insertion delay 449.8 ps at the slow corner): the top's
2,213 core flops see the clock at 867.7 ps on average and the partitions'
clock pins at about 376 ps, which with the insertion delay puts the
partitions' flops level with the top's. It put in 3 hold buffers. The through-bus stage groups
lie within 3.5 ps of their mean. At global route the estimate read setup
+0.6 ps and hold +14.7 ps, 0 slew or capacitance misses and no overflow, with
46 hold buffers added there. No clock leaf passed 55 ps in the estimate, so
none was strengthened.

A first pass of the tree and global route stages read views written from
the partition's global-route database, so that the top could start before
the partition was routed. Those views gave an insertion delay of 482.3 ps,
32.5 ps over the routed partition's, the top's flops would have stood that
much behind the partitions, and the pass was stopped at detailed routing.

Routing
-------

The first detailed route on 11 threads was killed at 15.7 GB in its fifth
iteration (74 violations left), by a memory limit set on that run to shield
the partition's repair run beside it from the kernel's out-of-memory killer.
The detailed route was started again alone on 14 threads.
Its iterations gave the same violation counts as the killed run's (17,563
after the first, 3,133 after the second). It was stopped at the end of the
session in its 30th iteration with 3 violations left, so route 11 has no final database,
extracted timing or sign-off run yet. The repair stage on the extracted
routed top (``make eco-top``) has not been run.

Not run on route 11: fill, GDS, the flow's extracted timing, the sign-off
command, flat timing, the scan shift simulation and the top's own checks.
The top's figures in the README stay those of route 10.
