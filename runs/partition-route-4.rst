Partition route 4
=================

Route 4 rebuilt the partition from an empty build folder with the scripts of
route 3, on another machine, at 11 threads. Synthesis gave the same netlist
(79,632 cells, 12,487 flops). Detailed routing ended with 0 violations after
50 minutes.

The full sign-off run of the routed database failed on one clock pin::

  FAIL  clocks       8 of 10 items passed
    fail slew/func/TT: 69.493 ps (at most 60), g_bank[9].u_bank/cost_sum[35]$_SDFFE_PP0P_/CLK; 1 of 12487 pins over
  SIGNOFF FAIL kwle_partition (not signed off): 28 passed; failed: clocks

Every other check passed: setup +7.4 ps (SS), hold +5.7 ps (FF).

The pin hangs on ``clkbuf_1_0__f_g_bank[9].u_bank/bank_clk``, a BUFx4 one
level below bank 9's clock gate, which drives ten flops over 43 x 54 um
directly. The global-route stage strengthens only leaf buffers
(``clkbuf_leaf_*``), so it never looked at this one. The same tree shape
stood in route 3, where its slews stayed under the limit.

The routed database now goes through a repair stage (``flow/partition/eco.tcl``)
before fill. It reads the sign-off command's extraction of the routed
database, gives every tree buffer whose register or gate clock pins pass 55 ps
at the slow corner the next drive strength, repairs only what sign-off would
fail, and routes the changed nets again. A first version counted the inputs
of other tree buffers too and strengthened 52 buffers, among them the upper
levels of the register tree, which cost 3.3 ps of hold in the estimate. Its
detailed route was stopped at 28 GB by the memory limit set on that run, since
the incremental route takes as much memory as a full one.

The second version, which counts only the clock pins of flops, clock gates and
macros, strengthened 22 buffers (the bank 9 buffer from 100.9 ps at the slow
corner). Its estimate read setup +0.8 ps and hold +6.6 ps. Its incremental
detailed route walked the whole partition in each iteration, about 23 minutes
an iteration on 4 threads at 30 GB, and had 1,576 violations at the start of
the second iteration, when it was stopped to leave the machine to the top's
route. A swap of the upper buffers to SLVT, which keeps the routing, took the
bank 9 buffer's pins only from 100.9 ps to 94.0 ps at the slow corner, not
enough for 60 ps at the typical corner, so it was not used.

The cause is fixed in the global-route stage instead, which now sizes every
tree buffer by the clock pins that it drives (``flow/common/clock_drivers.tcl``).
That stage has not been run yet, so the partition stays at route 4 with the
clock pin in ``signoff/pending``. The repair stage stays outside the chain as
``make eco-partition``.

==========================  ======================  ======================
Figure                      Route 3                 Route 4
==========================  ======================  ======================
setup (SS), hold (FF)       +4.4 ps, +7.8 ps        +7.4 ps, +5.7 ps
IR drop VDD, VSS            0.29%, 0.319%           0.291%, 0.310%
data slews over 320 ps      0, worst 291 ps         0, worst 296 ps
worst clock pin (TT)        50.4 ps                 69.5 ps (1 pin over)
port register skew (SS)     28.0 ps                 23.1 ps (47.2 allowed)
utilization                 54.49%                  54.59%
SLVT share                  14.95%                  14.19%
power                       152.41 mW               152.45 mW
router violations           0                       0
verdict                     SIGNOFF PASS            SIGNOFF FAIL (clocks)
==========================  ======================  ======================

The project's own checks on the final database pass: utilization 54.59%
(``scripts/check_utilization.tcl``), SLVT 14.19% (``scripts/check_vt.tcl``),
scan shift through all 24 chains with the ``scan_en`` stability check, and the
four-state reset simulation. The run was not recorded in ``runs/signoff.csv``,
which keeps route 3's passing run.
