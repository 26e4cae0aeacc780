Runs
====

Every run is at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainties; hold is at FF. Placement runs use ideal clocks, later runs the
built tree, and the sign-off row the extracted routed partition. Hold,
overflow and DRC are not measured before the clock tree and routing. Areas are
standard cells without the macros (taps included, fill left out).

==================================  ========  ==========  ========  ========  ========  ========  =====  ==========
Run                                 Commit    Stage       WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
==================================  ========  ==========  ========  ========  ========  ========  =====  ==========
partition synthesis                 3b51a13   synthesis   not run   not run   not run   not run   n/a    10,107
partition placement 1               (older)   placement   -173.6    -162,353  not run   not run   n/a    not kept
partition placement 2               (older)   placement   -136.2    -165,984  not run   not run   n/a    not kept
partition placement 3               (older)   placement   -2.3      -18.5     not run   not run   n/a    not kept
partition placement 4               (older)   placement   -33.3     -22,903   not run   not run   n/a    not kept
partition placement 5               3b51a13   placement   +1.3      0         not run   not run   n/a    10,957
top synthesis                       3b51a13   synthesis   not run   not run   not run   not run   n/a    3,511
top placement 1                     (older)   placement   +12.0     0         +13.6     not run   n/a    not kept
top placement 2                     3b51a13   placement   +10.6     0         not run   not run   n/a    4,970
partition clock tree 1              (older)   clock tree  +0.2      0         +8.1      not run   n/a    not kept
partition clock tree 2              (older)   clock tree  -2.7      -4.2      -27.3     not run   n/a    not kept
partition clock tree 3              88922d4   global rt.  -38.4     -397.1    +14.7     0         n/a    not kept
partition clock tree 4              2f46d45   global rt.  -0.2      -0.2      +15.0     0         n/a    11,619
partition route 1                   2f46d45   sign-off    +7.7      0         +5.5      0         0      11,619
top global route 5                  (older)   global rt.  not kept  not kept  not kept  4,049     n/a    not kept
top global route 6                  fc984e5   global rt.  -48.2     -637.6    +9.2      0         n/a    not kept
partition route 2                   24e1cf2   sign-off    +3.2      0         +10.6     0         0      11,848
top route 8                         e1fccf8   sign-off    -55.6     not kept  met       0         4      5,254
partition route 3                   d24da73   sign-off    +4.4      0         +7.8      0         0      12,021
top route 10                        d24da73   sign-off    -103.5    -4,303    -8.3      0         0      not read
partition route 4                   c01e61f   sign-off    +7.4      0         +5.7      0         0      12,058
top placement 3                     f607b5c   placement   +7.8      0         not run   not run   n/a    5,166
top route 11                        c426ceb   global rt.  +0.6      0         +14.7     0         n/a    5,642
top route 12                        e37c45e   global rt.  -3.3      -4.0      +9.9      0         n/a    not read
top route 12                        e37c45e   routed      -85.1     -3,945    -6.1      0         0      not read
partition route 5                   532f8ad   global rt.  -5.6      -9.8      +17.9     0         n/a    not read
partition route 5                   532f8ad   routed      -4.6      -4.6      +5.2      0         0      not read
partition route 5 repaired          db7a95a   sign-off    +2.8      0         +9.1      0         0      12,077
top route 12 repaired               3eec2cf   routed      -69.1     -12,320   -5.0      0         0      not read
top route 12 repaired, round 2      b84cfdc   routed      -15.2     -60.7     +4.9      0         0      not read
top route 12 repaired, round 3      202a0cc   sign-off    -14.3     -59.8     +14.6     0         0      5,435
top route 12 repaired, round 4      e1dfb21   sign-off    +10.3     0         +15.0     0         0      5,462
partition route 5, rebuild 1        69ff04e   sign-off    +2.8      0         +9.1      0         0      12,077
top route 13, rebuild 1             69ff04e   global rt.  -106.5    -8,266.3  +14.0     0         n/a    not read
partition route 5, rebuild 1, rel.  770bdf0   sign-off    +2.8      0         +9.1      0         0      12,077
top route 14, rebuild 1             bb1fd47   global rt.  +0.8      0         +11.7     0         n/a    not read
top route 14                        bb1fd47   routed      -27.5     -400.3    -30.9     0         0      not read
top route 14 repaired               bb1fd47   routed      -37.9     -273.7    +8.1      0         0      not read
top route 14 repaired, round 2      bb1fd47   routed      +19.7     0         +0.1      0         0      not read
top route 14 repaired, round 4      770bdf0   sign-off    +19.7     0         -1.8      0         0      5,334
top route 14 repaired, round 3      26077ea   routed      +25.7     0         +11.9     0         0      not read
partition route 5, rebuild 1, rel.  18242f9   sign-off    +2.8      0         +9.1      0         0      12,077
top route 14 repaired, round 5      18242f9   sign-off    +25.7     0         +10.5     0         0      5,335
ECO 1, development 1                fb3176c   sign-off    -5.2      -5.2      +14.7     0         n/a    not read
ECO 1, development 2                c2b6e7d   placement   +20.2     0         +14.4     not run   n/a    not read
partition placement 6, rebuild 2    bbf0f30   placement   +0.6      0         not run   not run   n/a    not read
partition clock tree 5, rebuild 2   bbf0f30   clock tree  -62.5     -822.7    +6.9      not run   n/a    not read
partition clock tree 6, rebuild 2   1aa218f   clock tree  +0.6      0         +9.9      not run   n/a    not read
partition route 6, rebuild 2        2a18e85   global rt.  -1.9      -1.9      +18.2     0         n/a    not read
partition route 6, rebuild 2        2a18e85   routed      -1.7      -1.7      +8.6      0         0      not read
partition route 6 repaired, reb. 2  2a18e85   sign-off    +7.7      0         +8.0      0         0      11,963
top placement 4, rebuild 2          be1bd51   placement   +26.4     0         not run   not run   n/a    not read
top route 15, rebuild 2             c594c1b   clock tree  +3.3      0         +7.5      not run   n/a    not read
top route 15, rebuild 2             c594c1b   global rt.  +0.4      0         +14.7     0         n/a    not read
top route 15, rebuild 2             c594c1b   routed      -27.2     -220.5    -13.7     0         0      not read
top route 15 repaired, rebuild 2    c594c1b   routed      -0.4      -0.4      +6.1      0         0      not read
top route 15 repaired, round 2      c594c1b   routed      +1.6      0         +13.5     0         0      not read
top route 15 repaired, round 2      13b445b   sign-off    +1.6      0         +14.9     0         0      5,324
==================================  ========  ==========  ========  ========  ========  ========  =====  ==========

