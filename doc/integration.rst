Kairouan-WLE integration notes
==============================

``kwle`` is the WebP lossless transform-search and entropy-coding block of the
image-transcode accelerator. It is hardened as one macro that holds eight copies
of the hardened partition ``kwle_partition``, and the chip places two of these
macros beside the decode and resize clusters. The JPEG decode cluster's
through-bus enters each macro at its west edge and leaves at its east edge, with
its own clock and reset. The NoC, AHB-Lite and scan ports and the core and
fabric clocks and resets are on the north edge.

The views are written by ``make handoff`` from the final databases of both
levels. The figures below come from partition route 5 after its repair stage
and top route 14 after its fifth repair round, both made in rebuild 1, from
their release sign-off runs at commit 18242f9 (both SIGNOFF PASS) and from
the hand-off session on the two databases, and each figure names its run; a figure that names partition route 3 or top route
10 was not measured again. The top's pin positions come from top route
11, which moved the NoC result ports next to ``core_clk``. Both levels have the outline fixed at RTL
freeze (specification, section *Die*).

Hand-off views
--------------

``make handoff PARTITION=<run> TOP=<run> HANDOFF=<folder>`` writes the views
below into ``<folder>/partition`` and ``<folder>/top``. It checks each of them and
lists them in ``<folder>/MANIFEST`` with their SHA-256, the commit, the files
of the checkout that differ from it, and the run folders and hashes of the
databases. A failing step stops the target. The current views were made from
``build/partition`` (partition route 5 repaired) and ``build/top`` (top route
14, fifth round) of rebuild 1 at commit 18242f9, and every check of the target
passed (25 files). The shift models were added to the target afterwards.
It was run with them at commit 78f80e2 into ``build/handoff-dev`` from the
same two databases. Every check passed, the 25 views of the release run came out the same byte for byte apart
from the date line of each SPEF, and the run took 24 minutes on 3 threads.

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - abstract LEF
     - ``kwle_partition.lef``, signal pins on M5, obstructions on M1 to M6,
       ``VDD`` and ``VSS`` on M6
     - ``kwle.lef``, signal pins on M4, M6 and M7, obstructions on M1 to M9,
       ``VDD`` and ``VSS`` on M9
   * - Liberty timing model
     - ``kwle_partition_SS.lib``, ``_TT.lib``, ``_FF.lib``, with ``scan_en``
       free, so that the shift paths are in the model
     - ``kwle_SS.lib``, ``_TT.lib``, ``_FF.lib``, function mode, read with the
       partition's views of the same corner
   * - Liberty shift model
     - ``kwle_partition_shift_SS.lib``, ``_shift_FF.lib``, ``scan_en`` held
       high
     - ``kwle_shift_SS.lib``, ``_shift_FF.lib``, read with the partition's
       shift models of the same corner
   * - netlist
     - ``kwle_partition.v``
     - ``kwle.v``, the partitions as instances of ``kwle_partition``
   * - parasitics
     - ``kwle_partition_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``kwle_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - constraints
     - ``kwle_partition_func.sdc``, ``kwle_partition_shift.sdc``
     - ``kwle_func.sdc``, ``kwle_shift.sdc``
   * - layout
     - ``kwle_partition.gds``
     - ``kwle.gds``, which holds the partition's layout
   * - pin order
     - ``kwle_partition.pins``
     - ``kwle.pins``
   * - supply feed points
     -
     - ``kwle_feeds.txt``

