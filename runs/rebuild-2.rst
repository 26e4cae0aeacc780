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

Not done in this session: the top's tree stage onward, its sign-off, flat
timing, the through-bus report, the top's own checks and the kit check's
full form, all of which wait for the top.
