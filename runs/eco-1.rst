ECO 1: STATUS.dropped holds at 255
====================================

ECO 1 is the first change to the released block. ``STATUS.dropped`` wrapped
at 256, so a host that read ``STATUS`` after exactly 256 malformed packets
read 0. After the ECO the count holds at 255. The count is the distributor's
``dropped`` register in the core domain; it keeps its name and width, and no
port, flop or crossing is added. Release 1.0's RTL and scripts are unchanged,
so ``make`` still builds release 1.0, and the change is a patch on a copy.

This record covers the ECO's development runs on the release 1.0 databases of
rebuild 1, copied into a development build folder: the first by ``make eco1``
with the flow of commit fb3176c, the second by the ECO stage's script alone
with the placement changed as described below.

The change and its test
-----------------------

``eco/eco1.patch`` changes three files of the copy that ``eco/source.py``
writes under ``build/eco1/source``: the distributor (the increment only while
``dropped != 8'd255``), the top bench, and the bench's run list, where the
probe run gets ``+dropped``. The bench may hold twelve runs, which it already
had, so the new test runs after the probe run's own checks. It sends 300
malformed packets of 13 shapes (wrong command, wrong target, ``D`` out of
range, single and multi-beat) in 845 beats and reads the whole ``STATUS``
word after 1, 2, 128, 254, 255, 256 and 300 drops.

On the copy, ``signoff run signoff/kwle_eco1.toml --only design,bench``
passed (17 of 17). On a copy with the bench's part of the patch only, the
probe run failed, as it must::

  BENCH FAIL [dropped count] STATUS 00000000 after 256 dropped packets: dropped 0, expected 255; 0 search results, expected 0
  BENCH FAIL [dropped count] STATUS 00002c00 after 300 dropped packets: dropped 44, expected 255; 0 search results, expected 0

Coverage passed on the copy with both arms of the new branch reached. The
mutant draw is release 1.0's (26 of 30 and 16 of 20 caught, the same eight
survivors) and did not hit the new condition, so five mutants of it were
made by hand (``!= 254``, ``!= 127``, ``== 255``, always true, always false);
the test caught all five. CI runs the copy's bench.

The cone
--------

``make synth-eco1`` synthesizes the copy's top with release 1.0's
configuration and abstract. It runs inside the copy, so that the netlist
names its sources as release 1.0's does; the copy without the patch gives
release 1.0's netlist byte for byte. With the patch, the distributor, the
collector and the grouping controller come out different in structure
(4,678 against 4,573 cells in the distributor), the other modules the same.