Each Liberty model is written in a session with only its own corner loaded:
SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C. The
models carry propagated clocks, the 5% OCV derate and no port driver, because
``write_timing_model`` would add the driver's delay to every arc. The model's
setup and hold checks are scalars, taken at the slew that the writing session
gives each port. The partition's setup checks are therefore taken with every
data port at 120 ps, and each data pin carries ``max_transition : 120.0``, so
that the top's electrical repair and its sign-off hold the pin there; its hold
checks keep 0 ps, the fastest edge. Taken at 0 ps, the setup checks had read
u_partition_3's ``link_data[15]`` (103 ps at the pin) 41 ps later than flat
timing did (top route 12, third repair round). ASAP7 has one
extraction rule set, so the three SPEF files of a level hold the same
extraction, which equals the sign-off run's extraction of the same database.
The SPEF header names ``|`` as the divider, because the flat netlists keep the
hierarchy in their instance names. The constraint files are the committed SDC
resolved for one mode on the extracted slow corner, with every port budget as a
number and its reference register named. The feed points come from the top's
sign-off configuration, or from the copy that ``HANDOFF_FEEDS`` names, and the
target stops when a point misses the M9 pins of the top's database. The views
of top route 14 after its fifth repair round took the committed feed points
(1,410), which its sign-off run also read (528 on ``VDD``, 882 on ``VSS``).

The clock tree paths of the top's models are written again from the clock
latency report, without the derate. When the earliest or latest sink of a clock
lies inside a partition, ``write_timing_model`` writes only the latency to the
partition's clock pin, which can put the min above the max.

The shift models are written in the same way from the ``shift`` constraints,
one corner a session, on the SPEF of the corner's function session. Shift is
timed for setup at SS and for hold at FF, so no TT shift model is written.
``scan_en`` is held high and has no arc. The partition's shift model takes its setup checks at the slew limits of its
function model of the same corner and carries the same limits. Each shift
model is read back in OpenSTA, and the target stops unless every ``scan_in``
pin has a setup and a hold check against one clock and every ``scan_out`` pin
a clock-to-output arc from one clock.

.. list-table:: Shift models (hand-off run into ``build/handoff-dev``)
   :header-rows: 1

   * - Model
     - Setup checks
     - Hold checks
     - Clock-to-output arcs
     - Scan chains by clock
     - ``core_clk`` tree paths, min to max
   * - ``kwle_partition_shift_SS.lib``
     - 63
     - 63
     - 61
     - 24 ``core_clk``
     - 301.7 to 361.7 ps
   * - ``kwle_partition_shift_FF.lib``
     - 63
     - 63
     - 61
     - 24 ``core_clk``
     - 178.6 to 210.9 ps
   * - ``kwle_shift_SS.lib``
     - 1,020
     - 1,018
     - 888
     - 198 ``core_clk``, 9 ``xb_clk``, 1 ``fab_clk``
     - 568.0 to 720.5 ps
   * - ``kwle_shift_FF.lib``
     - 1,020
     - 1,018
     - 888
     - 198 ``core_clk``, 9 ``xb_clk``, 1 ``fab_clk``
     - 334.4 to 463.6 ps

The latest ``core_clk`` tree paths of the shift models lie below those of the
function models (361.7 against 452.0 ps for the partition at SS, 720.5
against 810.8 ps for the top). In ``shift`` the timer gives the register-file
macros' clock pins, behind their clock gates, no rising edge, so the paths end
at the flops. The cause in the timer was not analysed.

Outline and pins
----------------

==================  ==================  ===================  ===============================
Level               Die (um)            Routing layers       Supply pins
==================  ==================  ===================  ===============================
``kwle``            943.488 x 375.840   M1 to M7, M8 and M9  ``VDD`` and ``VSS``, 88 M9
                                        for supply           straps each, 1.6 um wide,
                                                             full height
``kwle_partition``  224.100 x 160.380   M1 to M6             ``VDD`` and ``VSS``, 30 M6
                                                             straps each, 5.4 um apart
==================  ==================  ===================  ===============================

The top has 1,957 signal pins: 923 on the north edge on M7, 0.960 um apart,
518 on the west edge and 516 on the east edge, alternating between M4 and M6.
The partition has 126 signal pins, all on its south edge on M5, 0.192 um apart
from x = 99.756 to 123.756 um, with ``core_clk`` at x = 112.044 um. The full
lists, with direction, layer, side and position, are in the generated tables
*kwle pins* and *kwle_partition pins*, which ``make pin-tables`` writes again
from the final databases.

