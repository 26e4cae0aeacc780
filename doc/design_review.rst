Kairouan-WLE design review
==========================

Before design work the plan was checked against the requirements by working
concrete cases through it: ordinary operation, limits and mode changes, and the
area, timing, power and pin budgets. Each row below is a fault shown by a
failing case, with the fix that the plan or the design took and the test or run
that covers it. Rows R1 to R14 were fixed in the plan. Rows R15 to R20 still
held for the fixed plan and are dealt with in the design, as given in the
specification. Every testbench item passes on commit a488899 and later (13 of
13 in the partition testbench, 13 of 13 in the top testbench), and the model
checks in ``model/test_model.py`` pass. A run marked planned has not been made
yet.

The same checks found these parts sound: the macro area, the S3 and S4 budgets
with the derated SRAM view, two-deep forwarding, 8-bit saturation in search,
the 49 border pixels, the three-cycle through-bus slices, the port budgets at
both levels, the pin counts per edge, the tracks in the center channel and the
hold cost at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The IR check adds the specification's 1.6 mW per macro to the macro's
       Liberty power (1.345 pJ per edge of each macro clock, 5.7 mW with both
       clocks running each cycle). A grid sized for 1.6 mW per macro sees three
       to four times the current and fails at both levels.
     - serious
     - Grids sized for the Liberty power plus 1.6 mW. The 64x64 wrapper gates
       the read and write clocks of each macro with their enables. The IR
       limit is split 0.5% in the partition and 2.0% at the top.
     - signoff IR and power checks at both levels: partition routes 3 and 4
       (VSS 0.319% and 0.310%), top route 10 (VDD 1.27%, 1,373 mW), all pass
   * - R2
     - Pass 1 took the tile macro's single port every fourth cycle while the
       next words arrived. The load stretched to about 396 cycles and the block
       reached only 0.64 to 0.66 pixel per cycle.
     - serious
     - Link writes take priority and pass 1 reads between them. A tile takes
       about 2,560 cycles, and the block about 0.80 pixel per cycle.
     - top bench ``+test=workload`` (``pixels_per_kcycle``) and
       ``+test=backpressure``, partition bench ``+test=workload``
       (``tile_cycles``) and ``+test=workload +back_to_back``, all pass
   * - R3
     - In a later merge pass the next tile's first word waits in the links while
       the ``MOVE`` of the previous tile needs the same link. The pass
       deadlocks, or the next tile overwrites the tile to be added back.
     - serious
     - The distributor starts the next tile only after the ``MOVE`` has been
       sent, and the ``MOVE`` goes ahead of the tile on the link.
     - top bench ``+test=grouping``, three passes at full input rate, passes
   * - R4
     - A backward-reference word read back from the tile macro looks like a
       literal. Length and distance bins are not counted, and a used symbol can
       get code length 0.
     - serious
     - 256 kind flags beside the tile macro. The kind travels with each word in
       the input framing and on the link.
     - partition bench ``+test=group``, top bench ``+test=grouping``, mixed
       literals and references, both pass
   * - R5
     - Two grouping updates two cycles apart to different bins of one macro
       word (green 0x10 then 0x11, or length prefixes 0 and 1). The second reads
       the word on the edge that writes it and has no forward flag.
     - serious
     - The plan held the second update for a cycle in S1. The design forwards
       whole words instead (R18). The macro model returns X for such a read.
     - partition bench ``+test=neighbours``, equal and neighbouring bins at
       spacings 1 to 4, passes
   * - R6
     - Below 14 banks six groups of 1,088 bins do not fit (6,144 bins at 12
       banks), and the 3,200-cycle goal cannot follow the extra sub-passes.
     - serious
     - ``G = floor(512*(BANKS-1)/1088)`` groups per partition, ``8G`` in all,
       with seeds and ownership following ``G``. The goals are locked again at
       the proportional bound if the first synthesis moves ``BANKS``.
     - model check of the bin map for ``BANKS`` 10 to 14 in
       ``model/test_model.py`` and both benches at 14 banks, all pass
   * - R7
     - The banks are not cleared after power-up, a core reset, scan shift or a
       grouping run, and the first search tile adds to stale or unknown counts.
     - serious
     - All banks are cleared on leaving reset and at each switch between search
       and grouping, with ``link_ready`` low until the clear ends.
     - partition bench ``+test=reset`` from a random start and the four-state
       reset simulation (``make check-xcheck``), both pass
   * - R8
     - A fabric or core reset alone leaves the toggle handshake of the control
       crossing out of step. The core reloads reset values in the middle of a
       tile or keeps stale ones.
     - serious
     - Both resets reach both sides of the crossing and its handshake state
       resets together. The core asks for the whole configuration after its
       own reset and keeps it through a fabric reset.
     - top bench ``+test=resets``, each reset alone and together in mid-traffic,
       held for 11 ``core_clk``, 2 ``fab_clk`` and 5 ``xb_clk`` cycles, passes
   * - R9
     - A synchronizer on the fabric reset keeps the register file in reset for
       two cycles after the master leaves it, and the first transfer is lost. A
       zero-wait ERROR response breaks AHB-Lite.
     - serious
     - ``fab_rst_n`` is released synchronously and used directly. ERROR takes
       two cycles.
     - top bench ``+test=resets`` (access in the first cycle after reset) and
       ``+test=ahb`` with a protocol assertion, both pass
   * - R10
     - With one total over all five alphabets, a tile of literals moves to a
       group that has many literals but worse literal statistics.
     - serious
     - Five totals per group. The cost uses the total of the symbol's alphabet.
     - model check of the two groups of the failing case in
       ``model/test_model.py``, top bench ``+test=grouping``, both pass
   * - R11
     - The bin-update latency read from the probe rests on an assumed
       link-to-S1 offset, and search traffic does not forward, so the figure
       could not fail.
     - serious
     - RTL assertions hold the link-to-S1 offset and the S1-to-write distance.
       Grouping traffic and the directed run of R5 exercise forwarding.
     - partition bench ``+test=latency`` (``bin_update_cycles``), top bench
       ``+test=probe`` and the assertions in every run, all pass
   * - R12
     - The 8.36 x 42 um tile macro does not fit a 25 um band under four 28 um
       macros, and 0.11 um² per cell understates the flop-heavy logic.
     - serious
     - Partition about 127 x 160 um with the tile macro ``R0`` in a 46 um band,
       0.13 um² per cell, die about 555 x 375 um. The first synthesis moves the
       partition to about 213 x 160 um and the die to about 900 x 376 um
       (R14).
     - floorplan and placement runs of both levels, utilization check at the
       routed partition (54.49% on route 3, 54.59% on route 4), both pass
   * - R13
     - Partition chains of up to about 545 flops, joined in pairs at the top,
       exceed the 1,000-flop chain limit.
     - serious
     - 24 chains per partition. The first synthesis gives 12,504 flops, 521 a
       chain, so a pair would hold 1,042. Every partition chain therefore has a
       top port of its own (192 ports), and the top adds 16 chains of its own.
     - scan shift simulation through all 24 partition chains (``make
       check-scan-partition``, passes on the stitched and clocked databases)
       and through the top's ports and chains (``make check-scan-top``)
   * - R14
     - The locked cell ceilings of 52,000 and 32,000 let synthesis reach three
       times the estimates before the size check fails.
     - minor
     - The ceiling is kept. The first synthesis put the block at about 650,000
       cells against the planned 224,000, about 2.9 times the estimate. The
       estimate is corrected to about 77,000 placed cells a partition and
       32,000 at the top, never padded or cut. ``BANKS`` stays 14, because at
       10 banks a partition would still be about 64,000 cells and the block
       would search only 0.43 pixel per cycle, below the required 0.64.
     - first synthesis of both levels, with the figures in the specification,
       section *Sizes and margins*
   * - R15
     - Two images grouped in succession. The group histograms are not cleared
       between them, and the second image's first pass adds to the counts of
       the first.
     - serious
     - Each partition clears its banks and totals at the start of an image
       (header bit 23), with ``link_ready`` low while it clears.
     - partition bench ``+test=images``, top bench ``+test=grouping``, both
       pass
   * - R16
     - A bin saturates at 65,535 while its total goes on counting, or a
       decrement is refused while the total drops. The totals no longer match
       the counts, and group costs become wrong or negative.
     - serious
     - A total changes only when the stored count changes. Totals are 25 bits
       (280 x 65,535 = 18,349,800 at most).
     - model check of saturated bins over add and remove rounds in
       ``model/test_model.py``, partition bench ``+test=saturation`` and
       ``+test=group``, all pass
   * - R17
     - A fabric reset alone resets the request of the control crossing before
       the core's last-seen copy. The core sees a false toggle and loads the
       register file's reset values, losing its configuration.
     - serious
     - A holding copy is loaded only when a new request starts and is not
       cleared by ``fab_rst_n``. A false toggle reloads values that the core
       already has.
     - top bench ``+test=resets``, fabric reset in each cycle of a transfer,
       passes
   * - R18
     - The S1 hold of R5 delays the update behind it. A bin update then takes
       five cycles from residual to written bin, and a bank no longer takes one
       update a cycle.
     - serious
     - Whole-word forwarding from the updates one and two ahead through S3 and
       S4, with the hold removed. Each update is written at the end of its
       fourth cycle, one update a cycle.
     - partition bench ``+test=neighbours`` and the bank assertion of the write
       at S1 + 3, pass
   * - R19
     - The top's IR check gets no power for the eight partitions, and the top
       grid is checked without about 1.4 W of load.
     - serious
     - The partition's macro power is locked at 170 mW in the top's limits,
       so the top's power and IR checks count every partition copy. The
       command's default of the block's own run did not apply: top route 8
       counted 12.7 mW in all, without the partitions. The top grid is sized
       for the eight partitions (specification, section *Power*).
     - signoff power and IR checks of top route 10 at the frozen outline
       (1,373 mW, VDD 1.27%, VSS 0.88%), pass
   * - R20
     - Power-up with both resets asserted together and ``fab_rst_n`` held for
       its 2-cycle minimum. The fabric side sees the core reset only after
       about 13.8 ns, so the holding copy of the control crossing is never
       cleared and ``CONTROL.enable`` can come up set without a ``COMMIT``.
     - serious
     - ``fab_rst_n`` gets a power-up length of 6 ``fab_clk`` cycles, given in
       the specification, section *Minimum reset lengths*. The RTL is
       unchanged.
     - four-state reset simulation (``make check-xcheck``), which fails with a
       2-cycle fabric reset and passes with 6, and the top bench's power-up
       reset of 6 cycles