``flow/eco/cone.tcl`` walks back from the D pins of the eight ``dropped``
registers through combinational cells to registers and ports: 78 cells
between 34 ends (the ``dropped``, ``state``, ``beat``, ``beat_valid`` and
``core_reset`` registers and three of the grouping controller's). The
goals of ``signoff/kwle_eco1.toml`` were set from it before the run: no
cell moved, 78 to 100 cells added (the cone and at most 22 repair cells), at
most 75 removed (the cells behind the registers in the released database),
at most 400 nets routed again.

The ECO stage
-------------

``flow/eco/eco1.tcl`` (``make eco1``, 12 threads, first development run) reads release 1.0's final
top with the sign-off extraction of it, copies the cone in with new names
(prefix ``eco1_``), ties it to the nets that its ends drive, moves the eight
D pins to it, and removes the 30 of the old cone's 75 cells that then drive
nothing (24 synthesized gates and six placement buffers, listed under
``frozen.except``). Every other cell is locked while the new cells are
placed next to what they connect to, and the repairs may change only the
new cells and the nets that the ECO touched (``eco1.log``)::

  eco1: released database, setup 25.7 ps, hold 11.9 ps
  eco1: 75 cells in the released cone
  eco1: 78 cells and 78 nets added
  eco1: 30 cells removed
  [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
  [INFO RSZ-0040] Inserted 1 buffers.
  eco1: 8 delay cells ahead of the partitions' scan inputs
  eco1: repaired, 93 cells added in all, setup 21.1 ps, hold 14.4 ps
  eco1: 142 changed nets and 74 nets split inside a pin to route again

In this run each new cell was placed at the mean place of the cells that it
connects to. The dropped registers stand 240 um east of the distributor's
state registers, beside the control crossing, so the cone was split between
the two. The estimated setup of the design fell from 25.7 to 21.1 ps on a
path from ``state[1]`` into the grouping controller, whose first net now also
feeds the cone.

The eight delay cells answer a finding on release 1.0. With the port paths
judged, flat timing reads -4.3 ps of hold at FF in shift mode at
``scan_in[119]`` and -1.4 ps at ``scan_in[97]``, where the top's sign-off
reads +10.5 and +13.4 ps: the partition's view gives each scan input one
hold arc, in which the delays inside the partition carry no derate, and the
flat run derates them by 5% (``release-1.1.rst``). The stage puts an
``HB4xp67`` ahead of the partition pin of each scan input with less than
30 ps of hold at FF at the top, eight inputs, which then read 46.2 to
59.2 ps.

The incremental route walked the whole die twice, 18 minutes each on 12
threads at up to 21 GB (1,620 violations after the first pass, 216 after
the second), and ended with none after eight passes. The stage took
46 minutes from the start of its session (02:53 to 03:39 UTC), after the
sign-off extraction of the released database (12 minutes).

Sign-off of the first development run
--------------------------------------

``signoff run signoff/kwle_eco1.toml -j 10 --record`` on that database ran
25 checks and was then killed, out of memory beside the second development
run's detailed route and a hand-off run, before routing, drc, lvs, ir,
levels, goals and record. Every check that ran passed but one:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - PASS, 7 of 7 (ports, pins, pin order, outline, clock tree, placement
       with the 30 listed removals); 93 cells added, 30 removed, none moved
   * - equiv, rtl, structure, size
     - PASS (equiv in 46 s; 8 of 17,539 points of rtl rest on random runs)
   * - design, bench, gatesim, coverage, mutants
     - PASS (bench 17 of 17, gatesim 24 of 24, mutants as release 1.0)
   * - crossings, sdc, constrained, exceptions, clocks, electrical,
       parasitics, corners, macros, grid, power, placement
     - PASS
   * - slack
     - **FAIL**, 29 of 30: setup at SS -5.2 ps, one endpoint, from
       ``dropped[0]`` to ``dropped[6]``

The failing path runs from ``dropped[0]`` through the cone's first gates
beside the registers, then through two repeaters to ``eco1__5270_`` near the
distributor, and through two more back to the registers::

  0.6285 ^ u_distributor/dropped[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
  0.7725 ^ u_distributor/dropped[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)     15.8 fF
  0.9590 v wire30076/Y (BUFx6f_ASAP7_75t_L)                                  16.9 fF
  1.0113 v wire30075/Y (BUFx6f_ASAP7_75t_L)                                  17.4 fF
  1.1018 v u_distributor/eco1__5270_/Y (OR3x1_ASAP7_75t_SL)
  1.1603 v wire30072/Y (BUFx4f_ASAP7_75t_L)
  1.2168 v wire30071/Y (BUFx4f_ASAP7_75t_L)
  1.5121 ^ u_distributor/dropped[6]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)

The stage had estimated the same kind of path at +123 ps. The extraction
read the repeater nets at about 1.5 times their estimated capacitance.
Release 1.0's placer had put the whole old cone beside the registers. The
stage now starts every new cell at the registers' center, so the cone's
feedback paths stay local and only its inputs cross the 240 um, and its
setup repair takes 60 ps of margin against the estimate (commit c2b6e7d). In the second development run (the script run by hand on 10 threads, on
the same cone and extraction) the stage estimated the paths into the dropped
registers at +212.3 ps (from ``state[2]`` through three new repeaters), but
its detailed route did not converge. The passes ended with 3,522, 505, 377,
79 and 55 violations (shorts on M1 to M4, spacing on M3 to M6), the fourth
taking 34 minutes on one thread, and the run was stopped in the fifth. The
legalizer had put all 91 new cells within 3 um of the registers' center, at
full density among cells that were already there. The violations were not
located one by one. A third run, with the same stage and two sites of
placement padding on each side of every new cell (one added line,
``set_placement_padding``, not committed), spread them to 4.7 um from the
center and followed the same course: 3,344, 474, 364 and 69 violations
after four passes, and it was stopped there. So the cells' own pin density is
not the whole cause. The first run, whose cells were spread over the 240 um,
routed clean. The violations still need to be located in the congestion map
before the next attempt.

The scan-input delay cells work at the top: in that sign-off run the worst
hold at FF in shift mode was +14.7 ps at ``g_branch[0].u_link_branch``, no
longer at ``scan_in[119]`` (+10.5 ps in release 1.0).

Other runs on the first development database
--------------------------------------------

The own checks that need no sign-off output passed: SLVT 20.26% of 38,649
cells, plain channels 9.2 to 9.6 um, counts 643,841 placed cells against
648,000, and scan shift through all 208 top scan ports with the ``scan_en``
stability check (``make check-vt-eco1 check-channels-eco1
check-counts-eco1 check-scan-eco1``). Flat timing on the ECO needs its
sign-off netlist and extraction and was not run. ``make handoff`` wrote all
44 views from release 1.0 and this database in 28 minutes on 3 threads, and
printed ``handoff: pin order unchanged, 1957 pins of kwle``.

Open
----

- ECO 1 is not signed off: the first development database missed setup by
  5.2 ps, the second was not routed, and no figures of ``kwle_eco1`` are
  recorded in ``runs/signoff.csv``, which the release run's record check
  reads.
- The incremental detailed route walks the whole die twice (18 minutes a
  pass on 12 threads, up to 21 GB).