.. list-table:: Top pins by interface (top route 11)
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge, layer
     - Position (um)
   * - scan input
     - ``scan_in[207:0]``, ``scan_en``
     - 209
     - north, M7
     - x = 22.480 to 222.160
   * - NoC input
     - ``noc_in_data[255:0]``, ``noc_in_valid``, ``noc_in_ready``
     - 258
     - north, M7
     - x = 223.120 to 469.840
   * - core clock and reset
     - ``core_rst_n``, ``core_clk``
     - 2
     - north, M7
     - x = 470.800 to 471.760
   * - NoC result
     - ``noc_out_ready``, ``noc_out_valid``, ``noc_out_data[127:0]``
     - 130
     - north, M7
     - x = 472.720 to 596.560
   * - fabric clock and reset
     - ``fab_clk``, ``fab_rst_n``
     - 2
     - north, M7
     - x = 597.520 to 598.480
   * - AHB-Lite
     - ``ahb_*``
     - 114
     - north, M7
     - x = 599.440 to 707.920
   * - scan output
     - ``scan_out[207:0]``
     - 208
     - north, M7
     - x = 708.880 to 907.600
   * - through-bus, west
     - ``xbw_*``, ``xb_clk``, ``xb_rst_n``
     - 518
     - west, M4 and M6
     - y = 163.088 to 212.700
   * - through-bus, east
     - ``xbe_*``
     - 516
     - east, M4 and M6
     - y = 163.164 to 212.700

On the west edge ``xbw_rd_data`` lies below the control pins and
``xbw_wr_data`` above them, with ``xb_clk`` at y = 187.932 um. The east edge
holds ``xbe_rd_data`` below and ``xbe_wr_data`` above its control pins.

Clocks
------

The three clocks are asynchronous to one another. Each clock may run slower
than its rated period, in any ratio with the others, and ``xb_clk`` may stop
while the other domains work. Each reset is then held for every cycle count
that the first table of the specification, section *Minimum reset lengths*,
gives it, each in the clock of its row. In ``shift`` every clock runs at
10,000 ps.

============  ==================  ========  =================  ================
Clock         Pin (um)            Period    Setup uncertainty  Hold uncertainty
============  ==================  ========  =================  ================
``core_clk``  north, x = 471.760  943 ps    28 ps              8 ps
``fab_clk``   north, x = 597.520  2,500 ps  75 ps              8 ps
``xb_clk``    west, y = 187.932   1,000 ps  30 ps              8 ps
============  ==================  ========  =================  ================

The insertion delay at each clock pin is given two ways. The sign-off figure
is the mean clock arrival at the registers that the pin reaches, midway between
the early and the late arrival, and at the top it counts the top's own
registers only. The Liberty figure is the range of the clock tree paths that
the hand-off model gives the pin, without the derate.

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - Clock pin
     - Corner
     - Mean arrival, sign-off
     - Liberty view, min to max
   * - ``kwle/core_clk``
     - SS, TT, FF
     - 600.4, 445.5, 356.2 (top route 14, round 5)
     - 568.0 to 810.8, 419.8 to 614.4, 334.4 to 502.0
   * - ``kwle/fab_clk``
     - SS, TT, FF
     - 84.1, 62.0, 49.4 (top route 14, round 5)
     - 60.1 to 66.4, 46.1 to 51.6, 38.1 to 43.1
   * - ``kwle/xb_clk``
     - SS, TT, FF
     - 633.4, 520.4, 456.4 (top route 14, round 5)
     - 598.0 to 650.6, 490.8 to 536.5, 429.5 to 471.8
   * - ``kwle_partition/core_clk``
     - SS, TT, FF
     - 347.9, 252.7, 198.3 (partition route 5 repaired)
     - 272.1 to 452.0, 202.2 to 323.2, 161.2 to 249.2

