Rebuild 1: both levels from a clean clone
==========================================

The signed-off databases (partition route 5 repaired, top route 12 after
four repair rounds) were made by a chain of flow versions. This record
follows the first rebuild of both levels from a clean clone of the
repository with an empty ``build/``, by ``make`` alone, toward release 1.0.

Changes ahead of the rebuild
----------------------------

- Fixed thread counts (commit 867845e). Every stage that makes a database
  runs at a fixed count, whatever ``NUM_CORES`` says (``THREADS.*`` in the
  ``Makefile`` and ``flow/top/top.mk``): the partition's stages at the counts
  of the runs that made route 5 (11 threads, 8 for the global route and the
  final stage, 10 for the repair), the top's at 4 up to scan stitching, 8 for
  the tree and the global route, 12 for the detailed route, the repair
  rounds and the final stage.
- Link balance in the top's tree stage (commit b4e2980). The latency step
  levels the top's core_clk flops with the partition view's latest clock
  pin, but the link receivers behind the partitions' input pins are clocked
  near the partitions' clock root (``top-eco-12-round4.rst``). After the
  electrical repair the stage now moves the top flops' shared delay by whole
  delay buffers until the worst setup slack into the partitions' pins and
  the worst out of them are level. On route 12's tree database
  (``build/top/cts.odb``, read with the current partition views in a session
  that ran only this step) it read -40.1 ps into the partitions and
  +290.8 ps out of them, with 19 shared delay buffers of 27.0 ps; six left
  the chain, after which it read +113.3 ps and +150.6 ps. Route 12's
  fourth-round edits, which named its instances, left ``flow/top/top.mk``.
- A repair round with nothing to repair writes its database as it came
  (commit b4e2980): setup and hold met at both corners on the extraction, no
  slew, capacitance or fanout violation, no clock pin over 55 ps, no edit
  and no obstruction to route around. Run on route 12's final database with
  its quick sign-off extraction, the stage read +10.3 ps setup and +15.0 ps
  hold, the sign-off run's figures, and wrote the database without a
  detailed route. In the same session the hold at
  ``u_through_bus/u_write_west/skid_data[0]`` read 29.6 ps at FF, as in the
  sign-off run's timing facts (the 38 ps difference of the fourth round's
  record was not seen on this database; its cause stays unknown).
- Content stamps for every top stage (commit fa22667), as the partition's
  had: a stage is redone when the content of its inputs changes, and the
  partition views' timing models and a repair round's edits count among
  the inputs.
- The top's global-route stage reads its SDC again on the global route's
  parasitics (commit 48ff040), so that its port delays refer to a clock pin
  at the routed tree's mean arrival.
- ``make signoff`` takes ``SIGNOFF_CORES`` (commit 2617d57).

Procedure
---------

A clone of the repository in its own folder, with an empty ``build/``, at
commit 867845e. The make targets ran as separate ``make`` processes so that
the two levels overlap where the flow allows it:

1. ``make kit synth-partition``, then ``make build/partition/place.odb``;
2. the partition's remaining stages to its views and GDS, beside the top's
   stages to scan stitching (which read only the placed partition's
   abstract);
3. the top from its clock tree to GDS, beside the partition's full sign-off
   run and the partition's own checks.

Commits b4e2980, fa22667, 48ff040 and 69ff04e were pulled into the clone
while the partition ran; none changed an input of a stage that had run.

The first start of step 2 stopped at once: the two makes checked the
partition's floorplan stamp together, and one renamed the other's temporary
file (``mv: cannot stat 'build/partition/floorplan.odb.inputs.new'``). Each
stamp now writes its own temporary file (commit 69ff04e), and the top's
branch was started again.

Repeatability
-------------

The rebuilt partition was compared with route 5's databases by their DEF:

- synthesized netlist and floorplan: identical;
- placement: two cells (``g_bank[0].u_bank/_3596_``,
  ``g_bank[0].u_bank/s3_value[2]``) mirrored the other way; the scan
  stitching stage's database is identical again;
