Kairouan-WLE specification
==========================

Kairouan-WLE is the transform-search and entropy-coding block of the WebP
lossless encoder in the image-transcode accelerator. It works on tiles of 16x16
ARGB pixels. In search mode it finds, for each tile, the best of the 14 WebP
lossless predictors and the best cross-color multipliers, each with its entropy
cost. In grouping mode it clusters the tiles of an image into at most 48
prefix-code groups over repeated merge passes, working on the symbol stream of
the match search, and then builds 15-bit length-limited code lengths for the
groups. The block also carries the 256-bit through-bus of the JPEG decode
cluster from its west edge to its east edge.

The block is closed on ASAP7 at a 943 ps core clock (SS, 0.63 V, 100 C). It has
two levels. Eight identical hardened partitions each hold one tile at a time,
14 histogram banks in 28 register-file macros, and the tile in a 256x32 macro.
The top holds the NoC and AHB-Lite ports, hands tiles to the partitions,
collects their results, runs the grouping controller and holds the through-bus.
The ports, the link and result formats, the NoC framing, the registers and the
probe timing are given in the interface specification.

=======================================  ==========================================
Item                                     Name or value
=======================================  ==========================================
top level                                ``kwle``
hardened partition                       ``kwle_partition``, instances ``u_partition_0`` to ``u_partition_7``
banks per partition                      ``BANKS`` in ``kwle_pkg``, 14 (10 to 14 supported)
groups per partition                     ``G = floor(512*(BANKS-1)/1088)``, 6 at 14 banks
signoff configurations                   ``signoff/kwle.toml``, ``signoff/kwle_partition.toml``
=======================================  ==========================================

Clocks and modes
----------------

The three clocks are asynchronous to one another.

============  ========  =====  =====  ==========================================
Clock         Period    Setup  Pin    Logic
============  ========  =====  =====  ==========================================
``core_clk``  943 ps    28 ps  north  partitions, distributor, collector, grouping controller,
                                      core side of the control crossing
``fab_clk``   2,500 ps  75 ps  north  register file, fabric side of the control crossing
``xb_clk``    1,000 ps  30 ps  west   through-bus
============  ========  =====  =====  ==========================================

The setup column gives the setup uncertainty, and the hold uncertainty is 8 ps
on all three clocks. There are two modes. In ``func`` the clocks run at the
periods above with ``scan_en`` low. In ``shift`` all clocks run at 10 ns with
``scan_en`` held high. Both modes are timed at the SS and FF corners with 5%
OCV. The SRAM macros have only a typical view, which is derated by a further
10%, and figures that rest on it are estimates.

=====================================  ==============  ==============
Ports (``func``)                       Input delay     Output delay
=====================================  ==============  ==============
NoC input and result                   380 ps          420 ps
through-bus                            500 ps          500 ps
AHB-Lite                               1,000 ps        1,000 ps
other top ports                        30% of period   30% of period
partition link and result ports        566 ps          566 ps
=====================================  ==============  ==============

In ``shift`` each port has 30% of its clock period. Minimum delays are 0, the
driver is ``BUFx4_ASAP7_75t_L`` and the load 5 fF. The partition's link and
result ports give 60% of the core period to the outside (0.6 x 943 ps = 566 ps),
because the top registers the link once in each half of the center channel and
the wire to that register is long.

The only crossings between clocks are the control crossing between the fabric
and core domains and the reset synchronizers. The through-bus stays on
``xb_clk`` from end to end.

Resets
------

Each clock has an active-low reset. All flops have a synchronous reset, except
datapath registers that are written before they are read and whose contents
cannot reach a control output after reset. Clock gates are enabled while their
logic is in reset, which lets the synchronous reset reach gated flops.

- ``core_rst_n`` may be asserted and released at any time. It passes through a
  two-stage synchronizer on ``core_clk``, which resets the top's core logic.
  The synchronized reset is registered once more before it leaves for the
  partitions. Inside a partition it is an ordinary synchronous input, registered
  at the pin and then fanned out through at most two more register stages.
- ``fab_rst_n`` is released synchronously to ``fab_clk``, as AHB ``HRESETn``
  is. The register file uses it directly, and an AHB transfer in the first cycle
  after the release is taken. ``CONTROL`` and ``TILES``, and the start of a
  transfer and the holding copy in the control crossing, take it only through a
  ``fab_clk`` register, so that an assertion between two edges reaches each
  group in one sample and the holding copy never loads in part.
- ``xb_rst_n`` may be asserted and released at any time. It passes through one
  two-stage synchronizer on ``xb_clk``, whose output resets the six slices of
  the through-bus directly, with no further register.
- For the control crossing, the core's synchronized reset, taken from the
  register behind its synchronizer, is also synchronized into ``fab_clk`` by a
  two-stage synchronizer. ``fab_rst_n`` is registered once on ``fab_clk`` and
  that register is synchronized into ``core_clk`` by a two-stage synchronizer.
  Neither view is cleared by the reset of its own domain, so ``STATUS`` bit 0
  shows the state of the core from the first cycle after ``fab_rst_n`` rises.
  The ``STATUS`` counts and bit 1 after a fabric reset are given in the
  interface specification, section *Registers*.

No port accepts a transfer while the logic behind it is in reset or still
clearing. ``noc_in_ready``, ``link_ready`` and the through-bus input readies are
held low, and the AHB slave answers as described in the interface
specification, which also gives how soon each ready falls.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

``core_rst_n`` alone returns the partitions and the top's core logic to their
reset state. Tiles, results, group histograms and the ``STATUS`` counts are
lost, and the search round-robin starts again at partition 0. After the release
the partitions clear their banks, the distributor sends each partition its
``CONFIG`` word, and the core asks the fabric side for the configuration.
``noc_in_ready`` stays low until the core has the configuration, the
``CONFIG`` words have been sent and the partitions are ready. While the core is
in reset, ``STATUS`` reads 0 apart from bit 0, which is set, and an AHB write
gets the ERROR response. The register file and the through-bus are not
affected.

``fab_rst_n`` alone returns the register file to its reset values. The core
keeps its configuration and its traffic runs on. The through-bus is not
affected.

