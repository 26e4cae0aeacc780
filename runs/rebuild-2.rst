Rebuild 2: both levels laid out again
=====================================

Release 1.0's layouts no longer describe the design. The top's RTL changed
in the register file and the control crossing (commit be1bd51: ``STATUS``
reads 0x00000001 while the core is in reset, and ``fab_rst_n`` reaches the
holding copy, ``CONTROL`` and ``TILES`` through one register each), and the
partition's SDC derates the memories' setup and hold checks by 10% as well
as their delays (commit bbf0f30). The partition is therefore laid out again
from its placement and the top from its synthesis, both by ``make`` in one
build folder.

The synthesized partition netlist is release 1.0's (79,632 cells, 12,487
flops, 29 memories), since neither the partition's RTL nor its synthesis
settings changed.

Partition placement
-------------------

The floorplan stages repeated release 1.0's, and the placement stage (11
threads, 24 minutes) read the derated checks::

  Design area 17786 um^2 51% utilization.
  worst slack max 0.6
  tns max 0.0

Partition tree: latency levelling
---------------------------------

The tree stage of release 1.0's flow gave this placement a tree whose
groups of flops were far apart. Mean slow-corner arrivals at the clock
pins, read on the tree stage's database with placement parasitics::

  bank13  358.4    bank1   389.1    bank4   425.0    bank6   459.8
  bank11  383.7    bank10  398.6    bank5   438.2    bank2   473.0
  bank8   385.8    bank0   444.1    bank9   445.5    bank3   479.4
  bank12  391.0    bank7   447.7    u_control 420.0  u_tile_buffer 429.2
  register-file clock pins 381.1 to 557.5

The tree builder puts the 70 clock gates (one for each bank, four for each
bank's register files) on a tree of their own and pads the register tree
to its insertion delay, but the gates of one leaf carry subtrees of very
different depths, so the delay buffers that it inserts (40 here) cannot
level them. The latest banks' result paths into the control logic lost
129 ps to skew and read -137 ps before repair and -62.5 ps after it, with
10,814 hold buffers::

  508.5  g_bank[2].u_bank/result_valid$_SDFF_PN0_/CLK
  ...
 1334.2  u_control/next_pixel[6]$_SDFFE_PN0P_/D
 1322.7  clock core_clk (rise edge), clock network delay 379.7
  -62.5  slack (VIOLATED)

``-balance_levels`` gave the same tree, and ``-no_insertion_delay`` put the
gates on the register leaves, so that the banks came out near 490 ps
against 300 ps for the other registers (-280 ps before repair). The global
route of the first tree was stopped during its hold repair.

The tree stage now levels the groups after the tree (commit 1aa218f). Each
bank's flops, the flops outside the banks and each register-file clock pin
is a group, and a delay buffer goes ahead of a group's tap (the bank's
clock gate, the register tree's root, the register file's clock gate)
while its mean lies more than 13 ps below the latest flop group's. Five
rounds added 89 buffers, and the repair after it read::

  worst slack max 0.6
  worst slack min 9.9
  tns max 0.0

with 8,724 hold buffers. The register files of banks 2, 3 and 5 stay about
40 ps later than their flops.

Partition global route
----------------------

Before its repairs, the global route's estimate read -53.6 ps of setup and
-6.8 ps of hold, and the setup repair left one endpoint at -1.1 ps
(``u_control/next_pixel[6]``). The hold repair that followed (6,549
endpoints under the 20 ps margin) had not ended after an hour. With its
estimates from the global route, the resizer routes every changed net
globally again after each hold buffer: a stack taken from the running
process showed ``rsz::RepairHold::makeHoldDelay`` in
``est::EstimateParasitics::updateParasitics`` and
``grt::GlobalRouter::updateDirtyRoutes``.

Two changes of the stage were tried. Hold repaired on placement estimates
outside an incremental route inserted 7,536 buffers in a few minutes, but
the detailed placement after it stopped the run (signal 11 in
``grt::GlobalRouter::addDirtyNet``, called from
``dpl::Opendp::updateDbInstLocations``), because the router did not know
the new nets. A second ``global_route`` after the repairs did not route
them either: it reported the first route's 679,081 um and 87,162 nets
again, and its estimate read -87.2 ps with data slews up to 206 ps on
nets whose routes were stale; its detailed route was stopped at once.

