Top route 12, second and third repair rounds
=============================================

Route 12 after its first repair round (``top-eco-12.rst``) failed its full
sign-off run on 159 routing shorts and spacing misses, setup -69.1 ps on 315
endpoints, hold -5.0 ps in shift mode on 3 scan inputs and 38 clock pins over
60 ps at TT. This record gives the cause of each, the change to the flow, and
two more rounds of the repair stage (``flow/top/eco.tcl``), each on the
sign-off command's extraction of the database before it
(``signoff run signoff/kwle.toml --only parasitics``). The flow of these
rounds is commit b84cfdc; the make rule of each round, with the final
database taken from the third, is commit 34bc7cb.

Routing shorts at the north row's outer edge
--------------------------------------------

Every one of the 159 misses lay at y 367.28 to 367.42 um. The north-row
partitions are placed R0 at y 207.9 um, so this is 159.38 to 159.52 um in
the partition, next to its north edge (160.38 um), which faces the die's edge,
not the pin edge at y 0 as the first record had it. The two abstracts of the
partition differ in one thing only, the top of their obstructions on every
layer:

====================================  =====================================
Abstract                              Obstruction on M1 to M6
====================================  =====================================
placed partition (floorplan)          1.08 0 223.032 159.323
routed partition (views)              1.08 0 223.032 159.491
====================================  =====================================

``write_abstract_lef -bloat_occupied_layers`` bloats each layer to the
block's shapes, and the routed partition's reach 0.168 um higher. The top's
floorplan read the placed abstract, so its router used the 1.057 um between
159.323 um and the outline, and the final stage then swapped in the routed
abstract, whose obstruction covers the lower part of that gap.

Fix, at the cause: both abstract writers (``flow/partition/views.tcl`` and
``flow/top/abstract.tcl``) extend each obstruction over the outline's height
(``cover_outline_height`` in ``flow/common/power_pin_segments.tcl``), so the
two abstracts agree whatever the partition's routing reaches. A checked
input without an obstruction stops it. The partition's views were written
again (only the LEF's obstructions changed; the Liberty views are the same
bytes). For the routed top, the repair stage now takes the routed abstract
itself before it repairs (``flow/top/partition_master.tcl``), finds the 262
nets with a wire within 0.1 um of the added strips, and reconnects their
drivers so that the incremental global route gives them new guides.

Setup, clock pins and scan-port hold
------------------------------------

- Setup. The worst path ran through a long-wire buffer that the first round
  added (``u_distributor/wire30769``). On the extraction its output net had
  31.0 fF, 71.8 ps of wire delay and a 217 ps slew at the OR4x1 behind it; the
  repair's Steiner estimate of the same net gave 26.1 fF, 49.1 ps and 150 ps.
  Over 792 sampled nets, nets of more than 100 um had 0.76 to 0.82 times the
  estimated wire capacitance, so the extraction's excess is resistance: the
  long channel nets are routed on the thin lower layers. The repair's estimate
  now takes M2's resistance (0.0462 ohm/um) and 0.84 times the platform's
  capacitance for signal nets, and repairs setup to a margin of 30 ps.
- Clock pins. ``clkbuf_4_3__f_core_clk_center_1`` already had the kit's
  strongest buffer. A buffer at BUFx16f whose worst sink slew at SS passes
  55 ps now gets a copy, fed from the same net, which takes the half of its
  sinks farther from it (``flow/top/clock_split.tcl``).
- Scan-port hold. The repair timed function mode, where the scan ports are
  cut. It now takes the cuts off for hold (``unset_path_exceptions``, then
  ``set_false_path -setup`` again), so that hold on the scan inputs is
  repaired with the same minimum input delay of 0 as in shift mode.
- A pin that a repair moves to another net leaves a wire on its former net,
  which the stage now routes again too.

Second round (``eco2.odb``, 12 threads)
---------------------------------------

