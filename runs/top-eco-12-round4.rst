Top route 12, fourth repair round
=================================

After its third repair round (``top-eco-12-rounds.rst``) route 12 missed
setup in its full sign-off run by 14.3 ps on 9 endpoints, and flat timing
across the hierarchy (``scripts/flat_timing.tcl``) missed setup at SS by
25.0 ps on the link data into partitions 3 and 7, which the top's own timing
had at +16.2 ps. This record gives the cause of each, the changes (commit
8a18bf7), and the fourth round of the repair stage on the sign-off
extraction of the third round's database (``build/top/eco4.odb``, make rule
``eco4`` in ``flow/top/top.mk``, 12 threads).

The analysis read the sign-off run's own timing facts
(``timing/func/SS/sta.tsv`` and ``FF/sta.tsv``, one row per endpoint) and the
extraction in OpenROAD sessions loaded as the sign-off timing is; those
scripts are not part of the repository.

The partition's view and flat timing
------------------------------------

The view's setup and hold checks are scalars (``write_timing_model`` writes
``setup_rising`` with one value), taken at the slew that the writing session
gives each port. That session had no driver and no input transition, so every
data port was timed at 0 ps. At the top the link pins see the slope of long
wires: at SS 148 of the 312 data pins lay between 60 and 80 ps, 68 above
80 ps and 20 above 120 ps, up to 208.6 ps (``u_partition_4/link_valid``).
Each pin's first cell inside the partition (an input or hold buffer) is then
slower than the view assumed. For ``u_partition_3/link_data[15]`` (103 ps at
the pin) the top read +16.2 ps and flat timing -25.0 ps.

Fix (``flow/partition/views.tcl``): the model session sets
``set_input_transition -max 120`` on every data port, so the setup checks
take a 120 ps edge; hold keeps 0 ps, its worst case. Each data pin of the
model gets ``max_transition : 120.0``, so that the top's electrical repair
and its sign-off keep the pin within the slew at which the checks were
taken. At SS the 64 setup checks grew by 32.5 to 34.1 ps, at FF by 19.6 to
23.6 ps; the hold checks are the same. On the third round's extraction the
top then read -19.6 ps (TNS -210.8 ps) on the link paths, against -25.0 ps
flat, which leaves about 6 ps between view and flat at 103 ps.

The tree against the link paths
-------------------------------

The tree stage balances the top's core_clk flops against the partition
pins' arrival plus the view's latest clock tree path (449.8 ps), so the top
flops sat at 850 to 880 ps at SS, while the link receivers behind the
partition pins are clocked near the partitions' clock root: in flat timing
the capture of ``u_partition_3/u_link_receiver/pin_data[15]`` stood 255 ps
before the launching top flop. Every path from a top flop into a partition
pays that skew; the paths out of the partitions into top flops had over
250 ps of setup left (worst 312.1 ps at SS). Two of the 19 delay buffers that
all top core_clk flops share leave the chain (-52 ps at SS, -26 ps at FF);
paths between top flops keep their skew, and the port budgets move with
their reference register.

The tree's branches
-------------------

The 9 endpoints: 7 ``u_grouping/best_cost`` bits from
``u_distributor/working_count[0]`` (north_1 branch) into north_2, north_3 and
north_4 (-14.3 to -0.2 ps), ``u_collector/payload[26]`` from
``u_collector/read_pointer`` (center_2 into north_2, -10.2 ps), and the input
path of ``xbw_wr_valid`` into ``u_through_bus/u_write_west/skid_data[0]``
(xb_clk, -10.7 ps).

- north_1: the tree stage balanced the branches with delay buffers after
  ``repair_clock_nets`` had put the repeater ``wire27451`` (BUFx16f) on the
  99 um net from ``core_clk_north_buffer`` to north_1; on the extraction
  north_1 stood 39 ps behind north_2 after reconvergence pessimism. The
  paths from north_2 into north_1 had +41.7 ps. North_1 loses one of its two
  delay buffers (-26 ps): timed on the extraction with the two shared
  buffers out as well, every best_cost path passed and ``payload[26]``
  (-10.2 ps) was the one register path left under 0 ps. Adding a
  delay buffer to north_2 as well was timed first and rejected: it turned
  ``u_grouping/move_partition`` (north_2) into north_1 and north_3 to -8.3
  and -2.4 ps.
- ``clkbuf_leaf_13_core_clk_north_2`` (20 sinks) clocks ``payload[26]``; its
  sinks' paths out had over 600 ps. It goes from BUFx8 to BUFx4 (+15 ps at its
  sinks, worst sink slew 47 ps at SS), and ``payload[26]`` read +1.6 ps. A delay buffer ahead of it was timed and
  rejected: its input net, shared with three sibling leaves, loses its
  extraction with the new pin and its estimate read 23 ps early there.
- ``hold31426``, an HB4 cell that the third round's hold repair put on the
  fanout of six skid-buffer flops, becomes an HB3: setup at ``skid_data[0]``
  from -10.7 to +10.3 ps on the extraction, hold at FF 12.3 ps less (42.0 ps
  at sign-off before). The repair stage's own hold view of these xb_clk port
  paths reads 38 ps more hold than the sign-off run (79.9 against 42.0 ps at
  ``skid_data[0]``, same reference register); the cause was not found, so
  the edit was sized on the sign-off figure.