- clock tree stage: two hold buffers mirrored the other way
  (``g_bank[9].u_bank/hold17407``, ``hold10870``);
- global route stage: DEF identical, and its log reads the same repair
  figures line for line;
- detailed route: DEF identical; the router's violation counts per
  iteration are the same (29,652, 3,555, 2,425, 38, 9, 9, 0), 52 minutes
  on 11 threads.

So the mirroring step (``optimize_mirroring``) does not repeat exactly, and
the later detailed placements put those cells back. The top's netlist,
floorplan and placement were identical between this rebuild and a second
clone at commit 48ff040 (4 threads).

The repair stage, final stage and views followed: the final DEF, netlist,
LEF and Liberty views are identical to route 5 repaired's, and the SPEF and
the GDS differ only in their date stamps (the GDS compared by KLayout's
layout diff). The whole partition took 3 hours 19 minutes from the empty
folder to its views (08:46 to 12:05 UTC), beside the top's first stages.

Partition sign-off
------------------

``make SIGNOFF_CORES=6 signoff-partition`` in the rebuild (the full run,
``build/signoff/kwle_partition``, 38 minutes beside the top's tree stage)::

  PASS  slack        36 of 36 items passed, 352 s
  PASS  routing      7 of 7 items passed, 1018 s
  PASS  ir           2 of 2 items passed, 1103 s
  PASS  drc          3 of 3 items passed, 1182 s
  PASS  rtl          6 of 6 items passed, 2294 s
  SIGNOFF PASS kwle_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures are route 5 repaired's: setup +2.8 ps (SS), hold +9.1 ps,
152.47 mW, tile time 2,503 cycles, bin-update latency 4 cycles. The
rebuild's folder had no locked limits beside the clone, so the full run
took the lock group as not applicable; with them placed beside it,
``--only lock`` passed (2 of 2). The partition's own checks passed in the
rebuild: ``check-utilization``, ``check-vt-partition``,
``check-scan-partition`` and ``check-kit``.

Top: scan stitching and clock tree (route 13)
---------------------------------------------

The top's synthesis, floorplan, placement and scan stitching took 20
minutes on 4 threads (09:16 to 09:36 UTC) beside the partition. The netlist
is route 12's; the placement is not (36,957 placed instances against
36,858), since the floorplan reads the partition abstract with the
obstructions over the outline's height of commit b84cfdc.

The tree stage (8 threads, 12:06 to about 13:20 UTC) with the link
balance (``build/top/logs/cts.log``)::

  round 19, target 828.6: registers 835.1 partitions_west 828.1 partitions_east 828.3, delay added to:
  link balance: setup into the partitions -187.0 ps, out of them 399.7 ps, 19 shared delay buffers of 27.0 ps, move 11
  link balance: after the move, setup into the partitions 100.3 ps, out of them 143.4 ps

The latency step gave the top flops the same 19 shared delay buffers as in
route 12; the link balance took 11 of them out, so the top flops sit at
558.3 ps mean (518.0 to 580.4 ps) and the partitions' flops 268 ps later.
The slacks that it levels are read before the setup repair, on estimated
wires. The stage then ended at (``reports/cts_clocks.rpt``)::

  clock     setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
  core_clk      -41.3     -380.7       14       14.3        0.0        0
  xb_clk        -21.6     -137.7       20        9.6        0.0        0
  fab_clk      1101.9        0.0        0       15.0        0.0        0

against +1.8 ps and +0.5 ps at route 12's tree stage. The worst core_clk
path runs between top flops, from ``u_collector/cost_data[10]`` to
``u_grouping/best_cost[14]``, over two long wires in ``u_grouping``
(188.7 ps and 98.8 ps at SS) with the capture clock 66 ps ahead of the
launch; the link balance moves all top flops together and leaves such
paths as they were, so the new placement is the likely cause, not read
further. The worst xb_clk path is the ``xbw_rd_ready`` input into the west
read slice's ``out_data`` registers, through a hold buffer
(``hold29904``) and three fanout buffers. The global-route stage and the
repair rounds on the extraction repair these next.