The link receivers behind the partition pins are clocked near the
partitions' clock root, well ahead of the partition's latest clock tree
path, against which the tree stage first balances the top's own ``core_clk``
flops. The tree stage of top route 14 therefore took 8 of the 19 delay
buffers shared by the top's flops out of the tree again, until the worst
setup slack into the partitions' pins and out of them were level. The final
stage's clock report, on its own extraction and without the derate, puts the
eight partition pins at 154.5 to 167.1 ps and the top's own flops at a mean
of 513.6 ps (474.4 to 547.8 ps) at SS. It reads lower than the sign-off run,
and the difference was not analysed.

The through-bus stage groups must lie within 30 ps of their mean. The final
stage of top route 14, round 5, reads them at 14.9 ps from their mean of
308.7 ps at SS (west 321.6, middle 293.8, east 310.8 ps, on its own
extraction, without the derate). The table below is the hand-off session's
measurement on the extracted top route 10, kept for reference; it was not
measured again.

=======  ========  ========  ========  ========  ===============
Corner   West      Middle    East      Mean      Largest offset
=======  ========  ========  ========  ========  ===============
SS       619.6 ps  625.3 ps  578.8 ps  607.9 ps  29.1 ps
TT       508.3 ps  515.0 ps  472.3 ps  498.5 ps  26.3 ps
FF       445.1 ps  452.2 ps  411.7 ps  436.4 ps  24.6 ps
=======  ========  ========  ========  ========  ===============

Resets
------

Every reset is active low. ``core_rst_n`` and ``xb_rst_n`` may be asserted and
released at any time, since each enters a two-stage synchronizer.
``fab_rst_n`` is released synchronously to ``fab_clk``, as AHB ``HRESETn`` is.
Lengths are counted from the first clock edge after the assertion.

================  =============================================  ===================================
Reset             Reaches                                        Minimum length
================  =============================================  ===================================
``core_rst_n``    core logic, partitions, fabric side of the      11 ``core_clk`` cycles (10,373 ps)
                  control crossing
``fab_rst_n``     register file, core side of the crossing        2 ``fab_clk`` cycles (5,000 ps)
``fab_rst_n``     at power-up, with ``core_rst_n``                5 ``fab_clk`` cycles (12,500 ps)
``xb_rst_n``      through-bus slices                              4 ``xb_clk`` cycles (4,000 ps)
================  =============================================  ===================================

At power-up ``core_rst_n`` and ``fab_rst_n`` are asserted together, and
``fab_rst_n`` is held for 5 ``fab_clk`` cycles so that the core reset reaches
the fabric side while the fabric reset is still seen there. Only then is the
configuration's holding copy cleared. With a shorter fabric reset
``CONTROL.enable`` can come up set without a ``COMMIT``. A fabric reset that
begins within 4 ``core_clk`` plus 2 ``fab_clk`` cycles (8,772 ps) after
``core_rst_n`` rises can also clear the holding copy as at power-up, which
leaves the core disabled until the next ``COMMIT``. ``xb_rst_n`` has no order
with the other two. After ``core_rst_n`` is released, ``noc_in_ready``
stays low until the core has the committed configuration and every partition
has its ``CONFIG`` word. ``noc_in_ready`` falls at most 4 ``core_clk`` cycles
after ``core_rst_n`` falls, and the through-bus input readies at most 3
``xb_clk`` cycles after ``xb_rst_n`` falls.

Port budgets
------------

