..
   ===========================================================================
   B01-deadline-bench.rst : extra bench for the slot deadline (mutant 30)
   ===========================================================================

B01: the slot deadline from a strobe off the grid
=================================================

1. The survivor
---------------

In the top's mutant draw of release 1.1 (run E02) survivor 30 is the
sequencer's line that brings slot j's deadline to 10,600 cycles after the
strobe of symbol 3j + 3::

   30,all,survived,,"rtl/top/top_sequencer.sv:249: '~next_slot[0]' inverted
   in 'deadline[~next_slot[0]] <= DEADLINE_NEXT', in the logic of
   u_sequencer.deadline"

With the index inverted, the strobe of 3j + 3 writes the deadline of the
next slot, which is not armed yet and is overwritten at its third symbol.
Slot j keeps the deadline armed at the strobe of 3j + 2, 21,400 cycles on.
When symbol 3j + 3 comes on the grid both values end in the same cycle, so
no run of the locked bench can tell them apart. Its ``strobe_early`` and
``strobe_late`` runs move the strobes of symbols 4 and 1 by at most 8 cycles,
and its ``backpressure`` and ``stall`` runs check that a slot is cut at a
tile, but not when.

2. The bench
------------

``tests/deadline_tb.sv`` (top ``deadline_tb``, the same ``demod_top`` as
``dut``) sends the ``backpressure`` case (256 tiles a slot, 6 symbols, loop
gain 0) with symbol 3, the first of slot 1, off the grid. Its two runs are
the following.

============  ===============================================================
Run           Symbol 3
============  ===============================================================
test=late     strobe and samples 3,000 cycles late (13,800 cycles after
              symbol 2, within the missing-strobe limit of 16,200)
test=early    420 cycles early (10,380 cycles after symbol 2), with symbol
              2's samples sent every 9 cycles so that its capture closes
              good at 10,359 cycles
============  ===============================================================

In both runs slot 0's gather is waiting for the transform of symbol 2 when
the strobe of symbol 3 arrives. The bench takes the deadline D as the strobe
of symbol 3 at the pin plus 10,600 cycles (specification, sections 3.2 and
5.4). It holds ``tile_ready`` low from slot 0's first word until D - 1,200
and high after that, so about 100 tiles stream into the deadline. It then
checks that:

- slot 0's words are an exact prefix of its tiles, cut at a tile, and its
  last word leaves between D - 48 and D + 8 (the last tile has returned by
  the deadline, and the next one 12 cycles later could not have),
- ``ERRORS`` reads 0 in a read started at D - 400, and exactly
  ``OVERRUN`` in one started at D + 100,
- slot 1 is whole and exact, ``STATUS`` shows the zone closed with 2 slots
  gathered and frame 1, and the user table holds slot 1's pilot sums.

The watchdog stops a run at 150,000 cycles, and each run takes about 1 s.
With ``tile_ready`` released 1,200 to 1,211 cycles before D, which covers
every phase of a tile against the deadline, slot 0's last word left between
D - 7 and D + 4.

3. The run
----------

``signoff/dev/demod_top_deadline.toml`` includes the whole release
configuration (``include = "signoff/demod_top.toml"``, accepted by
``signoff validate``) and adds the bench as an ``[[extra_bench]]``. It was
run on branch wt-bench (6186da3, the RTL of release 1.1) with the new files::

   signoff run signoff/dev/demod_top_deadline.toml --only bench,mutants -j 4
       --out build/signoff/deadline

   PASS  bench        16 of 16 items passed, 45 s
   PASS  mutants      2 of 2 items passed, 692 s
   all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 70 % (at least 70), 14 of 20 caught (1 others proved equivalent, 1 set aside)

The whole command took 694 s. The draw is that of run E02: all 53 rows of
``mutants.csv`` carry the same change text under the same number, and only
row 30 changed its verdict. Every run passed without a mutant, the twelve
locked runs and both new runs (their logs and repeats in
``mutants/bench1``). The same bench, built against a copy of the RTL with
that one inversion made by hand, failed in both runs::

   test=late: slot 0's last word -1177 cycles from the deadline, expected -48 to 8
   test=late: ERRORS 00000002 400 cycles before the deadline
   test=early: slot 0's last word 419 cycles from the deadline, expected -48 to 8
   test=early: ERRORS 00000000 100 cycles after the deadline

The table below compares the two runs.

==========================  ==========================  ===============================
Item                        E02 (locked bench)          B01 (with deadline_tb)
==========================  ==========================  ===============================
Mutant 30                   survived                    caught, deadline_tb.test=early
Mutants, all                26 of 30 (86.7%)            27 of 30 (90.0%)
Mutants, control            14 of 20 (70.0%)            14 of 20 (70.0%)
Bench runs without mutant   12 pass                     12 + 2 pass
==========================  ==========================  ===============================

4. Not done
-----------

The bench is not part of the locked bench, so a release still counts 26 of
30 (the report notes 86.7% by the design's own bench alone). Coverage and
gate-level simulation were not run with it, nor a whole sign-off. The
strobe faults of interface section 6.4 (early by 1 to 5 cycles) move the
deadline by only that much and are not tested here. Control survivor 96
(``deadline[18]`` stuck at 1 in the decrement, the last slot's deadline)
still survives, since the last slot of these runs is never cut.
