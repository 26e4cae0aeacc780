Partition route 5 repair
========================

The repair stage (``flow/partition/eco.tcl``, scripts of commit db7a95a) ran
on route 5's routed database with the sign-off command's own extraction of it
(``signoff run signoff/kwle_partition.toml --only parasitics``). Route 5 had
missed setup by 4.6 ps on one endpoint in bank 8 (``partition-route-5.rst``),
where the launching flop's clock arrives 80 ps after the capturing one's
behind the bank's clock gate.

Repairs
-------

On the extracted parasitics seven tree buffers had a clock pin over the
stage's 55 ps at the slow corner, among them the upper buffer of bank 0's
second branch, which the global route had read under the limit::

  clock driver clkbuf_1_1__f_g_bank\[0\].u_bank/bank_clk: BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L, worst sink slew 95.0 ps
  clock driver clkbuf_1_0__f_g_bank\[11\].u_bank/bank_clk: BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L, worst sink slew 74.7 ps
  clock drivers strengthened: 7

The setup repair resized one cell on the bank 8 path, and the hold repair
found nothing to do::

  [INFO RSZ-0094] Found 1 endpoints with setup violations.
  [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0033] No hold violations found.
  eco: 8 cells added or resized, 0 reconnected
  eco: 17 nets of changed cells and 271 nets split inside a pin to route again

Detailed route
--------------

The incremental route of those 288 nets still walks the whole partition in
its first two iterations. It reached 0 violations in its seventh (1,652, 225,
137, 4, 1, 1, 0), in 23 minutes on 10 threads at 32.5 GB peak, while the top's
repair stage ran beside it on 4 threads.

Sign-off
--------

The final database, GDS and the views of each corner were written from the
repaired database. The full sign-off run
(``signoff run signoff/kwle_partition.toml -j 10 --record``) passed::

  PASS  slack        37 of 37 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  rtl          6 of 6 items passed, 2704 s
  SIGNOFF PASS kwle_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first full run of the same database had failed only the slack check's pending
row (``kwle_partition:slack:setup/func/SS``, nothing failed under it). It was
stopped, the row was removed, and the run above was started again.

==========================  ======================  ======================
Figure                      Route 5 (three groups)  Route 5 repaired (full)
==========================  ======================  ======================
setup (SS)                  -4.6 ps, 1 endpoint     +2.8 ps
hold (FF)                   +5.2 ps                 +9.1 ps
data slews over 320 ps      0                       0 (worst 307.5 ps)
worst clock pin (TT)        under 60 ps             44.1 ps
IR drop VDD / VSS           not run                 0.291% / 0.345%
router violations           0                       0
==========================  ======================  ======================

The worst setup path now ends at the bank 8 upper macro's write data
(``wdata_in[60]``) from the same launching flop. The mutant draw left the
survivors 12, 30, 104, 105 and 108 that it had left before, and the deck ran
on 79 of the die's 391 windows, as the command draws them.
