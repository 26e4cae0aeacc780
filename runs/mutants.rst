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
top         all / control      26/30, 16/20       after ``poll`` in ``probe``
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

A fault outside the draw
------------------------

``in_result`` in ``rtl/kwle_collector.sv`` reset to 1 instead of 0. The
collector then stays on partition 0 after every core reset until partition 0
sends a word, and only then polls the others. The twelve top runs passed on
it: in those that send packets, the first result after each reset comes
from partition 0 (search tiles start at partition 0, and every partition
answers a ``GROUP``), and the bench compares result words partition by partition, not their order
across partitions.

The top bench's ``probe`` run now starts with the ``poll`` case
(``tests/cases/top/poll``, commit 84c9167): its first packets after reset
are probes of partitions 7 down to 1 and none of partition 0, and all seven
result words must arrive before the run's watchdog at 60,000 core cycles;
the ``probe`` case follows without a reset. The poll case is not a run of
its own, since the sign-off tool takes at most 12 bench runs
(``+test=poll`` runs it alone). On the RTL the run passes at core cycle
1237. On a copy of the RTL with the fault, built by Verilator with the
command's bench options and run with its twelve command lines, the other
eleven runs pass and ``probe`` fails::

   BENCH FAIL [start] watchdog at core cycle 60000: 0 of 7 result words received

The command's draw, ``signoff run signoff/kwle.toml --only
lock,design,bench,coverage,mutants`` at commit 84c9167 (CI's top function
run), catches 26 of 30 and 16 of 20 as before; the fault above is not in
its draw.

The run bounds no serving time: the specification serves a waiting
partition "within about 64 cycles", which is not a limit, so a fault that
only slows the polling still passes every top run.