``xb_rst_n`` alone empties both through-bus paths and discards the words in
them. The input readies are low from the cycle in which the reset reaches the
stages until the stages leave it. The core and fabric domains are not affected.

The control crossing moves ``CONTROL`` and ``TILES`` from the fabric domain to
the core under a toggle handshake. A transfer starts by toggling the request in
the fabric domain. The core takes the holding copy when it sees the request
change and toggles its last-seen request, which returns as the acknowledge. The
request, the acknowledge, the last-seen request and the synchronizers between
them reset together from ``fab_rst_n`` or from the synchronized core reset.

The holding copy in the fabric domain is loaded from the two registers only
when a transfer starts with a ``COMMIT``. A transfer started for any other
reason sends the holding copy as it is. ``fab_rst_n`` alone does not clear the
holding copy, which is cleared only while both resets are seen together, as at
power-up. The fabric side sees the core reset end at the second or third
``fab_clk`` edge after the core's synchronized reset rises, and that reset rises
at the third or fourth ``core_clk`` edge after ``core_rst_n``. A fabric reset
that begins at least one ``fab_clk`` cycle before then counts as together with
the core reset. It clears the holding copy and leaves the core disabled until
the next ``COMMIT``. A fabric reset that begins later, or ends before
``core_rst_n`` falls, therefore never changes the core's configuration. Because
the two sides of the crossing take a reset a few cycles apart, a fabric reset
can make the core see a request change that no commit made, and the core then
takes values that it already has.

The fabric side sends the holding copy once more after every fabric reset, so
a ``COMMIT`` whose transfer the reset cut still takes effect. A ``COMMIT``
written during a transfer waits for it in the fabric domain. After its own
reset the core raises a request line to the fabric side, held until it is
answered, and the fabric side answers with the holding copy, or with a waiting
``COMMIT``. If the fabric domain is in reset at that time, the request is
answered after the fabric reset ends. The rules seen at the registers are given
in the interface specification, section *Registers*.

The ``STATUS`` counts travel the other way as a snapshot under a second toggle
handshake, which resets like the first.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must stay asserted until all flops that it clears, in all domains that
it reaches, have taken it. Lengths are counted from the first edge of the clock
after the assertion, and that edge may give a metastable first sample. The bank
clear after a core reset is not part of the length, because ``link_ready`` is
low until the clear ends.

.. list-table::
   :header-rows: 1

   * - Reset
     - Taken by
     - Path to the last flop
     - Cycles
   * - ``core_rst_n``
     - core domain
     - first sample 1, synchronizer 2, register toward the partitions 1,
       partition pin register 1, fanout registers 2, taken 1
     - 8 ``core_clk``
   * - ``core_rst_n``
     - fabric side of the control crossing
     - first sample 1, synchronizer 2, taken 1
     - 4 ``fab_clk`` (10,000 ps)
   * - ``fab_rst_n``
     - register file
     - first sample 1, taken 1
     - 2 ``fab_clk``
   * - ``fab_rst_n``
     - core side of the control crossing
     - after the ``fab_clk`` register, which follows the reset: first sample 1,
       synchronizer 2, taken 1
     - 4 ``core_clk`` (3,772 ps)
   * - ``xb_rst_n``
     - through-bus slices
     - first sample 1, synchronizer 2, taken 1
     - 4 ``xb_clk``
   * - ``core_rst_n``
     - a partition on its own, at its pins
     - pin register 1, fanout registers 2, taken 1
     - 4 ``core_clk``
   * - ``fab_rst_n`` with ``core_rst_n`` (power-up)
     - holding copy in the fabric side of the crossing
     - the core reset's view in ``fab_clk``: core synchronizer 3 and register
       toward the crossing 1 in ``core_clk``, then first sample 1,
       synchronizer 2, taken 1 in ``fab_clk``, less the ``fab_clk`` register
       through which the holding copy sees ``fab_rst_n`` 1
     - 4 ``core_clk`` and 3 ``fab_clk`` (11,272 ps)

The minimum length of each reset covers its longest path in its own clock.
Four fabric cycles (10,000 ps) are 10.6 core cycles, and four core cycles
(3,772 ps) are 1.5 fabric cycles. The ``fab_clk`` registers of ``fab_rst_n``,
one in the crossing and one for ``CONTROL`` and ``TILES``, stay low for as long
as ``fab_rst_n`` is held, one cycle later, so they do not lengthen the fabric
reset.

The holding copy is cleared only while the fabric side sees both resets at once,
and it sees ``fab_rst_n`` through the crossing's ``fab_clk`` register, one cycle
late. At power-up, with both resets asserted together, ``fab_rst_n`` must
therefore stay low for 11,272 ps, one ``fab_clk`` cycle less than the 13,772 ps
that the core reset takes to reach the fabric side, so it is held for 5
``fab_clk`` cycles. With a shorter ``fab_rst_n`` the holding copy keeps its
power-up value, and ``CONTROL.enable`` can come up set without a ``COMMIT``. The
four-state reset simulation shows this case. After a core reset the fabric side
still sees it for up to 4 ``core_clk`` plus 3 ``fab_clk`` cycles (11,272 ps)
after ``core_rst_n`` rises, and a fabric reset that begins within one
``fab_clk`` cycle less (8,772 ps) can clear the holding copy as at power-up.

================  ===========================================  ==================
Reset             Set by                                       Minimum length
================  ===========================================  ==================
``core_rst_n``    fabric side of the control crossing          11 ``core_clk`` cycles (10,373 ps)
``fab_rst_n``     register file and core side of the crossing  2 ``fab_clk`` cycles (5,000 ps)
``fab_rst_n``     at power-up, together with ``core_rst_n``    5 ``fab_clk`` cycles (12,500 ps)
``xb_rst_n``      through-bus slices                           4 ``xb_clk`` cycles (4,000 ps)
partition         fanout inside the partition                  4 ``core_clk`` cycles
================  ===========================================  ==================

Partition
---------

A partition takes link words from the top, stores a tile or a tile's symbol
words, runs the search or the grouping step on it, and returns result words.
Each unit is one module.

==============================  ================================================
Unit                            Function
==============================  ================================================
``kwle_link_receiver``          pin registers, the 8-word link queue, link word decode,
                                partition index from ``CONFIG``, probe commands
