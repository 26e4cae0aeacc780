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

Survivors left, with what is known of each:

- top 11: the forced bit drives a product that nothing reads in the mutated
  netlist, so no input can show it.
- top 26: ``last_sub_pass`` stuck at 1, which it always is at 14 banks.
- top 0: a reset value of one partition's ``link_valid``; the partition is
  itself in reset for three more cycles and drops the word.
- top 29 and partition 100, 108: reset and clear paths that a start from zeros
  leaves with nothing to clear.
- partition 12: a macro read enable stuck at 1 while idle.
- partition 16: needs a grouping total of 65,536 or more (a case about as
  large as ``saturation``); not written yet.
- partition 30, 90, 105: not analysed yet.