The stage now repairs hold on placement estimates inside an incremental
global route, as the repair stage does (commit 2a18e85). It took 20
minutes and read, after the incremental route::

  Design area 19075 um^2 54% utilization.
  worst slack max -1.9
  worst slack min 18.2
  tns max -1.9

with 6,195 hold buffers (route 5 read -5.6 ps and +17.9 ps here).

Partition detailed route
------------------------

0 violations after 7 iterations (30,315, 3,322, 2,241, 37, 1, 1, 0) in
44 minutes on 11 threads, 30.7 GB at its peak, and no antenna violation.

Partition repair
----------------

On the sign-off extraction of the routed database (``signoff run
--only parasitics``) the repair stage read setup -1.7 ps at SS (TNS
-1.7 ps), hold +8.6 ps at FF and 45 lines of slew and capacitance
violators. It strengthened the clock drivers whose sinks passed 55 ps of
slew and repaired setup and hold, after which its own estimate read::

  worst slack max 7.7
  worst slack min 7.0
  tns max 0.0

Its detailed route of the changed nets ended with 0 violations after 5
iterations (1,505, 195, 146, 1, 0) in 18 minutes on 10 threads, 33.5 GB at
its peak. The final stage and the GDS followed, and the partition's views
were written from it (20:43 and 20:45 UTC).

.. image:: images/partition_routed_rebuild2.png

The project's own checks on the partition's final database::

  utilization 54.32%: cells and taps 12170.8 um2, macros 6905.4 um2, core 35115.3 um2 (fill and decaps 12803.0 um2 left out)
  vt kwle_partition: SLVT 13226 of 92018 standard cells, 14.37% (LVT 19811, RVT 58981; fill, decaps and taps left out)
  scan: 24 of 24 scan ports pass, 244 s (244 s to build and run)

Partition sign-off
------------------

``make NUM_CORES=4 SIGNOFF_CORES=12 SIGNOFF_ARGS=--release
signoff-partition`` at commit 2a18e85, 44 minutes on 12 cores
(``build/signoff/kwle_partition``)::

  PASS  slack        36 of 36 items passed, 498 s
  PASS  drc          3 of 3 items passed, 924 s
  PASS  lvs          7 of 7 items passed, 479 s
  PASS  ir           2 of 2 items passed, 1010 s
  SIGNOFF PASS kwle_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup path, at SS, is a write into a register file against the
memory's derated 55 ps setup::

  Startpoint: g_bank[5].u_bank/s4_use_read$_SDFF_PN0_
  Endpoint: g_bank[5].u_bank/u_lower/u_macro
                              -0.0550    1.3534   library setup time
                                         0.0077   slack (MET)

Hold is +8.0 ps at FF (``u_bank_access/update_tag[44]`` to
``update_bin[14]``), and the memory pins' hold checks are taken at 55 ps.
The figures line gives 152.55 mW of power. The sign-off command refuses
``--record`` with ``--release``, so the figures were recorded by a second
run on the same databases, ``signoff run signoff/kwle_partition.toml -j 6
--only placement,routing,slack,power --record`` (4 checks passed; 8
figures written to ``runs/signoff.csv``)::

  die_area_um2=35941 core_area_um2=35115 cell_area_um2=11963
  wire_length_um=5.427e+05 power_mw=152.55 period_ns=0.943
  setup_slack_ns=0.007724 hold_slack_ns=0.008003

Top: synthesis to scan stitching
--------------------------------

The top was synthesized from the new RTL, floorplanned, placed and
stitched by ``make`` in the same folder (4 threads, 16:16 to 16:26 UTC on
26 December); the later stages ran from 21:53 UTC. The placement stage read +26.4 ps of setup with ideal
clocks.

Top tree
--------

The tree stage (8 threads, 4 minutes) reads the routed partition's views,
whose ``core_clk`` insertion delay is now 488.0 ps (release 1.0's
partition: about 360 ps). The latency step gave the top's register tree
20 delay buffers to reach the partitions' flops (target 865.2 ps), and the
link balance took 4 of them out again
(``build/top/logs/cts.log``)::

  round 20, target 865.2: registers 861.0 partitions_west 864.7 partitions_east 865.0, delay added to:
  link balance: setup into the partitions -117.9 ps, out of them 86.5 ps, 20 shared delay buffers of 27.0 ps, move 4
  link balance: after the move, setup into the partitions -38.6 ps, out of them -38.6 ps

