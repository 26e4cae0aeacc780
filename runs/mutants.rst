Mutants
=======

``signoff run signoff/NAME.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic. At the top the draw covers the
partitions' modules too, since their RTL is part of the top's design.

==========  =================  =================  ==========================
Level       Draw               Caught             Runs that caught the rest
==========  =================  =================  ==========================
partition   all / control      26/31, 15/21       first run
partition   all / control      27/31, 16/21       after ``+test=banks``
top         all / control      22/30, 14/20       first run (FAIL)
top         all / control      25/30, 16/20       after ``clusters`` and ``spread``
top         all / control      26/30, 16/20       after ``gaps``
==========  =================  =================  ==========================

The first top run failed the 'all' draw:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 328 s
           fail all: 73.333 % (at least 85), 22 of 30 caught

Most survivors sat in the partitions and were reached only by a full grouping
run with several groups, or by search results of every partition. The new top
runs cost every one of the 48 groups and compare all their code lengths
(``clusters``), compare every partition's search result and cross-color word
(``spread``), and leave gaps of up to 24 cycles between NoC beats of a
grouping stream (``gaps``), so that add-back reads of the tile macro fall right
before link writes. The last caught a tile-macro clock inverted at its pin,
which no full-rate stream could show. The partition's ``banks`` run makes
predictors 12 and 13 win with their clamps in use and probes every bank.

The partition's next three tests came from its survivors. A ``totals`` case
in ``+test=group`` brings group 5's green total to 2^16 and gives the six
groups green totals of different log2, so that a lost top bit of a total's
log2 (16) or a log written into another group's slot (90) changes a cost
word. ``+test=reset`` now resets again 4 to 40 cycles into the bank clear that
follows a reset, and every run checks that ``link_ready`` rises the same 73
cycles after each release, which a clear left running by a reset (100)
stretches to 136. Each check was seen to fail on a copy of the RTL with the
mutant made by hand and on the command's own mutated netlist
(``+signoff_mutant=N``), and the twelve partition runs pass in 3.2 s. The draw
has not been run again with them.

Survivors left, with what is known of each:

- top 11: the forced bit drives a product that nothing reads in the mutated
  netlist, so no input can show it.
- top 26: ``last_sub_pass`` stuck at 1, which it always is at 14 banks.
- top 0: a reset value of one partition's ``link_valid``; the partition is
  itself in reset for three more cycles and drops the word.
- top 29: a reset path that a start from zeros leaves with nothing to clear.
- partition 12: the lower macro's read enable stuck at 1. The wrapper gates
  the macro's read clock with the same enable, so the macro sees the stuck
  value only on edges where the enable was high anyway.
- partition 30: ``quiet`` also waits for the code builder. The two differ only
  in the first cycle of a build, when every reader of ``quiet`` is still
  waiting for its second state cycle.
- partition 105: ``quiet`` comes after one idle cycle instead of three. Every
  result word and its order stay the same and only grouping timing moves,
  which the specification does not fix.
- partition 108: bank 1's clock gate not opened by reset. Its control flops
  already hold their reset values whenever the gate stays shut, and the clear
  after reset rewrites every word before ``link_ready`` rises.
