Partition route 5
=================

Route 5 rebuilds partition route 4 from its tree-built database (same netlist
and placement) with the global-route stage of commit 532f8ad, which sizes
every clock tree buffer by the clock pins that it drives
(``flow/common/clock_drivers.tcl``), upper buffers of the gated bank trees
included. Route 4 had failed one clock pin at the typical corner (69.5 ps
against 60 ps) under such an upper buffer (``runs/partition-route-4.rst``).

Global route
------------

The stage strengthened 27 tree buffers whose worst clock-pin slew at the slow
corner passed 55 ps in the global route's estimate, among them the one of
route 4's miss::

  clock driver clkbuf_1_0__f_g_bank\[9\].u_bank\/bank_clk: BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L, worst sink slew 106.3 ps
  clock drivers strengthened: 27

After the repairs the estimate read setup -5.6 ps (TNS -9.8 ps) and hold
+17.9 ps at the fast corner, with 55% utilization in the flow's own count
(route 4's stage, without the upper buffers, is in ``partition-route-4.rst``).

Detailed route
--------------

0 violations after 7 iterations (29,652, 3,555, 2,425, 38, 9, 9, 0) in
37 minutes on 11 threads, 30.4 GB at its peak, while the top's final stage
and a sign-off run of the top ran beside it.

Sign-off checks on route 5
--------------------------

The sign-off command's timing, electrical and clock groups ran on the final
database (``signoff run signoff/kwle_partition.toml --only timing,electrical,clocks``).
The full run (drc, LVS, IR, power, scan and the rest) was not made in the
time left. Its lines::

  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  FAIL  slack        35 of 36 items passed
    fail setup/func/SS: -0.00456 ns (at least 0), g_bank[8].u_bank/s4_low_select[0]$_SDFF_PN0_/QN to
      g_bank[8].u_bank/last_write_word[33]$_DFF_P_/D; 1 of 27258 endpoints miss, by 0.00456 ns in all
  PASS  corners      11 of 11 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  FAIL  clocks       10 of 12 items passed
    fail pending/slew/func/TT: nothing fails under the pending row kwle_partition:clocks:slew/func/TT: remove the row
    fail pending/slew/shift/TT: nothing fails under the pending row kwle_partition:clocks:slew/shift/TT: remove the row
  PASS  sdc          20 of 20 items passed
  figures: period_ns=0.943 setup_slack_ns=-0.00456 hold_slack_ns=0.005169

No clock pin is over 60 ps any more, so the two pending rows were removed.
The one setup miss, 4.6 ps on one of 27,258 endpoints in bank 8, runs through
four hold buffers that the global-route stage's hold repair (20 ps margin)
put on it: two right after the launching flop (``hold18254``, ``hold17422``)
and two ahead of the capturing one (``hold14966``, ``hold9260``), 0.24 ns of
the path. The launching flop's clock also arrives 80 ps after the capturing
one's behind bank 8's clock gate. A resize or the removal of one of those
buffers on the extracted database would close it; the repair stage
(``make eco-partition``) does that and has not been run on route 5.

==========================  ======================  ======================
Figure                      Route 4 (full run)      Route 5 (three groups)
==========================  ======================  ======================
setup (SS)                  +7.4 ps                 -4.6 ps, 1 endpoint
hold (FF)                   +5.7 ps                 +5.2 ps
data slews over 320 ps      0                       0
clock pins over 60 ps (TT)  1 (69.5 ps)             0
router violations           0                       0
==========================  ======================  ======================

The partition's views were written again from route 5's final database
(``make views-partition``, one corner a session); the abstract LEF is the same
as route 4's. The top's route 12 was timed on route 4's views.