The ECO 1 rows are on release 1.0's top of rebuild 1. Development 1 is its
sign-off run, killed before routing, drc, lvs and ir; development 2 is the ECO
stage's own estimate after its repairs, on the sign-off extraction for the
nets that it left alone; its detailed route was stopped with 55 violations
(``eco-1.rst``).

The rebuild 2 rows are both levels laid out again for the reset mends and
the memory check derate (``rebuild-2.rst``). Clock tree 5 is release 1.0's
tree stage on the new placement, clock tree 6 the stage with latency
levelling. The routed rows of top route 15 are each repair round's timing
of the sign-off extraction before its repairs (the route, then rounds 1
and 2); the final stage reads round 2, since the third round stopped in
its setup repair.

Placement runs marked "(older)" were made on the way to commit 3b51a13 with
RTL or settings that the records describe, and clock tree runs 1 and 2 with
versions of the clock tree script older than commit 88922d4
(``runs/partition-clock-tree.rst``); their databases were not kept. The
sign-off row is the full ``signoff`` run of partition route 1
(``runs/partition-route-1.rst``). The top rows are in
``runs/top-clock-tree-and-route.rst``; the worst slack of top global route 6
is on ``xb_clk`` (``core_clk`` +0.5 ps). The top's
worst slack is for ``core_clk``; ``xb_clk`` had +41.9 ps and +41.0 ps and
``fab_clk`` over 1,000 ps in both top runs. Hold at FF for top placement 1 was
read with ideal clocks by the flow and is not a sign-off figure.