``kwle_tile_buffer``            tile macro (``kwle_sram_256x32``, one word per pixel or
                                symbol word), 256 kind flags, 49 border pixels and the
                                previous row in flops
``kwle_predictor``              the 14 predictors on four channels with the image-edge
                                rules, residuals
``kwle_cross_color``            transformed red and blue residuals of the 56 cross-color
                                candidates
``kwle_bank`` (``BANKS``)       one histogram bank with its clock gate and two
                                ``kwle_sram_64x64``
``kwle_cost``                   search costs and minimum search, grouping totals and
                                group costs
``kwle_code_builder``           length-limited code lengths of the partition's groups
``kwle_partition_control``      phase sequencing, clears, result words, ``link_ready``
==============================  ================================================

The SRAMs, clock gates and synchronizers are reached only through the wrappers
``kwle_sram_64x64`` (kit macro ``fakeregfile_64x64``, read and write clocks
each gated by their enables), ``kwle_sram_256x32`` (``fakeram7_256x32``),
``kwle_clock_gate`` (kit ICG, test enable from ``scan_en``) and
``kwle_synchronizer``. The project's simulation model of
``fakeregfile_64x64`` returns X for a read of a word that is written on the
same edge (compared by simulation time), and its read data hold while the read
enable is low. A partition learns its index from the ``CONFIG`` word after
reset, which keeps the eight copies identical.

Link words pass from the pin register into an 8-word queue. Once two words are
queued, six more can still arrive (one in the pin register, one at the pins and
four in flight), so ``link_ready`` is high only while at most one word is
queued. Probe and ``CONFIG`` words bypass the queue. The interface specification
gives the phases in which ``link_ready`` is low. Link writes have priority over
pass reads at the tile macro's single port, and a tile is not held up on the
link. The kind of each symbol word is kept in a flag beside the tile macro,
because a backward reference read back from the macro cannot be told from a
literal.

Bin-update pipeline
~~~~~~~~~~~~~~~~~~~

A bank holds 128 words of 64 bits in its two macros. The layout of a bin
depends on the mode.

==========  =====  ======================  =========  =========  =========
Mode        Bins   Count                   Macro      Word       Lane
==========  =====  ======================  =========  =========  =========
search      1,024  8 bits, up to 255       bin bit 9  bits 8:3   bits 2:0
grouping    512    16 bits, up to 65,535   bin bit 8  bits 7:2   bits 1:0
==========  =====  ======================  =========  =========  =========

The lower macro holds the bins whose macro bit is 0. A bank takes one update a
cycle in both modes and for any sequence of bins.

=========================  =====================================================
Stage                      Work
=========================  =====================================================
S1 bin                     macro select, word and lane; macro and word compared with those
                           of the updates one and two ahead (forward flags)
S2 read                    read address and read enable of the selected macro only, from
                           flops; the macro reads at the end of S2
S3 access                  the whole 64-bit word is captured, from the update two ahead if it
                           has the same macro and word, else from the read
S4 increment and forward   word from the update one ahead if it has the same macro and word,
                           else the captured word (a 2:1 select); lane incremented,
                           decremented or written; whole word written back with all mask
                           bits set at the end of S4
S5 cost                    search mode only: ``D(n)`` of the count before the update added
                           to accumulator ``bin[9:8]``
=========================  =====================================================

An update in S1 in cycle ``s`` is read at the end of cycle ``s+1`` and written
at the end of cycle ``s+3``. The update two ahead writes on the same edge as
this read, and the update one ahead writes one cycle after it, and in both cases
the read word is stale. The update two ahead is forwarded at the S3 capture,
where its written word replaces the read data on the edge that writes it. The
update one ahead is forwarded in S4 and takes priority, because its word
already contains the change of the update two ahead. Because whole words are
forwarded, a neighbouring bin in the same word is handled like the same bin, and
S1 does not hold an update. In search mode updates to one channel come four
cycles apart, and forwarding occurs only in grouping.

The operations are increment, decrement, read and write (the lane takes the
given value). A read writes nothing and reports no change. An increment of a
saturated bin leaves it unchanged. In grouping a bin at 65,535 is not
decremented and a decrement of 0 leaves 0. One cycle after S4 the bank returns
the stored count before the operation and a flag that is set when the stored
count changed. Only increments in search mode add to the cost accumulators. The
write-back path runs from the S3 word register through the 2:1 word select, one
16-bit incrementer and the lane insert to the macro's write pins in one cycle.
The macro's clock-to-output is not on it.

A probe reads one bin from the macros without forwarding while the bank is
otherwise idle. Its timing, and the bin-update latency that it measures, are
given in the interface specification, section *Probe and bin-update timing*.

A clear waits for the pipeline to drain, then writes zero to the 64 words of
both macros at once and clears the accumulators and the grouping totals. It
takes exactly 64 cycles from an idle bank. An update or a probe during a clear
is an error, and the RTL asserts against it. The banks are cleared when the
partition leaves reset, after pass 1 and after pass 2 of every search tile, at
the start of an image in grouping, and at each switch between search and
grouping. For the switch the partition remembers the mode of its last tile. It
leaves reset with no mode, so the first tile after reset causes no clear of its
own. ``SEARCH`` sets search mode, and ``GROUP``, ``MOVE`` and ``BUILD`` count as
grouping. ``PROBE`` and ``CONFIG`` leave the mode unchanged. The macros can be
written during scan shift, and the reset that follows scan leaves the banks
cleared. The bank's logic clock passes through one ``kwle_clock_gate``, enabled
while the bank is busy or has input.

Tile schedule
~~~~~~~~~~~~~

==================================================================  ==========
Step (search mode, 14 banks)                                        Cycles
==================================================================  ==========
load: header, 49 border pixels and 256 pixels, one word a cycle     306
pass 1: 14 predictors, four channel updates per pixel, fill         1,024 + 8
minimum over 14 costs, bank clear                                   80
pass 2: 56 candidate histograms, four per bank, fill                1,024 + 8
minimum, four result words, bank clear                              90
total with the pin registers of the link and result path            about 2,560
==================================================================  ==========