The edits are made by ``flow/top/eco_edits.tcl`` ahead of the repairs, from
the list ``TOP_ECO4_EDITS`` in ``flow/top/top.mk``, which gives each one's
reason. After them the stage read +1.6 ps setup and +14.7 ps hold.

The repairs' stale timing
-------------------------

In the first attempt at this round the electrical repair put 204 buffers on
186 nets (the link pins over the new 120 ps limit, with its 20% margin), which
made the link paths -23.8 ps; the setup repair then started from +1.6 ps, the
timing before the electrical repair, and ended at "+30.3 ps" while the next
report read -23.8 ps. The design is only retimed, with its changed nets
estimated, at a timing query. The stage now reports after every repair
(``report_eco`` after the electrical, setup and hold repairs), and the
attempt was stopped in its detailed route and run again. The earlier rounds'
"estimates 13 to 17 ps lighter than the extraction" are likely in part the
same effect: each ran its setup repair straight after the electrical repair.

The round
---------

- Electrical repair 204 buffers in 186 nets; setup repair from -23.8 ps
  (168 endpoints under the 30 ps margin) to +30.1 ps, 86 cells resized and 12
  buffers; hold repair 2 buffers; the last electrical repair 1 buffer in 5
  nets, after which the stage read +5.9 ps setup (``core_reset`` into the
  partitions' ``core_rst_n``) and +15.0 ps hold.
- 270 cells added or resized, 115 reconnected, 499 nets of changed cells and
  59 nets split inside a pin routed again. Detailed route: 3,816 violations
  after the first iteration, 0 at the end, 52 minutes on 12 threads, 17.8 GB
  peak.
- Quick sign-off run (``--only parasitics,slack,electrical,clocks``, out
  ``build/signoff/top-eco4-quick``): setup +10.3 ps at SS
  (``u_distributor/state`` to ``beats_left[2]``), hold +15.0 ps at FF, both
  modes; electrical passed with the partition pins' 120 ps limit; the setup
  row in ``signoff/pending`` was then reported stale and removed.
- SLVT share (``scripts/check_vt.tcl``): 20.85% of 39,393 standard cells,
  PASS.
- Scan shift through the 208 top scan ports (``scripts/scan_shift.py`` on
  ``build/top/final.odb``): 208 of 208 pass, with the ``scan_en`` stability
  checks, PASS.

Flat timing
-----------

``make check-flat-timing`` on the quick run's netlist and extraction
(``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF`` from ``build/signoff/top-eco4-quick``)
and partition route 5 repaired: PASS in both modes at both corners. Function
mode: setup +2.8 ps at SS, on a path inside ``u_partition_4`` into a bank's
register file (the partition's own worst path, the same +2.8 ps as its
sign-off run), +281.2 ps at FF; hold +22.8 ps at SS, +8.5 ps at FF. Shift
mode: hold +22.8 ps at SS, +12.5 ps at FF. Excerpt:
``excerpts/flat_round4_worst_path.txt``.

The paths through the partitions' link, reset and ready pins, reported
alone in a flat session of the same inputs: worst setup +17.0 ps at SS
(``g_branch[1].u_link_branch/partition_link_data[13]`` to
``u_partition_3/u_link_receiver/pin_data[13]``, against -25.0 ps after the
third round), worst hold +61.0 ps at SS. The top's own timing reads the same
path at +25.3 ps and its worst link pin at +22.0 ps, so the view still reads
about 8 ps more slack than flat timing at that pin; where those 8 ps come
from was not analysed.

Full sign-off run
-----------------

``signoff run signoff/kwle.toml -j 11 --record`` at commit e1dfb21 (out
``build/signoff/kwle``, 82 minutes beside the flat timing and scan runs):

::

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       22 of 22 items passed
    PASS  routing      7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    figures: ... cell_area_um2=5462.4 wire_length_um=1.0133e+06 power_mw=1372.7
      period_ns=0.943 setup_slack_ns=0.010313 hold_slack_ns=0.015001 ...
    SIGNOFF PASS kwle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures, before (third round, run at commit 202a0cc) and after:

=====================================  ==========================  ==========================
Figure                                 third round                 fourth round
=====================================  ==========================  ==========================
setup, SS                              -14.3 ps (9 endpoints)      +10.3 ps
TNS, SS                                -59.8 ps                    0
hold, FF                               +14.6 ps                    +15.0 ps
IR drop VDD / VSS                      1.181% / 0.805%             1.181% / 0.803%
worst clock pin slew, TT               45.7 ps                     45.8 ps
standard-cell area                     5,435 um2                   5,462 um2
flat timing, setup at SS               -25.0 ps (FAIL)             +2.8 ps (PASS)
=====================================  ==========================  ==========================

The worst setup path now runs inside the distributor
(``u_distributor/state[2]`` to ``beats_left[2]``, north_1 to north_1,
``excerpts/top_round4_worst_path.txt``). No pin is over its slew limit; the
nearest is ``u_partition_3/scan_in[0]``, 108.8 ps against the partition
pins' 120 ps. Layout picture: ``images/top_routed_12_round4.png``; IR maps
``images/top_ir_VDD.png`` and ``images/top_ir_VSS.png`` are drawn from this
run (``make ir-images``). The partition's sign-off run is the one of route 5
repaired; its GDS, netlist and RTL are unchanged, and the ``levels`` check
passed on it.

Not done: a clean rebuild. The fourth round's edits name instances of this
route and were sized on its extraction, and the earlier stages were made by
older flow versions (see the README).