The delays below are given to the outside. Each is counted from the mean
arrival of its clock at the block's registers, and the resolved SDC names the
register nearest that mean as its reference, so the chip's budget starts where
the block's registers are clocked rather than at the clock pin. Minimum delays
are 0, the driver is ``BUFx4_ASAP7_75t_L``, the load 5 fF, and the transition
limit 320 ps over the whole top.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay, ``func``
     - Output delay, ``func``
     - ``shift``
   * - NoC input and result
     - ``core_clk``
     - 380 ps
     - 420 ps
     - 3,000 ps both ways
   * - AHB-Lite
     - ``fab_clk``
     - 1,000 ps
     - 1,000 ps
     - 3,000 ps both ways
   * - through-bus
     - ``xb_clk``
     - 500 ps
     - 500 ps
     - 3,000 ps both ways
   * - ``fab_rst_n``
     - ``fab_clk``
     - 750 ps
     -
     - 3,000 ps
   * - ``core_rst_n``, ``xb_rst_n``
     - none
     - at most 471.5 ps to the first synchronizer stage, no hold check
     -
     - at most 5,000 ps
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - not timed
     - not timed
     - 3,000 ps both ways
   * - partition link and result (inside the block)
     - ``core_clk``
     - 566 ps
     - 566 ps
     - 3,000 ps both ways

The partition's link and result ports give 60% of the core period to the
outside, because the top registers the link once in each half of the center
channel.

Power
-----