::

  partition master: routed abstract taken, 96 obstruction strips added
  eco: 262 nets with wires on the partitions' new obstructions
  eco_wns_before: worst slack max -69.1
  eco_tns_before: tns max -12316.2
  eco_hold_before: worst slack min -5.1
  clock driver clkbuf_4_3__f_core_clk_center_1: 12 of 24 sinks to clkbuf_4_3__f_core_clk_center_1_split, worst sink slew 74.0 ps
  clock driver clkbuf_4_1__f_core_clk_center_1: 8 of 17 sinks to clkbuf_4_1__f_core_clk_center_1_split, worst sink slew 70.0 ps
  clock driver clkbuf_4_2__f_core_clk_center_1: 8 of 17 sinks to clkbuf_4_2__f_core_clk_center_1_split, worst sink slew 70.8 ps
  [INFO RSZ-0094] Found 878 endpoints with setup violations.
  [INFO RSZ-0051] Resized 618 instances: 368 up, 1 up match, 0 down, 249 VT
  eco_wns_repaired: worst slack max -1.9
  eco_hold_repaired: worst slack min 5.7
  eco: 951 nets of changed cells and 72 nets split inside a pin to route again
  eco: 253 nets on the partitions' new obstructions or under split clock buffers to route again

The stage's first report matched the sign-off timing of route 12 repaired
(-69.1 ps, TNS -12.32 ns; hold -5.1 against -5.0 ps). The detailed route
reached 0 violations in 71 minutes (276,314, 613, 380, 41, 29, 29, 1, 0) at
18.1 GB peak. Its first iteration counted 30 times more violations than the
first round's (8,670), on every layer up to M7, and the second iteration
left 613; the cause of that first count was not looked into.

The sign-off command's timing, electrical, clock and routing groups on the
second round's final database (``--only timing,electrical,clocks,routing``,
49 minutes on 14 jobs)::

  FAIL  routing      7 of 22 items passed
    fail pending/rules/Short/M2: nothing fails under the pending row ...: remove the row
  FAIL  clocks       22 of 24 items passed
    fail pending/slew/func/TT: nothing fails under the pending row ...: remove the row
  FAIL  slack        29 of 31 items passed
    fail pending/hold/shift/FF: nothing fails under the pending row ...: remove the row
    fail setup/func/SS: -0.015225 ns (at least 0), u_collector/read_pointer[0]$_SDFFE_PN0P_/QN to
      u_collector/payload[26]$_SDFFCE_PN0P_/D; 13 of 11074 endpoints miss, by 0.06066 ns in all
  FAIL  electrical   7 of 13 items passed
    fail slew/func/SS: 4 pins over; worst place24518/A 0.3779 ns (at most 0.32), u_collector/place17717/A 0.3341 ns

Every routing rule, the clock-pin slew and the shift-mode hold passed; only
their pending rows failed, and they were removed. Setup went from -69.1 ps on
315 endpoints to -15.2 ps on 13, at a long wire from a BUFx16f
(``u_collector/wire30772``, 38.9 fF) to ``u_collector/place17717`` with 190 ps
of wire delay, whose input is one of the four slews over the limit. The
estimate read -1.9 ps: 13.3 ps lighter than the extraction, against 69.1 ps
in the first round.

Third round (``eco3.odb``, 12 threads)
--------------------------------------

::

  eco: 0 nets with wires on the partitions' new obstructions
  eco_wns_before: worst slack max -15.2
  eco_tns_before: tns max -60.7
  eco_hold_before: worst slack min 4.9
  [INFO RSZ-0034] Found 32 slew violations.
  [INFO RSZ-0038] Inserted 28 buffers in 31 nets.
  clock drivers split: 0
  [INFO RSZ-0094] Found 260 endpoints with setup violations.
  [INFO RSZ-0051] Resized 128 instances: 100 up, 0 up match, 0 down, 28 VT
  eco_wns_repaired: worst slack max 2.7
  eco_hold_repaired: worst slack min 15.0
  eco: 298 nets of changed cells and 66 nets split inside a pin to route again

The detailed route reached 0 violations in 61 minutes on 12 threads (3,067,
269, 209, 10, 3, 3, 0) at 17.8 GB peak. The legalizer moved one new cell
58.9 um (average 0.0 um).

