Kairouan-WLE interface
======================

Kairouan-WLE is seen from outside through five interfaces: the NoC input and
result ports on the core clock, the AHB-Lite slave on the fabric clock, the
through-bus on the through-bus clock, and the scan ports. Inside the block the
eight partitions are reached over the link and result ports, which are also the
ports of the hardened ``kwle_partition``. All data words are little-endian
within their bus: word ``i`` of a 256-bit beat is ``noc_in_data[32*i+31:32*i]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - core clock, 943 ps
   * - ``core_rst_n``
     - in
     - core reset, active low, asserted and released at any time
   * - ``fab_clk``
     - in
     - fabric clock, 2,500 ps
   * - ``fab_rst_n``
     - in
     - fabric reset, active low, released synchronously to ``fab_clk`` (AHB ``HRESETn``)
   * - ``xb_clk``
     - in
     - through-bus clock, 1,000 ps
   * - ``xb_rst_n``
     - in
     - through-bus reset, active low, asserted and released at any time

The three clocks are asynchronous to one another. Each clock may run slower
than its rated period, in any ratio with the others, and ``xb_clk`` may stop
while the other domains work. The minimum length of each reset, and what each
reset clears on its own, are given in the specification under *Resets*. With
clocks off their rated periods, each reset is held for every cycle count that
the first table of the specification's *Minimum reset lengths* gives it, each
in the clock of its row.

While the logic behind an interface is in reset or still clearing, that
interface holds its ready low (the AHB slave answers as described under
*AHB-Lite*). ``noc_in_ready`` falls at most 4 ``core_clk`` cycles after
``core_rst_n`` falls, and the through-bus input readies at most 3 ``xb_clk``
cycles after ``xb_rst_n`` falls, because each reset passes a two-stage
synchronizer ahead of a registered ready. ``noc_out_valid`` falls in the same
cycle as ``noc_in_ready``, and the through-bus output valids in the same cycle
as the input readies. A word offered at an output and not yet taken is then
lost.

NoC input
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``noc_in_valid``
     - in
     - beat valid
   * - ``noc_in_ready``
     - out
     - beat accepted on a rising edge of ``core_clk`` with ``noc_in_valid``;
       falls for one cycle after each accepted beat
   * - ``noc_in_data[255:0]``
     - in
     - beat, eight 32-bit words

The input carries packets. A packet is a header beat followed by its data
beats. The header beat holds:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - command word, forwarded to the partitions as a ``HEADER`` link word (below)
   * - 1
     - 3:0
     - target: 0 to 7 a partition, 8 all partitions, 15 chosen by the distributor
   * - 2
     - 8:0
     - number of data words ``D`` that follow (0 to 305)
   * - 3 to 7
     - 31:0
     - reserved, zero

A ``GROUP`` packet then has one kind beat, in which bit ``j`` is 1 when data
word ``j`` is a backward reference and 0 when it is a literal. Bits ``D`` to
255 of the kind beat are ignored. The data words follow in ``ceil(D/8)`` beats,
data word ``j`` in word ``j mod 8`` of beat ``j div 8``. Unused words of the
last beat are ignored.

.. list-table:: Packets accepted on the NoC input
   :header-rows: 1

   * - Command
     - Target
     - ``D``
     - Data words
   * - ``SEARCH`` (1)
     - 15
     - 305
     - 49 border pixels, then 256 pixels in raster order
   * - ``GROUP`` (2)
     - 8
     - 1 to 256
     - symbol words, after the kind beat
   * - ``BUILD`` (4)
     - 8
     - 0
     - none
   * - ``PROBE`` (5)
     - 0 to 7
     - 0
     - none; word 0 is sent as a ``PROBE`` link word

The input takes a beat at most every other cycle, which is enough because the
distributor forwards one link word a cycle. ``CONTROL.enable`` gates only
header beats, so a packet whose header has been taken is always taken whole.