Top: global route, and the detailed route stopped
-------------------------------------------------

The global-route stage (8 threads, 11 minutes) ended far from closure
(``reports/groute_clocks.rpt``)::

  clock     setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
  core_clk     -106.5    -8266.3      366       14.0        0.0        0
  xb_clk          0.4        0.0        0       14.5        0.0        0

against -3.3 ps on 2 endpoints at route 12's global route. The stage's
setup repair could not move the worst paths, all into
``u_grouping/best_cost``. The placement stage had already read -62.5 ps
there with ideal clocks (route 12: +7.8 ps). The grouping controller's
cells, and the collector's ``cost_data`` registers that feed it, were split
between the middle plain channel (x about 472 um) and the east one (x about
705 um): 8 of the 24 ``best_cost`` registers and 6 of the 32 ``cost_data``
registers stood in the east channel, and the worst path crossed the 235 um
between them twice (wire stages of 144.2 ps and 102.6 ps at SS at global
route). Route 12's placement had kept the controller in the middle channel
and the north strip east of it. The two placements differ because the
abstract's obstructions changed (commit b84cfdc), which changes the
routability-driven placer's congestion estimate.

The detailed route had started by itself (make ran on) and was stopped in
its second iteration: with global-route timing this far off, the repair
rounds were not expected to close it.

Attempts at the grouping controller's placement, in a scratch clone from
the rebuild's scan database (not committed):

1. A fence for ``u_grouping`` during global placement, from the middle
   plain channel to the east one, over the center channel and the north
   strip (the way the through-bus slices are held): placement +1.7 ps with
   ideal clocks, tree stage -35.9 ps on 44 endpoints
   (``u_distributor/ready_view[7]`` into ``u_grouping/cost_count[3]``, with
   77 ps of clock skew against the path and two long wires). The global
   router then ran 34 extra iterations in 25 minutes against overflow and
   was stopped: the fence had packed 1,110 of the controller's 1,378 cells
   into the 50 x 25 um corner where the middle channel meets the north
   strip.
2. The same fence widened to everything west of the east plain channel,
   so that the controller could spread as in route 12 but not reach the
   east channel: global placement keeps every other cell out of a fence as
   well, so the distributor and the collector were pushed east of it, and
   the placement stage's setup repair started from -690.4 ps on 3,713
   endpoints (``u_distributor/kinds[164]``). Stopped.

3. Global placement with stronger timing-driven weights
   (``-timing_driven_net_weight_max 5 -timing_driven_nets_percentage 20``):
   the placed database came out bit for bit the same as route 13's. The
   placer's timing-driven passes report a worst slack of -1e-09 at each
   reweighting (``GPL-0106``), so they find no net to weight more; why they
   read no slack was not analysed. Stopped after placement.

The fence as built for the through-bus slices does not suit a block that
shares its channels with others. What is left to try at the placement
stage: a fence only over the middle plain channel's lower part and the
center channel beside it, with the collector's ``cost_data`` registers in
it as well; finding why the placer's timing-driven passes read no slack;
each judged at global route before any detailed route.

Top placement without the routability pass (route 14)
-----------------------------------------------------

The placement log of route 13 shows the cause more closely. The 82 of the
controller's cells in the east plain channel (x 701.7 to 708.8 um, y 334 to
369 um) were one bit slice of the best-cost compare: ``best_cost[8]`` to
``[15]``, their XOR and carry cells, and ``cost_data[9]`` to ``[15]`` of the
collector with 34 collector cells; the rest of the compare sat in the middle
plain channel at x 469 to 473 um. Route 12 had spread the same compare along
the north strip from x 471 to 653 um and met timing with +7.8 ps placed, so
the spread of the compare, not one channel, is what the placer must avoid.
``GPL-0106`` prints the worst slack in seconds (``-1e-09``, about -1 ns on
the spread-out start of the placement, before port buffering and repair), so
the timing-driven passes did have failing nets to weight; which path read
-1 ns was not looked up, and why stronger weights changed no bit of the
placement was not analysed.