A tile takes about 2,560 cycles against the specification's limit of 3,200, a
margin of 640 cycles (20%). The time is counted from the tile's header to its
last result word, sent to an idle partition. A tile sent close behind the
previous one waits in the link queue first, and that wait is not part of the
tile time. The distributor sends a tile in 306 cycles, and a round over eight
partitions takes 8 x 306 = 2,448 cycles. The partitions therefore set the rate
at 8 x 256 / 2,560 = 0.80 pixel per cycle (800 per 1,000 cycles, about 848
Mpixel/s at 943 ps) against the required 0.64 pixel per cycle.

With fewer banks, pass 1 takes ``ceil(14/BANKS)`` sub-passes and pass 2
``ceil(56/(4*BANKS))`` sub-passes, each followed by a clear. The limit rises in
proportion to the number of sub-passes, at 1,600 cycles each. Below 14 banks a
tile takes 306 + 4 x 1,032 + 3 x 80 + 90 = 4,764 cycles plus the pin registers.

=========  ===  ======  ==========  ============  =======
``BANKS``  G    Groups  Sub-passes  Tile cycles   Limit
=========  ===  ======  ==========  ============  =======
14         6    48      1 + 1       about 2,560   3,200
12, 13     5    40      2 + 2       about 4,780   6,400
10, 11     4    32      2 + 2       about 4,780   6,400
=========  ===  ======  ==========  ============  =======

Search
------

Pixels are ARGB. Channel ``c`` is 0 for blue (bits 7:0), 1 for green (15:8), 2
for red (23:16) and 3 for alpha (31:24). The neighbours of pixel ``(x, y)`` are
``L = (x-1, y)``, ``T = (x, y-1)``, ``TL = (x-1, y-1)`` and ``TR = (x+1, y-1)``,
taken from the tile or from its border pixels (the interface specification,
section *Pixels and symbols*). The arithmetic below is per channel, modulo 256
unless a clamp is given.

====  ==========================  ====  ==========================================
Mode  Prediction                  Mode  Prediction
====  ==========================  ====  ==========================================
0     ``0xff000000``              7     ``Avg2(L, T)``
1     ``L``                       8     ``Avg2(TL, T)``
2     ``T``                       9     ``Avg2(T, TR)``
3     ``TR``                      10    ``Avg2(Avg2(L, TL), Avg2(T, TR))``
4     ``TL``                      11    ``Select(L, T, TL)``
5     ``Avg2(Avg2(L, TR), T)``    12    ``ClampAddSubtractFull(L, T, TL)``
6     ``Avg2(L, TL)``             13    ``ClampAddSubtractHalf(Avg2(L, T), TL)``
====  ==========================  ====  ==========================================

- ``Avg2(a, b) = (a + b) >> 1``.
- ``Select(L, T, TL)`` gives ``L`` if ``pL < pT`` and ``T`` otherwise, with
  ``pL`` the sum over the four channels of ``|T - TL|`` and ``pT`` the sum of
  ``|L - TL|``.
- ``ClampAddSubtractFull(a, b, c) = clamp255(a + b - c)``.
- ``ClampAddSubtractHalf(a, b) = clamp255(a + (a - b) / 2)``, where the
  division truncates toward zero.

The tile header marks a tile on the image's top edge (bit 16) and left edge
(bit 17). On such a tile the following rules replace the mode, in this order
of precedence. Pixel ``(0, 0)`` of a tile on both edges is predicted as
``0xff000000``. The other pixels of row 0 of a top-edge tile are predicted as
``L``, and the remaining pixels of column 0 of a left-edge tile as ``T``. The
residual of channel ``c`` is ``r_c = (pixel_c -
prediction_c) mod 256``.

Pass 1 and the predictor cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank ``k`` takes predictor ``k``, and in sub-pass ``s`` predictor
``s*BANKS + k`` when that is below 14. The pixels go in raster order. Each pixel
gives each active bank four updates in the cycle order ``c = 0, 1, 2, 3``, to
bin ``c*256 + r_c``, and a bank takes 1,024 updates in all.

Counts are 8 bits and saturate at 255. Each update adds ``D(n)`` of the count
``n`` before the update to accumulator ``bin[9:8]`` of its bank, and the
histograms are not scanned. With ``0*log2(0) = 0`` and rounding half up,

- ``D(n) = round(64 * ((n+1)*log2(n+1) - n*log2(n)))`` for ``n`` = 0 to 254,
- ``D(255) = 0``.

The predictor cost is ``4*131072`` minus the sum of the bank's four
accumulators. Since ``131072 = 64 * 256 * log2(256)``, the cost is close to the
entropy of the four channel histograms in 1/64 bit, and it is never negative.
The best predictor has the lowest cost, with ties going to the lower mode.

Pass 2 and the cross-color cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pass 2 reads the tile again and uses the best predictor's residuals ``r_b``,
``r_g`` and ``r_r``. The multipliers are 8-bit two's complement values.

==============================  ===============================================
Candidates ``i``                Multipliers
==============================  ===============================================
0 to 23, green-to-red           ``g2r = 4*i - 48``
24 to 55, pair ``j = i - 24``   ``g2b = 8*(j div 4) - 32``, ``r2b = 8*(j mod 4) - 16``
==============================  ===============================================

With ``CTD(t, c) = (int8(t) * int8(c)) >>> 5`` (arithmetic shift, rounding
toward minus infinity), the transformed values are

- ``red' = (r_r - CTD(g2r, r_g)) mod 256``,
- ``blue' = (r_b - CTD(g2b, r_g) - CTD(r2b, r_r)) mod 256``, with ``r_r`` the
  untransformed red residual.

Bank ``b`` takes candidates ``4b`` to ``4b+3``, and in sub-pass ``s``
candidates ``4*(s*BANKS + b) + k``. Each pixel gives it four updates, ``k = 0``
to 3 in cycle order, to bin ``k*256 + v``, where ``v`` is ``red'`` for a
green-to-red candidate and ``blue'`` for a pair. Accumulator ``k`` of bank
``b`` belongs to candidate ``4b + k``, and the candidate cost is ``131072``
minus the accumulator. The best green-to-red candidate is the lowest of the 24
and the best pair the lowest of the 32, ties going to the lower index. The
cross-color cost is the sum of the two. The search result is four words, laid
out in the interface specification.