The stage ended at (``reports/cts_clocks.rpt``)::

  clock     setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
  core_clk        3.3        0.0        0       12.7        0.0        0
  xb_clk          3.3        0.0        0        7.5        0.0        0
  fab_clk      1037.7        0.0        0       15.3        0.0        0

with the 2,213 top ``core_clk`` flops at a mean latency of 764.4 ps (725.4
to 777.9 ps) and each partition's flops about 99 ps after them, and the
through-bus stage groups within 2.4 ps of their mean of 680.3 ps.

Top global route
----------------

No overflow after 6 extra iterations, 1,042,178 um of wire, and after the
stage's repairs (8 threads, 8 minutes; ``reports/groute_clocks.rpt``)::

  clock     setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
  core_clk        2.4        0.0        0       14.7        0.0        0
  xb_clk          0.4        0.0        0       15.0        0.0        0
  fab_clk      1021.9        0.0        0       15.5        0.0        0

Rebuild 1's route 13 had read -106.5 ps here, with the grouping
controller split between two channels; this placement kept it together.

Top detailed route
------------------

0 violations after 10 iterations (16,115, 2,675, 2,033, 129, 29, 24, 24,
1, 1, 0) in 89 minutes on 12 threads, 16.8 GB at its peak.

Top repair rounds
-----------------

Each round reads the sign-off extraction of the database before it (setup
at SS, hold at FF, before its repairs), repairs, and routes the changed
nets again:

==========  ============  ===========  =============================================  =========
Round       Setup before  Hold before  Edits                                          Minutes
==========  ============  ===========  =============================================  =========
1           -27.2 ps      -13.7 ps     693 cells added or resized, 1,428 nets routed  78
2           -0.4 ps       +6.1 ps      88 cells added or resized, 236 nets routed     66
3           +1.6 ps       +13.5 ps     stopped in the setup repair (RSZ-0074)         4
==========  ============  ===========  =============================================  =========

In the first round the electrical repair put 232 buffers on 209 nets (214
slew violations), the setup repair sized up 174 cells and swapped one
pin pair (from ``u_through_bus/u_read_east/skid_data[245]`` at -27.2 ps
to +30.1 ps against its 30 ps margin), and the hold repair put 3 hold
buffers and resized 13 cells (from ``u_partition_4/scan_in[17]`` at
-13.7 ps); its own estimate then read setup +4.7 ps and hold +13.4 ps.
The cells moved up to 81.1 um in legalization. Its detailed route
walked the whole die in its first two passes (32 and 30 minutes; 9,621,
686, 589, 25, 8, 8 and 0 violations, 17.7 GB at its peak).

The second round repaired one slew, 238 setup endpoints under the margin
(50 cells sized up, 3 buffers) and 27 hold endpoints under the 15 ps
margin (one hold buffer), and estimated +7.7 ps and +15.0 ps; its route
ended with 0 violations (1,328, 178, 147, 0) in 59 minutes.

The third round read the second's extraction at setup +1.6 ps at SS
(52 endpoints under the 30 ps margin, the worst
``u_through_bus/u_write_west/skid_data[233]``) and hold +13.5 ps at FF,
with no slew, capacitance or fanout miss and no clock pin over 55 ps
(46.9 ps). That misses only the round's 5 ps guard, so it repaired, and
its setup repair stopped the stage::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
  'u_distributor/state\[0\]$_SDFFE_PN0P_/QN' and net 'u_distributor/_0650_' at grid
  (434625, 370215): found route to 1 pins, expected 10

The buffering move builds its tree from the incremental global route,
whose route of this net, rerouted in the second round, reached one of its
10 pins. Mending the round (``flow/top/eco.tcl``) would change the input
of every round and redo the first two (2 hours 24 minutes), so the final
stage now reads the second round (commit 13b445b, ``TOP_LAST_ROUND`` in
``flow/top/top.mk``), which meets setup and hold on its own extraction;
the sign-off run judges it. The cause in the global router's state was
not analysed further.


Top final stage and GDS
-----------------------

The final stage read the second round's database and wrote the final
database and the GDS in 2 minutes (02:08 to 02:09 UTC, 27 December).

.. image:: images/top_routed_rebuild2.png

Top record and sign-off
-----------------------