Search tiles are handed to partitions 0 to 7 in turn, starting at partition 0
after a core reset, each tile in input order to the next partition in that
order, and the distributor waits for that partition. A ``GROUP`` packet of a
later merge pass holds back every following packet until its ``MOVE`` has been
sent. A packet with any other command or target, or a ``D`` outside the range
given, is dropped and counted in ``STATUS.dropped``. A dropped packet is its
header beat, the kind beat if the command is ``GROUP``, and ``ceil(D/8)`` data
beats.

A ``SEARCH`` packet clears the group histograms of the partition that takes it,
so the host sends none from an image's first merge pass to the last
code-length word of its ``BUILD``.

Command word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Bits
     - Field
   * - all
     - 31:28
     - command
   * - ``SEARCH``
     - 15:0
     - tile index
   * - ``SEARCH``
     - 16
     - tile lies on the image's top edge
   * - ``SEARCH``
     - 17
     - tile lies on the image's left edge
   * - ``GROUP``
     - 15:0
     - tile index ``t`` within the image
   * - ``GROUP``
     - 21:16
     - current group of the tile in later passes; 0 in the first pass, where the block fills in the seed
   * - ``GROUP``
     - 22
     - first merge pass
   * - ``GROUP``
     - 23
     - first tile of an image, set only on the first tile of the first merge pass (all group histograms are cleared before it)
   * - ``MOVE`` (3)
     - 15:0, 21:16
     - tile index and the group that the tile joins (made by the block, never accepted on the input)
   * - ``PROBE``
     - 27:24
     - bank
   * - ``PROBE``
     - 9:0
     - bin within the bank

Pixels and symbols
~~~~~~~~~~~~~~~~~~

A pixel is ARGB: alpha in bits 31:24, red 23:16, green 15:8 and blue 7:0. The
border pixels of a tile come in this order: the left column (x = -1, y = 0 to
15), the top row (y = -1, x = -1 to 16) and the right column (x = 16, y = 0 to
14). The right column and the top row's last pixel hold the top-right
neighbour that the WebP lossless predictors use, including the image's
right-edge substitution, so the partition needs no right-edge flag. Border
pixels outside the image are zero and are not used.

A literal symbol word has the pixel layout: green, red, blue and alpha literals.
A backward-reference symbol word holds the length prefix (0 to 23) in bits 7:0
and the distance prefix (0 to 39) in bits 15:8. Other bits are zero. A symbol
word with a length prefix of 24 or more, a distance prefix of 40 or more, or a
nonzero bit outside these fields gives undefined results.

NoC result
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``noc_out_valid``
     - out
     - result word valid
   * - ``noc_out_ready``
     - in
     - result word taken on a rising edge of ``core_clk`` with ``noc_out_valid``
   * - ``noc_out_data[127:0]``
     - out
     - result word

A valid output holds ``noc_out_valid`` and ``noc_out_data`` until the word is
taken. Every result word has the same frame:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - type: 1 search result, 2 grouping decision, 3 code lengths, 4 probe
   * - 123:120
     - partition index; for a grouping decision the owner of the chosen group (``g div G``), in every pass
   * - 119:96
     - tag
   * - 95:0
     - payload, three words: ``[95:64]``, ``[63:32]``, ``[31:0]``

.. list-table:: Result words
   :header-rows: 1

   * - Type
     - Tag
     - Payload
   * - search result
     - tile index in 15:0, best predictor in 19:16
     - predictor cost; cross-color word; cross-color cost
   * - grouping decision
     - tile index in 15:0
     - group in ``[69:64]``; the tile's cost under that group in ``[63:32]``; zero
   * - code lengths
     - global group ``g`` in 21:16, empty group in 23, word index in 7:0
     - three length words of the group (zero past the last)
   * - probe
     - bank in 13:10, bin in 9:0
     - count in ``[15:0]``, zero elsewhere

