Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1 (``STATUS.dropped`` holds at 255,
``eco-1.rst``) and the answers to four findings on release 1.0. Its release
run is one ``make SIGNOFF_ARGS=--release signoff`` from a fresh clone at a
single commit with an empty ``build/``, which rebuilds both levels of
release 1.0, then ECO 1, and judges all three. That run is not finished; this
record says how far it has come.

Findings on release 1.0
-----------------------

Flat timing's port paths
~~~~~~~~~~~~~~~~~~~~~~~~

With the port paths included, flat timing on the release databases read
-52.6 ps of setup (SS) and -33.4 ps of hold (FF, ``noc_out_data[5]``) in
function mode and -35.6 ps of hold in shift mode, where the top's sign-off
read +25.7, +14.8 and +10.5 ps. The SDC refers each clock's port delays to
the register clock pin nearest the mean arrival of that clock's registers,
picked while it is read. The top's sign-off holds each partition as a
macro, which the mean leaves out; the flat run let the partitions' flops in,
which moved core_clk's mean from 600.4 to 686.1 ps at SS (356.2 to
438.1 ps at FF). fab_clk and xb_clk were not moved.

``scripts/flat_timing.tcl`` now offers the SDC only the top's own registers
while it reads it (commit c8cd2e5). It then picks the sign-off run's pins at
the same arrivals:

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin at SS
     - Arrival at SS
     - Pin at FF
     - Arrival at FF
   * - core_clk
     - ``u_grouping/tile[14]``
     - 600.4 ps
     - ``u_collector/skid_data[78]``
     - 356.2 ps
   * - fab_clk
     - ``results[13]``
     - 84.1 ps
     - ``results[11]``
     - 49.4 ps
   * - xb_clk
     - ``u_read_west/skid_data[59]``
     - 635.8 ps
     - the same pin
     - 456.9 ps

Compared endpoint by endpoint with the sign-off run's own timing
(``timing/*/sta.tsv``) on the worst ten paths of each kind, the port paths
within the top agree to 0.01 ps in all 16 groups of mode, corner and kind
(tolerance 0.1 ps, since both read the same netlist, SPEF, SDC and
reference). The 192 shift-mode scan paths that enter or leave a partition do
not: flat timing reads 5.8 to 17.2 ps less hold at FF and 6.8 to 32.8 ps
less at SS. The partition's view gives each scan input one hold arc, in
which the delays inside the partition carry no derate
(``scan_in[23]``'s arc is 137.35 ps against 138.5 ps of underated inner
delay), while the flat run derates every cell by 5% (about 152 ps). A
scratch run without derate inside the partitions came within -3.6 to
+6.2 ps of the sign-off. The tolerance for paths through a partition is
therefore about 5% of the partition's inner clock and data delay, and the
flat run is the stricter.

Flat timing now judges the port paths too. On release 1.0 it passes in
function mode at both corners and in shift mode at SS, and fails in shift
mode at FF (``make check-flat-timing``, run on the release databases):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Inputs (setup / hold)
     - Outputs (setup / hold)
     - Between registers (setup / hold)
   * - func, SS
     - 26.5 / 33.7 ps
     - 235.4 / 90.9 ps
     - 2.8 / 23.7 ps
   * - func, FF
     - 207.6 / 15.0 ps
     - 352.7 / 38.9 ps
     - 272.2 / 8.2 ps
   * - shift, SS
     - 4,933.0 / 33.7 ps
     - 5,709.7 / 90.9 ps
     - 9,066.5 / 24.7 ps
   * - shift, FF
     - 4,962.7 / **-4.3** ps
     - 6,108.3 / 38.9 ps
     - 9,272.2 / 10.8 ps

The misses are ``scan_in[119]`` (-4.3 ps, +10.5 ps at the top's sign-off)
and ``scan_in[97]`` (-1.4 ps, +13.4 ps). Release 1.0 stands with them in
``signoff/pending`` (key ``flat-timing``). ECO 1 puts a delay cell ahead of
the partition pin of every scan input with less than 30 ps of hold at the
top (eight inputs, ``eco-1.rst``). Bad inputs were seen to fail the check:
a scratch SDC with the NoC input delay raised from 380 to 430 ps (-9.7 ps at
``noc_in_valid``), a missing SPEF, and a SPEF with its header alone.

The final stage against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's final stage reported its core_clk flops at a mean of 513.6 ps
and -49.3 ps of hold, where the sign-off run reads 600.4 ps and +14.8 ps.
Its timer never read parasitics: ``extract_parasitics`` leaves its result in
the database, and after it the timer still reported 40,143 unannotated
drivers. Written out and read back as SPEF, the flow's own extraction gave
+25.7 ps of setup as the sign-off does, and 105 unannotated drivers (45
unused inputs and 60 outputs of the tree's dummy loads). The latency figure
also differed in kind: the sign-off run takes each latency midway between
the early and late arrival, and the old report the late one, 36 ps higher at
SS under the 5% derate.

The stage now writes its database, DEF and netlist only, byte for byte as
before, and ``make report-top`` reports timing and clock balance on the
sign-off extraction of the final database (commit e3b12ab). On route 14 after
its fifth round it reads what the sign-off run reads, and it fails when a
through-bus stage group lies over 30 ps from their mean (seen once with the
bound at 10 ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Final stage of release 1.0
     - ``make report-top``
     - Sign-off run
   * - core_clk top flops at SS, mean
     - 513.6 ps
     - 600.4 ps (579.2 to 627.4)
     - 600.4 ps
   * - worst setup and hold
     - +129.2 / -49.3 ps
     - +25.7 / +14.8 ps
     - +25.7 / +14.8 ps
   * - through-bus groups at SS, mean and largest offset
     - 308.7 / 14.9 ps
     - 633.4 / 16.7 ps
     - 633.4 / 16.7 ps (from its latency table)

Scan timing at chip level
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's Liberty models held function mode only. ``make handoff`` now also
writes shift-mode models at SS and FF for both levels, one corner a
session, and reads each back in OpenSTA, requiring a setup and a hold check
on every ``scan_in`` pin and a clock-to-output arc on every ``scan_out`` pin
(commit 80d53f2; ``doc/integration.rst``, *Hand-off views* and *Scan*). In
shift mode the timer gives the register-file macros' clock pins no rising
edge, so the models' latest core_clk tree paths end at the flops (361.7
against 452.0 ps for the partition at SS); the cause was not analysed.

Repeatability
~~~~~~~~~~~~~

The comparison of the rebuilt final databases with release 1.0's waits for
the rebuild below.

The rebuild
-----------

The release run has not been started. Its record check holds each
configuration's figures to ``runs/signoff.csv``, and the signoff command
refuses ``--record`` together with ``--release``, so ECO 1's figures must be
recorded, from a passing sign-off run of its development database, in the
commit that the rebuild is cloned at. ECO 1 has not reached that
(``eco-1.rst``). The rebuild will be a clone of that commit with an empty
``build/`` beside a copy of the locked limits, made by one driver that runs
``make`` in turn for the partition's synthesis and placement, the
partition's later stages beside the top's stages up to its scan stitching,
``make SIGNOFF_CORES=12 SIGNOFF_ARGS=--release signoff`` and ``make
handoff``, and logs each stage's start, end and thread count. In rebuild 1
the two levels took about nine hours to their first GDS, so the run will
span more than one session; it is resumed by running ``make`` again in the
same folder at the same commit.