The top grid has M7 straps that land on the partitions' M6 straps and an M8
and M9 mesh. The top's IR check feeds the mesh at 1,410 points on the M9
straps, three along each strap under a bump of its bump grid. The 176 ``VDD``
bumps land on one strap each (528 points) and the 147 ``VSS`` bumps on two
(882 points). The points are listed in ``kwle_feeds.txt``, and the chip's
supply must reach the mesh at the same points. Every point lies on an M9 pin
shape of its own supply, which the hand-off checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Block
     - Source
   * - power on the workload, TT
     - 152.5 mW (route 5 repaired); of it 120.3 mW in the 29 macros (route 3)
     - 8 x 152.5 + 12.6 = 1,232 mW
     - partition route 5 repaired, top route 14 round 5 (top's own 12.6 mW)
   * - current at 0.7 V
     - 218 mA
     - 1.76 A
     - from the power above
   * - power in the top's sign-off run
     - 170 mW, 243 mA at 0.7 V
     - 8 x 170 + 12.6 = 1,373 mW, 1.96 A at 0.7 V
     - top's limits, top route 14 round 5
   * - estimate
     - 170 mW (270 mA at 0.63 V)
     - about 1.5 W
     - specification, *Power estimate*

The static IR-drop limit of 2.5% a rail is split into 0.5% in the partition
and 2.0% at the top, because the drops of the two levels add. The IR analysis
runs at 0.7 V.

=============  ====================  ==========================  ==========================
Level          Budget                ``VDD``                     ``VSS``
=============  ====================  ==========================  ==========================
partition      0.5%, 3.5 mV          2.04 mV, 0.291% (route 5)   2.42 mV, 0.345% (route 5)
top            2.0%, 14 mV           8.77 mV, 1.253% (route 14)  6.07 mV, 0.867% (route 14)
=============  ====================  ==========================  ==========================

The top's analysis draws 170 mW from each partition, the figure of the top's
limits, through the partition's M6 power pins. The partition's abstract writes
each M6 power strap as segments of 5.4 um, so that the current enters along
the strap as the partition draws it. The top figures are from the full
sign-off run of route 14 after its fifth repair round, the partition's from
route 5 repaired; the drop maps are ``runs/images/*_ir_*.png``. Added, the
worst drops of the two levels are 1.54% on ``VDD`` and 1.21% on ``VSS``,
against the 2.5% limit.

Scan
----

The block has 208 scan chains on ``scan_in[207:0]`` and ``scan_out[207:0]``.
Top chain ``24p + k`` is chain ``k`` of partition ``p``. The top's own 16
chains take the last ports.

=============  ======================  ============  =====================================
Top chains     Content                 Clock         Flops a chain
=============  ======================  ============  =====================================
0 to 191       partition chains        ``core_clk``  520 or 521 (partition route 5)
192 to 197     top                     ``core_clk``  368 to 372 (top route 14)
198 to 206     top, through-bus        ``xb_clk``    343 to 345 (top route 14)
207            top, fabric side        ``fab_clk``   84 (top route 14)
=============  ======================  ============  =====================================

No chain crosses a clock domain, ends on the first stage of a synchronizer or
holds more than 1,000 flops. The longest chain shifts in 5.21 us at the 10 ns
shift period. ``scan_en`` is held low in ``func`` and high for the whole of
``shift``, and it forces every clock gate on. It must stay stable for at least
ten ``core_clk`` cycles before and after each change, because the flow gives
its buffer tree a multicycle path of ten core cycles. In ``func`` the scan
ports carry no data and are not timed.

The chip times scan shift in its own shift mode, with ``scan_en`` held high
and every clock at 10,000 ps. Each ``kwle`` instance takes
``kwle_shift_SS.lib`` in the setup session and ``kwle_shift_FF.lib`` in the
hold session, one corner a session as for the function models, because with
both loaded every model gets the slow delays and hold misses are hidden. The
setup and hold checks of each ``scan_in`` pin and the clock-to-output arc of
each ``scan_out`` pin refer to the clock of its chain in the table above, and
the model's clock tree paths give the insertion delay behind that clock pin.
The top's function models carry no scan arcs, since the scan ports are cut
in ``func``. The block was signed off in ``shift`` with 3,000 ps of each scan
port's period given to the outside (``kwle_shift.sdc``).

The scan shift simulation passed on all 208 ports of top route 14 after its
fifth repair round and on the 24 chains of partition route 5 repaired, with
the ``scan_en`` stability check.

Reduced kit
-----------

The 128x64 register-file and SRAM shapes are withdrawn from the kit's SRAM
release. ``make kit`` copies the installed ASAP7 platform into ``build/kit``,
deletes every file of ``fakeregfile_128x64`` and ``fakeram7_128x64`` and every
line that names them, and checks the copy with ``scripts/check_kit.py``. Every
flow stage and both sign-off configurations read ``build/kit``, and the views
refer only to its standard cells and to ``fakeregfile_64x64`` and
``fakeram7_256x32``, so the chip reads the same reduced kit.

Estimates
---------

- The memories ``fakeregfile_64x64`` and ``fakeram7_256x32`` have a typical
  view only. It is used at every corner with a further 10% derate, so every
  path through a macro, the partition's setup slack included, is an estimate.
- The macros' power comes from their Liberty and the 1.6 mW a macro that the
  partition's sign-off limits add, so the 120.3 mW of the partition's macros
  is an estimate.
- Power comes from a bench run without cell delays, so glitch power is left
  out.
- The top's power and IR drop count 170 mW for each partition, the figure of
  the top's limits, rather than the 152.5 mW that the partition's own run
  measured.

Known limitations
-----------------

Both levels signed off with the release bars and ``signoff/pending`` empty:
partition route 5 repaired and top route 14 after its fifth repair round,
both made in rebuild 1 (release 1.0). The limitations below are not
reported by a sign-off check.

.. list-table::
   :header-rows: 1

   * - Limitation
     - Where it is recorded
   * - the release databases were made in one rebuild folder brought forward
       by ``git pull`` from commit 867845e to 18242f9, with ``make`` redoing
       each stage whose inputs changed, not by one ``make`` from one commit
     - ``runs/release-1.0.rst``
   * - the partition's setup checks are taken at 120 ps on every data port;
       on the link into ``u_partition_3`` the view still reads about 8 ps
       more slack than flat timing (+25.3 against +17.0 ps), not analysed
     - ``runs/top-eco-12-round4.rst``
   * - the top's repair stage reads 38 ps more hold than the sign-off run on
       the through-bus input ``xbw_wr_valid`` at FF, not analysed
     - ``runs/top-eco-12-round4.rst``
   * - the shift models' ``core_clk`` tree paths end at the flops, because
       the timer gives the register-file macros no rising clock edge in
       ``shift``, not analysed
     - *Hand-off views*
   * - the memories have a typical view only (see *Estimates*)
     - specification