Grouping
--------

A group holds the five WebP alphabets of one prefix-code group, 1,088 bins of
16 bits. The colour cache is not supported.

============  ============  ====================================================
Alphabet      Bins          Symbols
============  ============  ====================================================
0 green       0 to 279      literal 0 to 255, length prefix ``lp`` (0 to 23) at ``256 + lp``
1 red         280 to 535    literal
2 blue        536 to 791    literal
3 alpha       792 to 1047   literal
4 distance    1048 to 1087  distance prefix 0 to 39
============  ============  ====================================================

Global group ``g`` belongs to partition ``g div G`` as its local group ``l = g
mod G``. Offset ``o`` of local group ``l`` is partition bin ``n = l*1088 + o``,
which is bin ``n mod 512`` of bank ``n div 512``. At 14 banks the six groups
take 6,528 of the 6,656 bins of the first 13 banks, and bank ``BANKS-1`` is the
code builder's work area. Because 1,088 is more than twice 512, the ``G`` bins
of one symbol lie in ``G`` different banks and the ``G`` reads of a symbol go
out in one cycle.

A literal word with the values ``v_g``, ``v_r``, ``v_b`` and ``v_a`` gives four
symbols in the order green, red, blue, alpha, in bins ``v_g``, ``280 + v_r``,
``536 + v_b`` and ``792 + v_a``. A backward-reference word gives the length
prefix (bin ``256 + lp``) and then the distance prefix (bin ``1048 + dp``). The banks take one symbol a cycle. The kind of a word comes with
it on the link and stays in the tile buffer's kind flags.

Counts and totals
~~~~~~~~~~~~~~~~~

Counts are 16 bits and saturate at 65,535. A saturated bin is not decremented,
and a decrement of 0 leaves 0. Each group has five alphabet totals ``N_a`` of
25 bits. A total changes by one only when the stored count actually changes,
and it always equals the sum of its alphabet's stored counts. The largest total
is 280 x 65,535 = 18,349,800, below 2^25.

The costs use a fixed-point log2 in 1/64 bit. For ``x`` from 1 to 2^25 - 1, with
``e`` the position of the leading one and ``m = ((x << 6) >> e) & 63``,

- ``L(x) = 64*e + FRAC[m]``,
- ``FRAC[m] = round(64 * log2(1 + m/64))``, rounding half up.

``L`` is non-decreasing and at most 1,599.

Merge passes
~~~~~~~~~~~~

The host sends the image's symbol stream once per merge pass, one ``GROUP``
packet per tile. The words of a tile go to all eight partitions and are stored
in each tile macro.

Image start
   A header with bit 23 set makes each partition clear its banks and totals
   before it takes the tile's symbol words, with ``link_ready`` low while it
   clears.

First pass
   In a header with bit 22 set the top fills bits 21:16 with the seed group
   ``floor(8G*t/T)``, where ``t`` is the tile index and ``T`` comes from the
   committed ``TILES``. The seed is 0 when ``T`` is 0 and is clamped to
   ``8G-1``. The owner of the seed adds the tile's symbols (increments) from
   its tile macro. The top emits a grouping decision with the seed and a cost
   of 0 and sends no ``MOVE``.

Later passes
   The header carries the tile's current group ``c`` from the previous pass's
   decisions. The owner of ``c`` first removes the tile from ``c`` (decrements
   its symbols). Then each partition computes the cost of the tile under each of
   its groups and sends ``G`` cost words, lowest group first. The grouping
   controller takes the minimum over the ``8G`` costs, ties going to the lower
   group, emits the grouping decision and sends ``MOVE`` with the group ``g``
   and the tile index to the owner of ``g``. The owner adds the tile from its
   tile macro and holds ``link_ready`` low while it does.

The cost of a tile under local group ``l`` is the sum over the tile's symbols
``s`` of

- ``L(N_a) - L(h)`` when ``h > 0``,
- 1,280 when ``h = 0``,

where ``h`` is the count of ``s`` in group ``l`` and ``N_a`` the group's total
of the symbol's alphabet, both taken after the removal. A tile has at most 1,024
symbols, and a cost is at most 1,024 x 1,599 = 1,637,376, well inside the 24-bit
field of the cost word.

The distributor starts the next tile only after the ``MOVE`` of the previous
tile has been sent, and the ``MOVE`` goes ahead of the next tile's words on the
owner's link. The tile to be added back therefore stays in the tile macro until
it has been added, and the link cannot block the ``MOVE``. Each step takes one
symbol a cycle. Grouping has no throughput target.

Code builder
------------

A ``BUILD`` packet goes to all partitions. Each partition, once idle, builds the
code lengths of its groups, lowest first. An empty group (all five totals 0)
gives its group word with the empty flag and nothing else. Any other group gives
its group word and 136 length words in alphabet order, as laid out in the
interface specification. For each alphabet, with ``N = N_a`` and ``h(s)`` the
count of symbol ``s``:

1. If ``N = 0``, all lengths of the alphabet are 0.
2. Each symbol with ``h(s) > 0`` gets ``len = min(15, max(1, (d + 63) >> 6))``
   with ``d = L(N) - L(h(s))``. Unused symbols get 0.
3. ``K`` is the sum of ``2^(15 - len)`` over the used symbols.
4. While ``K > 2^15``, the used symbols are scanned in ascending order. Each
   with ``len < 15`` gets ``len + 1`` and ``K`` drops by ``2^(14 - old len)``.
   The scan stops as soon as ``K <= 2^15``, and a new scan starts from the
   lowest symbol if ``K`` is still over.
5. While ``K < 2^15``, the used symbols are scanned in ascending order. Each
   with ``len > 1`` and ``K + 2^(15 - len) <= 2^15`` gets ``len - 1`` and ``K``
   grows by ``2^(15 - old len)``. The scan stops when ``K = 2^15``. A new scan
   starts if ``K`` is still under and the last scan changed a length, and the
   step ends after a scan that changes nothing.