The sign-off command's timing and electrical checks on the third round's
final database (``--only parasitics,slack,electrical``, 15 minutes on 4
jobs)::

  PASS  electrical   13 of 13 items passed
  FAIL  slack        29 of 30 items passed
    fail setup/func/SS: -0.014259 ns (at least 0), u_distributor/working_count[0]$_SDFFE_PN0P_/QN to
      u_grouping/best_cost[3]$_SDFFCE_PN1P_/D; 9 of 11074 endpoints miss, by 0.05984 ns in all
  figures: period_ns=0.943 setup_slack_ns=-0.014259 hold_slack_ns=0.014551

The four data slews are gone and hold is +14.6 ps at FF. The estimate had
read +2.7 ps, 17.0 ps lighter than the extraction. The worst path now runs
from the distributor's ``working_count`` (north branch 1 of the tree) through
``u_distributor/wire26270`` and ``wire26269`` (a BUFx12f into 34.8 fF, 91 ps to
the AND4x2 behind it, wire included), an OR tree and the grouping
controller's cost compare to ``best_cost`` (north branch 2), 871 ps of data
against 943 ps less 41 ps of launch-to-capture clock offset. The two modules
lie apart along the north channel, and the rounds move no placed cell, so a
fourth round would again buy each picosecond with a buffer whose wire the
estimate reads too light. The miss stays in the pending list with this
figure and cause.

=====================================  ============  ============  ============  ============
Figure                                 Round 1       Round 2       Round 3       limit
=====================================  ============  ============  ============  ============
setup, SS (endpoints)                  -69.1 (315)   -15.2 (13)    -14.3 (9)     0
setup TNS, SS                          -12,320 ps    -60.7 ps      -59.8 ps      0
hold, FF, function mode                +14.0 ps      +4.9 ps       +14.6 ps      0
hold, FF, shift mode                   -5.0 ps (3)   passed        passed        0
data slews over 320 ps                 0             4, 378 ps     0             0
clock pins over 60 ps (TT)             38, 72.2 ps   0             0, 45.7 ps     0
routing rules, sign-off                159           0             0              0
router violations                      0             0             0             0
=====================================  ============  ============  ============  ============

The round 1 figures are its full sign-off run, round 2's the groups above,
and round 3's its full sign-off run below (the setup and hold figures from
its own ``--only`` run, which read the same database).

Full sign-off run
-----------------

The full run on the third round's final database (``signoff run
signoff/kwle.toml -j 14 --record``, commit 202a0cc, 84 minutes), with the
setup row of the pending list at this round's figure::

  PASS  gatesim      24 of 24 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  OPEN  slack        29 of 30 items passed
    fail setup/func/SS: -0.014259 ns (at least 0), u_distributor/working_count[0]$_SDFFE_PN0P_/QN to
      u_grouping/best_cost[3]$_SDFFCE_PN1P_/D; 9 of 11074 endpoints miss, by 0.05984 ns in all [open: ...]
  PASS  clocks       22 of 22 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      7 of 7 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF OPEN kwle (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every check but setup passed: routing, DRC and LVS on the GDS, IR 1.181% on
VDD and 0.805% on VSS at 1,372.7 mW, the worst data slew 264.2 ps (SS) and
the worst clock pin 45.7 ps (TT). A full sign-off run stopped 24 minutes in,
when the ``--only`` run above showed that setup still missed, so that the
pending row could be set again first; it recorded nothing.

The project's own checks on the same database: SLVT share 20.71% (8,115 of
39,177 cells, ``scripts/check_vt.tcl``, PASS), scan shift through the 208
ports with the ``scan_en`` stability check (``scripts/scan_shift.py``, PASS).
Flat timing (``scripts/flat_timing.tcl`` on this round's extraction and
partition route 5 repaired, port paths reported and not judged) passed hold
in both modes at both corners (+8.6 ps SS, +5.7 ps FF) and setup in shift
mode and at FF, and failed setup at SS by 25.0 ps on the link data from link
branch 1 into partitions 3 and 7 (``excerpts/flat_round3_worst_path.txt``):
behind the top's long wires the path passes three of the partition's hold
buffers, and the top's timing on the partition's Liberty view did not show
these endpoints among its nine misses. Why the view and the flat netlists
differ there was not analysed. With the core clock at 700 ps in a copy of the
SDC, the script failed setup at -268.0 ps, as it must on a bad input.