The CI run on commit 5e687e8, in a clean clone, rebuilt the partition from its
RTL and gave placement 5's figures exactly (WNS +1.3 ps, design area 17,862
um², 53.5%), in 28.4 minutes for the whole of ``make ci``. The CI run on
commit 56321d3 (``.ci/run`` in a clean clone with an empty HOME, at a lower
priority beside the top's sign-off run) passed in 18.8 minutes. On another
machine, the CI run on commit f607b5c passed in 29.3 minutes at a lower
priority beside the partition's detailed route on 11 threads, and the run on
commit 75aeed7 in 52.0 minutes at the lowest priority beside the top's
detailed route on 14 threads.
The CI run on commit b522269 (``.ci/run`` in a clean clone with an empty
HOME, alone on the machine) passed in 19.9 minutes, and the run on commit
3eec2cf in 22.1 minutes beside the top's repair stage on 10 threads. The run
on commit 82bcc5d passed in 61.5 minutes at a lower priority beside the top's
full sign-off run on 12 jobs, and the run on commit b84cfdc in 22 minutes
beside the top's final stage and sign-off groups, and the run on commit
908f79d in 18 minutes alone. The run on commit c58ee0b passed in 16 minutes
beside ``make handoff`` on 4 threads, and the run on commit a346cc7 in 14
minutes alone. The run on commit fa22667 passed in 20 minutes beside the
rebuild's partition placement and top synthesis, and the run on commit
7f23714 in 15 minutes alone. The run on commit 1f473e4 passed in 21 minutes
beside the top's detailed route on 12 threads, and the run on commit 3b3e560
in 20 minutes beside the top's repair rounds and the partition's release
sign-off run, and the run on commit b25d136 in 24 minutes beside a repair
round's detailed route and flat timing. The run on commit 18242f9 passed in 17 minutes
beside the partition's release sign-off run on 12 cores. The run on commit 7357489
passed in 14 minutes alone. The rows marked "routed"
are the sign-off command's timing, electrical and clock groups alone
(``--only timing,electrical,clocks``, with ``routing`` for round 2) on the
final database, not a full sign-off run. The hold of top route 12 repaired is in shift mode; in function
mode it is +14.0 ps. The routed rows of top route 14 are instead the
repair stage's own timing of the sign-off extraction, at the start of the
round that follows (``eco: before the repairs``).

Records:

- first synthesis of both levels and the size decision: ``partition-first-synthesis.rst``
- partition placement runs 1 to 5: ``partition-placement.rst``
- top placement: ``top-placement.rst``
- the latency run's failure under the sign-off tool's settings: ``bench-register-file-model.rst``
- mutants: ``mutants.rst``
- partition route 2 and top route 8 at the first outline: ``partition-route-2.rst``, ``top-route-8.rst``
- partition route 3 at the frozen outline: ``partition-route-3.rst``
- top route 10 at the frozen outline: ``top-route-10.rst``
- partition route 4, the rebuild of route 3 on another machine: ``partition-route-4.rst``
- top route 11, with the result ports beside the collector: ``top-route-11.rst``
- partition route 5, with every clock tree buffer sized by its pins: ``partition-route-5.rst``
- top route 12, with the routing blockages ending at the abstract's obstructions: ``top-route-12.rst``
- partition route 5 repaired on its extracted database, SIGNOFF PASS: ``partition-eco-5.rst``
- top route 12 repaired on its extracted database: ``top-eco-12.rst``
- top route 12, second and third repair rounds, the abstracts' obstructions over the outline's height: ``top-eco-12-rounds.rst``
- top route 12, fourth repair round, the partition views at the top's data slew, SIGNOFF PASS: ``top-eco-12-round4.rst``
- rebuild 1, both levels from a clean clone (the partition identical to route 5 repaired, SIGNOFF PASS with the release bars; the top's route 13 stopped after its global route; route 14, placed without the routability pass, failed its release run on one shift-mode hold path, -1.8 ps, and the record check): ``rebuild-1.rst``
- release 1.0, both levels' release sign-off runs on rebuild 1 at commit 18242f9 (SIGNOFF PASS at both levels), own checks and hand-off views: ``release-1.0.rst``
- ECO 1 on release 1.0's top: the patch and its test, the cone, the ECO stage and the first development run's sign-off (one setup miss of 5.2 ps on the new cone, whose cells had been spread over 240 um; killed before routing, drc, lvs and ir): ``eco-1.rst``
- release 1.1: the findings on release 1.0 (flat timing's port paths and its scan-input hold misses, the final stage's reports, scan models) and the state of its rebuild: ``release-1.1.rst``
- rebuild 2, both levels laid out again for the reset mends and the memory check derate (the partition tree's latency levelling, the global-route stage's hold repair): ``rebuild-2.rst``

Pictures are in ``images/`` and short report excerpts in ``excerpts/``.
