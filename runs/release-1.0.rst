Release 1.0
===========

Release 1.0 is the state of commit 18242f9: partition route 5 repaired and
top route 14 after five repair rounds, both made by ``make`` in rebuild 1
(``rebuild-1.rst``), both judged with the release bars, and the hand-off
views written from the same databases.

The rebuild
-----------

Rebuild 1 began as a clone of the repository at commit 867845e with an
empty ``build/``. As the flow changed during the rebuild, the clone was
brought forward to each new commit by ``git pull``, and ``make`` redid
every stage whose inputs had changed in content (each result has a content
stamp of its inputs). The last commits before the release run changed the
top's repair rounds (commit 26077ea, which redid the rounds, the final
stage and the GDS) and then only documents, ``signoff/pending`` and
``runs/signoff.csv``. So every database of the release was made from the
committed files of commit 18242f9, but not by a single ``make`` from one
commit: a fresh clone at 18242f9, built from an empty folder in one run,
was not made (in rebuild 1 the two levels took about nine hours to their
first GDS, 08:46 to 17:42 UTC, with one top route abandoned after its global
route).

The release run was ``make SIGNOFF_CORES=12 SIGNOFF_ARGS=--release
signoff`` in the rebuild's folder at commit 18242f9 (both sign-off runs and
the project's own checks, 2 hours 15 minutes, 21:43 to 23:58 UTC). It
ended with ``own checks: every check passed`` and exit status 0. The record
check holds a release run to ``runs/signoff.csv``, and the signoff command refuses ``--record``
together with ``--release``. The top's cell area and wire length were
therefore recorded first from route 14 after its fifth round, by
``signoff run signoff/kwle.toml --only placement,routing --record``
(5,335.0 um2 and 999,245 um, against route 12's 5,462.4 um2 and
1,013,280 um); the top's other recorded figures are route 12's and lie
within 2% of route 14's.

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - Criterion
     - Evidence
   * - both levels sign off on the reduced kit
     - ``SIGNOFF PASS kwle_partition: 29 passed`` and ``SIGNOFF PASS kwle:
       30 passed``, both with ``--release``, every configuration
       reading ``build/kit``
   * - no library or netlist read by the flow or the sign-off holds a 128x64
       macro
     - ``make check-kit`` in the release run: ``300 files read (191 in
       build/kit), 0 failing``, ``KIT CHECK PASS``
   * - bin-update latency at most 4 cycles, matching the reference model
     - 4 cycles (``bench_bin_update_cycles``), partition bench
       ``+test=latency`` in the partition's release run; the bench compares
       every probe result with the reference model's result file
   * - tile time at most 3,200 cycles, matching the reference model
     - 2,503 cycles (``bench_tile_cycles``), partition bench
       ``+test=workload``; every result word is compared with the reference
       model's result file in ``tests/cases/partition``
   * - hand-off views: partition abstract, top GDS, constraints, pin orders
       and run records
     - ``make handoff`` at commit 18242f9 wrote 25 files from the two final
       databases and every check of the target passed; the pin orders are
       also in ``doc/``, the records in ``runs/``
   * - a clean rebuild signs off at both levels, with the project's scripts
       passing
     - the release run above; see *The rebuild* for how the folder was
       brought to commit 18242f9

Sign-off runs
-------------

The partition (``build/signoff/kwle_partition``, 42 minutes on 12 cores
beside a CI run)::

  SIGNOFF PASS kwle_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top (``build/signoff/kwle``, 71 minutes on 12 cores)::

  PASS  slack        30 of 30 items passed, 2345 s
  PASS  ir           2 of 2 items passed, 3487 s
  PASS  routing      7 of 7 items passed, 3851 s
  PASS  drc          3 of 3 items passed, 4169 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS kwle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every check line of both runs, with the setup, hold and IR items, is in
``excerpts/release-1.0-signoff.txt``. The worst paths of both levels and of
flat timing are in ``excerpts/release-1.0-worst-paths.txt``.

============================  ====================  ====================
Figure                        Partition             Top
============================  ====================  ====================
setup, SS                     +2.8 ps               +25.7 ps
hold, FF, function mode       +9.1 ps               +14.8 ps
hold, FF, shift mode          +9.1 ps               +10.5 ps
worst clock pin slew, TT      44.1 ps               42.6 ps
IR drop, VDD and VSS          0.291%, 0.345%        1.253%, 0.867%
power                         152.5 mW              1,372.6 mW
cell area                     12,077.4 um2          5,335.0 um2
placed cells                  93,676                38,586
router violations, DRC        0, 0                  0, 0
tile time, bin update         2,503, 4 cycles       not measured here
search rate                   not measured here     795 pixels a kcycle
============================  ====================  ====================

Own checks
----------

The own checks ran after both sign-off runs, on the same databases and, for
flat timing, on the two runs' netlists and extractions. Each passed:

=======================  ===============================================
Check                    Result
=======================  ===============================================
``check-kit``            300 files read, none with a 128x64 macro
``check-utilization``    54.65% (52% to 56%)
``check-vt-partition``   SLVT 13,202 of 93,676 cells, 14.09%
``check-vt-top``         SLVT 7,806 of 38,586 cells, 20.23%
``check-channels``       plain channels 9.2 to 9.6 um (at most 12)
``check-counts``         639,740 placed cells against 648,000 planned,
                         232 memories
``check-scan-partition`` 24 of 24 chains
``check-scan-top``       208 of 208 scan ports, ``scan_en`` stable for
                         at least 10 cycles around each change
``check-xcheck``         partition and the top's four reset orders
``check-flat-timing``    function mode setup +2.8 ps (SS), hold +23.7 ps
                         (SS) and +8.2 ps (FF); shift mode hold +24.7 ps
                         (SS) and +10.8 ps (FF)
=======================  ===============================================

Flat timing also reports the port paths, which the top's sign-off run
judges: with them included it read -52.6 ps of setup at SS and -33.4 ps of
hold at FF in function mode (``noc_out_data[5]``), and -35.6 ps of hold at
FF in shift mode. Its port delays refer to a register clock pin other than
the top's own port registers, as its script states, so these figures are
not a sign-off result; they were not analysed further.

Hand-off views
--------------

``make NUM_CORES=3 handoff`` (16 minutes, beside the partition's release
run) wrote the views of both levels into ``build/handoff`` and listed them
in its ``MANIFEST`` with the commit (18242f9) and the SHA-256 of the two
final databases::

  handoff: build/handoff/partition/kwle_partition.lef, 126 signal pins, obstructions on M1 M2 M3 M4 M5 M6, supplies on M6
  handoff: build/handoff/partition/kwle_partition_SS.lib, 191 arcs, insertion delay core_clk 272.1 to 452.0 ps
  handoff: 1410 feed points in build/handoff/top/kwle_feeds.txt
  handoff: build/handoff/top/kwle.lef, 1957 signal pins, obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9, supplies on M9
  handoff: build/handoff/top/kwle_SS.lib, 2516 arcs, insertion delay core_clk 568.0 to 810.8 ps, fab_clk 60.1 to 66.4 ps, xb_clk 598.0 to 650.6 ps
  handoff: build/handoff/top/kwle.gds holds kwle_partition as in build/handoff/partition/kwle_partition.gds, 2506030 shapes and instances
  handoff: 25 files in build/handoff/MANIFEST

Not covered
-----------

- A single ``make signoff`` from a fresh clone at one commit, as above.
- The limitations listed in ``doc/integration.rst`` (*Known limitations*),
  which no sign-off check reports.
