Top route 12 repair
===================

The top's repair stage (``flow/top/eco.tcl``) ran for the first time, on
route 12's routed database with the sign-off command's extraction of it and
the views of the signed-off partition (``partition-eco-5.rst``). Route 12 had
missed setup by 85.1 ps on 313 endpoints, hold by 6.1 ps at FF and the slew
limit on 51 pins, with 34 clock pins over 60 ps at TT (``top-route-12.rst``).

First attempt: constraints read before the extraction
------------------------------------------------------

The stage read the SDC before the parasitics, as the other stages do. Its
first report then showed a hold miss that the sign-off timing of the same
database does not have::

  eco_wns_before: worst slack max -85.1
  eco_hold_before: worst slack min -14.7
  [INFO RSZ-0046] Found 747 endpoints with hold violations.

The worst of them was a through-bus input (``xbw_wr_valid``), whose input
delay counted from a clock arrival of 397.8 ps at FF, while the sign-off run
of route 12 gives 450.3 ps as the mean arrival at the ``xb_clk`` port
registers. The SDC's port delays refer to a register clock pin at the mean
arrival, and that pin is picked when the SDC is read. Read before the
extraction, it was picked on a network without wires. The hold repair then
slowed the through-bus inputs for misses that were not there. The run was
stopped in its detailed route, and the stage now reads the parasitics, then
the SDC, then the parasitics once more for the SDC's port loads.

Second attempt
--------------

With the constraints read after the extraction the first report matches the
sign-off timing (hold -5.4 ps against -6.1 ps at FF with route 4's views, TNS
-3,886 ps against -3,945 ps)::

  eco_wns_before: worst slack max -85.1
  eco_tns_before: tns max -3885.7
  eco_hold_before: worst slack min -5.4
  [INFO RSZ-0038] Inserted 215 buffers in 174 nets.
  clock drivers strengthened: 3
  [INFO RSZ-0094] Found 301 endpoints with setup violations.
  [INFO RSZ-0051] Resized 67 instances: 63 up, 0 up match, 0 down, 4 VT
  [INFO RSZ-0046] Found 254 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3 hold buffers.
  eco_wns_repaired: worst slack max 0.0
  eco_hold_repaired: worst slack min 11.9
  eco: 511 cells added or resized, 503 reconnected
  eco: 970 nets of changed cells and 96 nets split inside a pin to route again

The three strengthened tree buffers are the core clock's upper buffers in the
center channel (``clkbuf_4_*__f_core_clk_center_1``, BUFx12 to BUFx16f,
worst sink slews 69 to 76 ps at SS). The legalizer moved one new cell 78.4 um
from the place where the repair had put it (average 0.0 um).

Detailed route
--------------

The incremental route of the 1,066 nets reached 0 violations in its sixth
iteration (8,670, 510, 454, 86, 18, 18, 0), in 78 minutes on 10 threads at
21.6 GB peak. The first two iterations walk the whole die, as in the
partition. The final database, GDS and picture
(``images/top_routed_12_repaired.png``) were made from the repaired one.

Sign-off timing
---------------

The sign-off command's timing, electrical, clock and gate-level groups ran
first on the final database (``--only timing,electrical,clocks`` and
``--only gatesim``), so that the pending list could follow them before the
full run::

  FAIL  slack        28 of 33 items passed
    fail setup/func/SS: -0.069123 ns (at least 0), u_grouping/move_partition[0]$_SDFFCE_PP1P_/QN to
      u_distributor/kinds[112]$_DFFE_PP_/D; 315 of 11074 endpoints miss, by 12.32 ns in all
    fail hold/shift/FF: -0.005024 ns (at least 0), scan_in[200] to u_through_bus/u_read_west/out_data[131]$_DFFE_PP_/SI;
      3 of 11278 endpoints miss, by 0.01233 ns in all
  OPEN  clocks       20 of 22 items passed
    fail slew/func/TT: 72.23 ps (at most 60), u_distributor/link_last$_DFFE_PP_/CLK; 38 of 5389 pins over
  FAIL  gatesim      24 of 25 items passed
    fail pending/final/test=resets,seed=1: nothing fails under the pending row

Every data slew and every hold miss in function mode is gone, and so is the
gate-level pending row. Three misses remain.

- Setup. The worst path leaves the grouping controller's ``move_partition``
  and crosses the center channel to the distributor's ``kinds`` register
  through a long-wire buffer that the repair added (``wire30769``, 112 ps)
  and an OR4x1 at 146 ps behind it. The repair estimated the new buffers' nets
  from their Steiner trees and read 0.0 ps, and the routed nets are longer.
  The repair had 85.1 ps to find on 313 endpoints and found 16 ps of the
  worst, while the sum of the misses grew from 3.9 ns to 12.3 ns.
- Hold in shift mode. The scan inputs are false paths in function mode, so
  the repair, which times function mode only, never sees them. Three scan
  inputs into the west read slice miss by up to 5.0 ps at FF.
- Clock pins. The 38 pins over 60 ps at TT hang on
  ``clkbuf_4_3__f_core_clk_center_1``, which the repair had already given the
  kit's strongest buffer (BUFx16f). Its 24 loads lie along a long wire in the
  center channel, so a stronger driver cannot help. The tree needs more
  leaves there.

==============================  ======================  ======================
Figure                          Route 12                Route 12 repaired
==============================  ======================  ======================
setup, SS                       -85.1 ps (313)          -69.1 ps (315)
setup TNS, SS                   -3,945 ps               -12,320 ps
hold, FF, function mode         -6.1 ps (14)            +14.0 ps
hold, FF, shift mode            -6.1 ps (16)            -5.0 ps (3)
hold, TT                        -5.5 ps (9)             +20.5 ps
data slews over 320 ps (SS)     51, worst 488 ps        0, worst 278 ps
clock pins over 60 ps (TT)      34, worst 71.7 ps       38, worst 72.2 ps
router violations               0                       0
==============================  ======================  ======================

The same ordering fault is in the top's global-route stage, which reads the
SDC right after the database and before any parasitics. Its hold repair then
works against the same misplaced reference. It was found after route 12's
tree and routes were built, and is left for the next top run.

Full sign-off run
-----------------

The full run on the same final database (``signoff run signoff/kwle.toml -j 12
--record``, 106 minutes) ended::

  PASS  gatesim      24 of 24 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  levels       1 of 1 items passed
  OPEN  slack        28 of 30 items passed
  OPEN  clocks       20 of 22 items passed
    fail rules/Short/M2: 31 in .../routing/violations.txt: inst:u_partition_0 and net23140 at 232.438 367.317 um, ...
  SIGNOFF FAIL kwle (not signed off): 26 passed; failed: routing; open: slack, clocks

The routing check found 159 shorts and spacing misses (M1 to M6) between top
nets and the north-row partitions, every one at y 367.3 to 367.4 um, which is
at those partitions' pin edge, while the flow's detailed router had reported
0. Route 12 itself had no full run, so whether they came with its blockages
or with the repair is not known. They were not analysed in this session and
stand in the pending list. IR drop was 1.18% on VDD and 0.79% on VSS at 1,373
mW, against the top's 2.0%.