Three global placements from route 13's scan database, each with the flow's
placement script changed in one place (scratch folder, 4 threads):

===============================================  ==========  ==========  ================================
Trial                                            placed      tree        global route (core_clk, xb_clk)
===============================================  ==========  ==========  ================================
a) cells kept out of the west and east plain      diverged    not run     not run
   channels by placement blockages during global  (GPL-0305)
   placement
b) no routability pass (``-routability_driven``   +12.8 ps    +1.6 ps     +2.1 ps, +0.8 ps; no overflow,
   left out)                                                              4 extra iterations
c) a fence for the controller in the center       +2.1 ps     +1.5 ps     +1.1 ps, +0.5 ps; no overflow,
   channel, x 600 to 680 um                                               5 extra iterations
===============================================  ==========  ==========  ================================

Trial a) did not converge twice: with the blockages reaching into the north
and south strips it was stopped at iteration 1,500 with an overflow of 1.63,
and with the blockages over the partitions' rows only it stopped on
``GPL-0305`` (invalid step length); not analysed further. Trial c) ran its tree and global route on 6 threads, the flow's
stages on 8. In trial b) the compare stays together: ``cost_data`` between
x 472 and 525 um, ``best_cost`` between x 498 and 524 um, 961 of the
controller's cells in the middle plain channel's north half and 195 in the
north strip beside it; the collector moved 1,393 cells into the middle
channel (127 in route 13). Its global route used 1,053,426 um of wire
(route 13: 1,082,757 um) and its worst placed path is
``u_collector/result_ready[3]`` at +12.8 ps.

Trial b) is the smaller change and the better figures, so the placement
script dropped the routability pass (commit bb1fd47), and the rebuild went
on from its placement stage (route 14). Its placement and global-route
databases are byte for byte those of trial b). The tree stage's link
balance read -97.2 ps into the partitions and +339.7 ps out of them and
moved 8 of the 19 shared delay buffers (after the move +109.0 ps and
+154.7 ps). The global-route stage ended at (``reports/groute_clocks.rpt``)::

  clock     setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
  core_clk        2.1        0.0        0       14.8        0.0        0
  xb_clk          0.8        0.0        0       11.7        0.0        0
  fab_clk      1108.0        0.0        0       15.4        0.0        0

Top route 14: detailed route and repair rounds
----------------------------------------------

The detailed route took 51.7 minutes on 12 threads (peak 12.7 GB), and its
violation count went from 16,728 after the first iteration to 0 after the
tenth. The repair rounds then read the sign-off extraction of the database
before each (``logs/eco*.log``)::

  round 1: before the repairs, setup -27.5 hold -30.9 slew 89.0 capacitance 0.0 fanout 0.0 clock_pin_slew 47.0 edits 0.0 obstructions 0.0
           634 cells added or resized, 1224 nets of changed cells and 93 nets split inside a pin to route again
  round 2: before the repairs, setup -37.9 hold 8.1 slew 2.0 capacitance 0.0 fanout 0.0 clock_pin_slew 46.7 edits 0.0 obstructions 0.0
           57 cells added or resized, 113 nets of changed cells and 83 nets split inside a pin to route again
  round 3: before the repairs, setup 19.7 hold 0.1 slew 0.0 capacitance 0.0 fanout 0.0 clock_pin_slew 46.7 edits 0.0 obstructions 0.0
           nothing to repair, the database is written as it came
  round 4: the same figures, nothing to repair

No net had a wire on the partitions' new obstructions in any round. Round
1's worst hold paths were the scan inputs into ``u_partition_4``
(``scan_in[119]``, -30.9 ps at FF, timed as the repair stage times them,
with the function clocks), and its slew misses were long channel nets up
to 453 ps (``place23865/A``). Round 2's worst setup path ran from the
distributor's link branch ``g_branch[1]`` into the collector's
``entry[2][33]`` (-37.9 ps at SS), with its capture clock 59 ps ahead of the
launch and a wire stage of 151 ps in the middle plain channel. The
incremental routes of rounds 1 and 2 ended with 0 violations (10,969 and
1,769 after their first iterations). Round 3 left the hold of
``scan_in[119]`` at +0.1 ps at FF, the margin nearest zero that the
sign-off run judges.

