Partition route 2
=================

Route 2 rebuilt the partition from synthesis with three changes decided on
route 1. Synthesis keeps one flop per array word (a canonicalize hook,
``memory -nowiden -nordff``), since the memory passes had merged array words
into wide rows and 644 flops had lost the RTL's names. The grid gives every
row end beside a macro that lies 1.5 um or more from a strap its own M5
pair, since route 1's drop sat on the 18 nm rails of such row ends. The
repair after global routing aims 20% below the slew and load limits,
strengthens slow clock leaves and repairs hold to 20 ps. The die is then
widened at its east edge to the top's 213.246 um slot, because the new
netlist gave a core one site narrower.

The full sign-off run::

  SIGNOFF OPEN kwle_partition (not signed off): 25 passed; open: ir, clocks, electrical

==========================  ======================  ======================
Figure                      Route 1                 Route 2
==========================  ======================  ======================
setup (SS), hold            +7.7 ps, +5.5 ps        +3.2 ps, +10.6 ps
rtl check                   600 points unproved     pass
IR drop VDD, VSS            0.61%, 0.73%            0.29%, 0.511%
data slews over 320 ps      18, worst 352 ps        3, worst 339 ps
clock pins over 60 ps (TT)  4, 74.3 ps              1, 85.1 ps
flops                       12,504                  12,487
utilization                 55.46%                  56.79% (over 56%)
router violations           0                       0
==========================  ======================  ======================

The margins added about 400 um2 of cells, so the utilization check now
fails in the top's slot. The remaining VSS drop is at a clock root buffer
(delaybuf_8_core_clk, 154.4 103.1 um). The three slews follow the last hold
repair, after the margin was applied.