A single used symbol gets length 1. Because the repair starts from the lowest
symbol, the lengths are valid and complete but not always optimal (counts 1, 263
and 262 give lengths 2, 2 and 1). The builder reads counts through the banks and
totals from the cost unit, and keeps the lengths of the current alphabet in the
work area of bank ``BANKS-1``, at bin ``(BANKS-1)*512`` plus the symbol's index
in its alphabet.

Top
---

=========================  ======  ============================================
Unit                       Clock   Function
=========================  ======  ============================================
``kwle_register_file``     fab     AHB-Lite slave and registers
``kwle_control_crossing``  fab,    configuration to the core, status back, reset
                           core    synchronizers
``kwle_distributor``       core    NoC packets to link words, ``CONFIG`` after reset,
                                   ``MOVE`` insertion, two link branches
``kwle_collector``         core    partition result words to NoC result words, group
                                   costs to the grouping controller
``kwle_grouping``          core    seeds, minimum over the group costs, grouping
                                   decisions, ``MOVE``
``kwle_through_bus``       xb      write path west to east, read return east to west
=========================  ======  ============================================

The distributor forwards one link word a cycle. A ``SEARCH`` tile goes whole to
the next partition in the order 0 to 7, tiles in input order, and the
distributor waits for that partition. ``GROUP`` and ``BUILD`` packets go to all
eight partitions at once, a word when all eight can take it, and a ``PROBE``
goes to the addressed one. After a core reset each partition gets its
``CONFIG`` word before any other word. The link is registered once in each half
of the center channel. The west branch serves partitions 0, 1, 4 and 5 and the
east branch partitions 2, 3, 6 and 7. A word passes the distributor's output
register and the branch register on its way out, and ``link_ready`` comes back
through the branch register and the distributor's registered view. The
distributor sends a word only when that view allows it, so exactly four words
reach a partition after it lowers ``link_ready`` while the distributor is
sending.

The collector serves one partition at a time, in the order 0 to 7. The partition
being served keeps its ``result_ready`` until its result ends (``result_last``).
The collector then waits four quiet cycles, so that every word in flight has
landed, and polls the next partition for four cycles. The words of different
partitions never interleave, so one 6-word buffer and one assembler serve all
eight, and a waiting partition is served within about 64 cycles. The collector
packs partition result words into 128-bit result words, sends group cost words
to the grouping controller instead of the NoC, and gives partition words
priority over grouping decisions.

The grouping controller computes the first-pass seed with a sequential divider,
takes the minimum over the ``8G`` cost words of a tile, emits the grouping
decisions in tile order and hands the ``MOVE`` to the distributor, which
releases the next tile once the ``MOVE`` has been sent.

Through-bus
~~~~~~~~~~~

Each path of the through-bus is three two-entry slices, at the west end, the
middle and the east end of the center channel. A slice registers data, valid
and ready. The latency is exactly three ``xb_clk`` cycles when the path is
empty, and each path moves one word a cycle while both ends are ready. Words
are not lost, duplicated or reordered, except that a through-bus reset discards
the words inside.

Floorplan
---------

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is about 213 x 160 um. Its pin edge is the south edge, with
``core_clk`` at the middle of it. A band about 46 um deep runs along the pin
edge and holds the tile macro (``R0``, 8.36 x 42 um, with its halo), the link
receiver, predictor, cross-color unit, cost unit and code builder. Above the
band the 28 bank macros stand in seven columns of four, two banks to a column,
with their pins on the west edge. The two macros of a bank are stacked in one
column, the lower ``R0`` and the upper ``MX``, and their pins face one logic
channel, where the bank's logic is placed. Each channel takes its banks'
residual stream from the band. The partition routes on M1 to M6. The outline is
fixed at RTL freeze from the synthesized area.

Top floorplan
~~~~~~~~~~~~~

Two rows of four partitions face the center channel. The north row is placed
``R0`` with its pins on its south edge. The south row is placed ``MX``, which
turns its pin edge north. The center channel runs the full width of the die and
is about 40 um wide. It holds the three through-bus stage groups, the
distributor with its two link branches, the collector, the grouping controller,
the register file and the crossing. Plain channels, between partitions and along
the die edges, are at most 12 um wide, and the north one holds the port
buffers. The die is 943.488 x 375.84 um. The top routes on M1 to M7, and M8 and
M9 carry power.

=====  ===================================================================  =====
Edge   Pins                                                                 Count
=====  ===================================================================  =====
north  NoC input and result, AHB-Lite, ``core_clk``, ``core_rst_n``,        731
       ``fab_clk``, ``fab_rst_n``, scan
west   ``xbw_*``, ``xb_clk``, ``xb_rst_n``                                  518
east   ``xbe_*``                                                            516
=====  ===================================================================  =====

NoC and AHB nets run from the north pins to the center channel on M7 over the
north-row partitions, which route only up to M6, and in the plain channels. The
north edge gives 1.27 um per pin and the west edge 0.73 um per pin. On the
north edge ``core_clk`` stands at the middle. The NoC input pins run west from
it, and the result pins east, next to it, so that the collector stays in the
middle of the center channel between the two link branches. The AHB-Lite pins
follow east of the results, and the scan pins stand outermost on both sides. A partition
has 126 pins on its 224 um pin edge.

Clock trees, power and scan
---------------------------

Clock trees
~~~~~~~~~~~

In the partition, ``core_clk`` enters at the middle of the pin edge and its tree
is routed on M5. The SRAM clock pins are disconnected before clock tree
synthesis and hung on the register tree, behind the wrappers' clock gates.
Each bank has one clock gate for its logic. At the top, ``core_clk`` runs from
the north pin down a trunk to the center channel and is balanced to the eight
partition pins and the top's flops, with the partition pins ahead by the
partitions' insertion delay. ``xb_clk`` runs from the west pin along the center
channel and is balanced to put the three stage groups within 30 ps of their
mean.

Cells are LVT first, flops and clock buffers included. SLVT is used only where
timing needs it and stays at or below 35% of the cells at each level. RVT is
allowed.

Power
~~~~~

