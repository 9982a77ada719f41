..
   ===========================================================================
   E02-release-1.1.rst : make signoff for release 1.1, and the release runs
   ===========================================================================

E02: release 1.1 built and signed off as one command
====================================================

1. The run
----------

Commit b24f102 was cloned into ``/work/release11``, beside ``../shared``
(so that sign-off judges ``lock``), ``build/`` was pointed at an empty
folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran as one command (4
layout threads; sign-off with 8 cores). Nothing was built beforehand. A
first start on commit 59e6685 was stopped during the partition's sign-off,
when the idle-power check on the flow's own extraction of that RTL read the
top's idle cells over the target (run R23, build R23a); it is not counted.

==========================================  ==========  ==========
Stage                                       Start       Time
==========================================  ==========  ==========
Partition synthesis and flow to the ECO     20:27:25    25 s
Partition sign-off (S15)                    20:27:52    15 min
Partition timing views (3 corners)          20:43:05    7 s
Top synthesis, flow to the ECO, GDS         20:43:12    7 min
Top sign-off (S16)                          20:50       61 min
Own checks (C09)                            21:51       15 min
Whole command                               20:27:25    99 min 21 s
==========================================  ==========  ==========

2. Reproduction
---------------

The partition's DEF after the ECO and its three timing views equal those of
release 1.0 (run E01) byte for byte: its RTL and flow did not change (the
flow library's capacitance scaling is off for the partition). The top's DEF
after the ECO equals that of the development build R23b (``cmp``).

3. Verdicts
-----------

::

    SIGNOFF PASS demod_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS demod_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``lock`` passed at both levels (3 items each). ``record`` is not applicable
because the run wrote the record; ``runs/signoff.csv`` holds it from commit
d1b7696.

==========================================  ==================  ==================
Figure                                      S15, demod_ant      S16, demod_top
==========================================  ==================  ==================
Setup, functional, slow corner              +0.616 ns           +0.448 ns
Hold, worst (mode, fast corner)             +0.096 ns (shift)   +0.068 ns (func)
Hold, the other mode, fast corner           +0.149 ns (func)    +0.072 ns (shift)
Die area                                    1,432,345 um2       7,391,278 um2
Standard-cell area                          186,930 um2         722,135 um2
Cells after synthesis                       10,235              26,109
Static IR drop                              0.039%              0.065%
Power (sign-off's count, typical)           9.01 mW             50.92 mW
Lines, branches covered                     97.08%, 97.61%      97.20%, 96.68%
Mutants caught, all and control             26/30, 18/20        26/30, 14/20
==========================================  ==================  ==================

Release 1.0's top (S11) read +0.409 / +0.063 ns, 740,542 um2, 26,229 cells,
0.112% IR drop, 54.50 mW, lines 97.18%, branches 96.79%, mutants 27/30 and
14/20. The partition's figures equal S10's.

The project's own checks (C09), 198 items, none failed::

    flat_timing: 18 passed, 0 failed
    clock_tree: 3 passed, 0 failed
    channels: 3 passed, 0 failed
    gather_round_trip: 9 passed, 0 failed
    ir_sum: 2 passed, 0 failed
    idle_power: 6 passed, 0 failed
    scan_shift: 23 passed, 0 failed
    xprop: 31 passed, 0 failed
    gate_enables: 103 passed, 0 failed

Flat across both levels in both modes: setup +0.509 ns (functional, slow
corner), hold +0.068 ns (functional, fast) and +0.069 ns (shift, fast);
every partition port has positive flat slack in all four instances (worst
+1.801 ns setup at ``rst_n``, +0.262 ns hold at ``ctl_exp[13]``), so the
port budgets stay as set from C03. Idle share 6.5% (2.390 over 36.520 mW,
standard cells, typical corner).

4. Coverage and mutants against release 1.0
-------------------------------------------

With the locked bench: the top's lines 97.20% (97.18%), branches 96.68%
(96.79%), mutants 26 of 30 (27 of 30) and control mutants 14 of 20 (14 of
20); the partition's figures are unchanged. The one branch that release 1.1
no longer reaches is the else of the register port's ``if (req_sync)`` in
its idle state, which the port's new gate never clocks; commit d1b7696
excludes it with that reason, and a coverage run of d1b7696 then read
branches 96.793% and lines 97.191%. The mutant draw moved: release 1.0's
survivor 18 was set aside by sign-off's rule and redrawn, and the redrawn
mutant, survivor 30 (``~next_slot[0]`` inverted in the sequencer's deadline
update), survived; no better test was written for it in this release, so
the top's mutant figure stays one below release 1.0's.

5. Release runs
---------------

The record was committed as d1b7696 (with the coverage exclusion above),
the clone was brought to that commit with no change of its own, and
``signoff run signoff/LEVEL.toml --release`` ran on E02's build, each with
an ``--out`` of its own (``build/signoff/LEVEL_release``)::

    SIGNOFF PASS demod_ant: 30 passed; not applicable: frozen, rebuilt, levels, faults      (S17)
    SIGNOFF PASS demod_top: 31 passed; not applicable: frozen, rebuilt, faults              (S18)

``lock`` (beside ``../shared``) and ``record`` (every figure within its
release bar of the record) passed at both levels. At the release the
top's coverage read lines 97.191% and branches 96.793% (the exclusion
matched 2 points), mutants 26 of 30 and 14 of 20. Sign-off's notes: the
top's DRC left out the kit's extra rules at a release of over 10,000 cells
(S16 ran them, clean) and read the partition as a black box that passed in
S15.

``make handoff`` then collected both levels' GDS, LEF, Liberty at three
corners, netlists, SPEF at three corners and constraints, as committed and
as sign-off resolved them, in ``build/handoff`` (run H02, 34 files). The
top's own views of release 1.1 are written with its corner's capacitance
scale (run record R22).

6. Continuous integration
-------------------------

``.ci/run`` on a fresh clone of commit 98ae3a4 (the documents of release
1.1) with an empty ``HOME``: ``ci: 9 passed, 0 failed`` in 11 min 37 s
(model, documents, function checks of both levels, gate-enable check,
partition flow with its proof, early constraint checks of both levels).