The final stage and GDS followed. The final stage's own clock report, on
OpenROAD's extraction without the derate, puts the top's 2,213 ``core_clk``
flops at a mean of 513.6 ps (474.4 to 547.8 ps) and the through-bus stage
groups at 14.9 ps from their mean of 308.7 ps at SS.

Release sign-off runs on rebuild 1
----------------------------------

``make signoff`` takes ``SIGNOFF_ARGS`` for both sign-off runs (commit
1f473e4), and ``signoff-top`` now needs only a partition run newer than the
partition's GDS (commit 770bdf0), so the partition's run could go beside the
top's repair rounds. Both runs judged the release bars (``--release``), on
the rebuild's folder at commit 770bdf0.

The partition, ``make SIGNOFF_CORES=3 SIGNOFF_ARGS=--release
signoff-partition`` (40 minutes)::

  SIGNOFF PASS kwle_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of route 5 repaired (setup +2.8 ps, hold +9.1 ps,
152.47 mW, tile time 2,503 cycles, bin-update latency 4 cycles) and the
lock check passing.

The top, route 14 after its four rounds, ``make SIGNOFF_CORES=12
SIGNOFF_ARGS=--release signoff-top`` (68 minutes)::

  FAIL  slack        29 of 30 items passed, 1337 s
          fail hold/shift/FF: -0.001756 ns (at least 0), scan_in[119] to u_partition_4/scan_in[23]; 1 of 11278 endpoints miss, by 0.001756 ns in all
  FAIL  record       15 of 16 items passed, 0 s
          fail cell_area_um2: 5333.9, recorded as 5462.4 (within 109)
  SIGNOFF FAIL kwle (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed: setup +19.7 ps at SS (the link branch
``g_branch[1]`` into the collector's ``entry[4][8]``), function-mode hold
+14.8 ps at FF, port skew within its limits on all three clocks, the worst
clock pin at 42.6 ps (TT), routing, DRC (0 violations on the sampled
windows), LVS, IR (VDD 1.253%, VSS 0.866% of the supply at 1,372.6 mW,
limit 2.0%), the gate-level runs and the levels check on the partition's
passing run. The cell area is 2.4% under the recorded figure of route 12
(5,462.4 um2); the record check holds a run within 2% of
``runs/signoff.csv``, which only a recorded passing run of the new layout
can move.

The hold miss is one shift-mode path from a scan input into a partition
(``build/signoff/kwle/timing/shift/FF/hold.rpt``)::

     1   20.7794    0.0289    0.0284    0.3639 v scan_in[119] (in)
     1    2.7392    0.0128    0.0292    0.3930 v hold29777/Y (BUFx2_ASAP7_75t_R)
     1    4.7288    0.0060    0.0160    0.4091 v wire17005/Y (BUFx16f_ASAP7_75t_R)
                    0.0103    0.0027    0.4117 v u_partition_4/scan_in[23] (kwle_partition)
                                          0.4117   data arrival time
  ...
                                         -0.0018   slack (VIOLATED)

The repair rounds had read the same path at +0.1 ps: the third round's
extraction gave setup +19.7 ps and hold +0.1 ps with nothing else to
repair, so the third and fourth rounds wrote their databases as they came.
The two sessions time the path alike but for its reference: the port
delays refer to a register clock pin at the mean arrival, picked when the
SDC is read, and the repair stage's pick arrived at 337.3 ps at FF, the
sign-off run's (``u_collector/skid_data[101]``) at 335.5 ps. A round that
skips on a slack of +0.1 ps therefore leaves no room for that difference.
The rounds now write a database as it came only when setup and hold reach
a guard of 5 ps, and a fifth round reads the extraction of the fourth
round's repairs (commit 26077ea). Had the guard been there, the third round
would have run its hold repair, whose margin is 15 ps.

The project's own checks on route 14's final database, each run as the
``own-checks`` target runs it (``make -o build/top/final.odb CHECK``, since
the pulled ``top.mk`` makes the final database from the fifth round):
``check-kit`` (300 files read, none with a 128x64 macro),
``check-utilization`` (54.65%), ``check-vt-partition`` (14.09%),
``check-vt-top`` (20.23%), ``check-channels``, ``check-counts`` (232
macros), ``check-scan-partition`` (24 of 24), ``check-scan-top`` (208 of
208), ``check-xcheck`` and ``check-flat-timing`` passed. Flat timing across
the hierarchy, on the two sign-off runs' netlists and extractions, read in
function mode setup +2.8 ps (SS) and hold +23.7 ps (SS) and +8.2 ps (FF),
and in shift mode hold +24.9 ps (SS) and +11.0 ps (FF), between registers
and macros; with the port paths included it reported -65.8 ps of setup at
SS in function mode, which it leaves to the top's sign-off run (port paths
judged there, +19.7 ps). ``make handoff`` wrote the 25 files of both
levels from route 14's final database and the partition's, and every check
of the target passed.

Repair rounds with the guard
----------------------------

The rounds ran again in the rebuild's folder with the guard of commit
26077ea, by ``make -j1 build/top/final.gds``. The content stamps redid
every round, since ``flow/top/eco.tcl`` had changed. The first two rounds
repeated the earlier ones exactly (the same figures before the repairs, the
same edits, databases of the same size). The third round read +0.1 ps of
hold, under the guard, and repaired:

==========  ============  ===========  =====================================  ==========
Round       Setup before  Hold before  Edits                                  Minutes
==========  ============  ===========  =====================================  ==========
1           -27.5 ps      -30.9 ps     634 cells (as before)                  not timed
2           -37.9 ps      +8.1 ps      57 cells, 0 router violations          42
3           +19.7 ps      +0.1 ps      16 cells, 0 router violations          43
4           +25.7 ps      +11.9 ps     none, written as it came               3
5           +25.7 ps      +11.9 ps     none, written as it came               2
==========  ============  ===========  =====================================  ==========

The figures are the repair stage's own timing of the sign-off extraction
of the round before, setup at SS and hold at FF. In the third round the
setup repair took the 35 endpoints under its 30 ps margin to +30.1 ps
(10 cells sized up, 3 pin swaps), the hold repair put 5 hold buffers and
one sizing on the 6 endpoints under its 15 ps margin, from
``u_partition_4/scan_in[23]`` at +0.05 ps to +15.0 ps, and the electrical
repair added one buffer. The final stage and GDS took 2 minutes
(``build/top/logs/final.log``: 2,213 top ``core_clk`` flops at a mean of
513.6 ps, through-bus stage groups within 14.9 ps of their mean of
308.7 ps at SS, as after four rounds).

The sign-off command refuses ``--record`` together with ``--release``, and
the record check holds a run to ``runs/signoff.csv``. The top's cell area
and wire length were therefore recorded from route 14 after its fifth round
by ``signoff run signoff/kwle.toml --only placement,routing --record`` (12
minutes; 5,335.0 um2 and 999,245 um, against route 12's 5,462.4 um2 and
1,013,280 um), and the two rows of ``signoff/pending`` were taken out.

Release run
-----------

``make SIGNOFF_CORES=12 SIGNOFF_ARGS=--release signoff`` in the rebuild's
folder at commit 18242f9 (2 hours 15 minutes) gave SIGNOFF PASS for the
partition (29 passed) and the top (30 passed), and every own check passed.
The top's hold in shift mode at FF is now +10.5 ps at ``scan_in[119]``,
which the fifth round had read at +11.9 ps; setup is +25.7 ps at SS
(``u_distributor/state[1]`` to ``u_grouping/best_cost[13]``). The figures,
own checks and hand-off views are in ``release-1.0.rst``.