The top's recorded exceptions and excepted endpoints change with the SDC
of commit be1bd51 (two exceptions on ``fab_rst_n``'s fall), so the
figures were renewed first by ``signoff run signoff/kwle.toml -j 3 --only
placement,routing,power,size,constrained,exceptions --record`` (02:09 to
03:11 UTC; 6 checks passed, 10 figures written)::

  synth_cells=26990 die_area_um2=3.546e+05 core_area_um2=3.5176e+05 cell_area_um2=5324
  wire_length_um=9.9063e+05 power_mw=1372.7 timed_endpoints=23928 exceptions=15
  excepted_endpoints=812 max_delays_ns=17.665

The release run, ``make NUM_CORES=4 SIGNOFF_CORES=11
SIGNOFF_ARGS=--release signoff-top`` at commit 13b445b, started two
minutes after it (02:11 to 04:02 UTC, beside the record run and the own
checks; its record check is judged last, after the record run had
written the file), ``build/signoff/kwle``::

  PASS  slack        30 of 30 items passed, 3468 s
  PASS  clocks       22 of 22 items passed, 4713 s
  PASS  routing      7 of 7 items passed, 5439 s
  PASS  drc          3 of 3 items passed, 6631 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_pixels_per_kcycle=795 synth_cells=26990 die_area_um2=3.546e+05
    core_area_um2=3.5176e+05 cell_area_um2=5324 wire_length_um=9.9063e+05 power_mw=1372.7
    period_ns=0.943 setup_slack_ns=0.001579 hold_slack_ns=0.014873 timed_endpoints=23928
    exceptions=15 excepted_endpoints=812 max_delays_ns=17.665
  SIGNOFF PASS kwle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst setup path is the through-bus input ``xbw_wr_valid`` into the
west write slice's ``skid_data[233]`` at SS in function mode, +1.6 ps
(the third round had read +1.6 ps on the same extraction); between top
registers the worst is ``u_distributor/state[0]`` to ``link_data[30]``,
+28.0 ps. Hold is +14.9 ps at FF in both modes
(``u_collector/cost_data[8]`` to ``cost_data[9]``); in shift mode at SS
the worst scan input is ``scan_in[195]`` at +21.7 ps. Static IR drop:
VDD 1.238% (8.67 mV at ``clkbuf_leaf_10_core_clk_north_0``), VSS
1.076%. No pin over its slew or capacitance limit; the nearest,
``u_partition_6/scan_in[22]``, 95.6 ps at SS against 120 ps. DRC: 0
violations on the deck's 722 sampled windows.

The top's own checks (``make`` targets; channels and counts read the
placed databases, the others the final ones)::

  check-channels  9.180 to 9.612 um between the partitions, PASS
  check-counts    partition 75,635 placed cells, top 34,458, all 639,538 (plan 648,000), 232 memories, PASS
  check-vt-top    SLVT 7803 of 38678 standard cells, 20.17%, PASS
  check-scan-top  208 of 208 scan ports pass, 98 s, PASS
  report-top      core_clk top flops at SS: mean latency 722.7 ps (679.0 to 742.2 ps);
                  through-bus stage groups within 24.6 ps (SS) and 19.1 ps (FF) of their mean, limit 30 ps
  check-crossing  1200 trials, BENCH PASS
  check-xcheck    PASS (60 s)
  check-kit       318 files read (190 in build/kit, 128 others), 0 failing, KIT CHECK PASS

Flat timing
-----------

``make check-flat-timing`` on both sign-off runs' netlists and slow
extractions (04:02 to 04:40 UTC; the two shift-mode sessions ran side by
side on 3 threads each from 04:29, by the target's command lines, after
the target's loop had been stopped to save time)::

  func  slow   setup internal +7.7 ps, inputs +1.6 ps; hold internal +21.8 ps, inputs +40.6 ps   PASS
  func  fast   hold internal +2.7 ps, inputs +14.9 ps, outputs +29.0 ps                           PASS
  shift slow   hold internal +29.3 ps, inputs +21.7 ps                                             PASS
  shift fast   hold internal +2.7 ps, inputs +0.1 ps (scan_in[99] into u_partition_4)             PASS

Release 1.0's flat-timing miss (-4.3 ps at ``scan_in[119]``) is gone, and
its row leaves ``signoff/pending``, which is now empty. The margins at FF
are small: +0.1 ps at a scan input and +2.7 ps inside a partition (the
partition alone: +8.0 ps).

Not done: ``make handoff`` and the pin tables were not run on rebuild 2,
so ``doc/integration.rst`` still quotes release 1.0.
