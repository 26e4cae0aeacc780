Top route 8
===========

Runs 7 and 8 changed the xb_clk trunk: the taps now sit behind equal
branches from a hub at the middle stage, which kept the three stage groups
within 5.6 ps of their mean at both corners, against 18.8 ps in run 6. A
setup repair without buffer removal follows the hold repair. Global route 8
met every clock (core_clk +0.6 ps, xb_clk +3.3 ps, hold +15 ps) with no
overflow. The tree stage put 2,476 hold buffers on the through-bus and NoC
inputs, most at the channel ends beside the pins.

Detailed routing on 8 threads took 78 minutes and ended with 4 violations
(M6 shorts of two nets with u_partition_0's VDD pin), against run 6, which
was stopped above 300 after 18 iterations. A repair stage that tore up the two
nets and swapped the partition master stayed at 116 violations and was
stopped. The final stage swaps the copies onto the routed partition's
abstract, and the GDS is assembled with partition route 2's.

The full sign-off run::

  SIGNOFF FAIL kwle (not signed off): 20 passed; failed: gatesim, rtl,
  structure, crossings, routing, lvs, slack, electrical, levels, record

DRC, IR at the 900 bump feed points (VDD 0.68%, VSS 0.64%), power
(12.7 mW without the partitions' own power), grid, clocks and corners pass.
Setup misses by 55.6 ps on xbw_rd_ready into the west read slice, and 189
pins in the through-bus slices are over 320 ps. With the kit's hold buffers
allowed for the hold repair (run 9, global route only, patch not committed)
the hold cells fell from 3,835 to 1,629 and global route still met every
clock (core_clk +2.6 ps, xb_clk +1.2 ps); it was not routed. Flat timing
and the top's scan shift run were not run on this database.