The cross-color word holds the green-to-red multiplier in bits 7:0, the
green-to-blue multiplier in 15:8 and the red-to-blue multiplier in 23:16, each
an 8-bit two's complement value. A length word holds eight 4-bit code lengths,
symbol ``8k+i`` of the group in bits ``4i+3:4i`` of length word ``k``. The 136
length words of a group cover its 1,088 symbols in the order green (280), red
(256), blue (256), alpha (256), distance (40). Code-length result word ``n``
of a group carries length word ``3n`` in ``[95:64]``, ``3n+1`` in ``[63:32]``
and ``3n+2`` in ``[31:0]``. A non-empty group gives 46 code-length result words
(``n`` = 0 to 45), and the last has zero in ``[63:0]``. An empty group gives one
code-length result word with tag bit 23 set, word index 0 and a zero payload.

A probe result echoes the 10-bit bin as sent. In grouping mode bin bit 9 is
ignored for the read. A probe of a bank at or above ``BANKS`` returns 0, and a
probe of bank ``BANKS-1`` after a ``BUILD`` returns an unspecified count.

The collector serves one partition at a time, in the order 0 to 7, and takes a
partition's result whole before it moves on, so the words of two results never
interleave and the result words of one partition keep their order. A partition
with a result waiting is served within about 64 cycles while the output is not
stalled. A grouping decision is sent only when no partition result word is
waiting. During ``BUILD`` the partitions' code lengths leave one partition
after another. The order between a ``BUILD``'s code-length words and the
grouping decisions of a merge pass sent after it is free: a host that needs
them apart waits for the last code-length word before it sends the next pass.

AHB-Lite
--------

The slave follows AMBA 3 AHB-Lite for 32-bit single transfers. ``HRESP`` is
OKAY with zero wait states for every mapped access. An access to an unmapped
address, an access that is not 32 bits wide, or a write while the core domain
is in reset gets the two-cycle ERROR response, and the write has no effect.
Every transfer is decoded alone, from its own address, size and direction, so
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are accepted and ignored.
Only ``ahb_htrans[1]`` is read, which takes ``SEQ`` as ``NONSEQ`` and ``BUSY``
as ``IDLE``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out

Registers
~~~~~~~~~

The block takes a 4 KB region, which the interconnect selects with
``ahb_hsel``. The slave decodes all twelve bits of ``ahb_haddr[11:0]``, so any
other offset, an unaligned one included, is unmapped, and ``ahb_haddr[31:12]``
is ignored. A write takes ``ahb_hwdata[15:0]`` into ``TILES`` and
``ahb_hwdata[0]`` into ``CONTROL`` or ``COMMIT``. No register has a writable
bit above bit 15, so ``ahb_hwdata[31:16]`` is ignored, and a write to a
read-only register is answered OKAY and has no effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4B574C45
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable``: the NoC input accepts header beats only while set
   * - 0x008
     - ``TILES``
     - RW
     - 0
     - bits 15:0: number of tiles ``T`` of the image being grouped
   * - 0x00C
     - ``COMMIT``
     - WO
     - 0
     - writing 1 to bit 0 sends ``CONTROL`` and ``TILES`` to the core (below); reads as zero
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - bit 0 core in reset, bit 1 commit pending, bits 15:8 ``dropped`` (below), bits 31:16 search result words taken (below). Bit 1 is set while a transfer of the crossing is in progress or a ``COMMIT`` waits, including the transfer that answers the core's request after its reset and the holding copy sent again after a fabric reset.
   * - 0x014
     - ``PARAMETERS``
     - RO
     - 
     - bits 3:0 ``BANKS``, bits 11:8 groups per partition ``G``

The core uses the committed values, which it keeps through a fabric reset. A
``COMMIT`` written while an earlier transfer is still in progress waits for it,
and the wait survives a core reset. A ``COMMIT`` whose transfer has started
takes effect even if ``fab_rst_n`` cuts the transfer. A ``COMMIT`` still waiting
when ``fab_rst_n`` is asserted is lost, together with the register values.
After a core reset the core asks for the committed values again and holds
``noc_in_ready`` low until it has them and has sent each partition its
``CONFIG`` word.

