Partition first synthesis
=========================

Run on commit 3b51a13 (RTL as of a488899) with ``make synth-partition``: ORFS
synthesis with a kept hierarchy, ``CORNER = WC``, no adder map, LVT first, and
DFFHQx4 barred.

.. code-block:: text

   cells 80150 (72068 without buffers), flops 12504, memories 29
   standard cell area 10107 um2, SLVT 23.3% of cells

The plan expected about 26,000 cells. A Yosys run with the hierarchy kept gave
this split (62,073 cells in all with the plain mapping):

=====================  ======  =====
Unit                   Cells   Flops
=====================  ======  =====
14 banks               28,741  5,684
``kwle_cost``          10,247  1,723
``kwle_tile_buffer``    8,847  2,564
``kwle_partition_control``  3,896  749
``kwle_code_builder``   2,462    391
``kwle_predictor``      2,368    338
=====================  ======  =====

A bank is about 2,050 cells. Its whole-word forwarding, which keeps one update
a cycle, carries 64-bit words through S3 and S4, and its cost stage holds the
256-entry entropy table and four accumulators. The top gave 27,021 cells
(24,709 without buffers), of which the through-bus is 15,108.

Decision
--------

``BANKS`` stays 14. At 10 banks the partition would still hold about 64,000
cells, far from 26,000, and a tile would take about 4,750 cycles, so eight
partitions would search 8 x 256 / 4,750 = 0.43 pixel per cycle against the
required 0.64. The size estimate is corrected instead: about 77,000 placed
cells a partition, 32,000 at the top and about 650,000 in all, with 232
macros. The synthesized partition holds 72,068 logic cells against the size
check's bound of 1.5 x 52,000 = 78,000, which leaves 8% of room.
``scripts/check_counts.py`` still holds the placed counts to the plan's
estimates, so it fails (partition 2.96 times, top 2.01 times), and is listed
as open.
