Register-file model and the latency run
=======================================

``signoff run signoff/kwle_partition.toml --only lock,design,bench`` on commit
6f706c5 failed the latency run, while the same bench had passed under the
default Verilator settings:

.. code-block:: text

   fail run/test=latency: BENCH FAIL 2 probes before the new count saw neither
   the cleared bin nor the new count, after: probe read edge 4 cycles after S1:
   count 25538

The sign-off tool builds the bench with ``--x-assign unique``, so an unknown
read returns a random value instead of zero. A trace of the bank's macro
showed one read-during-write at the update's write edge, as expected, and then
a second unknown read one cycle later. The project's model of
``fakeregfile_64x64`` stamped reads and writes with ``$time``, which rounds to
whole nanoseconds in a 1 ns time unit, so two edges of the 943 ps clock could
carry the same stamp and a read in the cycle after a write was taken for a
read on the write edge. The stamps are now ``realtime``.

=====================  ===========  =============
Run                    Before       After
=====================  ===========  =============
partition bench        12 of 13     13 of 13
``bin_update_cycles``  5            4
=====================  ===========  =============

The same change left the clock-gate model sampling its enable on the falling
edge instead of in an ``always_latch``; both give the same gated clock when
the enable comes from rising-edge registers. The earlier passing runs under
the default settings had hidden the fault, because the unknown value read as
zero there, the cleared count.
