Top route 12
============

Route 12 takes route 11's placed and tree-built top (flow of commit c426ceb,
partition views of partition route 4) through global and detailed routing
again, with one change at the global-route stage (commit e37c45e): the
routing blockages over the partitions now end where the partition abstract's
own obstructions end.

Router misses of route 11
-------------------------

Route 11's detailed route was stopped in its 30th iteration with three
violations that had not moved since the 23rd::

  violation type: Metal Spacing   net:u_grouping/net26239
    bbox = (476.4350, 289.9680) - (476.4960, 289.9920) on Layer M4
  violation type: Metal Spacing   net:net23509
    bbox = (233.6040, 346.4960) - (233.6530, 346.5280) on Layer M6
  violation type: Short           net:net23542
    bbox = (233.5890, 346.1120) - (233.6040, 346.1440) on Layer M6

Each was against a routing blockage, at x = 233.604 um (the east edge of
``u_partition_0``) or x = 476.496 um (the west edge of ``u_partition_2``),
inside the 9.18 um channels between partitions. Each net ran from a driver
in the north strip or on the far side of a partition, crossed the partition
on M7 and came down to a cell in the channel: ``net23509`` and ``net23542`` to
two long-wire buffers 1.13 um from the partition's edge, ``net26239`` to an
inverter 3.5 um from it. The via stack that leaves M7 at the channel's edge
has its M6 and M4 landing pads within the spacing rule of the blockage.

The blockages (route 11's answer to route 10's shorts against a partition's
M6 VDD pin) were drawn to the partition's outline. The partition abstract
itself obstructs M1 to M6 only from 1.08 um inside its west edge, 1.07 um
inside its east edge and 0.89 um inside the edge opposite its pins, and the
partition's layout has no shape in that margin, so the blockages now end
there, read from the abstract's obstructions, and leave the margin to the
top's vias. The 0.6 um strip along the pin edge stays open as before.

Global and detailed route
-------------------------

==========================  ======================  ======================
Figure                      Route 11                Route 12
==========================  ======================  ======================
global route setup (SS)     +0.6 ps                 -3.3 ps (2 endpoints, -4.0 ps TNS)
global route hold (FF)      +14.7 ps                +9.9 ps (xb_clk; core_clk +15.0)
overflow                    0                       0
slew or cap misses (est.)   0                       1 (wire26623/A, 360 ps)
detailed route              3 violations after 30   0 after 8 iterations
                            iterations, stopped     (67.5 min, 12 threads,
                                                    12.7 GB peak)
==========================  ======================  ======================

The detailed route's violations by iteration: 17,024, 2,682, 1,810, 164, 49,
22, 22, 0. The global-route stage's tree figures were those of route 11: the
top's 2,213 core flops at 872.2 ps on average (840.2 to 885.9 ps), the
partitions' clock pins at 386.9 to 399.0 ps, which with the views' insertion
delay of 449.8 ps puts the partitions' flops 23 to 36 ps ahead of the top's
mean, and the through-bus stage groups within 2.5 ps of their mean.

The flow's own report after fill (``flow/top/final.tcl``) read setup
+98.2 ps and hold -64.7 ps on 400 core_clk endpoints, with the partitions'
clock pins at 154.5 to 167.2 ps. Those clock arrivals are 230 ps under the
global route's for the same tree, so that report's extraction is not taken as
a figure here (not analysed); the sign-off command's extraction decides.

Sign-off checks on route 12
---------------------------

The sign-off command's timing, electrical and clock groups ran on route 12's
final database (``signoff run signoff/kwle.toml --only timing,electrical,clocks``,
partition views of partition route 4). No full sign-off run was made: the
partition's route 5 (``runs/partition-route-5.rst``) was still being built,
and the top is to be judged on its views and GDS. Its lines::

  PASS  parasitics   3 of 3 items passed
  OPEN  electrical   7 of 13 items passed
    fail slew/func/SS: 51 pins over; worst wire27794/A 0.4878 ns (at most 0.32), wire27796/A 0.4776 ns
    fail slew/func/TT: 15 pins over; worst wire27794/A 0.4785 ns (at most 0.32)
    fail slew/func/FF: 14 pins over; worst wire27794/A 0.4757 ns (at most 0.32)
  FAIL  slack        25 of 30 items passed
    fail hold/func/TT: -0.005526 ns, u_partition_6/result_data[17] to g_branch[1].u_link_branch/result_data[49]; 9 of 11070 endpoints miss
    fail setup/func/SS: -0.085081 ns, u_control_crossing/core_tiles[10] to u_grouping/clamp_high; 313 of 11074 endpoints miss, by 3.945 ns in all
    fail hold/func/FF: -0.006098 ns, u_partition_6/result_data[17] to g_branch[1].u_link_branch/result_data[49]; 14 of 11070 endpoints miss
  PASS  corners      11 of 11 items passed
  OPEN  clocks       20 of 22 items passed
    fail slew/func/TT: 71.699 ps (at most 60), u_distributor/link_last$_DFFE_PP_/CLK; 34 of 5389 pins over
  PASS  exceptions, constrained, sdc
  SIGNOFF FAIL kwle (not signed off): 5 passed; failed: slack; open: clocks, electrical

(shift mode as function mode, with 16 hold endpoints at FF.)

==========================  ======================  ======================
Figure                      Route 10 (full run)     Route 12 (three groups)
==========================  ======================  ======================
setup (SS)                  -103.5 ps, 189 endp.    -85.1 ps, 313 endpoints
hold (FF)                   -8.3 ps, 6 endpoints    -6.1 ps, 14 endpoints
hold (TT)                   met                     -5.5 ps, 9 endpoints
data slews over 320 ps (SS) 67, worst 481 ps        51, worst 488 ps
clock pins over 60 ps (TT)  21, worst 114 ps        34, worst 71.7 ps
==========================  ======================  ======================

The worst setup path is no longer the collector's FIFO. It leaves the control
crossing's core-side copy ``core_tiles[10]`` through two placement buffers and
an INVx1 (``u_control_crossing/_417_``) that drives 18.7 fF of wire to the
grouping controller, at a slew of 375 ps and a delay of 354 ps, where the
global route's estimate had read the whole path within 3.3 ps of the period.
The next paths run from link branch 1's link data registers into
``u_partition_7`` and ``u_partition_3`` (-67.0 to -51.2 ps), from the
distributor's working count (-33.8 ps) and from the east read ports into the
east read slice's skid registers (-33.6 to -27.6 ps). The worst slews are on
long-wire buffers (``wire27794``, ``wire27796``, ``output25594``) whose
estimated loads were lighter than extracted. These are the misses that the
repair stage on the extracted routed database (``make eco-top``) is written
for: it reads the sign-off command's extraction and sizes or buffers the
drivers, then routes the changed nets again. It has not been run on route 12.

The clock pins over 60 ps at the typical corner fell from 114 ps to 71.7 ps
at the worst, but rose from 21 to 34 in number. The top's global-route stage
strengthens only the leaf buffers of a tree (``strengthen_clock_leaves``), while
the partition's stage now sizes every tree buffer by the clock pins that it
drives (``strengthen_clock_drivers``, partition route 5); the top's stage has
not been changed to it yet.

Not run on route 12: the repair stage, GDS, the full sign-off run (drc, LVS,
IR, power, scan, crossings and the rest), flat timing, the scan shift
simulation and the top's own checks. The README's top figures stay those of
route 10, with route 12's timing beside them.