``STATUS`` bit 0 follows the core's synchronized reset through a two-stage
synchronizer on ``fab_clk``. That reset changes at the third or fourth
``core_clk`` edge after ``core_rst_n`` changes, and bit 0 at the second or
third ``fab_clk`` edge after it. A write gets the ERROR response while bit 0 is
set.

Bits 31:16 of ``STATUS`` count the search result words taken at the NoC result
port, and ``dropped`` counts the packets dropped since the core's reset, each
when the distributor reaches its header, after the packets ahead of it have
been forwarded. Both counts are copied from the core domain as a snapshot under
a toggle handshake. A count reaches ``STATUS`` at most 8 ``fab_clk`` plus 4
``core_clk`` cycles after it changes in the core, and at most 6 ``fab_clk``
plus 3 ``core_clk`` cycles when no synchronizer takes a metastable first
sample. The worst case is a change just after a snapshot has been taken, which
waits for that snapshot's handshake to return before the next snapshot carries
it across. The search result count changes one ``core_clk`` cycle after its
word is taken. While bit 0 is set, ``STATUS`` reads exactly 0x00000001.
After ``fab_rst_n`` the counts read 0 until the first snapshot after its
release. The holding copy is sent again from the second ``fab_clk`` edge after
the release, so a read issued in the first cycle after the release returns bit 1 clear,
and bit 1 is then set while the copy is sent. The search result count wraps at
its width, and ``dropped`` wraps at 256, so 256 dropped packets read as 0.

Through-bus
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Description
   * - ``xbw_wr_valid``, ``xbw_wr_ready``, ``xbw_wr_data[255:0]``
     - write path in at the west edge
   * - ``xbe_wr_valid``, ``xbe_wr_ready``, ``xbe_wr_data[255:0]``
     - write path out at the east edge
   * - ``xbe_rd_valid``, ``xbe_rd_ready``, ``xbe_rd_data[255:0]``
     - read return in at the east edge
   * - ``xbw_rd_valid``, ``xbw_rd_ready``, ``xbw_rd_data[255:0]``
     - read return out at the west edge

Each path is a valid/ready channel through exactly three register stages. A
word accepted at the input edge is valid at the output three ``xb_clk`` cycles
later when the path is empty, and each path moves one word a cycle while both
ends are ready. A valid output holds its valid and data until the word is
taken. Words are never lost, duplicated or reordered. ``xb_rst_n`` empties both
paths and holds both input readies low from when it reaches the stages until
they leave it, as the specification gives under *Resets*.

Scan
----

``scan_en`` selects shift for every scan chain. ``scan_in[S-1:0]`` and
``scan_out[S-1:0]`` are the chain ends, with ``S`` given in the specification
under *Scan*. In functional mode ``scan_en`` is held low.

Partition link and result ports
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - clock; reset, an ordinary synchronous input registered at the pin
   * - ``link_valid``, ``link_ready``
     - in, out
     - link word handshake
   * - ``link_data[31:0]``
     - in
     - link word
   * - ``link_kind[2:0]``
     - in
     - kind of the link word
   * - ``link_last``
     - in
     - last word of a packet
   * - ``result_valid``, ``result_ready``
     - out, in
     - result word handshake
   * - ``result_data[31:0]``
     - out
     - result word
   * - ``result_kind[1:0]``
     - out
     - kind of the result word
   * - ``result_last``
     - out
     - last word of a result
   * - ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, in, out
     - scan

Every partition port is registered at the pin, so both handshakes allow for
words in flight. A sender presents a word only in a cycle in which its own
registered copy of the receiver's ready is high, which may lag the receiver by
up to two cycles, and the receiver takes every word that it is sent. After
lowering ``link_ready`` the partition still takes up to four words, and after
lowering ``result_ready`` the top still takes up to four result words.