The partition grid has M1 and M2 rails, M5 and M6 straps, and macro grids on M5
over the macro columns with via arrays onto the macros' M4 rails. Its power pins
are on M6. The top grid has M7 straps that land on the partitions' M6 and an M8
and M9 mesh fed at the bump positions. The static IR-drop limit of 2.5% per
rail is split into 0.5% in the partition and 2.0% at the top, because the drops
of the two levels add. The IR analysis runs at 0.7 V, so the top's share is
14 mV.

The top grid is sized for the current of the partitions. Each partition counts
170 mW in the top's analysis, 243 mA at 0.7 V, and the eight draw 1.94 A. The
top's own logic adds about 1%.

============  =========================================================
Layer         Straps of each supply
============  =========================================================
M9            1.6 um wide, every 10.8 um, 1.0 um from the other supply
M8            1.6 um wide, every 10.8 um, 1.0 um from the other supply
M7            0.288 um wide, every 5.4 um
============  =========================================================

The bumps stand 43.2 um apart across and 50 um down, VSS offset by half a
pitch in both directions, 176 for VDD and 147 for VSS. A bump feeds about
2,160 um² of the die, 12 mA at the block's mean density, and its 16 um pad lands
on the one or two M9 straps of its supply under it. M8 and M9 carry no signals,
so their pitch is set by the drop alone. With both layers every 10.8 um the mesh
has about 2.7 ohm per square in each direction (0.401 ohm per square on 1.6 um
of every 10.8 um), and a load of 12 mA spread over one bump's area drops about
5 mV across it. M7 is also the top's signal layer over the partitions, so it
keeps 0.288 um straps every 5.4 um, 12% of its tracks. Each M7 strap crosses
every M6 power pin of a partition, so a partition's current enters through
about 600 via arrays of each supply, 0.4 mA each, and leaves M7 at an M8 strap
at most 5.4 um away. The V6 arrays use a cut pitch of 0.078 um for the kit's
cut spacing.

The IR analysis feeds a hardened block's current at the middle of each of its
power pin shapes. The partition's abstract therefore writes each M6 power strap
as segments of 5.4 um, one for each M7 strap that crosses it, so that the
current enters along the strap as the partition draws it. With one shape for
each strap, the analysis put 8 mA at the middle of each strap and read a drop
of 4 to 12%, almost all of it in the few vias beside that point.

Scan
~~~~

The design has full scan. A partition has 24 chains (``scan_in[23:0]``,
``scan_out[23:0]``). Each partition chain has its own top port pair, top chain
``24p + k`` being chain ``k`` of partition ``p``, and the top adds 16 chains of
its own on 192 to 207, six on ``core_clk``, nine on ``xb_clk`` and one on
``fab_clk``. The top has ``S = 8*24 + 16 = 208`` chains, ``scan_in[207:0]`` and
``scan_out[207:0]``. A chain stays in one clock domain and holds at most 1,000 flops. No chain ends
on the first stage of a synchronizer. Clock gates are forced on by ``scan_en``.
The tester must hold ``scan_en`` stable for at least ten ``core_clk`` cycles
before and after each change, because the flow gives the ``scan_en`` tree a
multicycle path of ten core cycles.

In ``func`` the scan ports carry no data, and their paths are not timed.
``scan_en`` is held low there, and it reaches the SE pin of every scan flop of
the top and of the partitions through buffers only. Each ``scan_in`` port
reaches, also through buffers only, the SI pin of the first flop of its chain
and nothing else, inside the partition for a partition chain. A scan flop with
SE low loads its D input, so no ``scan_in`` value reaches a flop.
``scan_out`` is read only in ``shift``.

Sizes and margins
-----------------

The requirement estimates the block at about 224,000 placed cells and 232 SRAM
macros, with 26,000 cells for a partition and 16,000 for the top's own logic.
The first synthesis of both levels corrects the cell estimates, and the sizes
below are derived from it and from the kit's LEF and Liberty. The outline is
fixed at RTL freeze. Figures that rest on the macros' typical-only view remain
estimates.

Size after the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ==========  ==========
Part                                           Cells       Flops
=============================================  ==========  ==========
partition, after synthesis with buffers        80,150      12,504
partition, without buffers                     72,068
14 banks (hierarchy kept)                      28,741      5,684
cost unit                                      10,247
tile buffer                                    8,847
partition control                              3,896
code builder                                   2,462
predictor                                      2,368
top with the partitions as blocks              27,021      5,392
top, without buffers                           24,709
through-bus                                    15,108      3,090
=============================================  ==========  ==========

The partition's standard-cell area after synthesis is 10,107 um², with 23.3% of
its cells SLVT. The banks are large because each holds the whole-word forwarding
registers that one update a cycle needs. The tile buffer keeps the border
pixels, the previous row and the kind flags in flops. Each through-bus bit is a
flop and a hold mux, because the kit's flops have no enable.

The 14 banks, with their whole-word forwarding and entropy tables, take about
29,000 cells, the cost unit about 10,000 and the tile buffer about 9,000.
``BANKS`` stays 14. A bank is about 2,000 cells, so at 10 banks the partition
would still be about 64,000 cells, far above the estimate, and the block would
hold 168 macros instead of 232. A tile would then take about 4,780 cycles and
the block would search 8 x 256 / 4,780 = 0.43 pixel per cycle, below the
required 0.64.

Planned size
~~~~~~~~~~~~

The planned size is corrected to the measured one. The plan counts the placed
cells of each level, without macros, taps, endcaps and fill. The placed figures
below are those of partition route 2 and top route 8.

=========================  ===========  ==============  ==========
Size                       Requirement  Corrected plan  Placed
=========================  ===========  ==============  ==========
cells in a partition       26,000       77,000          75,692
top's own cells            16,000       32,000          33,688
cells in all               224,000      648,000         639,224
SRAM macros                232          232             232
=========================  ===========  ==============  ==========

The placed counts of each level and of the whole block must lie within 50% of
the corrected plan, because synthesis settings alone move the size by about
half, and the macro count must be exactly 232 (29 in each of the eight
partitions). A count outside these bounds means that the plan or ``BANKS``
has to change.

Partition area and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze from the routed area of partition route 2 at
the specification's 54%.

==========================  ==============================================  ==========
Item                        Derivation                                      Area
==========================  ==============================================  ==========
bank macros                 28 x 8.36 x 28 um                               6,553 um²
tile macro                  8.36 x 42 um                                    351 um²
all macros                                                                  6,905 um²
cells after synthesis       measured                                        10,039 um²
routed cells and taps       scan twins, taps, repair and hold buffers       12,056 um²
core                        158.22 um high, 221.94 um wide                  35,115 um²
utilization                 (6,905 + 12,056) / 35,115                       54.0%
outline                     core and a 1.08 um margin on each side          224.10 x 160.38 um
==========================  ==============================================  ==========

The core height is 586 rows of 0.27 um, which hold the 46 um band and four
28 um macros (112 um). The core width is 4,110 sites of 0.054 um. Across, seven
columns of 8.36 um macros take 59 um of the 222 um and leave about 23 um beside
each column for its halo and logic channel. Utilization counts placed standard
cells (taps included, fill excluded) and macros over the core, at the routed
database, and is held between 52% and 56%.

Die
~~~

Across, four partitions and five plain channels of 9.4 um give 4 x 224.1 + 5 x
9.4 = 943.4 um, 943.488 um on the common grid of the M5 track and the site.
Down, two partition rows, the 40 um center channel and two edge channels of
7.5 um give 2 x 160.38 + 40 + 2 x 7.5 = 375.8 um, 375.84 um on the row grid.
The die is about 0.35 mm². The top's own logic, about 32,000 placed cells or
4,000 um² at the partition's 0.126 um² per cell, takes about 11% of the center
channel's 37,700 um².

Bank pipeline timing
~~~~~~~~~~~~~~~~~~~~

The budget uses the 943 ps period and the 28 ps setup uncertainty. The macro's
typical view gives 218 ps clock-to-output and 50 ps setup, which the 10% derate
makes 240 ps and 55 ps. An LVT flop at SS has about 90 ps clock-to-output and
15 ps setup. The time left is for logic and wire before the 5% OCV derate.

=====================================================  ===================  ==========
Path                                                   Derivation           Left
=====================================================  ===================  ==========
S2 flops to the macro's read address and enable        943 - 28 - 90 - 55   770 ps
macro read data through the 2:1 select to S3           943 - 28 - 240 - 15  660 ps
S3 word register through S4 to the macro's write pins  943 - 28 - 90 - 55   770 ps
S4 forward loop, word register to word register        943 - 28 - 90 - 15   810 ps
=====================================================  ===================  ==========

S4 holds the 2:1 word select with a flopped select, one 16-bit incrementer and
decrementer with saturation, and the lane insert. The macro clocks pass through
the wrappers' clock gates, and clock tree synthesis balances the macro clock
pins with the flops. Hold at the FF corner against the macro's 50 ps hold time
is fixed with delay cells on the macro inputs.

Center channel
~~~~~~~~~~~~~~

The through-bus has 516 wires (two paths of 256 data bits, valid and ready),
running west to east. Over 40 um the horizontal layers give 833 tracks on M4
(0.048 um pitch) and 625 on M6 (0.064 um pitch), 1,458 in all. The through-bus
takes 35% of them. If the four partitions of one half have private link and
result wires (38 and 37 each), the worst cross-section carries 516 + 4 x 75 =
816 wires, 56% of the M4 and M6 tracks, and M2 is left for local wiring.

Power estimate
~~~~~~~~~~~~~~

Each macro clock edge costs 1.345 pJ in the kit's Liberty. With both clocks
running each cycle a 64x64 macro draws 4 x 1.345 pJ x 1.06 GHz = 5.7 mW, and the
IR check adds the specification's 1.6 mW per macro. In a search pass a bank
reads and writes one of its two macros a cycle, and the wrapper gates the clocks
of the other. A bank macro then averages 2.85 + 1.6 = 4.45 mW, and the tile
macro, clocked at most once a cycle, the same. The 29 macros of a partition draw
about 129 mW. With the logic at about 40 mW a partition draws about 170 mW (270
mA at 0.63 V), and the block with the top about 1.5 W, or about 4.3 W/mm² over
the die. This estimate was made with the planned 26,000 cells. The grids are
sized for 3 to 5 mW per macro.
Partition route 2 measured 152.4 mW, of it about 120 mW in the macros, and the
top's limits count 170 mW a partition in its power and IR checks (the design
review table, R19).

Scan chains
~~~~~~~~~~~

Joined in pairs at the top, the partition chains of the first synthesis (12,504
flops, 521 a chain) would hold 1,042 flops and exceed the 1,000-flop limit, so
each partition chain has a top port pair of its own (the design review table,
R13). The routed partition has 12,487 scan flops, about 520 a chain. The
through-bus holds 3,090 flops on ``xb_clk`` (six slices of two 256-bit
entries), and the rest of the top's own flops are divided between the core and
fabric domains by flop count, which gives the 6, 9 and 1 chains above. At 100 MHz a full
chain of 1,000 flops shifts in 10 us.

Verification
------------

The reference model (``model/kwle_model.py``) is bit-exact for the algorithms
above and the formats of the interface specification but is not cycle-accurate.
``model/make_cases.py`` writes the test cases in ``tests/cases/``, and
``model/test_model.py`` holds its unit checks. The partition testbench
(``tb/kwle_partition_tb.sv``) and the top testbench (``tb/kwle_tb.sv``) compare
the result words with the model's and print the figures below. Assertions in
the RTL hold, in every run, the link-to-S1 offset of the one-word first-pass
packet, the write three cycles after S1, the probe's free read port, and that
no update or probe meets a clear. They are immediate assertions in
``always_ff`` blocks, because the synthesis front end rejects concurrent
assertions.

=======================  ===============================  ===============
Figure                   Testbench run                    Limit
=======================  ===============================  ===============
``tile_cycles``          partition ``+test=workload``     at most 3,200
``bin_update_cycles``    partition ``+test=latency``      at most 4
``pixels_per_kcycle``    top ``+test=workload``           at least 640
=======================  ===============================  ===============

``tile_cycles`` is the longest tile time, as defined under *Tile schedule*,
without stalls. ``pixels_per_kcycle`` counts the tiles that complete after
all partitions have completed their first. The design review table lists its
cases with the run that covers each.