``link_ready`` is high while the partition accepts words and at most one word
waits in its link queue. It is low during the search passes, during every bank
clear (about 64 cycles after each search result), during the ``MOVE`` add and
during ``BUILD``. It is high while a grouping tile drains and its costs are
computed. ``PROBE`` and ``CONFIG`` words bypass the queue and are taken in any
state, so a probe reaches an idle bank while later words wait. A probe's result
can leave ahead of the results of words that wait in the link queue. A bank at
or above ``BANKS`` is always idle and can be probed at any time. A ``BORDER``,
``PIXEL``, ``LITERAL`` or ``REFERENCE`` word that arrives while the partition
is idle is dropped. A probe result word is never put between the words of a
longer result.

.. list-table:: Link word kinds
   :header-rows: 1

   * - Kind
     - Name
     - Data
   * - 0
     - ``HEADER``
     - command word
   * - 1
     - ``BORDER``
     - border pixel
   * - 2
     - ``PIXEL``
     - pixel
   * - 3
     - ``LITERAL``
     - literal symbol word
   * - 4
     - ``REFERENCE``
     - backward-reference symbol word
   * - 5
     - ``CONFIG``
     - partition index in bits 2:0
   * - 6
     - ``PROBE``
     - probe command word
   * - 7
     - reserved
     - ignored

A ``CONFIG`` word is sent to each partition by the block after every core reset
and before any other word. A ``BUILD`` header is a packet of one word. A
``MOVE`` header is a packet of one word sent only to the partition that owns
the group, ahead of the next tile. The partition adds the tile held in its tile
buffer, and the tile index of the ``MOVE`` is not checked. A ``MOVE`` for a
group that the partition does not own is an error with undefined results.

.. list-table:: Result word kinds
   :header-rows: 1

   * - Kind
     - Name
     - Words
   * - 0
     - search result
     - four: tile index in 15:0 and best predictor in 19:16; predictor cost; cross-color word; cross-color cost
   * - 1
     - group cost
     - one for each group that the partition owns, lowest first: cost in 23:0, group in 29:24
   * - 2
     - code lengths
     - for each group owned, lowest first: a group word (global group in 5:0, empty in 8), then 136 length words unless empty
   * - 3
     - probe
     - one: count in 15:0, bin in 25:16, bank in 29:26

``result_last`` marks the last word of a search result, of a set of group
costs, of a partition's code lengths, and every probe word.

Probe and bin-update timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe reads one bin straight from its bank's macros, without forwarding. The
bank's read port must be free in the probe's read cycle, so a probe is sent
only while the addressed bank is otherwise idle. The partition asserts this.

The following offsets are fixed, counted in ``core_clk`` cycles from the cycle
in which the link word is taken on the pins (``link_valid`` high and the word
registered at the following edge):

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - a ``GROUP`` packet of one symbol word, in the first merge pass, taken by
       the group's owner while idle: the first symbol's update is in stage S1
     - ``c + 6``, where ``c`` is the cycle of the symbol word
   * - a ``PROBE`` word: the probe is in the bank's S1, one cycle after the word,
       since the pin register delays it
     - ``p + 1``, where ``p`` is the cycle of the probe word
   * - a ``PROBE`` word: the macro read edge (end of the cycle after its S1)
     - ``p + 2``
   * - an update in S1 in cycle ``s``: the bin write edge (end of that cycle)
     - ``s + 3``

The bin-update latency is the number of cycles from the update's S1 cycle to
the first probe read edge that sees the new count, so a design that writes at
the end of its fourth cycle measures 4. Symbol ``i`` of a symbol word enters S1
in cycle ``c + 6 + i``, with green, red, blue, alpha for a literal and length
prefix, distance prefix for a backward reference.
